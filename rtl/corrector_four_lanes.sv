// Four-lane defect corrector on a fixed grid of line phases. Word v of the row above
// (already corrected), the centre row and the row below (merged, read just behind the
// row write) is read at line phase 15 + 2v, lands in a one-word buffer and enters the
// row windows at 19 + 2v. The lanes take half a word a cycle, and corrected word v is
// written back at phase 33 + 2v, which keeps the write-back off the banks that the other
// streams use in that cycle.
module corrector_four_lanes (
    input  logic                clk,
    input  logic                reset,

    input  logic                start,
    input  logic                correct,
    input  logic                top_edge,
    input  logic                bottom_edge,
    input  logic [1:0]          slot_above,
    input  logic [1:0]          slot_centre,
    input  logic [1:0]          slot_below,
    input  logic [10:0]         phase,
    input  logic [15:0]         threshold,

    output logic [2:0]          read_request,
    output logic [2:0][2:0]     read_bank,
    output logic [2:0][7:0]     read_address,
    input  logic [2:0]          read_granted,
    input  logic [2:0]          read_valid,
    input  logic [2:0][127:0]   read_data,
    output logic [2:0]          read_active,
    output logic [2:0][1:0]     read_slot,
    output logic [9:0]          below_word,

    output logic                write_back_request,
    output logic [2:0]          write_back_bank,
    output logic [7:0]          write_back_address,
    output logic [127:0]        write_back_data,
    input  logic                write_back_granted,
    output logic [9:0]          write_back_count,

    output logic                corrected_valid,
    output logic [3:0]          replaced,

    output logic                running,
    output logic                done
);

    localparam int ABOVE = 0;
    localparam int CENTRE = 1;
    localparam int BELOW = 2;

    localparam logic [10:0] READ_PHASE = 11'd15;
    localparam logic [10:0] PRIME_PHASE = 11'd19;
    localparam logic [10:0] WRITE_BACK_PHASE = 11'd33;

    typedef enum logic [1:0] {
        IDLE,
        PRIME,
        RUN,
        DRAIN
    } state_t;

    state_t       state;
    logic [8:0]   word;
    logic         second_half;
    logic         use_above;
    logic         use_below;
    logic         read_issue;

    logic [127:0] buffer [3];
    logic [9:0]   reader_word [3];

    logic         prime_now;
    logic         first_half_now;
    logic         second_half_now;
    logic         last_word;

    // Row readers
    assign read_issue = phase[0] & (phase >= READ_PHASE);

    for (genvar r = 0; r < 3; r++) begin : g_reader
        row_reader u_reader (
            .clk          (clk),
            .reset        (reset),
            .start        (start),
            .start_enable (correct & ((r == ABOVE) ? ~top_edge : ((r == BELOW) ? ~bottom_edge : 1'b1))),
            .start_slot   ((r == ABOVE) ? slot_above : ((r == CENTRE) ? slot_centre : slot_below)),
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

    assign below_word = reader_word[BELOW];

    // Word grid: take at odd phases, first half even, second half odd
    assign last_word = word == 9'd511;
    assign prime_now = (state == PRIME) & (phase == PRIME_PHASE);
    assign first_half_now = (state == RUN) & ~second_half & ~phase[0];
    assign second_half_now = (state == RUN) & second_half;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            use_above <= 1'b0;
            use_below <= 1'b0;
        end else if (start) begin
            state <= correct ? PRIME : IDLE;
            use_above <= ~top_edge;
            use_below <= ~bottom_edge;
        end else begin
            case (state)
                PRIME: begin
                    if (prime_now) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (second_half_now & last_word) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (write_back_count == 10'd512) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset | start) begin
            word <= '0;
            second_half <= 1'b0;
        end else if (first_half_now) begin
            second_half <= 1'b1;
        end else if (second_half_now) begin
            second_half <= 1'b0;
            word <= word + 9'd1;
        end
    end

    assign running = state == RUN;

    always_ff @(posedge clk) begin
        if (reset | start) begin
            done <= 1'b0;
        end else if ((state == DRAIN) & (write_back_count == 10'd512)) begin
            done <= 1'b1;
        end
    end

    // Row windows: current word and the last pixel of the word before
    logic [15:0] current [3][8];
    logic [15:0] previous_last [3];

    for (genvar r = 0; r < 3; r++) begin : g_window
        always_ff @(posedge clk) begin
            if (prime_now) begin
                for (int i = 0; i < 8; i++) begin
                    current[r][i] <= buffer[r][16*i +: 16];
                end
                previous_last[r] <= buffer[r][15:0];
            end else if (second_half_now) begin
                for (int i = 0; i < 8; i++) begin
                    current[r][i] <= buffer[r][16*i +: 16];
                end
                previous_last[r] <= current[r][7];
            end
        end
    end

    // Six-column slices, edge rows taken from the centre row
    logic [15:0] columns [3][6];
    logic [15:0] slice [3][6];
    logic        slice_valid;
    logic        slice_second_half;

    for (genvar r = 0; r < 3; r++) begin : g_columns
        always_comb begin
            if (second_half) begin
                for (int i = 0; i < 5; i++) begin
                    columns[r][i] = current[r][i+3];
                end
                columns[r][5] = last_word ? current[r][7] : buffer[r][15:0];
            end else begin
                columns[r][0] = previous_last[r];
                for (int i = 0; i < 5; i++) begin
                    columns[r][i+1] = current[r][i];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (first_half_now | second_half_now) begin
            for (int i = 0; i < 6; i++) begin
                slice[ABOVE][i] <= use_above ? columns[ABOVE][i] : columns[CENTRE][i];
                slice[CENTRE][i] <= columns[CENTRE][i];
                slice[BELOW][i] <= use_below ? columns[BELOW][i] : columns[CENTRE][i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slice_valid <= 1'b0;
        end else begin
            slice_valid <= first_half_now | second_half_now;
        end
    end

    always_ff @(posedge clk) begin
        slice_second_half <= second_half_now;
    end

    // Lanes
    logic [15:0] lane_out [4];

    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic [127:0] neighbours;

        assign neighbours = {slice[BELOW][l+2], slice[BELOW][l+1], slice[BELOW][l], slice[CENTRE][l+2],
                             slice[CENTRE][l], slice[ABOVE][l+2], slice[ABOVE][l+1], slice[ABOVE][l]};

        median_lane u_lane (
            .clk        (clk),
            .neighbours (neighbours),
            .centre     (slice[CENTRE][l+1]),
            .threshold  (threshold),
            .corrected  (lane_out[l]),
            .replaced   (replaced[l])
        );
    end

    // Lane tags, eight cycles behind the slice
    logic [7:0] out_valid;
    logic [7:0] out_second_half;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= '0;
        end else begin
            out_valid <= {out_valid[6:0], slice_valid};
        end
    end

    always_ff @(posedge clk) begin
        out_second_half <= {out_second_half[6:0], slice_second_half};
    end

    assign corrected_valid = out_valid[7];

    // Word assembly and write-back queue
    logic [63:0]  low_half;
    logic [127:0] corrected_word;
    logic [127:0] queue [2];
    logic [1:0]   queue_count;
    logic [1:0]   queue_entry;
    logic         push;
    logic         write_back_retry;

    always_ff @(posedge clk) begin
        if (out_valid[7] & ~out_second_half[7]) begin
            low_half <= {lane_out[3], lane_out[2], lane_out[1], lane_out[0]};
        end
    end

    assign corrected_word = {lane_out[3], lane_out[2], lane_out[1], lane_out[0], low_half};
    assign push = out_valid[7] & out_second_half[7];

    always_ff @(posedge clk) begin
        if (reset | start) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + {1'b0, push} - {1'b0, write_back_granted};
        end
    end

    assign queue_entry = queue_count - {1'b0, write_back_granted};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (push & (queue_entry == 2'(i))) begin
                queue[i] <= corrected_word;
            end else if (write_back_granted & (i < 1)) begin
                queue[i] <= queue[(i + 1) % 2];
            end
        end
    end

    assign write_back_data = queue[0];

    always_ff @(posedge clk) begin
        if (reset | start) begin
            write_back_count <= '0;
        end else if (write_back_granted) begin
            write_back_count <= write_back_count + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_back_retry <= 1'b0;
        end else begin
            write_back_retry <= write_back_request & ~write_back_granted;
        end
    end

    assign write_back_request = (queue_count != 2'd0) & ((phase[0] & (phase >= WRITE_BACK_PHASE)) | write_back_retry);
    assign write_back_bank = write_back_count[2:0] + {slot_centre, 1'b0};
    assign write_back_address = {slot_centre, write_back_count[8:3]};

    // Checks wait for the first reset, because the state before it is arbitrary
    bit assertions_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            assertions_armed <= 1'b1;
        end
    end

    // Checks
    a_queue_room: assert property (@(posedge clk) disable iff (reset || !assertions_armed) push |-> ((queue_count != 2'd2) | write_back_granted));
    a_write_back_once: assert property (@(posedge clk) disable iff (reset || !assertions_armed) write_back_retry |-> write_back_granted);

endmodule
