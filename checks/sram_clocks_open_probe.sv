// Macro clock edges in cycles without an access, bound into every SRAM wrapper
module sram_clocks_open_probe (
    input logic clk,
    input logic enable,
    input logic test_enable,
    input logic macro_clk
);

    longint unsigned idle_cycles = 0;
    longint unsigned idle_edges = 0;
    longint unsigned access_cycles = 0;

    // Both blocks run before the edge's register updates, so they see the enable
    // that the macro samples at that edge.
    always @(posedge clk) begin
        if (test_enable === 1'b0 && enable === 1'b0) begin
            idle_cycles++;
        end
        if (enable === 1'b1) begin
            access_cycles++;
        end
    end

    always @(posedge macro_clk) begin
        if (test_enable === 1'b0 && enable === 1'b0) begin
            idle_edges++;
        end
    end

    final begin
        $display("SRAM CLOCKS %m: %0d access cycles, %0d idle cycles, %0d macro clock edges in idle cycles",
                 access_cycles, idle_cycles, idle_edges);
    end

endmodule

bind sram_256x128 sram_clocks_open_probe u_clocks_open_probe (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .macro_clk   (macro_clk)
);
