// Framer, alignment buffer and merge together against an inline reference
`timescale 1ns/1ps

module front_end_framer_tb;

    localparam int LINE = 1408;
    localparam int SHORT_OFFSET = 704;
    localparam int WORDS = 512;
    localparam int MAX_ROWS = 8;

    localparam int LONG_MISSING = 1;
    localparam int SHORT_MISSING = 2;
    localparam int FRAME_CUT = 4;
    localparam int PROTOCOL = 8;
    localparam int SOF_IGNORED = 16;

    logic clk = 1'b0;
    logic rst_core_n = 1'b0;
    logic reset;

    always #0.5 clk = ~clk;

    int edge_count = 0;

    always @(posedge clk) edge_count = edge_count + 1;

    // Design under test
    logic        pix_valid = 1'b0;
    logic        pix_sof = 1'b0;
    logic        pix_eof = 1'b0;
    logic        pix_sol = 1'b0;
    logic        pix_eol = 1'b0;
    logic [95:0] pix_data = '0;

    logic [95:0]  pixel_data;
    logic         align_write;
    logic [8:0]   align_write_word;
    logic         align_read;
    logic [8:0]   align_read_word;
    logic [95:0]  long_data;
    logic         merge_valid;
    logic         row_long_missing;
    logic         row_short_missing;
    logic [11:0]  row_number;
    logic         frame_start;
    logic         line_go;
    logic [11:0]  line_num;
    logic         frame_rows_valid;
    logic [11:0]  frame_rows;
    logic [4:0]   status_events;
    logic         frame_active;
    logic         frame_done;
    logic         merged_valid;
    logic [8:0]   merged_word;
    logic [11:0]  merged_row;
    logic [127:0] merged_data;

    logic [10:0] cfg_ratio = 11'h400;
    logic [11:0] cfg_knee = 12'hBFF;
    logic [11:0] cfg_sat_slope = 12'h040;
    logic [11:0] cfg_sat_level = 12'hFFF;
    logic [11:0] cfg_mot_thresh = 12'h100;
    logic [11:0] cfg_mot_slope = 12'h040;

    reset_sync u_reset_sync (
        .clk           (clk),
        .reset_n_async (rst_core_n),
        .reset         (reset)
    );

    pixel_framer u_framer (
        .clk               (clk),
        .reset             (reset),
        .pix_valid         (pix_valid),
        .pix_sof           (pix_sof),
        .pix_eof           (pix_eof),
        .pix_sol           (pix_sol),
        .pix_eol           (pix_eol),
        .pix_data          (pix_data),
        .pixel_data        (pixel_data),
        .align_write       (align_write),
        .align_write_word  (align_write_word),
        .align_read        (align_read),
        .align_read_word   (align_read_word),
        .merge_valid       (merge_valid),
        .row_long_missing  (row_long_missing),
        .row_short_missing (row_short_missing),
        .row_number        (row_number),
        .frame_start       (frame_start),
        .line_go           (line_go),
        .line_num          (line_num),
        .frame_rows_valid  (frame_rows_valid),
        .frame_rows        (frame_rows),
        .status_events     (status_events),
        .frame_active      (frame_active),
        .frame_done        (frame_done)
    );

    align_buffer u_align (
        .clk        (clk),
        .write      (align_write),
        .write_word (align_write_word),
        .write_data (pixel_data),
        .read       (align_read),
        .read_word  (align_read_word),
        .read_data  (long_data)
    );

    hdr_merge u_merge (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .merge_valid       (merge_valid),
        .short_data        (pixel_data),
        .long_data         (long_data),
        .row_long_missing  (row_long_missing),
        .row_short_missing (row_short_missing),
        .row_number        (row_number),
        .cfg_ratio         (cfg_ratio),
        .cfg_knee          (cfg_knee),
        .cfg_sat_slope     (cfg_sat_slope),
        .cfg_sat_level     (cfg_sat_level),
        .cfg_mot_thresh    (cfg_mot_thresh),
        .cfg_mot_slope     (cfg_mot_slope),
        .merged_valid      (merged_valid),
        .merged_word       (merged_word),
        .merged_row        (merged_row),
        .merged_data       (merged_data)
    );

    // Reference merge
    function automatic int merge_reference(int long_pixel, int short_pixel, bit long_missing,
                                           bit short_missing, int ratio, int knee, int sat_slope,
                                           int sat_level, int mot_thresh, int mot_slope);
        int scaled;
        int sat_weight;
        int limited;
        int distance;
        int motion_weight;
        int weight;
        int product;
        int result;

        scaled = (short_pixel * ratio + 32) >>> 6;
        if (scaled > 65535) scaled = 65535;
        if (long_missing) return scaled;
        if (short_missing) return long_pixel;

        sat_weight = ((long_pixel > knee ? long_pixel - knee : 0) * sat_slope) >>> 10;
        if (sat_weight > 64) sat_weight = 64;
        limited = scaled < sat_level ? scaled : sat_level;
        distance = long_pixel > limited ? long_pixel - limited : limited - long_pixel;
        motion_weight = ((distance > mot_thresh ? distance - mot_thresh : 0) * mot_slope) >>> 10;
        if (motion_weight > 64) motion_weight = 64;
        weight = (sat_weight * (64 - motion_weight)) >>> 6;
        product = (scaled - long_pixel) * weight;
        result = long_pixel + (product >>> 6);
        if (result < 0) result = 0;
        if (result > 65535) result = 65535;
        return result;
    endfunction

    // Pixel values: a mix of static scenes, motion, saturation and black
    function automatic int mix(int value);
        int x;
        x = value;
        x = x ^ (x >>> 13);
        x = x * 32'h5bd1e995;
        x = x ^ (x >>> 15);
        return x;
    endfunction

    function automatic int long_value(int frame, int row, int word, int lane);
        int h;
        if (frame == 0 && row == 1 && word == 0 && lane == 0) return 4095;
        h = mix(frame * 7919 + row * 104729 + word * 1299709 + lane * 15485863);
        case ((h >>> 20) & 3)
            0: return 4095;
            1: return 3000 + ((h >>> 4) & 1023);
            default: return h & 4095;
        endcase
    endfunction

    function automatic int short_value(int frame, int row, int word, int lane);
        int h;
        if (frame == 0 && row == 1 && word == 0 && lane == 0) return 1000;
        h = mix(frame * 6007 + row * 3571 + word * 7727 + lane * 2741 + 99991);
        case ((h >>> 22) & 3)
            0: return long_value(frame, row, word, lane) >>> 4;
            1: return (long_value(frame, row, word, lane) >>> 4) + ((h >>> 3) & 31);
            2: return 0;
            default: return h & 4095;
        endcase
    endfunction

    function automatic logic [95:0] beat_data(int frame, int row, int word, bit is_short);
        logic [95:0] data;
        for (int i = 0; i < 8; i++) begin
            data[12*i +: 12] = 12'(is_short ? short_value(frame, row, word, i) : long_value(frame, row, word, i));
        end
        return data;
    endfunction

    // Frame descriptions
    typedef struct {
        int  start;
        int  rows;
        int  lines_sent;
        bit  long_row [MAX_ROWS];
        bit  short_row [MAX_ROWS];
        int  eof_row;
        bit  eof_on_long;
        int  invalid_row;
        int  invalid_word;
        int  bad_eol_row;
        int  bad_eol_word;
        int  expected_status;
        int  ratio;
        int  knee;
        int  sat_slope;
        int  sat_level;
        int  mot_thresh;
        int  mot_slope;
    } frame_t;

    frame_t frames [4];
    int frame_count = 0;
    int current = -1;
    int errors = 0;
    int merged_checked = 0;
    int line_go_checked = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) $display("FAIL cycle %0d: %s", edge_count, message);
    endtask

    // Port driver: drives the beat of cycle c just after the edge that starts it
    task automatic wait_cycle(int cycle);
        while (edge_count < cycle) begin
            @(posedge clk);
            #0.1;
        end
    endtask

    task automatic idle_port();
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eof = 1'b0;
        pix_sol = 1'b0;
        pix_eol = 1'b0;
        pix_data = '0;
    endtask

    task automatic send_sof_beat(int cycle);
        wait_cycle(cycle);
        pix_valid = 1'b1;
        pix_sof = 1'b1;
        pix_sol = 1'b1;
        pix_data = '1;
        wait_cycle(cycle + 1);
        idle_port();
    endtask

    task automatic send_frame(int index);
        frame_t f;
        int t;
        int row;
        int offset;
        bit is_short;
        int word;
        bit present;
        f = frames[index];
        for (t = 0; t < f.lines_sent * LINE; t++) begin
            wait_cycle(f.start + t);
            row = t / LINE;
            offset = t % LINE;
            is_short = offset >= SHORT_OFFSET;
            word = is_short ? offset - SHORT_OFFSET : offset;
            present = word < WORDS && (is_short ? f.short_row[row] : f.long_row[row]);
            idle_port();
            if (present) begin
                pix_valid = !(row == f.invalid_row && word == f.invalid_word && is_short);
                pix_sof = row == 0 && t == 0;
                pix_sol = word == 0;
                pix_eol = word == WORDS - 1 || (row == f.bad_eol_row && word == f.bad_eol_word && !is_short);
                pix_eof = row == f.eof_row && word == WORDS - 1 && (is_short != f.eof_on_long);
                pix_data = beat_data(index, row, word, is_short);
            end
        end
        wait_cycle(f.start + f.lines_sent * LINE);
        idle_port();
    endtask

    // Output checks, sampled in the middle of each cycle. Expected pulses of every
    // frame so far are merged, because one frame's last pulses overlap the next start.
    int status_before = 0;
    int status_of [4] = '{0, 0, 0, 0};

    always @(negedge clk) begin
        frame_t f;
        int t;
        int row;
        int offset;
        int word;
        bit expect_start;
        bit expect_line_go;
        bit expect_active;
        bit expect_done;
        bit expect_merged;
        int merged_frame;
        int merged_row_index;
        int merged_word_index;
        int expected;
        int owner;

        if (current >= 0 && rst_core_n) begin
            expect_start = 1'b0;
            expect_line_go = 1'b0;
            expect_active = 1'b0;
            expect_done = 1'b0;
            expect_merged = 1'b0;
            merged_frame = -1;
            merged_row_index = 0;
            merged_word_index = 0;
            for (int k = 0; k <= current; k++) begin
                f = frames[k];
                t = edge_count - f.start;
                row = t / LINE;
                offset = t % LINE;
                word = offset - SHORT_OFFSET - 9;
                if (t < 0) continue;
                expect_start |= t == 3;
                expect_active |= t >= 2 && t <= (f.rows + 2) * LINE + SHORT_OFFSET;
                expect_done |= t == (f.rows + 2) * LINE + SHORT_OFFSET;
                if (offset == SHORT_OFFSET + 2 && row <= f.rows + 1) begin
                    expect_line_go = 1'b1;
                    if (line_go) begin
                        line_go_checked++;
                        if (line_num != 12'(row)) fail($sformatf("line_num %0d, expected %0d", line_num, row));
                        if (row >= f.rows && !(frame_rows_valid && frame_rows == 12'(f.rows)))
                            fail($sformatf("frame rows %0d/%0d at line_go of line %0d", frame_rows_valid, frame_rows, row));
                    end
                end
                if (row < f.rows && word >= 0 && word < WORDS) begin
                    expect_merged = 1'b1;
                    merged_frame = k;
                    merged_row_index = row;
                    merged_word_index = word;
                end
            end

            if (frame_start != expect_start) fail($sformatf("frame_start %0d", frame_start));
            if (line_go != expect_line_go) fail($sformatf("line_go %0d", line_go));
            if (frame_active != expect_active) fail($sformatf("frame_active %0d", frame_active));
            if (frame_done != expect_done) fail($sformatf("frame_done %0d", frame_done));

            if (merged_valid != expect_merged) begin
                fail($sformatf("merged_valid %0d", merged_valid));
            end else if (merged_valid) begin
                f = frames[merged_frame];
                if (merged_row != 12'(merged_row_index) || merged_word != 9'(merged_word_index))
                    fail($sformatf("merged row/word %0d/%0d, expected %0d/%0d", merged_row, merged_word,
                                   merged_row_index, merged_word_index));
                for (int i = 0; i < 8; i++) begin
                    expected = merge_reference(long_value(merged_frame, merged_row_index, merged_word_index, i),
                                               short_value(merged_frame, merged_row_index, merged_word_index, i),
                                               !f.long_row[merged_row_index], !f.short_row[merged_row_index],
                                               f.ratio, f.knee, f.sat_slope, f.sat_level, f.mot_thresh, f.mot_slope);
                    if (merged_data[16*i +: 16] != 16'(expected))
                        fail($sformatf("frame %0d row %0d word %0d pixel %0d: %0d, expected %0d", merged_frame,
                                       merged_row_index, merged_word_index, i, merged_data[16*i +: 16], expected));
                    if (merged_frame == 0 && merged_row_index == 1 && merged_word_index == 0 && i == 0) begin
                        $display("R1 pixel: L 4095, short 1000, ratio 16.0 -> %0d", merged_data[15:0]);
                        if (merged_data[15:0] != 16'd16000) fail("R1 pixel is not 16000");
                    end
                end
                merged_checked++;
            end
        end

        // A status event belongs to the frame that was open when its beat arrived.
        if (rst_core_n && status_events != 0) begin
            if (current < 0) begin
                status_before |= int'(status_events);
            end else begin
                owner = current;
                if (owner > 0 && edge_count - frames[owner].start < 3) owner--;
                status_of[owner] |= int'(status_events);
            end
        end
    end

    task automatic use_config(int index);
        cfg_ratio = 11'(frames[index].ratio);
        cfg_knee = 12'(frames[index].knee);
        cfg_sat_slope = 12'(frames[index].sat_slope);
        cfg_sat_level = 12'(frames[index].sat_level);
        cfg_mot_thresh = 12'(frames[index].mot_thresh);
        cfg_mot_slope = 12'(frames[index].mot_slope);
    endtask

    function automatic frame_t blank_frame(int start, int rows);
        frame_t f;
        f.start = start;
        f.rows = rows;
        f.lines_sent = rows;
        for (int r = 0; r < MAX_ROWS; r++) begin
            f.long_row[r] = r < rows;
            f.short_row[r] = r < rows;
        end
        f.eof_row = rows - 1;
        f.eof_on_long = 1'b0;
        f.invalid_row = -1;
        f.invalid_word = -1;
        f.bad_eol_row = -1;
        f.bad_eol_word = -1;
        f.expected_status = 0;
        f.ratio = 1024;
        f.knee = 3071;
        f.sat_slope = 64;
        f.sat_level = 4095;
        f.mot_thresh = 256;
        f.mot_slope = 64;
        return f;
    endfunction

    task automatic check_status(int index);
        if (status_of[index] != frames[index].expected_status)
            fail($sformatf("frame %0d status 0x%02x, expected 0x%02x", index, status_of[index],
                           frames[index].expected_status));
    endtask

    initial begin
        int release_edge;
        int finish;

        idle_port();
        repeat (10) @(posedge clk);

        // Reset release at edge E; a sof sampled at E+1 is ignored and sets nothing
        #0.1;
        rst_core_n = 1'b1;
        release_edge = edge_count + 1;
        send_sof_beat(release_edge);
        repeat (20) @(posedge clk);
        if (frame_active || status_before != 0) fail("sof sampled at E+1 was taken or flagged");

        // A: default config, long row 2 and short row 3 missing, R1 pixel, eof on row 5
        rst_core_n = 1'b0;
        repeat (6) @(posedge clk);
        #0.1;
        rst_core_n = 1'b1;
        release_edge = edge_count + 1;
        frames[0] = blank_frame(release_edge + 3, 6);
        frames[0].long_row[2] = 1'b0;
        frames[0].short_row[3] = 1'b0;
        frames[0].expected_status = LONG_MISSING | SHORT_MISSING | SOF_IGNORED | PROTOCOL;
        use_config(0);
        current = 0;
        send_frame(0);
        finish = frames[0].start + 8 * LINE + SHORT_OFFSET;

        // A sof one cycle before the finish is ignored; after an eof it is also a stray beat
        send_sof_beat(finish - 1);

        // B: accepted exactly at the finish, random config, short row 0 and long row 4 missing, cut at line 5
        frames[1] = blank_frame(finish, 5);
        frames[1].short_row[0] = 1'b0;
        frames[1].long_row[4] = 1'b0;
        frames[1].eof_row = -1;
        frames[1].expected_status = LONG_MISSING | SHORT_MISSING | FRAME_CUT | SOF_IGNORED;
        frames[1].ratio = $urandom_range(64, 2047);
        frames[1].knee = $urandom_range(0, 4095);
        frames[1].sat_slope = $urandom_range(0, 4095);
        frames[1].sat_level = $urandom_range(0, 4095);
        frames[1].mot_thresh = $urandom_range(0, 4095);
        frames[1].mot_slope = $urandom_range(0, 4095);
        use_config(1);
        current = 1;
        send_frame(1);
        send_sof_beat(frames[1].start + 6 * LINE + 100);
        finish = frames[1].start + 7 * LINE + SHORT_OFFSET;

        // C: a valid-low beat and a misplaced eol, short row 3 missing with eof on its long row
        frames[2] = blank_frame(finish + 2 * LINE + 17, 4);
        frames[2].short_row[3] = 1'b0;
        frames[2].eof_on_long = 1'b1;
        frames[2].invalid_row = 1;
        frames[2].invalid_word = 100;
        frames[2].bad_eol_row = 2;
        frames[2].bad_eol_word = 200;
        frames[2].expected_status = SHORT_MISSING | PROTOCOL;
        frames[2].ratio = 2047;
        frames[2].knee = 0;
        frames[2].sat_slope = 4095;
        frames[2].sat_level = 100;
        frames[2].mot_thresh = 0;
        frames[2].mot_slope = 1;
        wait_cycle(frames[2].start - 2);
        use_config(2);
        current = 2;
        send_frame(2);
        finish = frames[2].start + 6 * LINE + SHORT_OFFSET;

        // D: seven complete rows, random config
        frames[3] = blank_frame(finish + 3 * LINE, 7);
        frames[3].ratio = $urandom_range(0, 2047);
        frames[3].knee = $urandom_range(2000, 4095);
        frames[3].sat_slope = $urandom_range(0, 255);
        frames[3].sat_level = $urandom_range(0, 4095);
        frames[3].mot_thresh = $urandom_range(0, 1023);
        frames[3].mot_slope = $urandom_range(0, 255);
        wait_cycle(frames[3].start - 2);
        use_config(3);
        current = 3;
        send_frame(3);
        wait_cycle(frames[3].start + 10 * LINE);
        for (int k = 0; k < 4; k++) check_status(k);

        $display("merged words checked %0d, line_go checked %0d", merged_checked, line_go_checked);
        if (merged_checked != WORDS * (6 + 5 + 4 + 7)) fail($sformatf("merged words %0d", merged_checked));
        if (line_go_checked != 8 + 7 + 6 + 9) fail($sformatf("line_go count %0d", line_go_checked));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
