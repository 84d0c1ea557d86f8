// Reset synchroniser: both edges of the port reset reach the domain 2 to 3 cycles later
module reset_sync (
    input  logic clk,
    input  logic reset_n_async,
    output logic reset
);

    logic [1:0] stages;

    always_ff @(posedge clk) begin
        stages <= {stages[0], reset_n_async};
    end

    assign reset = ~stages[1];

endmodule
