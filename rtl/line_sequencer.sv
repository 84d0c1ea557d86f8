// Back-end line sequencer: turns line_go into the line phase and the line's jobs.
// The phase counts cycles from the line's short-row start S(k), so it is 3 in the cycle
// after line_go, and every fixed step of the back end is placed by it. Line k writes
// row k, corrects row k-1 and, on even k, bins around row k-2; the edge flags say where
// a row outside the frame must be replaced by its neighbour.
module line_sequencer (
    input  logic        clk,
    input  logic        reset,

    input  logic        line_go,
    input  logic [11:0] line_num,
    input  logic        frame_rows_valid,
    input  logic [11:0] frame_rows,

    output logic        line_start,
    output logic [10:0] phase,

    output logic        correct,
    output logic        correct_top,
    output logic        correct_bottom,
    output logic        bin,
    output logic        bin_top,
    output logic        bin_bottom,
    output logic        bin_last_row,
    output logic [10:0] binned_row,

    output logic [1:0]  slot_row,
    output logic [1:0]  slot_back1,
    output logic [1:0]  slot_back2,
    output logic [1:0]  slot_back3
);

    logic [12:0] rows_plus_one;

    assign rows_plus_one = {1'b0, frame_rows} + 13'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            line_start <= 1'b0;
        end else begin
            line_start <= line_go;
        end
    end

    // Line phase, held at its top value between lines
    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= '1;
        end else if (line_go) begin
            phase <= 11'd3;
        end else if (phase != '1) begin
            phase <= phase + 11'd1;
        end
    end

    // Jobs of line k
    always_ff @(posedge clk) begin
        if (reset) begin
            correct <= 1'b0;
            bin <= 1'b0;
        end else if (line_go) begin
            correct <= (line_num != 12'd0) & (~frame_rows_valid | (line_num <= frame_rows));
            bin <= ~line_num[0] & (line_num != 12'd0) & (~frame_rows_valid | ({1'b0, line_num} <= rows_plus_one));
        end
    end

    always_ff @(posedge clk) begin
        if (line_go) begin
            correct_top <= line_num == 12'd1;
            correct_bottom <= frame_rows_valid & (line_num == frame_rows);
            bin_top <= line_num == 12'd2;
            bin_bottom <= frame_rows_valid & ({1'b0, line_num} == rows_plus_one);
            bin_last_row <= frame_rows_valid & (line_num >= frame_rows);
            binned_row <= line_num[11:1] - 11'd1;
            slot_row <= line_num[1:0];
            slot_back1 <= line_num[1:0] - 2'd1;
            slot_back2 <= line_num[1:0] - 2'd2;
            slot_back3 <= line_num[1:0] - 2'd3;
        end
    end

endmodule
