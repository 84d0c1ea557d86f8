module tiny (
    input  logic       clk_core,
    input  logic [1:0] din,
    output logic       dout
);

    always_ff @(posedge clk_core)
        dout <= din[0] & din[1];

endmodule
