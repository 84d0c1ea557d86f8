// Binner: on a binning line k we bin rows k-3, k-2 and k-1 (corrected) into binned row
// k/2-1, one pair of binned pixels a cycle, timed by the line phase alone. Word u of the
// three rows enters the windows at phase 57 + 2u. Next to the four-lane corrector it is
// read at 53 + 2u, so that a read refused by the row write still lands in time, and next
// to the five-lane one it is read ahead into queues. Vertical 1-2-1 sums come first,
// then the horizontal ones, and pair p leaves the output register at phase 63 + p.
module binner #(
    parameter bit QUEUED_READS = 1'b0
) (
    input  logic                clk,
    input  logic                reset,

    input  logic                start,
    input  logic                bin,
    input  logic                top_edge,
    input  logic                bottom_edge,
    input  logic [1:0]          slot_above,
    input  logic [1:0]          slot_centre,
    input  logic [1:0]          slot_below,
    input  logic [10:0]         phase,
    input  logic [10:0]         row_number,
    input  logic                last_row,
    input  logic [9:0]          below_available,

    output logic [2:0]          read_request,
    output logic [2:0][2:0]     read_bank,
    output logic [2:0][7:0]     read_address,
    input  logic [2:0]          read_granted,
    input  logic [2:0]          read_valid,
    input  logic [2:0][127:0]   read_data,
    output logic [2:0]          read_active,
    output logic [2:0][1:0]     read_slot,
    output logic [9:0]          below_word,

    output logic                out_valid,
    output logic [9:0]          out_pair,
    output logic [10:0]         out_row,
    output logic                out_last_row,
    output logic [31:0]         out_data
);

    localparam logic [10:0] READ_PHASE = 11'd53;

    localparam int ABOVE = 0;
    localparam int CENTRE = 1;
    localparam int BELOW = 2;

    logic         read_issue;
    logic         window_load;
    logic [2:0]   enable_row;
    logic         use_above;
    logic         use_below;
    logic [9:0]   load_count;
    logic         stream_on;
    logic [127:0] buffer [3];
    logic [9:0]   reader_word [3];

    // Row readers, edge rows replaced by the centre row
    assign read_issue = phase[0] & (phase >= READ_PHASE);

    for (genvar r = 0; r < 3; r++) begin : g_reader
        logic       enable;
        logic [1:0] first_slot;

        assign enable = bin & ((r == ABOVE) ? ~top_edge : ((r == BELOW) ? ~bottom_edge : 1'b1));
        assign first_slot = (r == ABOVE) ? slot_above : ((r == CENTRE) ? slot_centre : slot_below);

        // Next to the five-lane corrector every row is read ahead into a queue, row k-1
        // only as far as it is written back, because the corrector's streams rank higher
        // and take banks at no fixed phase. Four words keep two cycles of slack at the
        // window load after the three refused cycles in a row that the row write, the
        // corrector and the write-back can cause on one bank.
        if (QUEUED_READS) begin : g_queued
            logic head_valid;

            row_queue_reader #(
                .DEPTH (4)
            ) u_reader (
                .clk          (clk),
                .reset        (reset),
                .start        (start),
                .start_enable (enable),
                .start_slot   (first_slot),
                .available    ((r == BELOW) ? below_available : 10'd512),
                .pop          (window_load & enable_row[r]),
                .request      (read_request[r]),
                .bank         (read_bank[r]),
                .address      (read_address[r]),
                .granted      (read_granted[r]),
                .read_valid   (read_valid[r]),
                .read_data    (read_data[r]),
                .reading      (read_active[r]),
                .slot         (read_slot[r]),
                .word         (reader_word[r]),
                .head_valid   (head_valid),
                .head_data    (buffer[r])
            );

            // Checks wait for the first reset, because the state before it is arbitrary
            bit assertions_armed = 1'b0;

            always_ff @(posedge clk) begin
                if (reset) begin
                    assertions_armed <= 1'b1;
                end
            end

            a_queue_ready: assert property (@(posedge clk) disable iff (reset || !assertions_armed) (window_load & enable_row[r]) |-> head_valid);
        end else begin : g_fixed
            row_reader u_reader (
                .clk          (clk),
                .reset        (reset),
                .start        (start),
                .start_enable (enable),
                .start_slot   (first_slot),
                .issue        (read_issue),
                .request      (read_request[r]),
                .bank         (read_bank[r]),
                .address      (read_address[r]),
                .granted      (read_granted[r]),
                .read_valid   (read_valid[r]),
                .read_data    (read_data[r]),
                .reading      (read_active[r]),
                .slot         (read_slot[r]),
                .word         (reader_word[r]),
                .buffer       (buffer[r])
            );
        end
    end

    assign below_word = reader_word[BELOW];

    // Window loads at phases 57 + 2u, from the buffers: a first try of word u+1 may be
    // landing in the same cycle.
    always_ff @(posedge clk) begin
        if (reset | start) begin
            stream_on <= 1'b0;
        end else if (phase == READ_PHASE + 11'd3) begin
            stream_on <= bin;
        end else if (load_count == 10'd512) begin
            stream_on <= 1'b0;
        end
    end

    assign window_load = stream_on & phase[0];

    always_ff @(posedge clk) begin
        if (reset | start) begin
            load_count <= '0;
        end else if (window_load) begin
            load_count <= load_count + 10'd1;
        end
    end

    assign enable_row = {use_below, 1'b1, use_above};

    always_ff @(posedge clk) begin
        if (reset) begin
            use_above <= 1'b0;
            use_below <= 1'b0;
        end else if (start) begin
            use_above <= ~top_edge;
            use_below <= ~bottom_edge;
        end
    end

    logic [127:0] window [3];

    always_ff @(posedge clk) begin
        if (window_load) begin
            window[0] <= use_above ? buffer[ABOVE] : buffer[CENTRE];
            window[1] <= buffer[CENTRE];
            window[2] <= use_below ? buffer[BELOW] : buffer[CENTRE];
        end
    end

    // Pair counter, one pair a cycle from phase 58
    logic       pair_on;
    logic [9:0] pair;

    always_ff @(posedge clk) begin
        if (reset | start) begin
            pair_on <= 1'b0;
        end else if (window_load & (load_count == 10'd0)) begin
            pair_on <= 1'b1;
        end else if (pair == 10'd1023) begin
            pair_on <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset | start) begin
            pair <= '0;
        end else if (pair_on) begin
            pair <= pair + 10'd1;
        end
    end

    // Vertical sums of four columns
    logic [16:0] outer [4];
    logic [15:0] middle [4];
    logic [17:0] vertical [4];
    logic [4:0]  stage_valid;
    logic        stage1_first;
    logic        stage2_first;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            logic [15:0] top_pixel;
            logic [15:0] centre_pixel;
            logic [15:0] bottom_pixel;
            top_pixel = window[0][64*pair[0] + 16*i +: 16];
            centre_pixel = window[1][64*pair[0] + 16*i +: 16];
            bottom_pixel = window[2][64*pair[0] + 16*i +: 16];
            outer[i] <= {1'b0, top_pixel} + {1'b0, bottom_pixel};
            middle[i] <= centre_pixel;
        end
        stage1_first <= pair == 10'd0;
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            vertical[i] <= {1'b0, outer[i]} + {1'b0, middle[i], 1'b0};
        end
        stage2_first <= stage1_first;
    end

    // Horizontal sums, column -1 replicating column 0
    logic [17:0] vertical_last;
    logic [17:0] vertical_left;
    logic [18:0] outer_a;
    logic [18:0] outer_b;
    logic [17:0] middle_a;
    logic [17:0] middle_b;
    logic [19:0] sum_a;
    logic [19:0] sum_b;

    assign vertical_left = stage2_first ? vertical[0] : vertical_last;

    always_ff @(posedge clk) begin
        vertical_last <= vertical[3];
        outer_a <= {1'b0, vertical_left} + {1'b0, vertical[1]};
        outer_b <= {1'b0, vertical[1]} + {1'b0, vertical[3]};
        middle_a <= vertical[0];
        middle_b <= vertical[2];
    end

    always_ff @(posedge clk) begin
        sum_a <= {1'b0, outer_a} + {1'b0, middle_a, 1'b0};
        sum_b <= {1'b0, outer_b} + {1'b0, middle_b, 1'b0};
    end

    // Round and divide by 16
    always_ff @(posedge clk) begin
        out_data[15:0] <= sum_a[19:4] + {15'd0, sum_a[3]};
        out_data[31:16] <= sum_b[19:4] + {15'd0, sum_b[3]};
    end

    // Output tags
    always_ff @(posedge clk) begin
        if (reset | start) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[3:0], pair_on};
        end
    end

    assign out_valid = stage_valid[4];

    always_ff @(posedge clk) begin
        if (reset | start) begin
            out_pair <= '0;
        end else if (out_valid) begin
            out_pair <= out_pair + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            out_row <= row_number;
            out_last_row <= last_row;
        end
    end

endmodule
