// Scan shift of the final netlist: a pattern of its own through every chain
module scan_shift_tb;

    `include "chains.svh"

    localparam int CHAINS = 16;
    localparam int CYCLES = 1700;

    // Shift clock on both clock ports
    logic clock = 1'b0;
    always #5 clock = ~clock;

    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    venosa_hdr dut (
        .clk_core(clock),
        .clk_reg(clock),
        .rst_core_n(1'b1),
        .rst_reg_n(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .pix_valid(1'b0),
        .pix_sof(1'b0),
        .pix_eof(1'b0),
        .pix_sol(1'b0),
        .pix_eol(1'b0),
        .pix_data('0),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr('0),
        .reg_wdata('0),
        .reg_ack(),
        .reg_rdata(),
        .win_valid(),
        .win_sof(),
        .win_eof(),
        .win_sol(),
        .win_eol(),
        .win_data()
    );

    // Pattern bit of a chain and cycle, different for every chain
    function automatic logic pattern(int chain, int cycle);
        logic [31:0] state;
        state = 32'h9e3779b9 * (chain + 1) ^ (cycle * 32'h85ebca6b);
        state = state ^ (state >> 15);
        state = state * 32'h2c1b3c6d;
        state = state ^ (state >> 12);
        return state[7];
    endfunction

    int compared [CHAINS];
    int missed [CHAINS];
    int first_miss [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain] = 0;
            missed[chain] = 0;
            first_miss[chain] = -1;
        end

        // Bit k enters at falling edge k and leaves LENGTH rising edges later.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
                        missed[chain]++;
                        if (first_miss[chain] < 0) begin
                            first_miss[chain] = cycle;
                        end
                    end
                end
                scan_in[chain] = pattern(chain, cycle);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("CHAIN %0d length %0d inverting %0d compared %0d missed %0d first_miss %0d",
                     chain, LENGTH[chain], INVERT[chain], compared[chain], missed[chain], first_miss[chain]);
        end
        $display("SCAN SHIFT DONE");
        $finish;
    end

endmodule
