// A small flat netlist in the form the layout writes, for the power breakdown's cases
module tiny (clk_core,
    din,
    dout);
 input clk_core;
 input din;
 output [1:0] dout;

 wire clknet_0;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire net1;

 BUFx4_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0));
 DFFHQNx1_ASAP7_75t_L \u_back_end.u_corrector.pixel$_DFF_P_  (.CLK(clknet_0),
    .D(_001_),
    .QN(_002_));
 DFFHQNx1_ASAP7_75t_L \u_merge.sum$_DFF_P_  (.CLK(clknet_0),
    .D(_003_),
    .QN(_004_));
 INVx1_ASAP7_75t_L _010_ (.A(_004_),
    .Y(_005_));
 INVx1_ASAP7_75t_L _011_ (.A(_005_),
    .Y(_001_));
 INVx1_ASAP7_75t_L input1 (.A(din),
    .Y(_003_));
 BUFx2_ASAP7_75t_L output1 (.A(_002_),
    .Y(dout[0]));
 fakeram_256x128 \u_align.u_even_bank.u_macro  (.clk(clknet_0),
    .ce_in(_005_),
    .rd_out({_006_,
    net1}));
 BUFx2_ASAP7_75t_L output2 (.A(net1),
    .Y(dout[1]));
 FILLER_ASAP7_75t_L FILLER_0_1 ();
endmodule
