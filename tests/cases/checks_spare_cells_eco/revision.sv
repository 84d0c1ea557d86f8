// Written by tests/cases/checks_spare_cells/make_fixture.py
module revision_ties #(
    parameter logic [3:0] REVISION = 4'h0
) (
    output logic [3:0] revision
);

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
        logic high;
        logic low;

        TIEHIx1_ASAP7_75t_L u_high (
            .H (high)
        );

        TIELOx1_ASAP7_75t_L u_low (
            .L (low)
        );

        if (REVISION[bit_index]) begin : g_high
            assign revision[bit_index] = high;
        end else begin : g_low
            assign revision[bit_index] = low;
        end
    end

endmodule
