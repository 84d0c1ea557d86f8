// Written by tests/cases/checks_spare_cells/make_fixture.py
module spare_group (
    input  logic clk
);

    logic tie_high;
    logic tie_low;

    TIEHIx1_ASAP7_75t_L u_tie_high (
        .H (tie_high)
    );

    TIELOx1_ASAP7_75t_L u_tie_low (
        .L (tie_low)
    );

    DFFHQNx1_ASAP7_75t_L u_flop_0 (
        .QN (),
        .CLK (clk),
        .D (tie_low)
    );

    NAND2x1_ASAP7_75t_L u_nand (
        .Y (),
        .A (tie_high),
        .B (tie_high)
    );

    INVx1_ASAP7_75t_L u_inv (
        .Y (),
        .A (tie_low)
    );

endmodule
