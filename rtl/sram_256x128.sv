// Single-port 256x128 SRAM, one read or write a cycle, clocked only in the cycles that access it
module sram_256x128 (
    input  logic         clk,
    input  logic         test_enable,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    logic clock_enable;
    logic macro_clk;

    // The SRAM-clocks-open check defines SRAM_CLOCKS_OPEN to clock the macro in
    // every cycle, so that its unknown read data after an idle cycle stays in view.
`ifdef SRAM_CLOCKS_OPEN
    assign clock_enable = 1'b1;
`else
    assign clock_enable = enable;
`endif

    // ce_in stays driven as well: in scan shift the gate is open, and the
    // macro must still write nothing unless enabled.
    macro_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
