// Written by tests/cases/checks_spare_cells/make_fixture.py
module venosa_hdr(clk_core, clk_reg, data_in, scan_en, scan_in, scan_out, rdata);
  input clk_core;
  input clk_reg;
  input data_in;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output [3:0] rdata;
  TIEHIx1_ASAP7_75t_L \g_spare_core[0].u_spare.u_tie_high  (
    .H(\g_spare_core[0].u_spare.tie_high )
  );
  TIELOx1_ASAP7_75t_L \g_spare_core[0].u_spare.u_tie_low  (
    .L(\g_spare_core[0].u_spare.tie_low )
  );
  TIEHIx1_ASAP7_75t_L \g_spare_core[1].u_spare.u_tie_high  (
    .H(\g_spare_core[1].u_spare.tie_high )
  );
  TIELOx1_ASAP7_75t_L \g_spare_core[1].u_spare.u_tie_low  (
    .L(\g_spare_core[1].u_spare.tie_low )
  );
  DFFHQNx1_ASAP7_75t_L \g_spare_core[1].u_spare.g_fix_cells.u_flop_0  (
    .QN(open_7),
    .CLK(clk_core),
    .D(\g_spare_core[1].u_spare.tie_low )
  );
  NAND2x1_ASAP7_75t_L \g_spare_core[1].u_spare.g_fix_cells.u_nand  (
    .Y(open_8),
    .A(\g_spare_core[1].u_spare.tie_high ),
    .B(\g_spare_core[1].u_spare.tie_high )
  );
  INVx1_ASAP7_75t_L \g_spare_core[1].u_spare.g_fix_cells.u_inv  (
    .Y(open_9),
    .A(\g_spare_core[1].u_spare.tie_low )
  );
  TIEHIx1_ASAP7_75t_L \g_spare_reg[0].u_spare.u_tie_high  (
    .H(\g_spare_reg[0].u_spare.tie_high )
  );
  TIELOx1_ASAP7_75t_L \g_spare_reg[0].u_spare.u_tie_low  (
    .L(\g_spare_reg[0].u_spare.tie_low )
  );
  DFFHQNx1_ASAP7_75t_L \g_spare_reg[0].u_spare.g_fix_cells.u_flop_0  (
    .QN(open_12),
    .CLK(clk_reg),
    .D(\g_spare_reg[0].u_spare.tie_low )
  );
  NAND2x1_ASAP7_75t_L \g_spare_reg[0].u_spare.g_fix_cells.u_nand  (
    .Y(open_13),
    .A(\g_spare_reg[0].u_spare.tie_high ),
    .B(\g_spare_reg[0].u_spare.tie_high )
  );
  INVx1_ASAP7_75t_L \g_spare_reg[0].u_spare.g_fix_cells.u_inv  (
    .Y(open_14),
    .A(\g_spare_reg[0].u_spare.tie_low )
  );
  TIEHIx1_ASAP7_75t_L \u_reg_file.u_revision.g_bit[0].u_high  (
    .H(\u_reg_file.u_revision.g_bit[0].high )
  );
  TIELOx1_ASAP7_75t_L \u_reg_file.u_revision.g_bit[0].u_low  (
    .L(open_tie_0_L)
  );
  BUFx2_ASAP7_75t_L u_read_0 (
    .A(\u_reg_file.u_revision.g_bit[0].high ),
    .Y(rdata[0])
  );
  TIEHIx1_ASAP7_75t_L \u_reg_file.u_revision.g_bit[1].u_high  (
    .H(\u_reg_file.u_revision.g_bit[1].high )
  );
  TIELOx1_ASAP7_75t_L \u_reg_file.u_revision.g_bit[1].u_low  (
    .L(open_tie_1_L)
  );
  BUFx2_ASAP7_75t_L u_read_1 (
    .A(\u_reg_file.u_revision.g_bit[1].high ),
    .Y(rdata[1])
  );
  TIEHIx1_ASAP7_75t_L \u_reg_file.u_revision.g_bit[2].u_high  (
    .H(\u_reg_file.u_revision.g_bit[2].high )
  );
  TIELOx1_ASAP7_75t_L \u_reg_file.u_revision.g_bit[2].u_low  (
    .L(open_tie_2_L)
  );
  BUFx2_ASAP7_75t_L u_read_2 (
    .A(\u_reg_file.u_revision.g_bit[2].high ),
    .Y(rdata[2])
  );
  TIEHIx1_ASAP7_75t_L \u_reg_file.u_revision.g_bit[3].u_high  (
    .H(open_tie_3_H)
  );
  TIELOx1_ASAP7_75t_L \u_reg_file.u_revision.g_bit[3].u_low  (
    .L(\u_reg_file.u_revision.g_bit[3].low )
  );
  BUFx2_ASAP7_75t_L u_read_3 (
    .A(\u_reg_file.u_revision.g_bit[3].low ),
    .Y(rdata[3])
  );
  DFFHQNx1_ASAP7_75t_L reg_a (
    .QN(q_a),
    .CLK(clk_core),
    .D(data_in)
  );
  DFFHQNx1_ASAP7_75t_L reg_b (
    .QN(q_b),
    .CLK(clk_core),
    .D(frame_bit)
  );
  DFFHQNx1_ASAP7_75t_L reg_c (
    .QN(q_c),
    .CLK(clk_reg),
    .D(data_in)
  );
  NAND2x1_ASAP7_75t_L eco_next (
    .A(data_in),
    .B(q_a),
    .Y(frame_next)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_file.frame_bit_reg  (
    .QN(frame_bit_n),
    .CLK(clk_core),
    .D(frame_next)
  );
  INVx1_ASAP7_75t_L eco_read (
    .A(frame_bit_n),
    .Y(frame_bit)
  );
  assign scan_out[0] = 1'b0;
  assign scan_out[1] = 1'b0;
endmodule
