// Eight merge lanes behind one clock gate, with the valid pipeline on the free clock
module hdr_merge (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         merge_valid,
    input  logic [95:0]  short_data,
    input  logic [95:0]  long_data,
    input  logic         row_long_missing,
    input  logic         row_short_missing,
    input  logic [11:0]  row_number,

    input  logic [10:0]  cfg_ratio,
    input  logic [11:0]  cfg_knee,
    input  logic [11:0]  cfg_sat_slope,
    input  logic [11:0]  cfg_sat_level,
    input  logic [11:0]  cfg_mot_thresh,
    input  logic [11:0]  cfg_mot_slope,

    output logic         merged_valid,
    output logic [8:0]   merged_word,
    output logic [11:0]  merged_row,
    output logic [127:0] merged_data
);

    localparam int STAGES = 8;

    // Valid pipeline
    logic [STAGES:1] stage_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-1:1], merge_valid};
        end
    end

    assign merged_valid = stage_valid[STAGES];

    always_ff @(posedge clk) begin
        if (merged_valid) begin
            merged_word <= merged_word + 9'd1;
        end else begin
            merged_word <= '0;
        end
    end

    // The framer holds the row number from the row's first beat until the next row.
    assign merged_row = row_number;

    // Lane clock gate
    logic lane_enable;
    logic lane_clk;

    assign lane_enable = merge_valid | (|stage_valid[STAGES-1:1]) | reset;

    clock_gate u_lane_clock_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Lanes
    for (genvar i = 0; i < 8; i++) begin : g_lane
        merge_lane u_lane (
            .clk           (lane_clk),
            .short_pixel   (short_data[12*i +: 12]),
            .long_pixel    (long_data[12*i +: 12]),
            .long_missing  (row_long_missing),
            .short_missing (row_short_missing),
            .ratio         (cfg_ratio),
            .knee          (cfg_knee),
            .sat_slope     (cfg_sat_slope),
            .sat_level     (cfg_sat_level),
            .mot_thresh    (cfg_mot_thresh),
            .mot_slope     (cfg_mot_slope),
            .merged_pixel  (merged_data[16*i +: 16])
        );
    end

    // Checks wait for the first reset, because the state before it is arbitrary
    bit assertions_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            assertions_armed <= 1'b1;
        end
    end

    // A row leaves exactly eight cycles after it entered, as 512 words from word 0
    merged_after_eight: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        $rose(merged_valid) |-> $past(merge_valid, 8) && !$past(merge_valid, 9)
    );

    merged_word_from_zero: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        $rose(merged_valid) |-> merged_word == 9'd0
    );

    merged_row_length: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        $fell(merged_valid) |-> $past(merged_word) == 9'd511
    );

endmodule
