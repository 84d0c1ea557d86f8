// Spare cells for a metal-only fix: every input on the group's own ties, every output open
module spare_group (
    input  logic clk
);

    // Ties
    logic tie_high;
    logic tie_low;

    TIEHIx1_ASAP7_75t_L u_tie_high (
        .H (tie_high)
    );

    TIELOx1_ASAP7_75t_L u_tie_low (
        .L (tie_low)
    );

    // Flip-flops
    // They run on the free clock of their region, so a fix that uses one gets a
    // register that the tree has already balanced.
    DFFHQNx1_ASAP7_75t_L u_flop_0 (
        .CLK (clk),
        .D   (tie_low),
        .QN  ()
    );

    DFFHQNx1_ASAP7_75t_L u_flop_1 (
        .CLK (clk),
        .D   (tie_low),
        .QN  ()
    );

    // Gates
    INVx1_ASAP7_75t_L u_inv_0 (
        .A (tie_low),
        .Y ()
    );

    INVx1_ASAP7_75t_L u_inv_1 (
        .A (tie_low),
        .Y ()
    );

    NAND2x1_ASAP7_75t_L u_nand_0 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
    );

    NAND2x1_ASAP7_75t_L u_nand_1 (
        .A (tie_high),
        .B (tie_high),
        .Y ()
    );

    NOR2x1_ASAP7_75t_L u_nor_0 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    NOR2x1_ASAP7_75t_L u_nor_1 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    AOI22x1_ASAP7_75t_L u_aoi22 (
        .A1 (tie_high),
        .A2 (tie_high),
        .B1 (tie_high),
        .B2 (tie_high),
        .Y  ()
    );

    OAI22x1_ASAP7_75t_L u_oai22 (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .B2 (tie_low),
        .Y  ()
    );

    XOR2x1_ASAP7_75t_L u_xor (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    AO22x1_ASAP7_75t_L u_ao22 (
        .A1 (tie_high),
        .A2 (tie_high),
        .B1 (tie_high),
        .B2 (tie_high),
        .Y  ()
    );

    BUFx2_ASAP7_75t_L u_buf (
        .A (tie_low),
        .Y ()
    );

endmodule
