// Five-lane defect corrector: five pixels a cycle, 820 cycles a row. The rows are read
// into three-word queues as fast as the pool allows, the below row just behind the row
// write. A two-word window per row and a column offset feed the lanes seven columns at
// a time, and the window moves on a word when the offset passes eight; we wait a cycle
// whenever a queue has not caught up. Corrected pixels are packed back into words for
// the write-back queue.
module corrector_five_lanes (
    input  logic                clk,
    input  logic                reset,

    input  logic                start,
    input  logic                correct,
    input  logic                top_edge,
    input  logic                bottom_edge,
    input  logic [1:0]          slot_above,
    input  logic [1:0]          slot_centre,
    input  logic [1:0]          slot_below,
    input  logic [9:0]          below_available,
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
    output logic [4:0]          corrected_lanes,
    output logic [4:0]          replaced,

    output logic                running,
    output logic                done
);

    localparam int ABOVE = 0;
    localparam int CENTRE = 1;
    localparam int BELOW = 2;
    localparam logic [9:0] LAST_STEP = 10'd819;

    typedef enum logic [2:0] {
        IDLE,
        LOAD_FIRST,
        LOAD_SECOND,
        RUN,
        DRAIN
    } state_t;

    state_t       state;
    logic         use_above;
    logic         use_below;
    logic [2:0]   used;
    logic [2:0]   pop;
    logic [2:0]   head_valid;
    logic [127:0] head_data [3];
    logic [9:0]   reader_word [3];

    logic [9:0]   step;
    logic [2:0]   offset;
    logic [9:0]   window_word;
    logic         heads_ready;
    logic         move;
    logic         step_now;
    logic         load_now;

    // Row readers
    assign used = {use_below, 1'b1, use_above};

    for (genvar r = 0; r < 3; r++) begin : g_reader
        row_queue_reader #(
            .DEPTH (3)
        ) u_reader (
            .clk          (clk),
            .reset        (reset),
            .start        (start),
            .start_enable (correct & ((r == ABOVE) ? ~top_edge : ((r == BELOW) ? ~bottom_edge : 1'b1))),
            .start_slot   ((r == ABOVE) ? slot_above : ((r == CENTRE) ? slot_centre : slot_below)),
            .available    ((r == BELOW) ? below_available : 10'd512),
            .pop          (pop[r]),
            .request      (read_request[r]),
            .bank         (read_bank[r]),
            .address      (read_address[r]),
            .granted      (read_granted[r]),
            .read_valid   (read_valid[r]),
            .read_data    (read_data[r]),
            .reading      (read_active[r]),
            .slot         (read_slot[r]),
            .word         (reader_word[r]),
            .head_valid   (head_valid[r]),
            .head_data    (head_data[r])
        );
    end

    assign below_word = reader_word[BELOW];

    // Step control: the window holds words window_word and window_word + 1
    assign heads_ready = &(head_valid | ~used);
    assign move = {1'b0, offset} + 4'd5 >= 4'd8;
    assign load_now = ((state == LOAD_FIRST) | (state == LOAD_SECOND)) & heads_ready;
    assign step_now = (state == RUN) & (~move | (window_word >= 10'd510) | heads_ready);
    assign pop = used & {3{load_now | (step_now & move & (window_word < 10'd510))}};

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            use_above <= 1'b0;
            use_below <= 1'b0;
        end else if (start) begin
            state <= correct ? LOAD_FIRST : IDLE;
            use_above <= ~top_edge;
            use_below <= ~bottom_edge;
        end else begin
            case (state)
                LOAD_FIRST: begin
                    if (load_now) begin
                        state <= LOAD_SECOND;
                    end
                end
                LOAD_SECOND: begin
                    if (load_now) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (step_now & (step == LAST_STEP)) begin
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
            step <= '0;
            offset <= '0;
            window_word <= '0;
        end else if (step_now) begin
            step <= step + 10'd1;
            offset <= offset + 3'd5;
            if (move) begin
                window_word <= window_word + 10'd1;
            end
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

    // Row windows: the pixel before the first word, then two words. Past the last word
    // the second word repeats column 4095.
    logic [15:0] window [3][17];

    for (genvar r = 0; r < 3; r++) begin : g_window
        always_ff @(posedge clk) begin
            if (load_now & (state == LOAD_FIRST)) begin
                window[r][0] <= head_data[r][15:0];
                for (int i = 0; i < 8; i++) begin
                    window[r][1+i] <= head_data[r][16*i +: 16];
                end
            end else if (load_now) begin
                for (int i = 0; i < 8; i++) begin
                    window[r][9+i] <= head_data[r][16*i +: 16];
                end
            end else if (step_now & move) begin
                window[r][0] <= window[r][8];
                for (int i = 0; i < 8; i++) begin
                    window[r][1+i] <= window[r][9+i];
                end
                for (int i = 0; i < 8; i++) begin
                    window[r][9+i] <= (window_word < 10'd510) ? head_data[r][16*i +: 16] : window[r][16];
                end
            end
        end
    end

    // Seven-column slices, edge rows taken from the centre row
    logic [15:0] slice [3][7];
    logic        slice_valid;
    logic        slice_last_step;
    logic [4:0]  column;

    assign column = {2'b0, offset};

    always_ff @(posedge clk) begin
        if (step_now) begin
            for (int i = 0; i < 7; i++) begin
                slice[ABOVE][i] <= use_above ? window[ABOVE][column + 5'(i)] : window[CENTRE][column + 5'(i)];
                slice[CENTRE][i] <= window[CENTRE][column + 5'(i)];
                slice[BELOW][i] <= use_below ? window[BELOW][column + 5'(i)] : window[CENTRE][column + 5'(i)];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slice_valid <= 1'b0;
        end else begin
            slice_valid <= step_now;
        end
    end

    always_ff @(posedge clk) begin
        slice_last_step <= step_now & (step == LAST_STEP);
    end

    // Lanes
    logic [15:0] lane_out [5];

    for (genvar l = 0; l < 5; l++) begin : g_lane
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
    logic [7:0] out_last_step;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= '0;
        end else begin
            out_valid <= {out_valid[6:0], slice_valid};
        end
    end

    always_ff @(posedge clk) begin
        out_last_step <= {out_last_step[6:0], slice_last_step};
    end

    // Lanes 1 to 4 of the last step lie past the row's edge
    assign corrected_valid = out_valid[7];
    assign corrected_lanes = {{4{~out_last_step[7]}}, 1'b1};

    // Packing five pixels a step into words; the last step carries four past the edge
    logic [15:0] pending [7];
    logic [2:0]  pending_count;
    logic [15:0] joined [12];
    logic        word_ready;

    always_comb begin
        for (int j = 0; j < 12; j++) begin
            joined[j] = 16'd0;
            for (int n = 0; n < 8; n++) begin
                if (pending_count == 3'(n)) begin
                    if (j < n) begin
                        joined[j] = pending[j % 7];
                    end else if (j < n + 5) begin
                        joined[j] = lane_out[(j - n + 5) % 5];
                    end
                end
            end
        end
    end

    assign word_ready = out_valid[7] & (pending_count >= 3'd3);

    always_ff @(posedge clk) begin
        if (reset | start) begin
            pending_count <= '0;
        end else if (out_valid[7]) begin
            pending_count <= pending_count + 3'd5;
        end
    end

    always_ff @(posedge clk) begin
        if (out_valid[7]) begin
            for (int j = 0; j < 7; j++) begin
                pending[j] <= word_ready ? joined[j+8] : joined[j];
            end
        end
    end

    // Write-back queue
    logic [127:0] corrected_word;
    logic [127:0] queue [3];
    logic [1:0]   queue_count;
    logic [1:0]   queue_entry;
    logic         push;

    for (genvar i = 0; i < 8; i++) begin : g_word
        assign corrected_word[16*i +: 16] = joined[i];
    end

    assign push = word_ready;

    always_ff @(posedge clk) begin
        if (reset | start) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + {1'b0, push} - {1'b0, write_back_granted};
        end
    end

    assign queue_entry = queue_count - {1'b0, write_back_granted};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            if (push & (queue_entry == 2'(i))) begin
                queue[i] <= corrected_word;
            end else if (write_back_granted & (i < 2)) begin
                queue[i] <= queue[(i + 1) % 3];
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

    assign write_back_request = queue_count != 2'd0;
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
    a_queue_room: assert property (@(posedge clk) disable iff (reset || !assertions_armed) push |-> ((queue_count != 2'd3) | write_back_granted));
    a_pop_valid: assert property (@(posedge clk) disable iff (reset || !assertions_armed) ((pop & ~head_valid) == 3'd0));
    a_last_step_final: assert property (@(posedge clk) disable iff (reset || !assertions_armed) out_last_step[7] |-> (out_valid == 8'h80) & (state == DRAIN));

endmodule
