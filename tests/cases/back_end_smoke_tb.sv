// Back-end smoke test: drives the front-end contract into back_end for short frames and
// checks every window output cycle against an inline reference of correction and binning.
// It also checks each frame's defect count.
`timescale 1ns/1ps

module back_end_smoke_tb #(
    parameter int LANES = 4
);

    localparam int WIDTH = 4096;
    localparam int WORDS = 512;
    localparam int LINE = 1408;
    localparam int MAX_ROWS = 17;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    // Contract signals
    logic                frame_start = 1'b0;
    logic                line_go = 1'b0;
    logic [11:0]         line_num = '0;
    logic                frame_rows_valid = 1'b0;
    logic [11:0]         frame_rows = '0;
    logic                merged_valid = 1'b0;
    logic [8:0]          merged_word = '0;
    logic [11:0]         merged_row = '0;
    logic [127:0]        merged_data = '0;
    logic [15:0]         cfg_defect_thresh = 16'h1000;
    logic [3:0]          cfg_win_enable;
    logic [3:0][9:0]     cfg_win_x_start;
    logic [3:0][9:0]     cfg_win_x_end;
    logic [3:0][10:0]    cfg_win_y_start;
    logic [3:0][10:0]    cfg_win_y_end;

    logic                stat_valid;
    logic [10:0]         stat_row_cycles;
    logic                stat_row_cycles_valid;
    logic [10:0]         stat_margin;
    logic                stat_margin_valid;
    logic [10:0]         stat_stall_row_write;
    logic [10:0]         stat_stall_corrector;
    logic [10:0]         stat_stall_binner;
    logic [10:0]         stat_stall_write_back;
    logic [3:0]          win_valid;
    logic [3:0]          win_sof;
    logic [3:0]          win_eof;
    logic [3:0]          win_sol;
    logic [3:0]          win_eol;
    logic [127:0]        win_data;
    logic [15:0]         frame_defects;

    back_end #(
        .CORRECTOR_LANES (LANES)
    ) dut (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (1'b0),
        .frame_start           (frame_start),
        .frame_defects         (frame_defects),
        .line_go               (line_go),
        .line_num              (line_num),
        .frame_rows_valid      (frame_rows_valid),
        .frame_rows            (frame_rows),
        .merged_valid          (merged_valid),
        .merged_word           (merged_word),
        .merged_row            (merged_row),
        .merged_data           (merged_data),
        .cfg_defect_thresh     (cfg_defect_thresh),
        .cfg_win_enable        (cfg_win_enable),
        .cfg_win_x_start       (cfg_win_x_start),
        .cfg_win_x_end         (cfg_win_x_end),
        .cfg_win_y_start       (cfg_win_y_start),
        .cfg_win_y_end         (cfg_win_y_end),
        .stat_valid            (stat_valid),
        .stat_row_cycles       (stat_row_cycles),
        .stat_row_cycles_valid (stat_row_cycles_valid),
        .stat_margin           (stat_margin),
        .stat_margin_valid     (stat_margin_valid),
        .stat_stall_row_write  (stat_stall_row_write),
        .stat_stall_corrector  (stat_stall_corrector),
        .stat_stall_binner     (stat_stall_binner),
        .stat_stall_write_back (stat_stall_write_back),
        .win_valid             (win_valid),
        .win_sof               (win_sof),
        .win_eof               (win_eof),
        .win_sol               (win_sol),
        .win_eol               (win_eol),
        .win_data              (win_data)
    );

    // Reference images
    int merged [MAX_ROWS][WIDTH];
    int corrected [MAX_ROWS][WIDTH];
    int binned [MAX_ROWS][WIDTH/2];
    int replaced_pixels;

    function automatic int clamp(input int value, input int low, input int high);
        return (value < low) ? low : ((value > high) ? high : value);
    endfunction

    function automatic void make_frame(input int rows, input int seed);
        int state;
        state = seed;
        for (int r = 0; r < rows; r++) begin
            for (int c = 0; c < WIDTH; c++) begin
                state = state * 1103515245 + 12345;
                merged[r][c] = 20000 + 40 * r + 3 * (c % 97) + ((state >>> 16) & 1023);
                if (((state >>> 8) & 63) == 0) begin
                    merged[r][c] = ((state >>> 4) & 1) ? 65535 : 0;
                end
            end
        end
        // Defects on every edge and corner
        merged[0][0] = 65535;
        merged[0][WIDTH-1] = 0;
        merged[rows-1][0] = 0;
        merged[rows-1][WIDTH-1] = 65535;
        merged[rows/2][0] = 65535;
        merged[rows/2][WIDTH-1] = 60000;
        merged[0][2049] = 50000;
        merged[rows-1][7] = 1;
        merged[1][8] = 9000;
    endfunction

    function automatic void reference(input int rows, input int threshold);
        int values [8];
        int count;
        int temporary;
        int median;
        int pixel;
        int sum;
        int above;
        int below;
        for (int r = 0; r < rows; r++) begin
            for (int c = 0; c < WIDTH; c++) begin
                count = 0;
                for (int dy = -1; dy <= 1; dy++) begin
                    for (int dx = -1; dx <= 1; dx++) begin
                        int rr;
                        int cc;
                        if ((dy != 0) || (dx != 0)) begin
                            rr = r + dy;
                            cc = clamp(c + dx, 0, WIDTH - 1);
                            if (dy < 0) begin
                                values[count] = (r == 0) ? merged[0][cc] : corrected[rr][cc];
                            end else if (dy > 0) begin
                                values[count] = (r == rows - 1) ? merged[rows-1][cc] : merged[rr][cc];
                            end else begin
                                values[count] = merged[r][cc];
                            end
                            count++;
                        end
                    end
                end
                for (int i = 1; i < 8; i++) begin
                    for (int j = i; j > 0; j--) begin
                        if (values[j] < values[j-1]) begin
                            temporary = values[j];
                            values[j] = values[j-1];
                            values[j-1] = temporary;
                        end
                    end
                end
                median = (values[3] + values[4]) / 2;
                pixel = merged[r][c];
                corrected[r][c] = (((pixel > median) ? pixel - median : median - pixel) > threshold) ? median : pixel;
            end
        end
        for (int j = 0; j < (rows + 1) / 2; j++) begin
            for (int x = 0; x < WIDTH / 2; x++) begin
                sum = 0;
                for (int dy = -1; dy <= 1; dy++) begin
                    for (int dx = -1; dx <= 1; dx++) begin
                        int weight;
                        weight = ((dy == 0) ? 2 : 1) * ((dx == 0) ? 2 : 1);
                        sum += weight * corrected[clamp(2 * j + dy, 0, rows - 1)][clamp(2 * x + dx, 0, WIDTH - 1)];
                    end
                end
                binned[j][x] = (sum + 8) >>> 4;
            end
        end
        above = 0;
        below = 0;
        for (int r = 0; r < rows; r++) begin
            for (int c = 0; c < WIDTH; c++) begin
                if (corrected[r][c] != merged[r][c]) begin
                    above++;
                end
            end
        end
        $display("reference: %0d rows, %0d pixels replaced", rows, above);
        replaced_pixels = above;
    endfunction

    // Frame driver
    int  cycle = 0;
    int  frame_base = -1;
    int  frame_n = 0;
    int  rows_known_line = 0;
    int  errors = 0;
    int  beats [4];
    int  marks [4];

    function automatic logic [127:0] word_of(input int row, input int word);
        logic [127:0] value;
        for (int i = 0; i < 8; i++) begin
            value[16*i +: 16] = 16'(merged[row][8*word + i]);
        end
        return value;
    endfunction

    always @(posedge clk) begin
        int next;
        int since;
        int line;
        int offset;
        next = cycle + 1;
        cycle <= next;
        line_go <= 1'b0;
        merged_valid <= 1'b0;
        frame_start <= (frame_base >= 0) && (next == frame_base + 3);
        if (frame_base >= 0) begin
            if (next == frame_base + 2) begin
                frame_rows_valid <= 1'b0;
            end
            since = next - (frame_base + 704);
            if (since >= 0) begin
                line = since / LINE;
                offset = since % LINE;
                if ((offset == 2) && (line <= frame_n + 1)) begin
                    line_go <= 1'b1;
                    line_num <= 12'(line);
                end
                if ((offset == 2) && (line == rows_known_line)) begin
                    frame_rows_valid <= 1'b1;
                    frame_rows <= 12'(frame_n);
                end
                if ((offset >= 9) && (offset < 9 + WORDS) && (line < frame_n)) begin
                    merged_valid <= 1'b1;
                    merged_word <= 9'(offset - 9);
                    merged_row <= 12'(line);
                    merged_data <= word_of(line, offset - 9);
                end
            end
        end
    end

    // Expected window outputs
    function automatic logic in_window(input int m, input int j, input int p);
        return cfg_win_enable[m] && (j >= int'(cfg_win_y_start[m])) && (j <= int'(cfg_win_y_end[m]))
            && (p >= int'(cfg_win_x_start[m])) && (p <= int'(cfg_win_x_end[m]));
    endfunction

    // Outside a frame, and from the first edge that samples reset, every output is 0
    logic reset_sampled = 1'b1;

    always @(posedge clk) begin
        reset_sampled <= reset;
    end

    always @(negedge clk) begin
        if (reset_sampled || (frame_base < 0)) begin
            if ((win_valid | win_sof | win_eof | win_sol | win_eol) != 4'd0 || (win_data != '0)) begin
                errors++;
                if (errors <= 10) begin
                    $display("MISMATCH cycle %0d: window outputs not 0 outside a frame or in reset", cycle);
                end
            end
        end else begin
            int since;
            int line;
            int offset;
            int j;
            int p;
            int last_row;
            logic [31:0] data;
            logic expect_valid;
            logic expect_sof;
            logic expect_eof;
            logic expect_sol;
            logic expect_eol;
            since = cycle - (frame_base + 704);
            line = (since >= 0) ? since / LINE : -1;
            offset = (since >= 0) ? since % LINE : -1;
            j = line / 2 - 1;
            p = offset - 64;
            last_row = (frame_n + 1) / 2 - 1;
            for (int m = 0; m < 4; m++) begin
                expect_valid = (line >= 2) && (line % 2 == 0) && (j <= last_row) && (p >= 0) && (p < 1024) && in_window(m, j, p);
                data = expect_valid ? {16'(binned[j][2*p+1]), 16'(binned[j][2*p])} : 32'd0;
                expect_sof = expect_valid && (j == int'(cfg_win_y_start[m])) && (p == int'(cfg_win_x_start[m]));
                expect_eof = expect_valid && ((j == int'(cfg_win_y_end[m])) || (j == last_row)) && (p == int'(cfg_win_x_end[m]));
                expect_sol = expect_valid && (p == int'(cfg_win_x_start[m]));
                expect_eol = expect_valid && (p == int'(cfg_win_x_end[m]));
                if ((win_valid[m] !== expect_valid) || (win_data[32*m +: 32] !== data) || (win_sof[m] !== expect_sof)
                    || (win_eof[m] !== expect_eof) || (win_sol[m] !== expect_sol) || (win_eol[m] !== expect_eol)) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("MISMATCH cycle %0d window %0d line %0d pair %0d: valid %b/%b data %h/%h marks %b%b%b%b/%b%b%b%b",
                                 cycle, m, line, p, win_valid[m], expect_valid, win_data[32*m +: 32], data,
                                 win_sof[m], win_eof[m], win_sol[m], win_eol[m], expect_sof, expect_eof, expect_sol, expect_eol);
                    end
                end
                if (win_valid[m] === 1'b1) begin
                    beats[m]++;
                end
                if ((win_sof[m] | win_eof[m]) === 1'b1) begin
                    marks[m]++;
                end
            end
        end
    end

    // Status figures
    int worst_row_cycles = 0;
    int least_margin = 65535;
    int stat_lines = 0;

    always @(posedge clk) begin
        if (!reset && stat_valid) begin
            stat_lines++;
            if (stat_row_cycles_valid && (int'(stat_row_cycles) > worst_row_cycles)) begin
                worst_row_cycles = int'(stat_row_cycles);
            end
            if (stat_margin_valid && (int'(stat_margin) < least_margin)) begin
                least_margin = int'(stat_margin);
            end
            $display("line stats: row_cycles %0d (%b) margin %0d (%b) refusals row_write %0d corrector %0d binner %0d write_back %0d",
                     stat_row_cycles, stat_row_cycles_valid, stat_margin, stat_margin_valid, stat_stall_row_write,
                     stat_stall_corrector, stat_stall_binner, stat_stall_write_back);
        end
    end

    // Release margin of every line, rebuilt from the grants: a word's write-back grant to
    // the binner's read grant of it, counted as 17 when the write-back was more than 16
    // words ahead at the read
    int write_back_cycle [WORDS];
    bit write_back_seen [WORDS];
    int line_margin = 65535;
    int line_exact = 65535;
    int least_exact = 65535;
    int margin_lines = 0;

    always @(posedge clk) begin
        if (reset || dut.u_statistics.line_start) begin
            foreach (write_back_seen[w]) write_back_seen[w] = 1'b0;
            line_margin = 65535;
            line_exact = 65535;
        end else begin
            if (dut.u_statistics.write_back_granted) begin
                write_back_cycle[dut.u_statistics.write_back_count[8:0]] = cycle;
                write_back_seen[dut.u_statistics.write_back_count[8:0]] = 1'b1;
            end
            if (dut.u_statistics.binner_read_granted) begin
                int word;
                int exact;
                word = int'(dut.u_statistics.binner_read_word[8:0]);
                if (!write_back_seen[word]) begin
                    $display("binner read word %0d before its write-back", word);
                    errors++;
                end else begin
                    exact = cycle - write_back_cycle[word];
                    if (exact < line_exact) line_exact = exact;
                    if (int'(dut.u_statistics.write_back_count) - word > 16) exact = 17;
                    if (exact < line_margin) line_margin = exact;
                end
            end
        end
        if (!reset && stat_valid && stat_margin_valid) begin
            margin_lines++;
            if (line_exact < least_exact) least_exact = line_exact;
            if (int'(stat_margin) != line_margin) begin
                $display("release margin %0d, expected %0d (unclipped %0d)", stat_margin, line_margin, line_exact);
                errors++;
            end
        end
    end

    // Defect count, saturating at 0xFFFF
    task automatic check_defects(input int expected);
        if (expected > 65535) begin
            expected = 65535;
        end
        $display("defect count %0d, expected %0d", frame_defects, expected);
        if (int'(frame_defects) != expected) begin
            errors++;
        end
    endtask

    task automatic run_frame(input int rows, input int seed, input int known_line);
        make_frame(rows, seed);
        reference(rows, int'(cfg_defect_thresh));
        @(posedge clk);
        frame_n = rows;
        rows_known_line = known_line;
        frame_base = cycle + 10;
        repeat ((rows + 3) * LINE + 800) @(posedge clk);
        frame_base = -1;
        check_defects(replaced_pixels);
    endtask

    // A frame cut by reset in the middle of a binning line
    task automatic run_frame_with_reset(input int rows, input int seed, input int cut_cycles);
        make_frame(rows, seed);
        reference(rows, int'(cfg_defect_thresh));
        @(posedge clk);
        frame_n = rows;
        rows_known_line = rows;
        frame_base = cycle + 10;
        repeat (cut_cycles) @(posedge clk);
        reset = 1'b1;
        frame_base = -1;
        repeat (8) @(posedge clk);
        reset = 1'b0;
        repeat (2 * LINE) @(posedge clk);
        check_defects(0);
    endtask

    int expected_beats = 1024 * (4 + 3 + 5 + 2) + 301;

    initial begin
        cfg_win_enable = 4'b1111;
        cfg_win_x_start = {10'd1023, 10'd600, 10'd5, 10'd0};
        cfg_win_x_end = {10'd1023, 10'd599, 10'd9, 10'd1023};
        cfg_win_y_start = {11'd3, 11'd0, 11'd1, 11'd0};
        cfg_win_y_end = {11'd3, 11'd2047, 11'd2, 11'd2047};
        repeat (5) @(posedge clk);
        reset = 1'b0;
        repeat (20) @(posedge clk);

        // Odd frame, row count known only at line n
        run_frame(7, 1, 7);
        // Even frame, row count known early, threshold lowered
        cfg_defect_thresh = 16'd300;
        cfg_win_y_start[3] = 11'd2;
        cfg_win_y_end[3] = 11'd9;
        cfg_win_x_start[1] = 10'd1000;
        cfg_win_x_end[1] = 10'd1023;
        cfg_win_y_start[1] = 11'd2;
        cfg_win_y_end[1] = 11'd2;
        run_frame(6, 7, 2);
        // Eight rows so that every slot rotation is seen twice
        cfg_defect_thresh = 16'd4096;
        run_frame(9, 11, 9);
        // Reset in binning line 2 after pair 300, then a frame of the minimum height
        run_frame_with_reset(8, 5, 10 + 704 + 2 * LINE + 364);
        run_frame(4, 13, 4);
        // Every pixel that differs from its median counts, past 0xFFFF in 17 rows
        cfg_defect_thresh = 16'd0;
        run_frame(17, 17, 17);
        expected_beats += 1024 * 9;

        $display("most corrector cycles on one row: %0d", worst_row_cycles);
        $display("least release margin: %0d cycles (unclipped %0d, %0d lines checked)", least_margin, least_exact,
                 margin_lines);
        $display("beats per window: %0d %0d %0d %0d, sof/eof marks: %0d %0d %0d %0d", beats[0], beats[1], beats[2], beats[3],
                 marks[0], marks[1], marks[2], marks[3]);
        if (beats[0] != expected_beats) begin
            $display("window 0 beat count %0d, expected %0d", beats[0], expected_beats);
            errors++;
        end
        if ((worst_row_cycles == 0) || (worst_row_cycles > LINE) || (least_margin <= 0) || (stat_lines == 0) || (margin_lines == 0)) begin
            $display("status figures out of range");
            errors++;
        end
        if (errors == 0) begin
            $display("BACK END SMOKE PASS");
        end else begin
            $display("BACK END SMOKE FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BACK END SMOKE FAIL: watchdog");
        $finish;
    end

endmodule
