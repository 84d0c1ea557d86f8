// Simulation model of the kit's flip-flop, which stores the inverse of D on the rising edge
module DFFHQNx1_ASAP7_75t_L (
    output logic QN,
    input  logic CLK,
    input  logic D
);

    always_ff @(posedge CLK) begin
        QN <= ~D;
    end

endmodule
