// Netlist from an unknown start through both resets at their minimum length
module reset_x_tb;

    localparam real RESET_NS = 80.0;
    localparam int CYCLES = 500;

    // clk_core at 909 ps, clk_reg at 20 ns
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    always begin
        #0.454 clk_core = 1'b1;
        #0.455 clk_core = 1'b0;
    end
    always #10 clk_reg = ~clk_reg;

    logic rst_core_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic reg_req = 1'b0;
    logic [7:0] reg_addr = '0;
    wire reg_ack;
    wire [15:0] reg_rdata;
    wire [3:0] win_valid;
    wire [3:0] win_sof;
    wire [3:0] win_eof;
    wire [3:0] win_sol;
    wire [3:0] win_eol;
    wire [127:0] win_data;

    venosa_hdr dut (
        .clk_core(clk_core),
        .clk_reg(clk_reg),
        .rst_core_n(rst_core_n),
        .rst_reg_n(rst_reg_n),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out(),
        .pix_valid(1'b0),
        .pix_sof(1'b0),
        .pix_eof(1'b0),
        .pix_sol(1'b0),
        .pix_eol(1'b0),
        .pix_data('0),
        .reg_req(reg_req),
        .reg_we(1'b0),
        .reg_addr(reg_addr),
        .reg_wdata('0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .win_valid(win_valid),
        .win_sof(win_sof),
        .win_eof(win_eof),
        .win_sol(win_sol),
        .win_eol(win_eol),
        .win_data(win_data)
    );

    // Cycles with an unknown bit, and with a window bit that is not 0
    localparam int OUTPUTS = 8;
    string names [OUTPUTS] = '{"win_valid", "win_sof", "win_eof", "win_sol", "win_eol", "win_data", "reg_ack", "reg_rdata"};
    int unknown [OUTPUTS];
    int raised [OUTPUTS];

    task automatic sample(int index, logic [127:0] value, int width, bit window);
        logic [127:0] mask;
        mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
        if ($isunknown(value & mask)) begin
            unknown[index]++;
        end
        if (window && ((value & mask) !== '0)) begin
            raised[index]++;
        end
    endtask

    // Four-phase reads through the register port, changed on clk_reg's falling edge
    localparam int READ_TIMEOUT = 64;
    logic [7:0] READS [7] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h09, 8'h0A, 8'h16};

    task automatic register_read(logic [7:0] address);
        int waited;
        @(negedge clk_reg);
        reg_addr = address;
        reg_req = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < READ_TIMEOUT) begin
            @(negedge clk_reg);
            waited++;
        end
        if (reg_ack !== 1'b1) begin
            $display("READ %02h timeout", address);
        end else begin
            $display("READ %02h value %04h unknown %0d", address, reg_rdata, $isunknown(reg_rdata));
        end
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < READ_TIMEOUT) begin
            @(negedge clk_reg);
            waited++;
        end
    endtask

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown[index] = 0;
            raised[index] = 0;
        end
        // The start must be unknown, or the run shows nothing.
        #0.1;
        $display("START unknown %0d", $isunknown({win_valid, win_sof, win_eof, win_sol, win_eol, reg_ack}));
        #(RESET_NS - 0.1);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk_core);
            sample(0, win_valid, 4, 1);
            sample(1, win_sof, 4, 1);
            sample(2, win_eof, 4, 1);
            sample(3, win_sol, 4, 1);
            sample(4, win_eol, 4, 1);
            sample(5, win_data, 128, 1);
            sample(6, reg_ack, 1, 1);
            sample(7, reg_rdata, 16, 0);
        end

        // Reads after reset: every register that reads a flip-flop of its own
        // must return a known value, the identifier and the frame figures included.
        foreach (READS[index]) begin
            register_read(READS[index]);
        end

        $display("CYCLES %0d", CYCLES);
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("OUTPUT %s unknown %0d raised %0d", names[index], unknown[index], raised[index]);
        end
        $display("RESET X DONE");
        $finish;
    end

endmodule
