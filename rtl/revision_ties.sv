// Revision byte of the ID register, one tie-high and one tie-low cell per bit
module revision_ties #(
    parameter logic [7:0] REVISION = 8'h00
) (
    output logic [7:0] revision
);

    // A metal-only release moves a bit's net to the other cell of its pair, so
    // both cells stand in every bit and one of them is left open.
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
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
