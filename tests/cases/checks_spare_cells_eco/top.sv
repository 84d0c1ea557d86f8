// Written by tests/cases/checks_spare_cells/make_fixture.py
module venosa_hdr (
    input  logic       clk_core,
    input  logic       clk_reg,
    output logic [3:0] rdata
);

    reg_file u_reg_file (
        .rdata (rdata)
    );

    localparam int SPARE_CORE_GROUPS = 2;
    localparam int SPARE_REG_GROUPS = 1;

    for (genvar group = 0; group < SPARE_CORE_GROUPS; group++) begin : g_spare_core
        spare_group u_spare (
            .clk (clk_core)
        );
    end

    for (genvar group = 0; group < SPARE_REG_GROUPS; group++) begin : g_spare_reg
        spare_group u_spare (
            .clk (clk_reg)
        );
    end

endmodule
