module tiny (clk_core,
    din,
    dout);
 input clk_core;
 input [1:0] din;
 output dout;

 wire n1;

 AND2x2_ASAP7_75t_L u_and (.A(din[0]),
    .B(din[1]),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_L \dout$_DFF_P_  (.CLK(clk_core),
    .D(n1),
    .QN(dout));
endmodule
