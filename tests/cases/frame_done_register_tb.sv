// FRAME_DONE in the register file, at exact core cycles
`timescale 1ns/1ps

module frame_done_register_tb;

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CTRL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_ROW_CYCLES = 8'h03;
    localparam logic [7:0] ADDRESS_FRAME_ROWS = 8'h09;
    localparam logic [7:0] ADDRESS_DEFECT_COUNT = 8'h0A;
    localparam logic [7:0] ADDRESS_UNLISTED = 8'h0B;
    localparam logic [15:0] ID_VALUE = 16'h7E03;
    localparam logic [15:0] FRAME_DONE = 16'h0020;
    localparam logic [15:0] LONG_MISSING = 16'h0001;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.4545 clk = ~clk;

    // Core cycle count: a value driven at a falling edge is taken at the rising edge
    // that ends the cycle of that number
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Design under test: the register file, which holds the bit as STATUS bit 5
    logic        core_req = 1'b0;
    logic        core_write = 1'b0;
    logic [7:0]  core_address = '0;
    logic [15:0] core_write_data = '0;
    logic        core_ack;
    logic [15:0] core_read_data;

    logic        frame_done = 1'b0;
    logic [4:0]  status_events = '0;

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

    reg_file u_file (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (1'b0),
        .core_req              (core_req),
        .core_write            (core_write),
        .core_address          (core_address),
        .core_write_data       (core_write_data),
        .core_ack              (core_ack),
        .core_read_data        (core_read_data),
        .frame_start           (1'b0),
        .status_events         (status_events),
        .frame_active          (1'b0),
        .frame_done            (frame_done),
        .frame_rows            (12'd0),
        .frame_defects         (16'd0),
        .stat_valid            (1'b0),
        .stat_row_cycles       (11'd0),
        .stat_row_cycles_valid (1'b0),
        .stat_margin           (11'd0),
        .stat_margin_valid     (1'b0),
        .stat_stall_row_write  (11'd0),
        .stat_stall_corrector  (11'd0),
        .stat_stall_binner     (11'd0),
        .stat_stall_write_back (11'd0),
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

    int errors = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 30) $display("FAIL at cycle %0d: %s", cycle, message);
    endtask

    // Core-side master, as the register port drives the file after its crossing
    int access_cycle;
    int access_delay = -1;

    task automatic start_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                                output int start);
        @(negedge clk);
        core_write = write;
        core_address = address;
        core_write_data = data;
        core_req = 1'b1;
        start = cycle;
    endtask

    task automatic finish_access(output logic [15:0] read_data);
        int guard;
        guard = 0;
        access_cycle = -1;
        while (core_ack !== 1'b1) begin
            if (u_file.access === 1'b1) access_cycle = cycle;
            @(negedge clk);
            guard++;
            if (guard > 20) begin
                fail("no core_ack");
                break;
            end
        end
        read_data = core_read_data;

        // Read data holds while the request stays up, whatever the bit does meanwhile
        repeat (4) begin
            @(negedge clk);
            if (core_read_data !== read_data) begin
                fail($sformatf("core read data changed from 0x%04x to 0x%04x under the request",
                               read_data, core_read_data));
            end
        end
        core_req = 1'b0;
        guard = 0;
        while (core_ack !== 1'b0) begin
            @(negedge clk);
            guard++;
            if (guard > 20) begin
                fail("core_ack never fell");
                break;
            end
        end
    endtask

    task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] read_data);
        int start;
        start_access(write, address, data, start);
        finish_access(read_data);
        if (access_cycle < 0) begin
            fail("access cycle not seen");
        end else if (access_delay < 0) begin
            access_delay = access_cycle - start;
        end else if (access_cycle - start != access_delay) begin
            fail($sformatf("access %0d cycles after the request, earlier ones %0d", access_cycle - start,
                           access_delay));
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] unused;
        access(1'b1, address, data, unused);
    endtask

    task automatic check_read(input logic [7:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        access(1'b0, address, 16'd0, value);
        if (value !== expected) fail($sformatf("%s: register 0x%02x = 0x%04x, expected 0x%04x", what, address,
                                               value, expected));
    endtask

    // Finish pulses, one core cycle wide, in a cycle chosen by number
    int finish_at = -1;

    always @(negedge clk) begin
        frame_done = cycle == finish_at;
    end

    task automatic finish_now();
        @(negedge clk);
        finish_at = cycle + 1;
        @(negedge clk);
        @(negedge clk);
    endtask

    // An access with a finish e cycles from the cycle in which the file performs it. The
    // finish is planned a cycle ahead of the request, so that e can be negative.
    task automatic access_with_finish(input bit write, input logic [7:0] address, input logic [15:0] data,
                                      input int e, output logic [15:0] read_data);
        int start;
        @(negedge clk);
        finish_at = cycle + 1 + access_delay + e;
        start_access(write, address, data, start);
        finish_access(read_data);
        if (access_cycle != start + access_delay) begin
            fail($sformatf("access in cycle %0d, planned for %0d", access_cycle, start + access_delay));
        end
        repeat (4) @(negedge clk);
    endtask

    initial begin
        logic [15:0] value;

        // Reset from an unknown bit
        repeat (3) @(negedge clk);
        if (u_file.status[5] !== 1'b0) fail("bit not 0 in reset");
        reset = 1'b0;
        repeat (3) @(negedge clk);

        // Revision 3, and 0 after reset; the first access times the ones after it
        check_read(ADDRESS_ID, ID_VALUE, "ID");
        check_read(ADDRESS_STATUS, 16'h0000, "after reset");
        $display("accesses are performed %0d cycles after their request", access_delay);

        // Set by a finish and held
        finish_now();
        check_read(ADDRESS_STATUS, FRAME_DONE, "after a finish");
        repeat (1000) @(negedge clk);
        check_read(ADDRESS_STATUS, FRAME_DONE, "1,000 cycles after a finish");

        // Kept by writes of the other bits and by writes of bit 5 elsewhere
        write_register(ADDRESS_STATUS, 16'h001F);
        check_read(ADDRESS_STATUS, FRAME_DONE, "after a write of bits 0 to 4");
        write_register(ADDRESS_STATUS, 16'hFFDF);
        check_read(ADDRESS_STATUS, FRAME_DONE, "after a write of every bit but 5");
        write_register(ADDRESS_ID, FRAME_DONE);
        write_register(ADDRESS_CTRL, FRAME_DONE);
        write_register(ADDRESS_ROW_CYCLES, FRAME_DONE);
        write_register(ADDRESS_FRAME_ROWS, FRAME_DONE);
        write_register(ADDRESS_DEFECT_COUNT, FRAME_DONE);
        write_register(ADDRESS_UNLISTED, FRAME_DONE);
        check_read(ADDRESS_STATUS, FRAME_DONE, "after writes of bit 5 to other addresses");

        // Cleared by its own bit, which leaves the other bits
        @(negedge clk);
        status_events = LONG_MISSING[4:0];
        @(negedge clk);
        status_events = '0;
        check_read(ADDRESS_STATUS, FRAME_DONE | LONG_MISSING, "with LONG_MISSING");
        write_register(ADDRESS_STATUS, FRAME_DONE);
        check_read(ADDRESS_STATUS, LONG_MISSING, "after a write of bit 5");
        write_register(ADDRESS_STATUS, LONG_MISSING);
        check_read(ADDRESS_STATUS, 16'h0000, "after a write of bit 0");

        // A finish against a clear, in each cycle from two before to two after the clear,
        // with the bit at 0 and at 1 before it
        for (int was_set = 0; was_set < 2; was_set++) begin
            for (int e = -2; e <= 2; e++) begin
                logic [15:0] expected;
                if (was_set) begin
                    finish_now();
                    check_read(ADDRESS_STATUS, FRAME_DONE, "set before the clear");
                end
                access_with_finish(1'b1, ADDRESS_STATUS, FRAME_DONE, e, value);
                expected = e >= 0 ? FRAME_DONE : 16'h0000;
                check_read(ADDRESS_STATUS, expected,
                           $sformatf("finish %0d cycles from a clear, bit %0d before", e, was_set));
                write_register(ADDRESS_STATUS, FRAME_DONE);
            end
        end

        // A write of bits 0 to 4 alone in the finish cycle leaves the bit set
        access_with_finish(1'b1, ADDRESS_STATUS, 16'h001F, 0, value);
        check_read(ADDRESS_STATUS, FRAME_DONE, "finish in the cycle of a write of bits 0 to 4");
        write_register(ADDRESS_STATUS, FRAME_DONE);

        // A read against the finish: either value in the finish cycle, and read data that
        // does not follow a later set
        for (int e = -2; e <= 3; e++) begin
            access_with_finish(1'b0, ADDRESS_STATUS, 16'd0, e, value);
            if (e < 0 && value !== FRAME_DONE) begin
                fail($sformatf("read %0d cycles after the finish returned 0x%04x", -e, value));
            end else if (e > 0 && value !== 16'h0000) begin
                fail($sformatf("read %0d cycles before the finish returned 0x%04x", e, value));
            end else if (e == 0 && value !== 16'h0000 && value !== FRAME_DONE) begin
                fail($sformatf("read in the finish cycle returned 0x%04x", value));
            end else if (e == 0) begin
                $display("a read in the finish cycle returned 0x%04x", value);
            end
            check_read(ADDRESS_STATUS, FRAME_DONE, $sformatf("after a read %0d cycles from the finish", e));
            write_register(ADDRESS_STATUS, FRAME_DONE);
        end

        // Core reset: it clears the bit, a finish in any of its cycles is lost, and one in
        // the first cycle after it sets the bit
        finish_now();
        check_read(ADDRESS_STATUS, FRAME_DONE, "before a reset");
        @(negedge clk);
        reset = 1'b1;
        @(negedge clk);
        reset = 1'b0;
        check_read(ADDRESS_STATUS, 16'h0000, "after a one-cycle reset");
        for (int length = 1; length <= 3; length++) begin
            for (int at = 0; at <= length; at++) begin
                @(negedge clk);
                finish_at = cycle + 1 + at;
                @(negedge clk);
                reset = 1'b1;
                repeat (length) @(negedge clk);
                reset = 1'b0;
                repeat (3) @(negedge clk);
                check_read(ADDRESS_STATUS, at < length ? 16'h0000 : FRAME_DONE,
                           $sformatf("finish in cycle %0d of a %0d-cycle reset", at, length));
                write_register(ADDRESS_STATUS, FRAME_DONE);
            end
        end
        check_read(ADDRESS_ID, ID_VALUE, "ID at the end");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
