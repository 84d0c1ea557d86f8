// Per-line status figures of the back end, offered to the register file at phase 1400
module line_statistics (
    input  logic        clk,
    input  logic        reset,

    input  logic        line_start,
    input  logic [10:0] phase,
    input  logic        correct,
    input  logic        margin_line,
    input  logic        corrector_running,
    input  logic        row_write_refused,
    input  logic        corrector_below_refused,
    input  logic        binner_below_refused,
    input  logic        write_back_refused,
    input  logic        write_back_granted,
    input  logic [9:0]  write_back_count,
    input  logic        binner_read_granted,
    input  logic [9:0]  binner_read_word,

    output logic        stat_valid,
    output logic [10:0] stat_row_cycles,
    output logic        stat_row_cycles_valid,
    output logic [10:0] stat_margin,
    output logic        stat_margin_valid,
    output logic [10:0] stat_stall_row_write,
    output logic [10:0] stat_stall_corrector,
    output logic [10:0] stat_stall_binner,
    output logic [10:0] stat_stall_write_back
);

    localparam logic [10:0] REPORT_PHASE = 11'd1400;

    logic line_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            line_seen <= 1'b0;
            stat_valid <= 1'b0;
        end else begin
            line_seen <= line_seen | line_start;
            stat_valid <= line_seen & (phase == REPORT_PHASE - 11'd1);
        end
    end

    assign stat_row_cycles_valid = correct;
    assign stat_margin_valid = margin_line;

    // Counters, cleared at the line start and held at their top value
    always_ff @(posedge clk) begin
        if (reset | line_start) begin
            stat_row_cycles <= '0;
            stat_stall_row_write <= '0;
            stat_stall_corrector <= '0;
            stat_stall_binner <= '0;
            stat_stall_write_back <= '0;
        end else begin
            if (corrector_running & (stat_row_cycles != '1)) begin
                stat_row_cycles <= stat_row_cycles + 11'd1;
            end
            if (row_write_refused & (stat_stall_row_write != '1)) begin
                stat_stall_row_write <= stat_stall_row_write + 11'd1;
            end
            if (corrector_below_refused & (stat_stall_corrector != '1)) begin
                stat_stall_corrector <= stat_stall_corrector + 11'd1;
            end
            if (binner_below_refused & (stat_stall_binner != '1)) begin
                stat_stall_binner <= stat_stall_binner + 11'd1;
            end
            if (write_back_refused & (stat_stall_write_back != '1)) begin
                stat_stall_write_back <= stat_stall_write_back + 11'd1;
            end
        end
    end

    // Release margin: for every word of row r+1 that the binner reads, the cycles from
    // its write-back grant to the binner's read grant. We keep the write-back phases of
    // the last 16 words only. A word written back before those is at least 17 cycles
    // old, so its margin counts as 17.
    localparam int KEPT_WORDS = 16;
    localparam logic [10:0] FAR_MARGIN = 11'(KEPT_WORDS + 1);

    logic [10:0] write_back_phase [KEPT_WORDS];
    logic [9:0]  words_ahead;

    always_ff @(posedge clk) begin
        if (write_back_granted) begin
            write_back_phase[write_back_count[3:0]] <= phase;
        end
    end

    assign words_ahead = write_back_count - binner_read_word;

    logic        read_seen;
    logic        read_far;
    logic [10:0] read_phase;
    logic [10:0] written_phase;
    logic        difference_valid;
    logic [11:0] difference;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_seen <= 1'b0;
            difference_valid <= 1'b0;
        end else begin
            read_seen <= binner_read_granted;
            difference_valid <= read_seen;
        end
    end

    always_ff @(posedge clk) begin
        read_far <= words_ahead > 10'(KEPT_WORDS);
        read_phase <= phase;
        written_phase <= write_back_phase[binner_read_word[3:0]];
        difference <= read_far ? {1'b0, FAR_MARGIN} : ({1'b0, read_phase} - {1'b0, written_phase});
    end

    always_ff @(posedge clk) begin
        if (reset | line_start) begin
            stat_margin <= '1;
        end else if (difference_valid) begin
            if (difference[11]) begin
                stat_margin <= '0;
            end else if (difference[10:0] < stat_margin) begin
                stat_margin <= difference[10:0];
            end
        end
    end

endmodule
