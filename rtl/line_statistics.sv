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
    input  logic [8:0]  write_back_word,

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

    localparam logic [10:0] BINNER_READ_PHASE = 11'd53;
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

    // Release margin: the binner reads word w at phase 53 + 2w, so we take that
    // minus the phase of the word's write-back grant.
    logic        grant_seen;
    logic [10:0] read_phase;
    logic [10:0] grant_phase;
    logic [11:0] difference;
    logic        difference_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            grant_seen <= 1'b0;
            difference_valid <= 1'b0;
        end else begin
            grant_seen <= write_back_granted;
            difference_valid <= grant_seen;
        end
    end

    always_ff @(posedge clk) begin
        read_phase <= BINNER_READ_PHASE + {1'b0, write_back_word, 1'b0};
        grant_phase <= phase;
        difference <= {1'b0, read_phase} - {1'b0, grant_phase};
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
