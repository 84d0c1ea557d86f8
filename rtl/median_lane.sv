// One corrector lane: median of the eight neighbours, then replace the centre pixel
// when it lies more than the threshold away from it. We sort with Batcher's network,
// pruned to the two middle ranks, one compare layer a stage; the median is the floor of
// their mean. Eight cycles from the neighbours to the corrected pixel and the flag
// that tells whether it was replaced.
module median_lane (
    input  logic         clk,
    input  logic [127:0] neighbours,
    input  logic [15:0]  centre,
    input  logic [15:0]  threshold,
    output logic [15:0]  corrected,
    output logic         replaced
);

    logic [15:0] layer1 [8];
    logic [15:0] layer2 [8];
    logic [15:0] layer3 [1:6];
    logic [15:0] layer4 [2:5];
    logic [15:0] middle_low;
    logic [15:0] middle_high;
    logic [15:0] centre_delay [1:5];

    logic [15:0] median;
    logic [15:0] centre_average;
    logic [16:0] centre_plus_threshold;

    logic [15:0] median_compare;
    logic [15:0] centre_compare;
    logic [16:0] median_plus_threshold;
    logic        median_above;
    logic        outlier;

    // Layer 1: pairs
    for (genvar i = 0; i < 4; i++) begin : g_layer1
        logic [15:0] a;
        logic [15:0] b;
        assign a = neighbours[32*i+15:32*i];
        assign b = neighbours[32*i+31:32*i+16];
        always_ff @(posedge clk) begin
            layer1[2*i] <= (a < b) ? a : b;
            layer1[2*i+1] <= (a < b) ? b : a;
        end
    end

    // Layer 2: sorted fours
    always_ff @(posedge clk) begin
        layer2[0] <= (layer1[0] < layer1[2]) ? layer1[0] : layer1[2];
        layer2[2] <= (layer1[0] < layer1[2]) ? layer1[2] : layer1[0];
        layer2[1] <= (layer1[1] < layer1[3]) ? layer1[1] : layer1[3];
        layer2[3] <= (layer1[1] < layer1[3]) ? layer1[3] : layer1[1];
        layer2[4] <= (layer1[4] < layer1[6]) ? layer1[4] : layer1[6];
        layer2[6] <= (layer1[4] < layer1[6]) ? layer1[6] : layer1[4];
        layer2[5] <= (layer1[5] < layer1[7]) ? layer1[5] : layer1[7];
        layer2[7] <= (layer1[5] < layer1[7]) ? layer1[7] : layer1[5];
    end

    // Layer 3: ranks 0 and 7 drop out
    always_ff @(posedge clk) begin
        layer3[1] <= (layer2[1] < layer2[2]) ? layer2[1] : layer2[2];
        layer3[2] <= (layer2[1] < layer2[2]) ? layer2[2] : layer2[1];
        layer3[5] <= (layer2[5] < layer2[6]) ? layer2[5] : layer2[6];
        layer3[6] <= (layer2[5] < layer2[6]) ? layer2[6] : layer2[5];
        layer3[4] <= (layer2[0] < layer2[4]) ? layer2[4] : layer2[0];
        layer3[3] <= (layer2[3] < layer2[7]) ? layer2[3] : layer2[7];
    end

    // Layer 4
    always_ff @(posedge clk) begin
        layer4[2] <= (layer3[2] < layer3[6]) ? layer3[2] : layer3[6];
        layer4[5] <= (layer3[1] < layer3[5]) ? layer3[5] : layer3[1];
        layer4[3] <= layer3[3];
        layer4[4] <= layer3[4];
    end

    // Layer 5: the two middle ranks, in either order
    always_ff @(posedge clk) begin
        middle_high <= (layer4[2] < layer4[4]) ? layer4[4] : layer4[2];
        middle_low <= (layer4[3] < layer4[5]) ? layer4[3] : layer4[5];
    end

    // Centre alongside the sort
    always_ff @(posedge clk) begin
        centre_delay[1] <= centre;
        for (int s = 2; s <= 5; s++) begin
            centre_delay[s] <= centre_delay[s-1];
        end
    end

    // Median and threshold sums
    logic [16:0] middle_sum;

    assign middle_sum = {1'b0, middle_low} + {1'b0, middle_high};

    always_ff @(posedge clk) begin
        median <= middle_sum[16:1];
        centre_average <= centre_delay[5];
        centre_plus_threshold <= {1'b0, centre_delay[5]} + {1'b0, threshold};
    end

    always_ff @(posedge clk) begin
        median_compare <= median;
        centre_compare <= centre_average;
        median_plus_threshold <= {1'b0, median} + {1'b0, threshold};
        median_above <= {1'b0, median} > centre_plus_threshold;
    end

    // Replace
    assign outlier = median_above | ({1'b0, centre_compare} > median_plus_threshold);

    always_ff @(posedge clk) begin
        if (outlier) begin
            corrected <= median_compare;
        end else begin
            corrected <= centre_compare;
        end
    end

    always_ff @(posedge clk) begin
        replaced <= outlier;
    end

endmodule
