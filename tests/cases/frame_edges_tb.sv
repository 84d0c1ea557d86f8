// Frame finish and early pix_eof cases of venosa_hdr
module frame_edges_tb #(
    parameter int CORRECTOR_LANES = 5
);

    timeunit 1ns;
    timeprecision 1fs;

    localparam int LINE_CYCLES = 1408;
    localparam int SHORT_OFFSET = 704;
    localparam int ROW_BEATS = 512;
    localparam int RELEASE_OFFSET = 64;
    localparam int BINNED_PAIRS = 1024;
    localparam int MAX_ROWS = 16;
    localparam real REG_PERIOD_NS = 20.0;
    localparam real REG_PHASE_NS = 3.333333;
    localparam real RESET_NS = 200.0;
    localparam int ACK_LIMIT = 12;
    localparam int IDLE_REG_CYCLES = 4;
    localparam longint WATCHDOG_CYCLES = 1500000;
    localparam int PRINT_LIMIT = 40;

    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_FRAME_ROWS = 8'h09;
    localparam logic [7:0] ADDRESS_DEFECT_COUNT = 8'h0A;

    localparam logic [15:0] LONG_MISSING = 16'h0001;
    localparam logic [15:0] SHORT_MISSING = 16'h0002;
    localparam logic [15:0] FRAME_CUT = 16'h0004;
    localparam logic [15:0] PROTOCOL = 16'h0008;
    localparam logic [15:0] SOF_IGNORED = 16'h0010;
    localparam logic [15:0] FRAME_DONE = 16'h0020;
    localparam logic [15:0] FRAME_ACTIVE = 16'h0100;
    localparam logic [15:0] STATUS_CLEAR = 16'h003F;

    // Pixel values at the reset configuration: a flat field merges to 100 (long only,
    // below the knee), a hot pixel to 16,000, which the corrector replaces by 100, and
    // rows the frame must not take merge to 2,000.
    localparam logic [11:0] FLAT_LONG = 12'd100;
    localparam logic [11:0] FLAT_SHORT = 12'd6;
    localparam logic [11:0] HOT_LONG = 12'd4095;
    localparam logic [11:0] HOT_SHORT = 12'd1000;
    localparam logic [11:0] FOREIGN_LONG = 12'd2000;
    localparam logic [11:0] FOREIGN_SHORT = 12'd125;
    localparam logic [31:0] FLAT_PAIR = 32'h0064_0064;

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

    venosa_hdr #(
        .CORRECTOR_LANES (CORRECTOR_LANES)
    ) dut (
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

    real period_ns;
    longint cycle = 0;
    longint reg_negedges = 0;
    string behaviour;
    string configuration;
    int errors = 0;
    bit checking = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= PRINT_LIMIT) begin
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    // Clocks. The counter reads c in core cycle c, so a value driven at a falling edge
    // is on the port in that cycle. The clk_reg phase keeps every clk_reg edge at least
    // 167 fs away from every core edge at both periods.
    always @(posedge clk_core) cycle <= cycle + 1;

    task automatic run_core_clock();
        forever begin
            #(period_ns / 2.0) clk_core = 1'b1;
            #(period_ns / 2.0) clk_core = 1'b0;
        end
    endtask

    task automatic run_reg_clock();
        #(REG_PHASE_NS);
        forever begin
            #(REG_PERIOD_NS / 2.0) clk_reg = 1'b1;
            #(REG_PERIOD_NS / 2.0);

            // Counted ahead of the edge, so a process woken by it sees its number
            reg_negedges++;
            clk_reg = 1'b0;
        end
    endtask

    always @(negedge clk_core) begin
        if (cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: %0d core cycles", cycle));
            finish_run();
        end
    end

    // Frame plans
    typedef struct {
        longint origin;
        int     rows;
        int     rows_sent;
        bit     long_sent [MAX_ROWS];
        bit     short_sent [MAX_ROWS];
        int     eof_row;
        bit     eof_short;
        int     eof_beat;
        int     foreign_row;
        int     hot_count;
        int     hot_row [4];
        int     hot_column [4];
        bit     output_specified;
    } frame_plan_t;

    frame_plan_t plan;
    frame_plan_t previous_plan;
    bit plan_valid = 1'b0;
    bit previous_valid = 1'b0;

    function automatic frame_plan_t complete_frame(input int rows);
        frame_plan_t frame;
        frame.origin = 0;
        frame.rows = rows;
        frame.rows_sent = rows;
        for (int r = 0; r < MAX_ROWS; r++) begin
            frame.long_sent[r] = r < rows;
            frame.short_sent[r] = r < rows;
        end
        frame.eof_row = -1;
        frame.eof_short = 1'b0;
        frame.eof_beat = 0;
        frame.foreign_row = MAX_ROWS;
        frame.hot_count = 0;
        for (int h = 0; h < 4; h++) begin
            frame.hot_row[h] = -1;
            frame.hot_column[h] = -1;
        end
        frame.output_specified = rows >= 4;
        return frame;
    endfunction

    function automatic longint short_start(input frame_plan_t frame, input int row);
        return frame.origin + longint'(LINE_CYCLES) * row + SHORT_OFFSET;
    endfunction

    function automatic longint finish_cycle(input frame_plan_t frame);
        return short_start(frame, frame.rows + 2);
    endfunction

    function automatic longint last_beat_cycle(input frame_plan_t frame);
        return short_start(frame, frame.rows_sent - 1) + ROW_BEATS - 1;
    endfunction

    // The readout's own rule for the next pix_sof, applied to the rows it sent
    function automatic longint next_origin_bound(input frame_plan_t frame);
        return frame.origin + longint'(LINE_CYCLES) * (frame.rows_sent + 3);
    endfunction

    // Pixel driver
    function automatic logic [11:0] pixel_value(input frame_plan_t frame, input int row, input bit short_row,
                                                input int column);
        for (int h = 0; h < frame.hot_count; h++) begin
            if (frame.hot_row[h] == row && frame.hot_column[h] == column) begin
                return short_row ? HOT_SHORT : HOT_LONG;
            end
        end
        if (row >= frame.foreign_row) begin
            return short_row ? FOREIGN_SHORT : FOREIGN_LONG;
        end
        return short_row ? FLAT_SHORT : FLAT_LONG;
    endfunction

    task automatic drive_idle_pixels();
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eof = 1'b0;
        pix_sol = 1'b0;
        pix_eol = 1'b0;
        pix_data = '0;
    endtask

    always @(negedge clk_core) begin
        longint offset;
        int row;
        int position;
        int beat;
        bit short_row;
        bit send;

        send = 1'b0;
        if (plan_valid && cycle >= plan.origin) begin
            offset = cycle - plan.origin;
            row = int'(offset / LINE_CYCLES);
            position = int'(offset % LINE_CYCLES);
            if (row < plan.rows_sent) begin
                if (position < ROW_BEATS && plan.long_sent[row]) begin
                    send = 1'b1;
                    short_row = 1'b0;
                    beat = position;
                end else if (position >= SHORT_OFFSET && position < SHORT_OFFSET + ROW_BEATS
                             && plan.short_sent[row]) begin
                    send = 1'b1;
                    short_row = 1'b1;
                    beat = position - SHORT_OFFSET;
                end
            end
        end

        if (!send) begin
            drive_idle_pixels();
        end else begin
            pix_valid = 1'b1;
            pix_sol = beat == 0;
            pix_eol = beat == ROW_BEATS - 1;
            pix_sof = row == 0 && !short_row && beat == 0;
            pix_eof = (row == plan.eof_row && short_row == plan.eof_short && beat == plan.eof_beat)
                || (row == plan.rows_sent - 1 && short_row && beat == ROW_BEATS - 1);
            for (int i = 0; i < 8; i++) begin
                pix_data[12 * i +: 12] = pixel_value(plan, row, short_row, 8 * beat + i);
            end
        end
    end

    // Window checker. Window 0 at the reset values covers the whole image, and the
    // corrected image of every specified frame is flat, so every pair reads 100, 100.
    // Windows 1 to 3 are disabled and stay 0.
    longint window_beats = 0;
    longint unspecified_beats = 0;

    function automatic logic [36:0] expected_window(input frame_plan_t frame, input longint c);
        logic [36:0] expected;
        int binned_rows;

        expected = '0;
        binned_rows = (frame.rows + 1) / 2;
        for (int j = 0; j < binned_rows; j++) begin
            longint start;
            start = short_start(frame, 2 * j + 2) + RELEASE_OFFSET;
            if (c >= start && c < start + BINNED_PAIRS) begin
                int pair;
                pair = int'(c - start);
                expected[36] = 1'b1;
                expected[35] = j == 0 && pair == 0;
                expected[34] = j == binned_rows - 1 && pair == BINNED_PAIRS - 1;
                expected[33] = pair == 0;
                expected[32] = pair == BINNED_PAIRS - 1;
                expected[31:0] = FLAT_PAIR;
            end
        end
        return expected;
    endfunction

    always @(negedge clk_core) begin
        if (checking) begin
            for (int m = 1; m < 4; m++) begin
                if ({win_valid[m], win_sof[m], win_eof[m], win_sol[m], win_eol[m], win_data[32 * m +: 32]} !== '0) begin
                    fail($sformatf("window %0d is disabled but drives valid %b data %h", m, win_valid[m],
                                   win_data[32 * m +: 32]));
                end
            end
            check_window_zero();
        end
    end

    task automatic check_window_zero();
        logic [36:0] actual;
        logic [36:0] expected;
        frame_plan_t frame;
        bit have_frame;

        actual = {win_valid[0], win_sof[0], win_eof[0], win_sol[0], win_eol[0], win_data[31:0]};
        have_frame = 1'b0;
        if (plan_valid && cycle >= plan.origin) begin
            frame = plan;
            have_frame = 1'b1;
        end else if (previous_valid) begin
            frame = previous_plan;
            have_frame = 1'b1;
        end

        // The output of a frame of fewer than 4 rows is unspecified up to the next frame
        if (have_frame && !frame.output_specified) begin
            if (win_valid[0] === 1'b1) unspecified_beats++;
            return;
        end
        expected = have_frame ? expected_window(frame, cycle) : '0;
        if (expected[36]) window_beats++;
        if (actual !== expected) begin
            fail($sformatf("window 0 at frame offset %0d: expected valid %b sof %b eof %b sol %b eol %b data %h, got valid %b sof %b eof %b sol %b eol %b data %h",
                           have_frame ? cycle - frame.origin : -1,
                           expected[36], expected[35], expected[34], expected[33], expected[32], expected[31:0],
                           actual[36], actual[35], actual[34], actual[33], actual[32], actual[31:0]));
        end
    endtask

    // Core side of the register port, as a time stamp only: an access is performed in
    // the core cycle in which the register file's access term is 1. Values are taken
    // from reg_rdata alone.
    int accesses_seen = 0;
    longint access_cycle_seen = -1;

    always @(negedge clk_core) begin
        if (dut.u_reg_file.access === 1'b1) begin
            accesses_seen++;
            access_cycle_seen = cycle;
        end
    end

    // Register port rules at every falling clk_reg edge
    always @(negedge clk_reg) begin
        if (checking && reg_ack !== 1'b1 && reg_rdata !== 16'h0) begin
            fail($sformatf("register port: reg_rdata %h while reg_ack is %b", reg_rdata, reg_ack));
        end
        if (checking && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
            fail("register port: reg_ack unknown");
        end
    end

    // Register master. access_delay is the number of core cycles from the rising clk_reg
    // edge that first samples reg_req to the cycle in which the core performs the access,
    // as last measured.
    int access_delay = -1;
    int delays_seen [int];
    int aim_skew = 0;
    int aim_correction = 0;
    int frame_limit = 0;

    task automatic idle_master();
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
    endtask

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                              output logic [15:0] read_data, output longint performed);
        int accesses_before;
        int waited;
        longint sampled;

        accesses_before = accesses_seen;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        @(posedge clk_reg);
        sampled = cycle;

        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
            if (waited > ACK_LIMIT) begin
                fail($sformatf("register port: no reg_ack %0d clk_reg cycles after reg_req, address %h", ACK_LIMIT,
                               address));
                finish_run();
            end
        end while (reg_ack !== 1'b1);
        read_data = reg_rdata;
        idle_master();

        waited = 0;
        while (reg_ack !== 1'b0) begin
            @(negedge clk_reg);
            waited++;
            if (waited > ACK_LIMIT) begin
                fail("register port: reg_ack still high after reg_req fell");
                finish_run();
            end
        end

        performed = access_cycle_seen;
        if (accesses_seen - accesses_before != 1) begin
            fail($sformatf("register access to %h performed %0d times in the core", address, accesses_seen - accesses_before));
        end
        access_delay = int'(performed - sampled);
        if (delays_seen.exists(access_delay)) delays_seen[access_delay]++;
        else delays_seen[access_delay] = 1;

        // Idle long enough for the core's acknowledge to fall, so that the next request
        // is issued at the first edge that samples it
        repeat (IDLE_REG_CYCLES) @(negedge clk_reg);
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] unused;
        longint performed;
        reg_access(1'b1, address, data, unused, performed);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [15:0] data, output longint performed);
        reg_access(1'b0, address, 16'h0, data, performed);
    endtask

    task automatic read_check(input logic [7:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        longint performed;
        reg_read(address, value, performed);
        if (value !== expected) begin
            fail($sformatf("%s: register %h read %h in core cycle %0d, expected %h", what, address, value, performed,
                           expected));
        end
    endtask

    task automatic read_check_masked(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                                     input string what);
        logic [15:0] value;
        longint performed;
        reg_read(address, value, performed);
        if ((value & mask) !== expected) begin
            fail($sformatf("%s: register %h read %h in core cycle %0d, expected %h under mask %h", what, address,
                           value, performed, expected, mask));
        end
    endtask

    // Timed reads. The rising clk_reg edge after falling edge q, at time t, lies in core
    // cycle floor(t / period + 1/2), and a request raised at q is performed access_delay
    // cycles later.
    function automatic longint predicted_cycle(input longint q);
        real edge_time;
        edge_time = REG_PHASE_NS + REG_PERIOD_NS * real'(q) + REG_PERIOD_NS / 2.0;
        return longint'($floor(edge_time / period_ns + 0.5)) + access_delay + aim_skew + aim_correction;
    endfunction

    // Places a frame so that a read requested at a later falling clk_reg edge is
    // performed `target` core cycles from the frame's finish, with L(0) no earlier than
    // `bound`. Returns that edge.
    task automatic place_frame(inout frame_plan_t frame, input int target, input longint bound, output longint request_edge);
        longint finish_offset;
        longint lower;

        finish_offset = finish_cycle(frame) - frame.origin;
        lower = bound > cycle + 64 ? bound : cycle + 64;
        request_edge = reg_negedges + 2;
        while (predicted_cycle(request_edge) - target - finish_offset < lower) request_edge++;
        frame.origin = predicted_cycle(request_edge) - target - finish_offset;
        if (plan_valid) begin
            previous_plan = plan;
            previous_valid = 1'b1;
        end
        plan = frame;
        plan_valid = 1'b1;
    endtask

    // A read that misses its cycle moves the aim of the next by the same amount
    task automatic timed_read(input logic [7:0] address, input longint request_edge, input longint target,
                              output logic [15:0] value, output longint performed);
        if (reg_negedges > request_edge) begin
            fail($sformatf("timed read: falling clk_reg edge %0d passed before the request", request_edge));
        end
        while (reg_negedges < request_edge) @(negedge clk_reg);
        reg_read(address, value, performed);
        if (performed != target) begin
            aim_correction += int'(performed - target);
            $display("timed read performed in core cycle %0d, aimed at %0d, aim corrected to %0d", performed, target,
                     aim_correction);
        end
    endtask

    task automatic wait_core(input longint c);
        while (cycle < c) @(negedge clk_core);
        @(negedge clk_reg);
    endtask

    // Behaviour A: the finish as one event. Frames alternate 4 and 5 rows with 2 and 3
    // hot pixels, so FRAME_ROWS and DEFECT_COUNT change at every finish, and each carries
    // one read timed from S(n+2) - 3 to S(n+2) + 2. A read performed in S(n+2) itself may
    // return either value, but all three registers must turn on the same edge.
    localparam int FIRST_TARGET = -3;
    localparam int LAST_TARGET = 2;
    localparam int TARGETS = LAST_TARGET - FIRST_TARGET + 1;
    localparam int A_FRAME_LIMIT = 60;

    int covered [2][3][TARGETS];
    int finish_side [2][3];

    function automatic string register_name(input int index);
        case (index)
            0: return "STATUS";
            1: return "FRAME_ROWS";
            default: return "DEFECT_COUNT";
        endcase
    endfunction

    function automatic logic [7:0] register_address(input int index);
        case (index)
            0: return ADDRESS_STATUS;
            1: return ADDRESS_FRAME_ROWS;
            default: return ADDRESS_DEFECT_COUNT;
        endcase
    endfunction

    function automatic frame_plan_t finish_frame(input int rows);
        frame_plan_t frame;
        frame = complete_frame(rows);
        frame.hot_count = rows - 2;
        frame.hot_row[0] = 1;
        frame.hot_column[0] = 1000;
        frame.hot_row[1] = 2;
        frame.hot_column[1] = 2600;
        frame.hot_row[2] = 3;
        frame.hot_column[2] = 3100;
        return frame;
    endfunction

    task automatic run_finish();
        int frames;
        int previous_rows;
        int previous_defects;
        bit done;

        foreach (covered[i, j, k]) covered[i][j][k] = 0;
        foreach (finish_side[i, j]) finish_side[i][j] = 0;
        previous_rows = 0;
        previous_defects = 0;
        frames = 0;
        done = 1'b0;

        while (!done) begin
            frame_plan_t frame;
            int rows;
            int size;
            int chosen_register;
            int chosen_target;
            longint request_edge;
            longint finish;
            longint bound;
            logic [15:0] value;
            logic [15:0] before_value;
            logic [15:0] after_value;
            longint performed;
            int offset;

            rows = frames % 2 == 0 ? 4 : 5;
            size = rows - 4;
            chosen_register = -1;
            chosen_target = 0;
            for (int j = 0; j < 3 && chosen_register < 0; j++) begin
                for (int k = 0; k < TARGETS && chosen_register < 0; k++) begin
                    if (covered[size][j][k] == 0) begin
                        chosen_register = j;
                        chosen_target = FIRST_TARGET + k;
                    end
                end
            end
            if (chosen_register < 0) begin
                chosen_register = frames % 3;
                chosen_target = FIRST_TARGET + frames % TARGETS;
            end

            // Idle, cleared
            read_check(ADDRESS_STATUS, 16'h0000, "idle before the frame");

            frame = finish_frame(rows);
            bound = plan_valid ? next_origin_bound(plan) : 0;
            place_frame(frame, chosen_target, bound, request_edge);
            finish = finish_cycle(plan);

            wait_core(plan.origin + 2 * LINE_CYCLES);
            read_check(ADDRESS_STATUS, FRAME_ACTIVE, "inside the frame");

            case (chosen_register)
                0: begin
                    before_value = FRAME_ACTIVE;
                    after_value = FRAME_DONE;
                end
                1: begin
                    before_value = 16'(previous_rows);
                    after_value = 16'(rows);
                end
                default: begin
                    before_value = 16'(previous_defects);
                    after_value = 16'(frame.hot_count);
                end
            endcase
            timed_read(register_address(chosen_register), request_edge, finish + chosen_target, value, performed);
            offset = int'(performed - finish);
            $display("frame %0d, %0d rows, L(0) %0d: %s read %h in S(%0d) %s %0d, aimed at %0d",
                     frames, rows, plan.origin, register_name(chosen_register), value, rows + 2,
                     offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, chosen_target);
            if (offset < 0 && value !== before_value) begin
                fail($sformatf("%s read %h in S(%0d) - %0d, before the finish, expected %h", register_name(chosen_register),
                               value, rows + 2, -offset, before_value));
            end else if (offset > 0 && value !== after_value) begin
                fail($sformatf("%s read %h in S(%0d) + %0d, after the finish, expected %h", register_name(chosen_register),
                               value, rows + 2, offset, after_value));
            end else if (offset == 0) begin
                if (value === before_value) begin
                    finish_side[size][chosen_register] |= 1;
                end else if (value === after_value) begin
                    finish_side[size][chosen_register] |= 2;
                end else begin
                    fail($sformatf("%s read %h in S(%0d), expected %h or %h", register_name(chosen_register), value,
                                   rows + 2, before_value, after_value));
                end
            end
            if (offset >= FIRST_TARGET && offset <= LAST_TARGET) begin
                covered[size][chosen_register][offset - FIRST_TARGET]++;
            end

            // Finished
            wait_core(finish + 1);
            read_check(ADDRESS_STATUS, FRAME_DONE, "after the finish");
            read_check(ADDRESS_FRAME_ROWS, 16'(rows), "FRAME_ROWS after the finish");
            read_check(ADDRESS_DEFECT_COUNT, 16'(frame.hot_count), "DEFECT_COUNT after the finish");
            reg_write(ADDRESS_STATUS, STATUS_CLEAR);

            previous_rows = rows;
            previous_defects = frame.hot_count;
            frames++;

            done = 1'b1;
            foreach (covered[i, j, k]) begin
                if (covered[i][j][k] == 0) done = 1'b0;
            end
            if (frames >= (frame_limit > 0 ? frame_limit : A_FRAME_LIMIT)) done = 1'b1;
        end
        wait_core(next_origin_bound(plan));
        read_check(ADDRESS_STATUS, 16'h0000, "idle after the last frame");

        // Coverage of the target cycles
        for (int size = 0; size < 2; size++) begin
            for (int j = 0; j < 3; j++) begin
                string line;
                line = "";
                for (int k = 0; k < TARGETS; k++) begin
                    line = {line, $sformatf(" %0d", covered[size][j][k])};
                    if (covered[size][j][k] == 0) begin
                        fail($sformatf("%0d-row frames: no %s read performed in S(%0d) %s %0d", size + 4, register_name(j),
                                       size + 6, FIRST_TARGET + k < 0 ? "-" : "+",
                                       FIRST_TARGET + k < 0 ? -(FIRST_TARGET + k) : FIRST_TARGET + k));
                    end
                end
                $display("coverage, %0d-row frames, %s reads in S(%0d) - 3 to + 2:%s", size + 4, register_name(j),
                         size + 6, line);
            end
        end

        // One edge for all three registers
        begin
            int side;
            side = finish_side[0][0];
            foreach (finish_side[i, j]) begin
                string seen;
                seen = finish_side[i][j] == 1 ? "the values from before the finish"
                     : finish_side[i][j] == 2 ? "the values from after the finish"
                     : finish_side[i][j] == 3 ? "both values" : "nothing";
                $display("%0d-row frames: %s read in S(%0d) returned %s", i + 4, register_name(j), i + 6, seen);
                if (finish_side[i][j] != side || side == 0 || side == 3) begin
                    fail($sformatf("%0d-row frames: %s read in S(%0d) returned %s, unlike STATUS of 4-row frames",
                                   i + 4, register_name(j), i + 6, seen));
                end
            end
        end
        $display("behaviour finish: %0d frames", frames);
    endtask

    // Behaviour B: pix_eof early in a frame. Each case runs twice, with STATUS read in
    // S(n+2) - 1 and in S(n+2) + 1, and the readout sends rows past the frame, ending
    // with a pix_eof of its own on the last short beat.
    localparam int B_CASES = 5;
    localparam int B_TRIES = 4;

    function automatic frame_plan_t eof_case(input int index, output string name, output int defects);
        frame_plan_t frame;
        case (index)
            0: begin
                name = "pix_eof on the pix_sof beat";
                frame = complete_frame(1);
                frame.rows_sent = 6;
                frame.eof_row = 0;
                frame.eof_short = 1'b0;
                frame.eof_beat = 0;
            end
            1: begin
                name = "pix_eof on beat 7 of row 0's long row";
                frame = complete_frame(1);
                frame.rows_sent = 6;
                frame.eof_row = 0;
                frame.eof_short = 1'b0;
                frame.eof_beat = 7;
            end
            2: begin
                name = "pix_eof on the first beat of row 2's long row";
                frame = complete_frame(3);
                frame.rows_sent = 7;
                frame.eof_row = 2;
                frame.eof_short = 1'b0;
                frame.eof_beat = 0;
            end
            3: begin
                name = "pix_eof on the first beat of row 4's short row";
                frame = complete_frame(5);
                frame.rows_sent = 9;
                frame.eof_row = 4;
                frame.eof_short = 1'b1;
                frame.eof_beat = 0;
            end
            default: begin
                name = "pix_eof on the first beat of row 4's long row";
                frame = complete_frame(5);
                frame.rows_sent = 9;
                frame.eof_row = 4;
                frame.eof_short = 1'b0;
                frame.eof_beat = 0;
            end
        endcase

        // Rows past the frame are sent, with other values and hot pixels of their own.
        // A long row with pix_eof goes without its short row, whose outcome is unspecified.
        for (int r = 0; r < MAX_ROWS; r++) begin
            frame.long_sent[r] = r < frame.rows_sent;
            frame.short_sent[r] = r < frame.rows_sent;
        end
        frame.foreign_row = frame.rows;
        if (!frame.eof_short) begin
            frame.short_sent[frame.eof_row] = 1'b0;
        end
        frame.hot_count = 3;
        frame.hot_row[0] = 1;
        frame.hot_column[0] = 1000;
        frame.hot_row[1] = frame.rows;
        frame.hot_column[1] = 1500;
        frame.hot_row[2] = frame.rows + 1;
        frame.hot_column[2] = 2500;

        defects = frame.output_specified ? 1 : -1;
        return frame;
    endfunction

    function automatic longint eof_exposure_end(input frame_plan_t frame);
        longint start;
        start = frame.origin + longint'(LINE_CYCLES) * frame.eof_row + (frame.eof_short ? SHORT_OFFSET : 0);
        return start + ROW_BEATS - 1;
    endfunction

    // First valid beat after the exposure that carries pix_eof
    function automatic longint first_beat_after(input frame_plan_t frame);
        for (int r = frame.eof_row; r < frame.rows_sent; r++) begin
            if (r > frame.eof_row && frame.long_sent[r]) begin
                return frame.origin + longint'(LINE_CYCLES) * r;
            end
            if ((r > frame.eof_row || !frame.eof_short) && frame.short_sent[r]) begin
                return short_start(frame, r);
            end
        end
        return -1;
    endfunction

    // STATUS of an early-eof frame read in core cycle c, before any clear. A bit set in
    // cycle e reads 1 from cycle e + 1 and either value in cycle e itself, and so do
    // FRAME_DONE and FRAME_ACTIVE, together, at the finish.
    function automatic bit status_matches(input frame_plan_t frame, input longint c, input logic [15:0] value,
                                          output logic [15:0] expected);
        logic [15:0] definite;
        logic [15:0] either;
        longint finish;
        longint protocol_cycle;

        definite = '0;
        either = '0;
        for (int r = 0; r < frame.rows; r++) begin
            longint set_cycle;
            logic [15:0] bits;
            set_cycle = short_start(frame, r) + 2;
            bits = !frame.short_sent[r] && frame.long_sent[r] ? SHORT_MISSING
                 : !frame.long_sent[r] && frame.short_sent[r] ? LONG_MISSING
                 : !frame.long_sent[r] && !frame.short_sent[r] ? FRAME_CUT : 16'h0000;
            if (set_cycle < c) definite |= bits;
            else if (set_cycle == c) either |= bits;
        end
        protocol_cycle = first_beat_after(frame) + 2;
        if (protocol_cycle < c) definite |= PROTOCOL;
        else if (protocol_cycle == c) either |= PROTOCOL;

        finish = finish_cycle(frame);
        expected = definite | (c < finish ? FRAME_ACTIVE : FRAME_DONE);
        if (c == finish) begin
            return (value & ~either) === (definite | FRAME_ACTIVE) || (value & ~either) === (definite | FRAME_DONE);
        end
        return (value & ~either) === expected;
    endfunction

    task automatic status_check(input frame_plan_t frame, input string what, output longint performed);
        logic [15:0] value;
        logic [15:0] expected;
        reg_read(ADDRESS_STATUS, value, performed);
        if (!status_matches(frame, performed, value, expected)) begin
            fail($sformatf("%s: STATUS read %h in core cycle %0d (L(0) + %0d), expected %h", what, value, performed,
                           performed - frame.origin, expected));
        end
    endtask

    // A frame still open after its finish is followed to its real end, so that the
    // report names the line it ran to and the figures it left
    function automatic string line_cycle(input longint c);
        longint line;
        longint offset;
        line = (c - plan.origin - SHORT_OFFSET) / LINE_CYCLES;
        offset = c - short_start(plan, int'(line));
        return $sformatf("S(%0d) + %0d", line, offset);
    endfunction

    task automatic find_late_finish(input string name);
        logic [15:0] value;
        longint performed;
        longint last_open;
        logic [15:0] rows;

        reg_read(ADDRESS_STATUS, value, performed);
        if (value[8] !== 1'b1) return;
        last_open = performed;
        while (value[8] === 1'b1 && cycle < plan.origin + 16 * LINE_CYCLES) begin
            last_open = performed;
            reg_read(ADDRESS_STATUS, value, performed);
        end
        reg_read(ADDRESS_FRAME_ROWS, rows, performed);
        fail($sformatf("%s: FRAME_ACTIVE fell between %s and %s, and then STATUS read %h and FRAME_ROWS %0d",
                       name, line_cycle(last_open), line_cycle(performed), value, rows));
    endtask

    task automatic run_early_eof();
        for (int index = 0; index < B_CASES; index++) begin
            string name;
            int defects;
            frame_plan_t frame;

            frame = eof_case(index, name, defects);
            for (int side = 0; side < 2; side++) begin
                int target;
                bit hit;
                int tries;

                target = side == 0 ? -1 : 1;
                hit = 1'b0;
                tries = 0;
                while (!hit && tries < (frame_limit > 0 ? frame_limit : B_TRIES)) begin
                    longint request_edge;
                    longint finish;
                    longint bound;
                    logic [15:0] value;
                    logic [15:0] expected;
                    longint performed;
                    longint cleared;
                    int offset;
                    int errors_before;
                    longint beats_before;

                    errors_before = errors;
                    beats_before = unspecified_beats;
                    read_check(ADDRESS_STATUS, 16'h0000, {name, ": idle before the frame"});
                    bound = plan_valid ? next_origin_bound(plan) : 0;
                    place_frame(frame, target, bound, request_edge);
                    finish = finish_cycle(plan);

                    // The rest of the exposure with pix_eof sets no PROTOCOL
                    wait_core(eof_exposure_end(plan) + 3);
                    status_check(plan, {name, ": between the pix_eof exposure and the next beat"}, performed);
                    if (performed < eof_exposure_end(plan) + 3 || performed >= first_beat_after(plan) + 2) begin
                        fail($sformatf("%s: the read between the pix_eof exposure and the next beat came in L(0) + %0d, outside L(0) + %0d to %0d",
                                       name, performed - plan.origin, eof_exposure_end(plan) + 3 - plan.origin,
                                       first_beat_after(plan) + 1 - plan.origin));
                    end

                    timed_read(ADDRESS_STATUS, request_edge, finish + target, value, performed);
                    offset = int'(performed - finish);
                    $display("%s, L(0) %0d: STATUS read %h in S(%0d) %s %0d, aimed at %0d", name, plan.origin, value,
                             plan.rows + 2, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, target);
                    if (!status_matches(plan, performed, value, expected)) begin
                        fail($sformatf("%s: STATUS read %h in S(%0d) %s %0d, expected %h (n = %0d, finish in S(%0d))",
                                       name, value, plan.rows + 2, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                                       expected, plan.rows, plan.rows + 2));
                    end
                    hit = offset == target;

                    // Finished, with FRAME_ROWS n
                    wait_core(finish + 1);
                    status_check(plan, {name, ": after the finish"}, performed);
                    find_late_finish(name);
                    read_check(ADDRESS_FRAME_ROWS, 16'(plan.rows), {name, ": FRAME_ROWS"});

                    // The beats that follow set PROTOCOL again after a clear
                    reg_write(ADDRESS_STATUS, STATUS_CLEAR);
                    cleared = access_cycle_seen;
                    if (cleared >= short_start(plan, plan.rows_sent - 1)) begin
                        fail($sformatf("%s: the clear came in core cycle %0d, after the last short row started", name,
                                       cleared));
                    end
                    if (defects >= 0) begin
                        read_check(ADDRESS_DEFECT_COUNT, 16'(defects), {name, ": DEFECT_COUNT"});
                    end
                    wait_core(last_beat_cycle(plan) + 3);
                    read_check(ADDRESS_STATUS, PROTOCOL, {name, ": after the beats that follow the frame"});
                    read_check(ADDRESS_FRAME_ROWS, 16'(plan.rows), {name, ": FRAME_ROWS after the beats that follow"});
                    reg_write(ADDRESS_STATUS, STATUS_CLEAR);
                    if (!plan.output_specified) begin
                        $display("%s: window 0 sent %0d beats, not judged", name, unspecified_beats - beats_before);
                    end

                    tries++;
                    if (!hit) begin
                        $display("%s: read missed S(%0d) %s 1, placing the frame again", name, plan.rows + 2,
                                 target < 0 ? "-" : "+");
                    end
                    if (errors > errors_before) begin
                        $display("%s: FAILED", name);
                    end
                end
                if (!hit) begin
                    fail($sformatf("%s: no STATUS read performed in S(%0d) %s 1 after %0d frames", name, frame.rows + 2,
                                   target < 0 ? "-" : "+", tries));
                end
            end
        end
        wait_core(next_origin_bound(plan));
        read_check(ADDRESS_STATUS, 16'h0000, "idle after the last frame");
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            $display("%0d core cycles, %0d window beats compared, %0d beats of frames under 4 rows not judged",
                     cycle, window_beats, unspecified_beats);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d checks failed (%s)", errors, configuration);
            $error("%0d checks failed", errors);
        end
        $finish;
    endtask

    initial begin
        clk_core = 1'b0;
        clk_reg = 1'b0;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        drive_idle_pixels();
        idle_master();

        if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
            $display("BENCH FAIL no +period_ns given");
            $error("no +period_ns given");
            $finish;
        end
        if (!$value$plusargs("behaviour=%s", behaviour) || (behaviour != "finish" && behaviour != "early_eof")) begin
            $display("BENCH FAIL +behaviour must be finish or early_eof");
            $error("no behaviour given");
            $finish;
        end
        // A skewed aim and a frame limit give the coverage check its own failing case
        if ($value$plusargs("aim_skew=%d", aim_skew)) begin
            $display("timed reads aimed %0d core cycles off", aim_skew);
        end
        if ($value$plusargs("frame_limit=%d", frame_limit)) begin
            $display("at most %0d frames for the targets", frame_limit);
        end
        configuration = $sformatf("%s, %0d lanes, %0.3f ns", behaviour, CORRECTOR_LANES, period_ns);
        $display("configuration: %s", configuration);

        fork
            run_core_clock();
            run_reg_clock();
        join_none

        // Both resets, then the port's first access sets access_delay
        #(RESET_NS);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        repeat (8) @(negedge clk_reg);
        checking = 1'b1;
        read_check(ADDRESS_STATUS, 16'h0000, "after reset");
        read_check(ADDRESS_FRAME_ROWS, 16'h0000, "FRAME_ROWS after reset");
        read_check(ADDRESS_DEFECT_COUNT, 16'h0000, "DEFECT_COUNT after reset");

        if (behaviour == "finish") begin
            run_finish();
        end else begin
            run_early_eof();
        end

        begin
            string delays;
            delays = "";
            foreach (delays_seen[d]) delays = {delays, $sformatf(" %0d (%0d times)", d, delays_seen[d])};
            $display("core cycles from the issuing clk_reg edge to the access:%s", delays);
        end
        finish_run();
    end

endmodule
