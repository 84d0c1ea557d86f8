// Self-checking top-level testbench of venosa_hdr
module venosa_hdr_tb;

    timeunit 1ns;
    timeprecision 1fs;

    localparam int POOL_WORDS = 32768;
    localparam int COMMAND_DEPTH = 4096;
    localparam int BEAT_DEPTH = 4096;
    localparam int EXPECT_DEPTH = 4096;
    localparam int DATA_DEPTH = 131072;
    localparam int LINE_CYCLES = 1408;
    localparam int SHORT_OFFSET = 704;
    localparam int ACK_LIMIT = 12;
    localparam int WATCHDOG_CYCLES = 1000000;
    localparam real REG_PERIOD_NS = 20.0;
    localparam real RESET_MIN_NS = 80.0;

    // Command codes, as written by the vector generator
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_WAIT_CORE = 8'h01;
    localparam logic [7:0] OP_WAIT_REG = 8'h02;
    localparam logic [7:0] OP_WRITE = 8'h03;
    localparam logic [7:0] OP_READ = 8'h04;
    localparam logic [7:0] OP_FIGURE = 8'h05;
    localparam logic [7:0] OP_PROGRAM = 8'h06;
    localparam logic [7:0] OP_WAIT_PROGRAM = 8'h07;
    localparam logic [7:0] OP_RESET = 8'h08;
    localparam logic [7:0] OP_WAIT_RESET = 8'h09;
    localparam logic [7:0] OP_CROSS = 8'h0A;
    localparam logic [7:0] OP_LATENCY = 8'h0B;
    localparam logic [7:0] OP_LATENCY_REPORT = 8'h0C;
    localparam logic [7:0] OP_POLL = 8'h0D;
    localparam logic [7:0] OP_WAIT_OFFSET = 8'h0E;
    localparam logic [7:0] OP_READ_EITHER = 8'h0F;
    localparam logic [7:0] OP_EITHER_REPORT = 8'h10;

    localparam int RESET_CORE = 1;
    localparam int RESET_REG = 2;
    localparam int RESET_BOTH = 3;

    // Ports
    logic         clk_core;
    logic         clk_reg;
    logic         rst_core_n;
    logic         rst_reg_n;
    logic         pix_valid;
    logic         pix_sof;
    logic         pix_eof;
    logic         pix_sol;
    logic         pix_eol;
    logic [95:0]  pix_data;
    logic [3:0]   win_valid;
    logic [3:0]   win_sof;
    logic [3:0]   win_eof;
    logic [3:0]   win_sol;
    logic [3:0]   win_eol;
    logic [127:0] win_data;
    logic         reg_req;
    logic         reg_we;
    logic [7:0]   reg_addr;
    logic [15:0]  reg_wdata;
    logic         reg_ack;
    logic [15:0]  reg_rdata;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    venosa_hdr dut (
        .clk_core   (clk_core),
        .clk_reg    (clk_reg),
        .rst_core_n (rst_core_n),
        .rst_reg_n  (rst_reg_n),
        .pix_valid  (pix_valid),
        .pix_sof    (pix_sof),
        .pix_eof    (pix_eof),
        .pix_sol    (pix_sol),
        .pix_eol    (pix_eol),
        .pix_data   (pix_data),
        .win_valid  (win_valid),
        .win_sof    (win_sof),
        .win_eof    (win_eof),
        .win_sol    (win_sol),
        .win_eol    (win_eol),
        .win_data   (win_data),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Vectors
    logic [95:0] pixels [POOL_WORDS];
    logic [63:0] commands [COMMAND_DEPTH];
    logic [63:0] beats [BEAT_DEPTH];
    logic [63:0] expects [EXPECT_DEPTH];
    logic [31:0] expect_data [DATA_DEPTH];

    string test_name;
    string vector_folder;
    real period_ns;
    bit failed;
    longint unsigned cycle;

    // Pixel program state
    bit program_start;
    bit program_running;
    int beats_base;
    int expect_base;
    longint unsigned program_origin;
    int program_length;
    int beat_index;
    int programs_run;

    // Expected window segments, one pointer per window
    int segment_index [4];
    bit segment_open [4];
    longint unsigned dont_care_until;
    longint unsigned beats_compared;

    // Scheduled reset
    bit reset_scheduled;
    bit reset_asserted;
    bit reset_released;
    int reset_kind;
    int reset_offset;
    int reset_hold;
    longint unsigned reset_release_cycle;
    int resume_beat_index;
    longint unsigned cross_release_cycle;

    // Reset lengths at the ports
    realtime core_reset_fell = 0.0;
    realtime reg_reset_fell = 0.0;
    int resets_measured;

    // Latency measurement
    bit latency_on;
    int latency_window;
    longint unsigned frame_origin;
    longint unsigned short_start [64];
    int latency_line;
    int latency_value;
    int latency_lines;
    bit latency_seen_sof;

    // Reset crossing outcomes by reset kind and access, as abandoned, before, residual, after
    int crossing_outcomes [4][2][4];

    // Accesses that meet an update, by the value read: b where the access took effect
    // before the update, a after it. A sweep's timed access is the first after its
    // timed offset, and may be a write that the read then judges.
    int either_before;
    int either_after;
    string either_order;
    longint unsigned timed_offset;
    bit timed_pending;
    longint unsigned timed_request_cycle;
    bit either_delays [64];

    // Register port observation
    int reg_low_cycles;
    int core_low_reg_cycles;
    int core_high_reg_cycles;
    bit ack_previous;
    logic req_sampled;

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1;
            $display("BENCH FAIL %s", reason);
            $error("%s", reason);
            $finish;
        end
    endtask

    // Clocks
    task automatic run_core_clock();
        forever begin
            #(period_ns / 2.0) clk_core = 1'b1;
            #(period_ns / 2.0) clk_core = 1'b0;
        end
    endtask

    task automatic run_reg_clock();
        #3.333333;
        forever begin
            #(REG_PERIOD_NS / 2.0) clk_reg = 1'b1;
            #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
        end
    endtask

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // Core reset bookkeeping: outputs are free for three edges, and the segments of
    // the frame in flight end at the reset.
    function automatic void assert_core_reset();
        rst_core_n = 1'b0;
        dont_care_until = cycle + 2;
        for (int m = 0; m < 4; m++) begin
            while (segment_open[m] && program_origin + longint'(expects[segment_index[m]][59:36]) < cycle) begin
                next_segment(m);
            end
        end
    endfunction

    function automatic void next_segment(input int m);
        int index;
        index = segment_index[m] + 1;
        if (expects[index][63:62] == 2'd1 && int'(expects[index][61:60]) == m) begin
            segment_index[m] = index;
        end else begin
            segment_open[m] = 1'b0;
        end
    endfunction

    function automatic void open_segments();
        for (int m = 0; m < 4; m++) begin
            segment_open[m] = 1'b0;
            segment_index[m] = 0;
        end
        for (int index = expect_base; expects[index][63:62] == 2'd1; index++) begin
            int m;
            m = int'(expects[index][61:60]);
            if (!segment_open[m]) begin
                segment_open[m] = 1'b1;
                segment_index[m] = index;
            end
        end
    endfunction

    // Pixel driver
    task automatic drive_idle_pixels();
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eof = 1'b0;
        pix_sol = 1'b0;
        pix_eol = 1'b0;
        pix_data = '0;
    endtask

    task automatic drive_pixels();
        int offset;
        logic [63:0] beat;
        int start;
        int count;
        int word;

        offset = int'(cycle - program_origin);
        if (offset >= program_length && core_held()) begin
            drive_idle_pixels();
            return;
        end
        if (offset >= program_length) begin
            drive_idle_pixels();
            program_running = 1'b0;
            for (int m = 0; m < 4; m++) begin
                if (segment_open[m]) begin
                    fail($sformatf("window %0d: program ended before the beats of line at offset %0d",
                                   m, int'(expects[segment_index[m]][59:36])));
                end
            end
            return;
        end

        beat = beats[beat_index];
        start = int'(beat[59:36]);
        count = int'(beat[18:9]) + 1;
        while (beat[63:60] == 4'd1 && offset >= start + count) begin
            beat_index++;
            beat = beats[beat_index];
            start = int'(beat[59:36]);
            count = int'(beat[18:9]) + 1;
        end
        if (beat[63:60] != 4'd1 || offset < start) begin
            drive_idle_pixels();
            return;
        end

        word = int'(beat[35:28]) * 512 + int'(beat[27:19]) + offset - start;
        pix_data = pixels[word];
        pix_valid = beat[8];
        pix_sof = beat[7] && offset == start;
        pix_sol = beat[5] && offset == start;
        pix_eof = beat[6] && offset == start + count - 1;
        pix_eol = beat[4] && offset == start + count - 1;

        if (latency_on && pix_valid && pix_sol) begin
            if (pix_sof) begin
                frame_origin = cycle;
                foreach (short_start[r]) short_start[r] = 0;
            end else if ((cycle - frame_origin) % LINE_CYCLES == SHORT_OFFSET) begin
                short_start[(cycle - frame_origin) / LINE_CYCLES] = cycle;
            end
        end
    endtask

    // Window checker
    task automatic check_windows();
        for (int m = 0; m < 4; m++) begin
            logic [36:0] expected;
            logic [36:0] actual;
            bit last_beat;
            logic [63:0] segment;
            longint unsigned start;
            int length;

            expected = '0;
            last_beat = 1'b0;
            segment = expects[segment_index[m]];
            start = program_origin + longint'(segment[59:36]);
            length = int'(segment[35:25]) + 1;
            if (segment_open[m] && cycle >= start) begin
                int pair;
                pair = int'(cycle - start);
                last_beat = pair == length - 1;
                expected[36] = 1'b1;
                expected[35] = segment[1] && pair == 0;
                expected[34] = segment[0] && last_beat;
                expected[33] = pair == 0;
                expected[32] = last_beat;
                expected[31:0] = expect_data[int'(segment[24:2]) + pair];
            end
            actual = {win_valid[m], win_sof[m], win_eof[m], win_sol[m], win_eol[m], win_data[32 * m +: 32]};

            if (cycle > dont_care_until && expected[36]) begin
                beats_compared++;
            end
            if (cycle > dont_care_until && actual !== expected) begin
                fail($sformatf("window %0d cycle %0d (program offset %0d): expected valid %b sof %b eof %b sol %b eol %b data %h, got valid %b sof %b eof %b sol %b eol %b data %h",
                               m, cycle, longint'(cycle - program_origin),
                               expected[36], expected[35], expected[34], expected[33], expected[32],
                               expected[31:0], actual[36], actual[35], actual[34], actual[33],
                               actual[32], actual[31:0]));
            end

            if (latency_on && m == latency_window && cycle > dont_care_until
                && win_valid[m] === 1'b1 && win_sol[m] === 1'b1) begin
                measure_latency(win_sof[m] === 1'b1);
            end

            if (last_beat) begin
                next_segment(m);
            end
        end
    endtask

    task automatic measure_latency(input bit first_line);
        int value;
        longint unsigned centre;

        if (first_line) begin
            latency_line = 0;
            latency_seen_sof = 1'b1;
        end else begin
            latency_line++;
        end
        if (!latency_seen_sof || 2 * latency_line >= 64) begin
            fail("latency: line start outside a measured frame");
            return;
        end
        centre = short_start[2 * latency_line];
        if (centre == 0) begin
            fail($sformatf("latency: no short row seen for centre row %0d", 2 * latency_line));
            return;
        end
        value = int'(cycle - centre);
        if (latency_lines > 0 && value != latency_value) begin
            fail($sformatf("latency: binned line %0d took %0d cycles, earlier lines %0d",
                           latency_line, value, latency_value));
        end
        latency_value = value;
        latency_lines++;
    endtask

    // Scheduled resets, timed in core cycles from the program start. A core reset takes
    // no program cycles: the pixels run on through the hold, and at the release the
    // program goes back to the offset at which the reset was asserted, so that all that
    // follows is timed from the release whatever the hold.
    function automatic bit core_held();
        return reset_asserted && !reset_released && reset_kind != RESET_REG;
    endfunction

    task automatic drive_scheduled_reset();
        if (reset_scheduled && !reset_asserted && program_running
            && cycle == program_origin + longint'(reset_offset)) begin
            reset_asserted = 1'b1;
            reset_release_cycle = cycle + longint'(reset_hold);
            resume_beat_index = beat_index;
            if (reset_kind != RESET_REG) begin
                assert_core_reset();
            end
            if (reset_kind != RESET_CORE) begin
                rst_reg_n = 1'b0;
            end
        end else if (reset_asserted && !reset_released && cycle == reset_release_cycle) begin
            if (reset_kind != RESET_REG) begin
                program_origin += longint'(reset_hold);
                beat_index = resume_beat_index;
            end
            rst_core_n = 1'b1;
            rst_reg_n = 1'b1;
            reset_released = 1'b1;
        end
    endtask

    // Every reset pulse at the ports, the crossing sweeps' included
    always @(negedge rst_core_n) core_reset_fell = $realtime;
    always @(negedge rst_reg_n) reg_reset_fell = $realtime;
    always @(posedge rst_core_n) check_reset_length("rst_core_n", core_reset_fell);
    always @(posedge rst_reg_n) check_reset_length("rst_reg_n", reg_reset_fell);

    task automatic check_reset_length(input string port, input realtime fell);
        realtime length;
        length = $realtime - fell;
        resets_measured++;
        if (length < RESET_MIN_NS - 1.0e-6) begin
            fail($sformatf("reset: %s held low %0.3f ns, under the %0.1f ns minimum", port, length, RESET_MIN_NS));
        end
    endtask

    always @(negedge clk_core) begin
        if (cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: %0d cycles", cycle));
        end
        if (program_start) begin
            program_start = 1'b0;
            program_running = 1'b1;
            program_origin = cycle;
            open_segments();
        end
        check_windows();
        drive_scheduled_reset();
        if (program_running) begin
            drive_pixels();
        end
    end

    // Register port checks: resets counted in the clk_reg edges that sampled them,
    // outputs sampled at the falling edge
    always @(posedge clk_reg) begin
        req_sampled <= reg_req;
        reg_low_cycles <= rst_reg_n ? 0 : reg_low_cycles + 1;
        core_low_reg_cycles <= rst_core_n ? 0 : core_low_reg_cycles + 1;
        core_high_reg_cycles <= rst_core_n ? core_high_reg_cycles + 1 : 0;
    end

    always @(negedge clk_reg) begin
        if (reg_low_cycles >= 4 && (reg_ack !== 1'b0 || reg_rdata !== 16'h0)) begin
            fail($sformatf("register port: reg_ack %b reg_rdata %h in clk_reg reset", reg_ack, reg_rdata));
        end
        if (rst_reg_n && reg_low_cycles == 0 && reg_ack === 1'b0 && reg_rdata !== 16'h0) begin
            fail($sformatf("register port: reg_rdata %h while reg_ack is low", reg_rdata));
        end
        if (rst_reg_n && reg_ack === 1'b1 && !ack_previous && req_sampled !== 1'b1) begin
            fail("register port: reg_ack rose without a request");
        end
        if (reg_ack === 1'b1 && !ack_previous && core_low_reg_cycles >= 3) begin
            fail("register port: reg_ack rose while the core was in reset");
        end
        if (rst_reg_n && reg_low_cycles == 0 && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
            fail("register port: reg_ack unknown");
        end
        ack_previous = reg_ack === 1'b1;
    end

    // Register master
    task automatic idle_master();
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
    endtask

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] wdata,
                              output logic [15:0] rdata, output bit aborted);
        int waited;

        aborted = 1'b0;
        rdata = '0;
        @(negedge clk_reg);
        if (!rst_reg_n) begin
            aborted = 1'b1;
            return;
        end
        reg_we = write;
        reg_addr = address;
        reg_wdata = wdata;
        reg_req = 1'b1;
        if (timed_pending) begin
            timed_request_cycle = cycle;
            timed_pending = 1'b0;
        end

        waited = 0;
        forever begin
            @(negedge clk_reg);
            if (!rst_reg_n) begin
                idle_master();
                aborted = 1'b1;
                return;
            end
            if (reg_ack === 1'b1) begin
                rdata = reg_rdata;
                break;
            end
            if (core_high_reg_cycles > 3) begin
                waited++;
            end
            if (waited > ACK_LIMIT) begin
                fail($sformatf("register port: no reg_ack %0d clk_reg cycles after reg_req, address %h",
                               ACK_LIMIT, address));
            end
        end
        idle_master();

        waited = 0;
        while (reg_ack !== 1'b0) begin
            @(negedge clk_reg);
            if (!rst_reg_n) begin
                aborted = 1'b1;
                return;
            end
            waited++;
            if (waited > ACK_LIMIT) begin
                fail($sformatf("register port: reg_ack still high %0d cycles after reg_req fell", ACK_LIMIT));
            end
        end
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] rdata;
        bit aborted;
        reg_access(1'b1, address, data, rdata, aborted);
        if (aborted) begin
            fail($sformatf("register write to %h cut by a reset", address));
        end
    endtask

    task automatic reg_read_check(input logic [7:0] address, input logic [15:0] expected,
                                  input logic [15:0] mask, input logic [15:0] alternative,
                                  input bit either = 1'b0);
        logic [15:0] rdata;
        bit aborted;
        reg_access(1'b0, address, '0, rdata, aborted);
        if (aborted) begin
            if (either) begin
                fail($sformatf("register %h: read at an update cut by a reset", address));
            end
            return;
        end
        if ((rdata & mask) !== expected && (rdata & mask) !== alternative) begin
            fail($sformatf("register %h read %h, expected %h under mask %h%s", address, rdata, expected, mask,
                           alternative != expected ? $sformatf(" or %h", alternative) : ""));
        end else if (either) begin
            if ((rdata & mask) === expected) begin
                either_before++;
                either_order = {either_order, "b"};
            end else begin
                either_after++;
                either_order = {either_order, "a"};
            end
        end
    endtask

    // Access with a reset asserted `at` clk_reg cycles after reg_req rises
    task automatic cross_access(input int kind, input bit write, input logic [7:0] address, input int at,
                                input logic [15:0] new_value, input logic [15:0] old_value,
                                input logic [15:0] reset_value);
        int n;
        int ack_at;
        bit in_handshake;
        bit done;
        logic [15:0] rdata;
        logic [15:0] readback;
        bit aborted;
        string outcome;

        @(negedge clk_reg);
        reg_we = write;
        reg_addr = address;
        reg_wdata = write ? new_value : 16'h0;
        reg_req = 1'b1;
        in_handshake = 1'b1;
        ack_at = -1;
        rdata = '0;
        n = 0;
        done = 1'b0;
        if (at == 0) begin
            assert_cross_reset(kind);
        end

        while (!done) begin
            @(negedge clk_reg);
            n++;
            if (in_handshake && reg_req && reg_ack === 1'b1) begin
                ack_at = n;
                rdata = reg_rdata;
                reg_req = 1'b0;
            end
            if (in_handshake && !reg_req && reg_ack === 1'b0) begin
                in_handshake = 1'b0;
                idle_master();
            end
            if (n == at) begin
                assert_cross_reset(kind);
            end
            // Released after the same hold as a scheduled reset, which falls between
            // this clk_reg edge and the next at any period
            if (n == at + 4) begin
                do @(negedge clk_core); while (cycle < cross_release_cycle);
                rst_core_n = 1'b1;
                rst_reg_n = 1'b1;
            end
            if (kind != RESET_CORE && n >= at && n < at + 4 && in_handshake) begin
                idle_master();
                in_handshake = 1'b0;
            end
            done = n > at + 4 && !in_handshake && reg_ack === 1'b0;
            if (n > at + 40) begin
                fail($sformatf("reset crossing: access at %h, reset kind %0d in cycle %0d did not complete",
                               address, kind, at));
            end
        end
        idle_master();
        repeat (4) @(negedge clk_reg);

        // Outcome classes: acknowledged before the reset, in the residual window, or after
        if (ack_at < 0) begin
            outcome = "abandoned";
        end else if (ack_at <= at) begin
            outcome = "before";
        end else if (ack_at <= at + 2) begin
            outcome = "residual";
        end else begin
            outcome = "after";
        end

        crossing_outcomes[kind][write][ack_at < 0 ? 0 : ack_at <= at ? 1 : ack_at <= at + 2 ? 2 : 3]++;

        if (kind == RESET_CORE && outcome == "abandoned") begin
            fail($sformatf("reset crossing: core reset in cycle %0d, access never acknowledged", at));
        end
        if (kind == RESET_CORE && outcome == "after" && ack_at < at + 4) begin
            fail($sformatf("reset crossing: reg_ack in cycle %0d with the core reset from cycle %0d", ack_at, at));
        end

        if (write) begin
            logic [15:0] first;
            logic [15:0] second;
            case (kind)
                RESET_CORE: begin
                    first = outcome == "before" ? reset_value : new_value;
                    second = outcome == "residual" ? reset_value : first;
                end
                RESET_REG: begin
                    first = new_value;
                    second = outcome == "before" ? new_value : old_value;
                end
                default: begin
                    first = reset_value;
                    second = reset_value;
                end
            endcase
            reg_access(1'b0, address, '0, readback, aborted);
            if (readback !== first && readback !== second) begin
                fail($sformatf("reset crossing: write of %h, reset kind %0d in cycle %0d, acknowledged %s (cycle %0d): register reads %h, expected %h or %h",
                               new_value, kind, at, outcome, ack_at, readback, first, second));
            end
        end else if (ack_at >= 0) begin
            logic [15:0] first;
            logic [15:0] second;
            first = outcome == "before" ? old_value : reset_value;
            second = outcome == "residual" ? old_value : first;
            if (kind != RESET_CORE && outcome != "before") begin
                first = rdata;
                second = rdata;
            end
            if (rdata !== first && rdata !== second) begin
                fail($sformatf("reset crossing: read, reset kind %0d in cycle %0d, acknowledged %s (cycle %0d): data %h, expected %h or %h",
                               kind, at, outcome, ack_at, rdata, first, second));
            end
        end
    endtask

    task automatic assert_cross_reset(input int kind);
        @(negedge clk_core);
        cross_release_cycle = cycle + longint'(reset_hold);
        if (kind != RESET_REG) begin
            assert_core_reset();
        end
        if (kind != RESET_CORE) begin
            rst_reg_n = 1'b0;
        end
    endtask

    // The timed accesses' requests rise at the first clk_reg edge after their offset, and
    // between them they must meet every core cycle of a clk_reg period, as a run of
    // consecutive delays. Where the clk_reg edges fall late in a core cycle, a sweep
    // sees delays 1 to N in place of 0 to N-1, which covers the period just as well.
    task automatic report_either_delays();
        int distinct;
        int last;
        int run_length;
        int longest;
        int needed;

        distinct = 0;
        last = -1;
        run_length = 0;
        longest = 0;
        for (int delay = 0; delay < 64; delay++) begin
            if (either_delays[delay]) begin
                distinct++;
                last = delay;
                run_length++;
                if (run_length > longest) begin
                    longest = run_length;
                end
            end else begin
                run_length = 0;
            end
        end
        needed = 0;
        while (real'(needed + 1) * period_ns <= REG_PERIOD_NS) begin
            needed++;
        end
        $display("accesses at an update: requests rose 0 to %0d cycles after their timed offsets, at %0d distinct delays, %0d of them consecutive",
                 last, distinct, longest);
        if (longest < needed) begin
            fail($sformatf("accesses at an update: %0d consecutive delays, fewer than the %0d core cycles of a clk_reg period",
                           longest, needed));
        end
    endtask

    task automatic print_figure(input logic [7:0] address, input int figure, input int low, input int high);
        string names [6];
        logic [15:0] rdata;
        bit aborted;

        names = '{"row_cycles", "release_margin_cycles", "stall_row_write", "stall_corrector",
                  "stall_binner", "stall_write_back"};
        reg_access(1'b0, address, '0, rdata, aborted);
        if (aborted || $isunknown(rdata)) begin
            fail($sformatf("figure %s: register %h not read", names[figure], address));
            return;
        end
        $display("FIGURE %s %0d", names[figure], rdata);
        if (int'(rdata) < low || int'(rdata) > high) begin
            fail($sformatf("figure %s is %0d, outside %0d to %0d", names[figure], rdata, low, high));
        end
    endtask

    // Command sequencer
    task automatic run_commands();
        int pc;
        logic [63:0] command;
        logic [15:0] rdata;
        bit aborted;

        pc = 0;
        forever begin
            command = commands[pc];
            pc++;
            case (command[63:56])
                OP_END: begin
                    return;
                end
                OP_WAIT_CORE: begin
                    repeat (int'(command[31:0])) @(negedge clk_core);
                end
                OP_WAIT_REG: begin
                    repeat (int'(command[31:0])) @(negedge clk_reg);
                end
                OP_WRITE: begin
                    reg_write(command[55:48], command[15:0]);
                end
                OP_READ: begin
                    reg_read_check(command[55:48], command[47:32], command[31:16], command[15:0]);
                end
                OP_READ_EITHER: begin
                    if (command[47:32] == command[15:0]) begin
                        fail($sformatf("read at an update of register %h: both values %h", command[55:48],
                                       command[47:32]));
                    end
                    reg_read_check(command[55:48], command[47:32], command[31:16], command[15:0], 1'b1);
                    if (timed_request_cycle - program_origin - timed_offset < 64) begin
                        either_delays[timed_request_cycle - program_origin - timed_offset] = 1'b1;
                    end
                end
                OP_WAIT_OFFSET: begin
                    if (!program_running || cycle > program_origin + longint'(command[31:0])) begin
                        fail($sformatf("program offset %0d passed before its timed read", command[31:0]));
                    end
                    while (program_running && cycle < program_origin + longint'(command[31:0])) begin
                        @(negedge clk_core);
                    end
                    timed_offset = command[31:0];
                    timed_pending = 1'b1;
                end
                OP_EITHER_REPORT: begin
                    $display("accesses at an update: %0d took effect before it, %0d after it, in order %s",
                             either_before, either_after, either_order);
                    if (either_before == 0 || either_after == 0) begin
                        fail("accesses at an update: the sweep did not reach both sides of the update");
                    end
                    report_either_delays();

                    // Each sweep is judged on its own
                    either_before = 0;
                    either_after = 0;
                    either_order = "";
                    foreach (either_delays[d]) either_delays[d] = 1'b0;
                end
                OP_FIGURE: begin
                    print_figure(command[55:48], int'(command[47:40]), int'(command[31:16]), int'(command[15:0]));
                end
                OP_PROGRAM: begin
                    expect_base = int'(command[55:32]);
                    beats_base = int'(command[23:0]);
                    beat_index = beats_base;
                    program_length = 0;
                    for (int index = beats_base; index < BEAT_DEPTH; index++) begin
                        if (beats[index][63:60] == 4'd2) begin
                            program_length = int'(beats[index][59:36]);
                            break;
                        end
                        if (beats[index][63:60] != 4'd1) begin
                            fail($sformatf("pixel program at %0d has no end record", beats_base));
                        end
                    end
                    @(negedge clk_core);
                    program_start = 1'b1;
                    programs_run++;
                    wait (program_running);
                end
                OP_WAIT_PROGRAM: begin
                    wait (!program_running);
                end
                OP_RESET: begin
                    reset_kind = int'(command[55:48]);
                    reset_offset = int'(command[31:0]);
                    reset_asserted = 1'b0;
                    reset_released = 1'b0;
                    reset_scheduled = 1'b1;
                end
                OP_WAIT_RESET: begin
                    wait (reset_released);
                    reset_scheduled = 1'b0;
                end
                OP_CROSS: begin
                    logic [63:0] values;
                    values = commands[pc];
                    pc++;
                    cross_access(int'(command[55:48]), command[47], command[39:32], int'(command[7:0]),
                                 values[47:32], values[31:16], values[15:0]);
                end
                OP_LATENCY: begin
                    latency_on = 1'b1;
                    latency_window = int'(command[1:0]);
                end
                OP_LATENCY_REPORT: begin
                    if (latency_lines == 0) begin
                        fail("latency: no binned line measured");
                    end
                    $display("FIGURE latency_cycles %0d", latency_value);
                    $display("latency measured on %0d binned lines", latency_lines);
                end
                OP_POLL: begin
                    int mode;
                    mode = int'(command[55:48]);
                    while (!(mode == 1 && reset_asserted) && !(mode == 2 && !program_running)) begin
                        reg_read_check(command[47:40], command[15:0], 16'hFFFF, command[15:0]);
                    end
                end
                default: begin
                    fail($sformatf("unknown command %h at %0d", command, pc - 1));
                end
            endcase
        end
    endtask

    // Binner queue slack, measured by the probe that the bench's own runners bind into
    // the binner. Sign-off builds the bench without it, because there the bench may
    // not look inside the design.
`ifdef QUEUE_SLACK_PROBE
    // The probe samples at a rising edge, which ends the core cycle of that number
    function automatic longint slack_cycle(input realtime edge_time);
        return longint'(edge_time / period_ns + 0.5);
    endfunction

    task automatic report_queue_slack();
        int least;
        int queue;

        if (queue_slack::probes != 1) begin
            fail($sformatf("queue slack: %0d probes in the binner, expected 1", queue_slack::probes));
            return;
        end
        if (queue_slack::empty_loads > 0 || queue_slack::other_words > 0) begin
            fail($sformatf("queue slack: %0d window loads found their queue empty, %0d took another word",
                           queue_slack::empty_loads, queue_slack::other_words));
            return;
        end
        if (programs_run == 0) begin
            $display("queue slack: no pixel frame in this run, so no window load");
            return;
        end

        least = queue_slack::UNMEASURED;
        queue = 0;
        for (int q = 0; q < queue_slack::QUEUES; q++) begin
            if (queue_slack::loads[q] == 0) begin
                fail($sformatf("queue slack: no window load from the %s queue in a run with pixel frames",
                               queue_slack::queue_name(q)));
                return;
            end
            $display("queue slack, %s queue: least %0d cycles, first at word %0d of binned row %0d, line phase %0d, core cycle %0d, over %0d loads",
                     queue_slack::queue_name(q), queue_slack::least[q], queue_slack::least_word[q],
                     queue_slack::least_row[q], queue_slack::least_phase[q],
                     slack_cycle(queue_slack::least_time[q]), queue_slack::loads[q]);
            if (queue_slack::least[q] < least) begin
                least = queue_slack::least[q];
                queue = q;
            end
        end

        // Four lanes read on a fixed phase grid into one-word buffers, where a retried
        // read lands in the cycle of its load by design.
        if (!queue_slack::queued) begin
            $display("queue slack: four lanes, one-word buffers on a fixed grid, least %0d cycles, not judged", least);
            return;
        end
        $display("FIGURE queue_slack_cycles %0d", least);
        if (least < 1) begin
            fail($sformatf("queue slack: word %0d of the %s queue, binned row %0d, landed %0d cycles before its window load at line phase %0d, core cycle %0d",
                           queue_slack::least_word[queue], queue_slack::queue_name(queue), queue_slack::least_row[queue],
                           least, queue_slack::least_phase[queue], slack_cycle(queue_slack::least_time[queue])));
        end
    endtask
`else
    task automatic report_queue_slack();
        $display("queue slack: not measured, this build has no queue probe");
    endtask
`endif

    function automatic string vector_file(input string kind);
        return $sformatf("%s/%s.%s.hex", vector_folder, test_name, kind);
    endfunction

    initial begin
        failed = 1'b0;
        cycle = 1;
        clk_core = 1'b0;
        clk_reg = 1'b0;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        program_start = 1'b0;
        program_running = 1'b0;
        program_origin = 0;
        program_length = 0;
        beats_base = 0;
        expect_base = 0;
        beat_index = 0;
        programs_run = 0;
        dont_care_until = 3;
        beats_compared = 0;
        reset_scheduled = 1'b0;
        reset_asserted = 1'b0;
        reset_released = 1'b0;
        reset_kind = 0;
        reset_offset = 0;
        reset_release_cycle = 0;
        resume_beat_index = 0;
        cross_release_cycle = 0;
        resets_measured = 0;
        latency_on = 1'b0;
        latency_window = 0;
        frame_origin = 0;
        latency_line = 0;
        latency_value = 0;
        latency_lines = 0;
        latency_seen_sof = 1'b0;
        reg_low_cycles = 0;
        core_low_reg_cycles = 0;
        core_high_reg_cycles = 0;
        ack_previous = 1'b0;
        req_sampled = 1'b0;
        either_before = 0;
        either_after = 0;
        either_order = "";
        timed_offset = 0;
        timed_pending = 1'b0;
        timed_request_cycle = 0;
        foreach (either_delays[d]) either_delays[d] = 1'b0;
        foreach (short_start[r]) short_start[r] = 0;
        foreach (crossing_outcomes[i, j, k]) crossing_outcomes[i][j][k] = 0;
        for (int m = 0; m < 4; m++) begin
            segment_open[m] = 1'b0;
            segment_index[m] = 0;
        end
        drive_idle_pixels();
        idle_master();

        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test=NAME given");
        end
        if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
            fail("no +period_ns given");
        end

        // Reset hold: the fewest core cycles that cover the minimum, or as forced for
        // the check's own failing case
        reset_hold = int'(RESET_MIN_NS / period_ns);
        while (real'(reset_hold) * period_ns < RESET_MIN_NS) reset_hold++;
        while (reset_hold > 1 && real'(reset_hold - 1) * period_ns >= RESET_MIN_NS) reset_hold--;
        if ($value$plusargs("reset_hold_cycles=%d", reset_hold)) begin
            $display("resets held %0d core cycles, forced by +reset_hold_cycles", reset_hold);
        end else begin
            $display("resets held %0d core cycles (%0.3f ns)", reset_hold, real'(reset_hold) * period_ns);
        end
        if (!$value$plusargs("vectors=%s", vector_folder)) begin
            vector_folder = "tb/vectors";
        end

        // Vectors, with end markers checked
        foreach (commands[i]) commands[i] = '1;
        foreach (beats[i]) beats[i] = '1;
        foreach (expects[i]) expects[i] = '1;
        pixels[0] = '1;
        pixels[POOL_WORDS - 1] = '1;
        $readmemh({vector_folder, "/pixels.hex"}, pixels);
        $readmemh(vector_file("cmd"), commands);
        $readmemh(vector_file("beats"), beats);
        $readmemh(vector_file("expect"), expects);
        $readmemh(vector_file("data"), expect_data);
        if (pixels[0] === '1 || pixels[POOL_WORDS - 1] === '1) begin
            fail("pixel vectors missing");
        end
        if (commands[0] === '1) begin
            fail($sformatf("commands missing: %s", vector_file("cmd")));
        end

        fork
            run_core_clock();
            run_reg_clock();
        join_none

        // Both resets from time zero, then the commands
        #100;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        repeat (8) @(negedge clk_reg);
        run_commands();

        repeat (4) @(negedge clk_reg);
        for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
            for (int write = 0; write < 2; write++) begin
                int total;
                total = 0;
                for (int outcome = 0; outcome < 4; outcome++) total += crossing_outcomes[kind][write][outcome];
                if (total > 0) begin
                    string reset_name;
                    string access_name;
                    reset_name = kind == RESET_CORE ? "core" : kind == RESET_REG ? "clk_reg" : "both";
                    access_name = write ? "write" : "read";
                    $display("reset crossing, %0s reset during a %0s: %0d abandoned, %0d acknowledged before, %0d in the residual window, %0d after",
                             reset_name, access_name,
                             crossing_outcomes[kind][write][0], crossing_outcomes[kind][write][1],
                             crossing_outcomes[kind][write][2], crossing_outcomes[kind][write][3]);
                end
            end
        end
        if (program_running) begin
            fail("commands ended inside a pixel program");
        end
        report_queue_slack();
        if (!failed) begin
            $display("%0d core cycles, %0d window beats compared, %0d reset pulses measured", cycle, beats_compared,
                     resets_measured);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
