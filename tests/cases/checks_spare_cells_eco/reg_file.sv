// Written by tests/cases/checks_spare_cells/make_fixture.py
module reg_file (
    output logic [3:0] rdata
);

    localparam logic [3:0] REVISION = 4'h6;

    revision_ties #(
        .REVISION (REVISION)
    ) u_revision (
        .revision (rdata)
    );

endmodule
