// Simulation model of the kit's two-input NOR
module NOR2x1_ASAP7_75t_L (
    output logic Y,
    input  logic A,
    input  logic B
);

    assign Y = ~(A | B);

endmodule
