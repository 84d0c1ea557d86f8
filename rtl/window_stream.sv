// One region window: passes the binned pairs inside its region, with registered marks
module window_stream (
    input  logic        clk,
    input  logic        reset,

    input  logic        enable,
    input  logic [9:0]  x_start,
    input  logic [9:0]  x_end,
    input  logic [10:0] y_start,
    input  logic [10:0] y_end,

    input  logic        beat_valid,
    input  logic [9:0]  pair,
    input  logic [10:0] row,
    input  logic        last_row,
    input  logic [31:0] beat_data,

    output logic        win_valid,
    output logic        win_sof,
    output logic        win_eof,
    output logic        win_sol,
    output logic        win_eol,
    output logic [31:0] win_data
);

    logic row_inside;
    logic row_first;
    logic row_last;
    logic pair_first;
    logic pair_last;
    logic send;

    // Region test; an inverted region matches nothing
    assign row_inside = (row >= y_start) & (row <= y_end);
    assign row_first = row == y_start;
    assign row_last = (row == y_end) | last_row;
    assign pair_first = pair == x_start;
    assign pair_last = pair == x_end;
    assign send = enable & beat_valid & row_inside & (pair >= x_start) & (pair <= x_end);

    always_ff @(posedge clk) begin
        if (reset) begin
            win_valid <= 1'b0;
            win_sof <= 1'b0;
            win_eof <= 1'b0;
            win_sol <= 1'b0;
            win_eol <= 1'b0;
            win_data <= '0;
        end else begin
            win_valid <= send;
            win_sof <= send & row_first & pair_first;
            win_eof <= send & row_last & pair_last;
            win_sol <= send & pair_first;
            win_eol <= send & pair_last;
            win_data <= send ? beat_data : 32'd0;
        end
    end

endmodule
