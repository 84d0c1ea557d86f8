// We register the pixel port and run a 1,408-cycle line timer from every accepted
// pix_sof. A row is classified only by where its sol falls against the timer (offset 0
// long, offset 704 short), and the short-row time of each line drives the merge whatever
// arrived. The frame ends at pix_eof or at the first line with neither exposure, and the
// timer then runs two tail lines so the back end can finish at the same pace.
module pixel_framer (
    input  logic        clk,
    input  logic        reset,

    input  logic        pix_valid,
    input  logic        pix_sof,
    input  logic        pix_eof,
    input  logic        pix_sol,
    input  logic        pix_eol,
    input  logic [95:0] pix_data,

    output logic [95:0] pixel_data,
    output logic        align_write,
    output logic [8:0]  align_write_word,
    output logic        align_read,
    output logic [8:0]  align_read_word,

    output logic        merge_valid,
    output logic        row_long_missing,
    output logic        row_short_missing,
    output logic [11:0] row_number,

    output logic        frame_start,
    output logic        line_go,
    output logic [11:0] line_num,
    output logic        frame_rows_valid,
    output logic [11:0] frame_rows,

    output logic [4:0]  status_events,
    output logic        frame_active,
    output logic        frame_done
);

    localparam int LINE_LAST = 1407;
    localparam int LONG_LAST = 511;
    localparam int READ_FIRST = 702;
    localparam int FINISH = 703;
    localparam int SHORT_FIRST = 704;
    localparam int READ_LAST = 1214;
    localparam int SHORT_LAST = 1215;

    // Input register
    logic       beat_valid;
    logic       beat_sof;
    logic       beat_eof;
    logic       beat_sol;
    logic       beat_eol;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= pix_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_sof <= pix_sof;
        beat_eof <= pix_eof;
        beat_sol <= pix_sol;
        beat_eol <= pix_eol;
        pixel_data <= pix_data;
    end

    // Frame and line state, aligned with the input register
    logic        busy;
    logic        taking;
    logic        eof_seen;
    logic [1:0]  tail_lines;
    logic [10:0] offset;
    logic [11:0] line;
    logic        long_present;
    logic        short_active;
    logic        merging;

    logic at_line_start;
    logic at_long_last;
    logic at_read_first;
    logic at_finish;
    logic at_short_first;
    logic at_read_last;
    logic at_short_last;
    logic at_line_last;

    assign at_line_start = offset == 11'd0;
    assign at_long_last = offset == 11'(LONG_LAST);
    assign at_read_first = offset == 11'(READ_FIRST);
    assign at_finish = offset == 11'(FINISH);
    assign at_short_first = offset == 11'(SHORT_FIRST);
    assign at_read_last = offset == 11'(READ_LAST);
    assign at_short_last = offset == 11'(SHORT_LAST);
    assign at_line_last = offset == 11'(LINE_LAST);

    // Beat classification
    logic accept;
    logic sol_beat;
    logic long_start;
    logic short_start;
    logic long_row;
    logic short_row;
    logic in_row;
    logic row_first;
    logic row_last;

    assign sol_beat = beat_valid & beat_sol;
    assign accept = sol_beat & beat_sof & ~busy;
    assign long_start = accept | (taking & sol_beat & at_line_start);
    assign short_start = taking & sol_beat & at_short_first;
    assign long_row = at_line_start ? long_start : long_present & (offset[10:9] == 2'b00);
    assign short_row = at_short_first ? short_start : short_active;
    assign in_row = long_row | short_row;
    assign row_first = at_line_start | at_short_first;
    assign row_last = (long_row & at_long_last) | (short_row & at_short_last);

    // Row and frame events
    logic merge_start;
    logic long_missing;
    logic short_missing;
    logic frame_cut;
    logic eof_taken;
    logic protocol;
    logic sof_ignored;
    logic finish;
    logic beat_fault;

    assign merge_start = taking & at_short_first & (long_present | sol_beat);
    assign long_missing = taking & at_short_first & ~long_present & sol_beat;
    assign short_missing = taking & at_short_first & long_present & ~sol_beat;
    assign frame_cut = taking & at_short_first & ~long_present & ~sol_beat;
    assign eof_taken = beat_valid & beat_eof & in_row & (accept | (taking & ~frame_rows_valid));
    assign finish = busy & ~taking & (tail_lines == 2'd2) & at_finish;

    // Inside a present row every beat must be valid, with sol only first and eol only
    // last; outside one every valid beat is a fault.
    assign beat_fault = in_row
        ? ~beat_valid | (beat_sol & ~row_first) | (beat_eol != row_last)
        : beat_valid;
    assign protocol = (beat_valid & beat_sof & ~beat_sol) | ((taking | eof_seen | accept) & beat_fault);
    assign sof_ignored = beat_valid & beat_sof & busy;

    // Line timer
    logic        busy_next;
    logic [11:0] line_plus_one;

    assign busy_next = accept | (busy & ~finish);
    assign line_plus_one = line + 12'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            offset <= '0;
            line <= '0;
        end else begin
            busy <= busy_next;

            if (~busy_next || at_line_last) begin
                offset <= '0;
            end else begin
                offset <= offset + 11'd1;
            end

            if (~busy_next) begin
                line <= '0;
            end else if (at_line_last) begin
                line <= line_plus_one;
            end
        end
    end

    // Frame progress
    always_ff @(posedge clk) begin
        if (reset) begin
            taking <= 1'b0;
            eof_seen <= 1'b0;
            tail_lines <= '0;
            frame_rows_valid <= 1'b0;
        end else if (accept) begin
            taking <= 1'b1;
            eof_seen <= eof_taken;
            tail_lines <= '0;
            frame_rows_valid <= eof_taken;
        end else begin
            if (frame_cut || (at_line_last && frame_rows_valid)) begin
                taking <= 1'b0;
            end

            if (eof_taken) begin
                eof_seen <= 1'b1;
            end

            if (busy && !taking && at_line_last) begin
                tail_lines <= tail_lines + 2'd1;
            end

            if (eof_taken || frame_cut) begin
                frame_rows_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (eof_taken) begin
            frame_rows <= line_plus_one;
        end else if (frame_cut) begin
            frame_rows <= line;
        end
    end

    // Row presence
    always_ff @(posedge clk) begin
        if (reset) begin
            long_present <= 1'b0;
            short_active <= 1'b0;
            merging <= 1'b0;
        end else begin
            if (at_line_start) begin
                long_present <= long_start;
            end

            if (at_short_first) begin
                short_active <= short_start;
            end else if (at_short_last) begin
                short_active <= 1'b0;
            end

            if (at_short_first) begin
                merging <= merge_start;
            end else if (at_short_last) begin
                merging <= 1'b0;
            end
        end
    end

    // Row description for the merge, stable for the whole row
    always_ff @(posedge clk) begin
        if (at_short_first) begin
            row_long_missing <= ~long_present;
            row_short_missing <= ~sol_beat;
            row_number <= line;
        end
    end

    assign merge_valid = merge_start | merging;

    // Alignment buffer
    assign align_write = long_row;
    assign align_write_word = offset[8:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            align_read <= 1'b0;
        end else if (at_read_first) begin
            align_read <= long_present;
        end else if (at_read_last) begin
            align_read <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (at_read_first) begin
            align_read_word <= '0;
        end else begin
            align_read_word <= align_read_word + 9'd1;
        end
    end

    // Contract and status outputs
    logic accept_delayed;

    always_ff @(posedge clk) begin
        if (reset) begin
            accept_delayed <= 1'b0;
            frame_start <= 1'b0;
            line_go <= 1'b0;
            status_events <= '0;
        end else begin
            accept_delayed <= accept;
            frame_start <= accept_delayed;
            line_go <= busy & at_short_first;
            status_events <= {sof_ignored, protocol, frame_cut, short_missing, long_missing};
        end
    end

    always_ff @(posedge clk) begin
        if (at_short_first) begin
            line_num <= line;
        end
    end

    // The register file loads FRAME_DONE and the frame figures from the finish cycle
    // itself, so they change on the edge at which frame_active falls.
    assign frame_active = busy;
    assign frame_done = finish;

    // Checks wait for the first reset, because the state before it is arbitrary
    bit assertions_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            assertions_armed <= 1'b1;
        end
    end

    // Merge input on the short-row time, alignment read one cycle ahead of it
    merge_on_short_row: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        merge_valid |-> offset >= 11'(SHORT_FIRST) && offset <= 11'(SHORT_LAST)
    );

    merge_from_first_word: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        $rose(merge_valid) |-> at_short_first
    );

    merge_for_whole_row: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        $fell(merge_valid) |-> $past(at_short_last)
    );

    read_in_step: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        align_read |-> offset == 11'(align_read_word) + 11'(FINISH)
    );

endmodule
