// We merge one pixel of the long and short rows in eight stages. The short pixel is
// scaled by the ratio, the saturation weight comes from the long pixel above the knee,
// and the motion weight from the distance between the long pixel and the scaled short
// one clipped to the saturation level. A missing exposure forces the weight to 0 or 64,
// which gives the present pixel exactly.
module merge_lane (
    input  logic        clk,

    input  logic [11:0] short_pixel,
    input  logic [11:0] long_pixel,
    input  logic        long_missing,
    input  logic        short_missing,

    input  logic [10:0] ratio,
    input  logic [11:0] knee,
    input  logic [11:0] sat_slope,
    input  logic [11:0] sat_level,
    input  logic [11:0] mot_thresh,
    input  logic [11:0] mot_slope,

    output logic [15:0] merged_pixel
);

    // Stage 1: ratio product
    logic [22:0] ratio_product;
    logic [17:0] scale_product;
    logic [11:0] long_1;

    assign ratio_product = short_pixel * ratio;

    // Bits below 5 cannot change (p + 32) >> 6, so we drop them here.
    always_ff @(posedge clk) begin
        scale_product <= ratio_product[22:5];
        long_1 <= long_pixel;
    end

    // Stage 2: scaled short pixel, knee excess
    logic [16:0] rounded;
    logic [15:0] scaled;
    logic [15:0] scaled_2;
    logic [11:0] long_2;
    logic [11:0] knee_excess_2;

    assign rounded = scale_product[17:1] + 17'(scale_product[0]);
    assign scaled = rounded[16] ? 16'hFFFF : rounded[15:0];

    always_ff @(posedge clk) begin
        scaled_2 <= short_missing ? 16'd0 : scaled;
        long_2 <= long_missing ? 12'd0 : long_1;
        knee_excess_2 <= long_1 > knee ? long_1 - knee : 12'd0;
    end

    // Stage 3: saturation product, motion distance, blend difference
    logic [23:0] sat_product;
    logic [11:0] limited;
    logic [13:0] sat_product_3;
    logic [11:0] distance_3;
    logic signed [16:0] difference_3;
    logic [11:0] long_3;

    assign sat_product = knee_excess_2 * sat_slope;
    assign limited = scaled_2 > {4'd0, sat_level} ? sat_level : scaled_2[11:0];

    always_ff @(posedge clk) begin
        sat_product_3 <= sat_product[23:10];
        distance_3 <= long_2 > limited ? long_2 - limited : limited - long_2;
        difference_3 <= $signed({1'b0, scaled_2}) - $signed({5'd0, long_2});
        long_3 <= long_2;
    end

    // Stage 4: saturation weight, motion excess
    logic [6:0]  sat_weight_4;
    logic [11:0] motion_excess_4;
    logic signed [16:0] difference_4;
    logic [11:0] long_4;

    always_ff @(posedge clk) begin
        sat_weight_4 <= |sat_product_3[13:6] ? 7'd64 : {1'b0, sat_product_3[5:0]};
        motion_excess_4 <= distance_3 > mot_thresh ? distance_3 - mot_thresh : 12'd0;
        difference_4 <= difference_3;
        long_4 <= long_3;
    end

    // Stage 5: motion product
    logic [23:0] motion_product;
    logic [13:0] motion_product_5;
    logic [6:0]  sat_weight_5;
    logic signed [16:0] difference_5;
    logic [11:0] long_5;

    assign motion_product = motion_excess_4 * mot_slope;

    always_ff @(posedge clk) begin
        motion_product_5 <= motion_product[23:10];
        sat_weight_5 <= sat_weight_4;
        difference_5 <= difference_4;
        long_5 <= long_4;
    end

    // Stage 6: blend weight
    logic [6:0]  motion_weight;
    logic [6:0]  static_share;
    logic [12:0] weight_product;
    logic [6:0]  weight_6;
    logic signed [16:0] difference_6;
    logic [11:0] long_6;

    assign motion_weight = |motion_product_5[13:6] ? 7'd64 : {1'b0, motion_product_5[5:0]};
    assign static_share = 7'd64 - motion_weight;
    assign weight_product = sat_weight_5 * static_share;

    always_ff @(posedge clk) begin
        if (long_missing) begin
            weight_6 <= 7'd64;
        end else if (short_missing) begin
            weight_6 <= 7'd0;
        end else begin
            weight_6 <= weight_product[12:6];
        end
        difference_6 <= difference_5;
        long_6 <= long_5;
    end

    // Stage 7: weighted difference
    logic signed [24:0] blend_product;
    logic [15:0] blend_7;
    logic [11:0] long_7;

    assign blend_product = difference_6 * $signed({1'b0, weight_6});

    // The sum lies between L and S', so it never leaves 0..65535 and the low 16 bits
    // of the floored quotient are enough.
    always_ff @(posedge clk) begin
        blend_7 <= blend_product[21:6];
        long_7 <= long_6;
    end

    // Stage 8: output
    always_ff @(posedge clk) begin
        merged_pixel <= {4'd0, long_7} + blend_7;
    end

endmodule
