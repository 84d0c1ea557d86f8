// Register port and register file across the two clocks, with resets in mid-transfer.
`timescale 1ns/1ps

module front_end_register_tb;

    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic core_reset;
    logic port_reset;

    always #0.4545 clk_core = ~clk_core;
    always #10 clk_reg = ~clk_reg;

    int reg_edges = 0;

    always @(posedge clk_reg) reg_edges = reg_edges + 1;

    // Design under test
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic        reg_ack;
    logic [15:0] reg_rdata;

    logic        core_req;
    logic        core_write;
    logic [7:0]  core_address;
    logic [15:0] core_write_data;
    logic        core_ack;
    logic [15:0] core_read_data;

    logic        frame_start = 1'b0;
    logic [4:0]  status_events = '0;
    logic        frame_active = 1'b0;
    logic        frame_done = 1'b0;
    logic [11:0] frame_rows = '0;
    logic [15:0] frame_defects = '0;
    logic        stat_valid = 1'b0;
    logic [10:0] stat_row_cycles = '0;
    logic        stat_row_cycles_valid = 1'b0;
    logic [10:0] stat_margin = '0;
    logic        stat_margin_valid = 1'b0;
    logic [10:0] stat_stall_row_write = '0;
    logic [10:0] stat_stall_corrector = '0;
    logic [10:0] stat_stall_binner = '0;
    logic [10:0] stat_stall_write_back = '0;

    logic [10:0]      cfg_ratio;
    logic [11:0]      cfg_knee;
    logic [11:0]      cfg_sat_slope;
    logic [11:0]      cfg_sat_level;
    logic [11:0]      cfg_mot_thresh;
    logic [11:0]      cfg_mot_slope;
    logic [15:0]      cfg_defect_thresh;
    logic [3:0]       cfg_win_enable;
    logic [3:0][9:0]  cfg_win_x_start;
    logic [3:0][9:0]  cfg_win_x_end;
    logic [3:0][10:0] cfg_win_y_start;
    logic [3:0][10:0] cfg_win_y_end;

    reset_sync u_core_reset_sync (
        .clk           (clk_core),
        .reset_n_async (rst_core_n),
        .reset         (core_reset)
    );

    reset_sync u_port_reset_sync (
        .clk           (clk_reg),
        .reset_n_async (rst_reg_n),
        .reset         (port_reset)
    );

    reg_port u_port (
        .clk             (clk_reg),
        .reset           (port_reset),
        .rst_core_n      (rst_core_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .core_req        (core_req),
        .core_write      (core_write),
        .core_address    (core_address),
        .core_write_data (core_write_data),
        .core_ack        (core_ack),
        .core_read_data  (core_read_data)
    );

    reg_file u_file (
        .clk                   (clk_core),
        .reset                 (core_reset),
        .scan_en               (1'b0),
        .core_req              (core_req),
        .core_write            (core_write),
        .core_address          (core_address),
        .core_write_data       (core_write_data),
        .core_ack              (core_ack),
        .core_read_data        (core_read_data),
        .frame_start           (frame_start),
        .status_events         (status_events),
        .frame_active          (frame_active),
        .frame_done            (frame_done),
        .frame_rows            (frame_rows),
        .frame_defects         (frame_defects),
        .stat_valid            (stat_valid),
        .stat_row_cycles       (stat_row_cycles),
        .stat_row_cycles_valid (stat_row_cycles_valid),
        .stat_margin           (stat_margin),
        .stat_margin_valid     (stat_margin_valid),
        .stat_stall_row_write  (stat_stall_row_write),
        .stat_stall_corrector  (stat_stall_corrector),
        .stat_stall_binner     (stat_stall_binner),
        .stat_stall_write_back (stat_stall_write_back),
        .cfg_ratio             (cfg_ratio),
        .cfg_knee              (cfg_knee),
        .cfg_sat_slope         (cfg_sat_slope),
        .cfg_sat_level         (cfg_sat_level),
        .cfg_mot_thresh        (cfg_mot_thresh),
        .cfg_mot_slope         (cfg_mot_slope),
        .cfg_defect_thresh     (cfg_defect_thresh),
        .cfg_win_enable        (cfg_win_enable),
        .cfg_win_x_start       (cfg_win_x_start),
        .cfg_win_x_end         (cfg_win_x_end),
        .cfg_win_y_start       (cfg_win_y_start),
        .cfg_win_y_end         (cfg_win_y_end)
    );

    // Release 1.1 reads ID 0x7E01 and 0 at 0x0A
    localparam logic [15:0] ID_VALUE = 16'h7E03;

    int errors = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 30) $display("FAIL at %0t: %s", $time, message);
    endtask

    task automatic expect_equal(string what, int value, int expected);
        if (value != expected) fail($sformatf("%s = 0x%04x, expected 0x%04x", what, value, expected));
    endtask

    // reg_rdata must be 0 whenever reg_ack is 0
    always @(negedge clk_reg) begin
        if (!reg_ack && reg_rdata != 16'd0) fail("reg_rdata not 0 without reg_ack");
    end

    // Core read data holds from the core's acknowledge until the port drops its request,
    // a core reset in between included, so the port never takes a changing value
    bit read_acked = 1'b0;
    logic [15:0] read_data_held;

    always @(posedge clk_core) begin
        if (read_acked && core_req && core_read_data !== read_data_held) begin
            fail($sformatf("core read data changed from 0x%04x to 0x%04x under an acknowledged request",
                           read_data_held, core_read_data));
        end
        if (!core_req) begin
            read_acked = 1'b0;
        end else if (core_ack && !core_write && !read_acked) begin
            read_acked = 1'b1;
            read_data_held = core_read_data;
        end
    end

    // Master: inputs change 1 ns after a clk_reg edge. ack_edges counts from the edge
    // that first samples reg_req high (edge 0) to the edge that raises reg_ack.
    int ack_edges;
    realtime ack_time;
    int ack_edge;
    bit hurry = 1'b0;

    task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] read_data);
        int first_edge;
        int guard;
        if (!hurry) begin
            @(posedge clk_reg);
            #1;
        end
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        first_edge = reg_edges + 1;
        guard = 0;
        while (!reg_ack) begin
            @(posedge clk_reg);
            #0.5;
            guard++;
            if (guard > 200) begin
                fail($sformatf("no reg_ack for address 0x%02x", address));
                break;
            end
        end
        ack_edges = reg_edges - first_edge;
        ack_edge = reg_edges;
        ack_time = $realtime;
        read_data = reg_rdata;
        #0.5;
        reg_req = 1'b0;
        guard = 0;
        while (reg_ack) begin
            @(posedge clk_reg);
            #0.5;
            guard++;
            if (guard > 200) begin
                fail("reg_ack never fell");
                break;
            end
        end
    endtask

    task automatic write_register(logic [7:0] address, logic [15:0] data);
        logic [15:0] unused;
        access(1'b1, address, data, unused);
        expect_equal("reg_rdata of a write", unused, 0);
    endtask

    task automatic check_read(logic [7:0] address, logic [15:0] expected);
        logic [15:0] value;
        access(1'b0, address, 16'd0, value);
        expect_equal($sformatf("register 0x%02x", address), value, expected);
    endtask

    // Core-side pulses, one clk_core cycle wide
    task automatic core_pulse_frame_start();
        @(posedge clk_core);
        #0.1;
        frame_start = 1'b1;
        @(posedge clk_core);
        #0.1;
        frame_start = 1'b0;
    endtask

    task automatic core_pulse_status(logic [4:0] bits);
        @(posedge clk_core);
        #0.1;
        status_events = bits;
        @(posedge clk_core);
        #0.1;
        status_events = '0;
    endtask

    task automatic core_pulse_stat(int row_cycles, bit row_valid, int margin, bit margin_valid, int stall);
        @(posedge clk_core);
        #0.1;
        stat_valid = 1'b1;
        stat_row_cycles = 11'(row_cycles);
        stat_row_cycles_valid = row_valid;
        stat_margin = 11'(margin);
        stat_margin_valid = margin_valid;
        stat_stall_row_write = 11'(stall);
        stat_stall_corrector = 11'(stall + 1);
        stat_stall_binner = 11'(stall + 2);
        stat_stall_write_back = 11'(stall + 3);
        @(posedge clk_core);
        #0.1;
        stat_valid = 1'b0;
    endtask

    // Starts a write and raises a core-side input in exactly the cycle the core performs it
    logic same_cycle_frame_start = 1'b0;
    logic [4:0] same_cycle_status = '0;
    logic same_cycle_stat = 1'b0;

    always @(negedge clk_core) begin
        if (u_file.write_strobe) begin
            frame_start = same_cycle_frame_start;
            status_events = same_cycle_status;
            if (same_cycle_stat) begin
                stat_valid = 1'b1;
                stat_row_cycles = 11'd5;
                stat_row_cycles_valid = 1'b1;
                stat_margin = 11'd900;
                stat_margin_valid = 1'b1;
            end
        end else if (same_cycle_frame_start || same_cycle_status != 0 || same_cycle_stat) begin
            frame_start = 1'b0;
            status_events = '0;
            stat_valid = 1'b0;
        end
    end

    // Core reset of 80 ns starting delay ns after reg_req rises, during one access
    task automatic access_with_core_reset(input bit write, input real delay, output logic [15:0] read_data,
                                          output int edges_after_fall, output bit acked_before_fall);
        realtime fall_time;
        int fall_edge;
        fork
            access(write, 8'h10, 16'h0123, read_data);
            begin
                @(posedge clk_reg);
                #1;
                #(delay);
                rst_core_n = 1'b0;
                fall_time = $realtime;
                fall_edge = reg_edges;
                #80;
                rst_core_n = 1'b1;
            end
        join
        #200;
        acked_before_fall = ack_time < fall_time;
        edges_after_fall = ack_edge - fall_edge;
    endtask

    // Defect count of the last finished frame, and a finish that meets a core reset. This
    // runs as a process of its own and not inside the main sequence, because the simulator
    // splits too long a process into functions that lose track of its forks.
    event frame_figures_start;
    event frame_figures_done;

    initial begin
        @(frame_figures_start);
        @(posedge clk_core);
        #0.1;
        frame_defects = 16'hBEEF;
        frame_done = 1'b1;
        @(posedge clk_core);
        #0.1;
        frame_done = 1'b0;
        frame_defects = 16'h0123;
        check_read(8'h0A, 16'hBEEF);

        // A finish in every cycle of a core reset, the last one included, is lost
        frame_rows = 12'd55;
        frame_defects = 16'h5A5A;
        rst_core_n = 1'b0;
        do begin
            @(posedge clk_core);
            #0.1;
        end while (!core_reset);
        frame_done = 1'b1;
        #80;
        rst_core_n = 1'b1;
        do begin
            @(posedge clk_core);
            #0.1;
        end while (core_reset);
        frame_done = 1'b0;
        check_read(8'h09, 16'd0);
        check_read(8'h0A, 16'd0);
        -> frame_figures_done;
    end

    initial begin
        logic [15:0] value;
        int edges;
        bit acked_early;
        int min_edges;
        int max_edges;
        int residual_max;

        #100;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        #100;

        // Reset values and the cycle figure
        check_read(8'h00, ID_VALUE);
        min_edges = ack_edges;
        max_edges = ack_edges;
        check_read(8'h10, 16'h0400);
        check_read(8'h11, 16'h0BFF);
        check_read(8'h12, 16'h0040);
        check_read(8'h13, 16'h0FFF);
        check_read(8'h14, 16'h0100);
        check_read(8'h15, 16'h0040);
        check_read(8'h16, 16'h1000);
        check_read(8'h20, 16'h8000);
        check_read(8'h21, 16'h03FF);
        check_read(8'h23, 16'h07FF);
        check_read(8'h24, 16'h0000);
        check_read(8'h04, 16'hFFFF);
        check_read(8'h0A, 16'h0000);
        check_read(8'hFF, 16'h0000);
        if (ack_edges < min_edges) min_edges = ack_edges;
        if (ack_edges > max_edges) max_edges = ack_edges;

        // Working registers, shadows and COMMIT
        write_register(8'h10, 16'hFFFF);
        if (ack_edges < min_edges) min_edges = ack_edges;
        if (ack_edges > max_edges) max_edges = ack_edges;
        check_read(8'h10, 16'h07FF);
        write_register(8'h2A, 16'h0155);
        check_read(8'h2A, 16'h0155);
        write_register(8'h2C, 16'h8123);
        check_read(8'h2C, 16'h8123);
        write_register(8'h01, 16'h0001);
        check_read(8'h01, 16'h0001);
        expect_equal("cfg_ratio before load", cfg_ratio, 16'h0400);
        core_pulse_frame_start();
        #5;
        expect_equal("cfg_ratio after load", cfg_ratio, 16'h07FF);
        expect_equal("cfg_win_y_start[2]", cfg_win_y_start[2], 16'h0155);
        expect_equal("cfg_win_enable", cfg_win_enable, 4'b1001);
        expect_equal("cfg_win_x_start[3]", cfg_win_x_start[3], 16'h0123);
        check_read(8'h01, 16'h0000);

        // Without COMMIT a frame start keeps the shadows
        write_register(8'h10, 16'h0002);
        core_pulse_frame_start();
        #5;
        expect_equal("cfg_ratio without commit", cfg_ratio, 16'h07FF);

        // COMMIT written in the load cycle: the load takes the old values, COMMIT stays pending
        write_register(8'h01, 16'h0001);
        write_register(8'h10, 16'h0003);
        same_cycle_frame_start = 1'b1;
        write_register(8'h01, 16'h0001);
        same_cycle_frame_start = 1'b0;
        #5;
        expect_equal("cfg_ratio after load in the commit cycle", cfg_ratio, 16'h0003);
        check_read(8'h01, 16'h0001);
        same_cycle_frame_start = 1'b1;
        write_register(8'h10, 16'h0004);
        same_cycle_frame_start = 1'b0;
        #5;
        expect_equal("cfg_ratio loaded in a write cycle", cfg_ratio, 16'h0003);
        check_read(8'h10, 16'h0004);
        check_read(8'h01, 16'h0000);

        // Sticky status, W1C, and an event in the clear cycle
        core_pulse_status(5'b01001);
        check_read(8'h02, 16'h0009);
        frame_active = 1'b1;
        check_read(8'h02, 16'h0109);
        frame_active = 1'b0;
        write_register(8'h02, 16'h0001);
        check_read(8'h02, 16'h0008);
        same_cycle_status = 5'b01000;
        write_register(8'h02, 16'h001F);
        same_cycle_status = '0;
        check_read(8'h02, 16'h0008);
        write_register(8'h02, 16'h001F);
        check_read(8'h02, 16'h0000);

        // Line figures: extremes, clears, and a measurement in the clear cycle
        core_pulse_stat(700, 1, 300, 1, 10);
        core_pulse_stat(650, 1, 200, 1, 4);
        core_pulse_stat(900, 0, 100, 0, 2);
        check_read(8'h03, 16'd700);
        check_read(8'h04, 16'd200);
        check_read(8'h05, 16'd10);
        check_read(8'h06, 16'd11);
        check_read(8'h07, 16'd12);
        check_read(8'h08, 16'd13);
        write_register(8'h03, 16'h0000);
        check_read(8'h03, 16'd0);
        write_register(8'h04, 16'h0000);
        check_read(8'h04, 16'hFFFF);
        write_register(8'h06, 16'h0000);
        check_read(8'h06, 16'd0);
        check_read(8'h05, 16'd10);
        same_cycle_stat = 1'b1;
        write_register(8'h03, 16'h0000);
        same_cycle_stat = 1'b0;
        check_read(8'h03, 16'd5);
        write_register(8'h04, 16'h0000);
        same_cycle_stat = 1'b1;
        write_register(8'h04, 16'h0000);
        same_cycle_stat = 1'b0;
        check_read(8'h04, 16'd900);

        // Row count of the last finished frame
        @(posedge clk_core);
        #0.1;
        frame_rows = 12'd37;
        frame_done = 1'b1;
        @(posedge clk_core);
        #0.1;
        frame_done = 1'b0;
        frame_rows = 12'd99;
        check_read(8'h09, 16'd37);

        -> frame_figures_start;
        @(frame_figures_done);

        // Back-to-back accesses, the second raised in the cycle reg_ack falls
        write_register(8'h11, 16'h0123);
        hurry = 1'b1;
        check_read(8'h11, 16'h0123);
        hurry = 1'b0;
        if (ack_edges < min_edges) min_edges = ack_edges;
        if (ack_edges > max_edges) max_edges = ack_edges;
        $display("FIGURE reg_ack_edges_min %0d", min_edges);
        $display("FIGURE reg_ack_edges_max %0d", max_edges);
        if (min_edges != 3 || max_edges > 4) fail("reg_req to reg_ack outside 3 to 4 clk_reg edges");

        // Core reset swept across a write and a read of RATIO
        residual_max = 0;
        for (int step = 0; step < 40; step++) begin
            write_register(8'h10, 16'h0055);
            access_with_core_reset(1'b1, step * 3.7, value, edges, acked_early);
            access(1'b0, 8'h10, 16'd0, value);
            if (acked_early) begin
                expect_equal($sformatf("write acknowledged before reset (step %0d)", step), value, 16'h0400);
            end else if (edges <= 2) begin
                if (value != 16'h0400 && value != 16'h0123) fail($sformatf("write in residual window gave 0x%04x", value));
                if (value == 16'h0400 && edges > residual_max) residual_max = edges;
            end else begin
                expect_equal($sformatf("write acknowledged %0d edges after reset (step %0d)", edges, step), value, 16'h0123);
            end

            write_register(8'h10, 16'h0155);
            access_with_core_reset(1'b0, step * 3.7, value, edges, acked_early);
            if (acked_early) begin
                expect_equal("read acknowledged before reset", value, 16'h0155);
            end else if (edges <= 2) begin
                if (value != 16'h0155 && value != 16'h0400) fail("read in residual window");
                if (value == 16'h0155 && edges > residual_max) residual_max = edges;
            end else begin
                expect_equal($sformatf("read acknowledged %0d edges after reset (step %0d)", edges, step), value, 16'h0400);
            end
        end
        $display("FIGURE residual_window_edges %0d", residual_max);

        // Access in the first cycle after each reset ends
        write_register(8'h12, 16'h0777);
        rst_core_n = 1'b0;
        #80;
        rst_core_n = 1'b1;
        check_read(8'h12, 16'h0040);
        write_register(8'h12, 16'h0777);
        @(posedge clk_reg);
        #1;
        rst_reg_n = 1'b0;
        #80;
        rst_reg_n = 1'b1;
        check_read(8'h12, 16'h0777);

        // clk_reg reset in mid-transfer: the core completes the write, the port goes idle
        fork
            begin
                @(posedge clk_reg);
                #1;
                reg_we = 1'b1;
                reg_addr = 8'h13;
                reg_wdata = 16'h0ABC;
                reg_req = 1'b1;
                @(posedge clk_reg);
                #1;
                rst_reg_n = 1'b0;
                #80;
                reg_req = 1'b0;
                rst_reg_n = 1'b1;
            end
        join
        #100;
        if (reg_ack) fail("reg_ack high after clk_reg reset");
        check_read(8'h13, 16'h0ABC);

        // Both resets together
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #80;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        check_read(8'h13, 16'h0FFF);
        check_read(8'h00, ID_VALUE);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #3000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
