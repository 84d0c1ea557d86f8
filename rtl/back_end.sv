// Back end: line-buffer pool, bank scheduler, defect corrector, binner and the four
// region windows, driven by the front end's merged words and line pulses. The corrector
// runs behind its own clock gate while it has a row, and the binner and windows behind
// another on binning lines; the synchronised reset opens both.
module back_end #(
    parameter int CORRECTOR_LANES = 4
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic                frame_start,
    input  logic                line_go,
    input  logic [11:0]         line_num,
    input  logic                frame_rows_valid,
    input  logic [11:0]         frame_rows,
    input  logic                merged_valid,
    input  logic [8:0]          merged_word,
    input  logic [11:0]         merged_row,
    input  logic [127:0]        merged_data,

    input  logic [15:0]         cfg_defect_thresh,
    input  logic [3:0]          cfg_win_enable,
    input  logic [3:0][9:0]     cfg_win_x_start,
    input  logic [3:0][9:0]     cfg_win_x_end,
    input  logic [3:0][10:0]    cfg_win_y_start,
    input  logic [3:0][10:0]    cfg_win_y_end,

    output logic                stat_valid,
    output logic [10:0]         stat_row_cycles,
    output logic                stat_row_cycles_valid,
    output logic [10:0]         stat_margin,
    output logic                stat_margin_valid,
    output logic [10:0]         stat_stall_row_write,
    output logic [10:0]         stat_stall_corrector,
    output logic [10:0]         stat_stall_binner,
    output logic [10:0]         stat_stall_write_back,
    output logic [15:0]         frame_defects,

    output logic [3:0]          win_valid,
    output logic [3:0]          win_sof,
    output logic [3:0]          win_eof,
    output logic [3:0]          win_sol,
    output logic [3:0]          win_eol,
    output logic [127:0]        win_data
);

    // Requester numbers, in the scheduler's order of priority. With four lanes every
    // stream has its own bank in its cycle and the order only matters against the row
    // write. With five lanes the corrector's streams run faster than the binner's and
    // rank above them: a slower stream on top would hold a faster one to its own pace
    // once they meet on a bank.
    localparam bit FIVE = CORRECTOR_LANES == 5;
    localparam int ROW_WRITE = 0;
    localparam int CORRECTOR_BELOW = 1;
    localparam int BINNER_BELOW = FIVE ? 5 : 2;
    localparam int WRITE_BACK = FIVE ? 2 : 3;
    localparam int CORRECTOR_ABOVE = FIVE ? 3 : 4;
    localparam int CORRECTOR_CENTRE = FIVE ? 4 : 5;
    localparam int BINNER_ABOVE = 6;
    localparam int BINNER_CENTRE = 7;

    // Line sequencer
    logic        line_start;
    logic [10:0] phase;
    logic        correct;
    logic        correct_top;
    logic        correct_bottom;
    logic        bin;
    logic        bin_top;
    logic        bin_bottom;
    logic        bin_last_row;
    logic [10:0] binned_row;
    logic [1:0]  slot_row;
    logic [1:0]  slot_back1;
    logic [1:0]  slot_back2;
    logic [1:0]  slot_back3;

    line_sequencer u_sequencer (
        .clk              (clk),
        .reset            (reset),
        .line_go          (line_go),
        .line_num         (line_num),
        .frame_rows_valid (frame_rows_valid),
        .frame_rows       (frame_rows),
        .line_start       (line_start),
        .phase            (phase),
        .correct          (correct),
        .correct_top      (correct_top),
        .correct_bottom   (correct_bottom),
        .bin              (bin),
        .bin_top          (bin_top),
        .bin_bottom       (bin_bottom),
        .bin_last_row     (bin_last_row),
        .binned_row       (binned_row),
        .slot_row         (slot_row),
        .slot_back1       (slot_back1),
        .slot_back2       (slot_back2),
        .slot_back3       (slot_back3)
    );

    // Requests to the scheduler
    logic [7:0]        request;
    logic [7:0][2:0]   request_bank;
    logic [7:0][7:0]   request_address;
    logic [7:0]        granted;
    logic [7:0]        refused;
    logic [7:0]        read_valid;
    logic [7:0][2:0]   landing_bank;
    logic [7:0][127:0] read_data;
    logic [7:0]        bank_enable;
    logic [7:0]        bank_write;
    logic [7:0]        bank_write_back;
    logic [7:0][7:0]   bank_address;

    assign request[ROW_WRITE] = merged_valid;
    assign request_bank[ROW_WRITE] = merged_word[2:0] + {merged_row[1:0], 1'b0};
    assign request_address[ROW_WRITE] = {merged_row[1:0], merged_word[8:3]};

    bank_scheduler #(
        .WRITE_BACK (WRITE_BACK)
    ) u_scheduler (
        .clk             (clk),
        .reset           (reset),
        .request         (request),
        .request_bank    (request_bank),
        .request_address (request_address),
        .granted         (granted),
        .refused         (refused),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_write_back (bank_write_back),
        .bank_address    (bank_address),
        .read_valid      (read_valid),
        .landing_bank    (landing_bank)
    );

    logic [127:0] write_back_data;

    line_pool #(
        .WRITE_BACK (WRITE_BACK)
    ) u_pool (
        .clk             (clk),
        .scan_en         (scan_en),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_write_back (bank_write_back),
        .bank_address    (bank_address),
        .row_write_load  (granted[ROW_WRITE]),
        .row_write_data  (merged_data),
        .write_back_load (granted[WRITE_BACK]),
        .write_back_data (write_back_data),
        .landing_bank    (landing_bank),
        .read_data       (read_data)
    );

    // Words of the current row already in the pool
    logic [9:0] row_written;

    always_ff @(posedge clk) begin
        if (reset | line_start) begin
            row_written <= '0;
        end else if (granted[ROW_WRITE]) begin
            row_written <= row_written + 10'd1;
        end
    end

    // Corrector clock gate, open from the line start until the row is written back
    logic corrector_busy;
    logic corrector_done;
    logic corrector_enable;
    logic corrector_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            corrector_busy <= 1'b0;
        end else if (line_start & correct) begin
            corrector_busy <= 1'b1;
        end else if (corrector_done) begin
            corrector_busy <= 1'b0;
        end
    end

    assign corrector_enable = reset | (line_start & correct) | corrector_busy;

    clock_gate u_corrector_clock_gate (
        .clk         (clk),
        .enable      (corrector_enable),
        .test_enable (scan_en),
        .gated_clk   (corrector_clk)
    );

    // Defect corrector
    logic [2:0]        corrector_request;
    logic [2:0][2:0]   corrector_bank;
    logic [2:0][7:0]   corrector_address;
    logic [2:0]        corrector_reading;
    logic [2:0][1:0]   corrector_slot;
    logic [9:0]        write_back_count;
    logic [9:0]        corrector_below_word;
    logic              corrector_running;
    logic              corrected_valid;
    logic [4:0]        corrected_lanes;
    logic [4:0]        replaced;

    assign request[CORRECTOR_ABOVE] = corrector_request[0];
    assign request[CORRECTOR_CENTRE] = corrector_request[1];
    assign request[CORRECTOR_BELOW] = corrector_request[2];
    assign request_bank[CORRECTOR_ABOVE] = corrector_bank[0];
    assign request_bank[CORRECTOR_CENTRE] = corrector_bank[1];
    assign request_bank[CORRECTOR_BELOW] = corrector_bank[2];
    assign request_address[CORRECTOR_ABOVE] = corrector_address[0];
    assign request_address[CORRECTOR_CENTRE] = corrector_address[1];
    assign request_address[CORRECTOR_BELOW] = corrector_address[2];

    defect_corrector #(
        .LANES (CORRECTOR_LANES)
    ) u_corrector (
        .clk                (corrector_clk),
        .reset              (reset),
        .start              (line_start),
        .correct            (correct),
        .top_edge           (correct_top),
        .bottom_edge        (correct_bottom),
        .slot_above         (slot_back2),
        .slot_centre        (slot_back1),
        .slot_below         (slot_row),
        .phase              (phase),
        .below_available    (row_written),
        .threshold          (cfg_defect_thresh),
        .read_request       (corrector_request),
        .read_bank          (corrector_bank),
        .read_address       (corrector_address),
        .read_granted       ({granted[CORRECTOR_BELOW], granted[CORRECTOR_CENTRE], granted[CORRECTOR_ABOVE]}),
        .read_valid         ({read_valid[CORRECTOR_BELOW], read_valid[CORRECTOR_CENTRE], read_valid[CORRECTOR_ABOVE]}),
        .read_data          ({read_data[CORRECTOR_BELOW], read_data[CORRECTOR_CENTRE], read_data[CORRECTOR_ABOVE]}),
        .read_active        (corrector_reading),
        .read_slot          (corrector_slot),
        .below_word         (corrector_below_word),
        .write_back_request (request[WRITE_BACK]),
        .write_back_bank    (request_bank[WRITE_BACK]),
        .write_back_address (request_address[WRITE_BACK]),
        .write_back_data    (write_back_data),
        .write_back_granted (granted[WRITE_BACK]),
        .write_back_count   (write_back_count),
        .corrected_valid    (corrected_valid),
        .corrected_lanes    (corrected_lanes),
        .replaced           (replaced),
        .running            (corrector_running),
        .done               (corrector_done)
    );

    // Defect count: replaced pixels a step, then the frame's saturating sum. Both sit on
    // the free-running clock, because a sum behind the corrector's gate would hold its
    // last value while the gate is shut and be added again every cycle.
    logic [4:0]  replaced_real;
    logic [2:0]  replaced_step;
    logic [2:0]  replaced_sum;
    logic [16:0] defects_next;

    assign replaced_real = replaced & corrected_lanes;

    always_comb begin
        replaced_step = '0;
        for (int l = 0; l < 5; l++) begin
            replaced_step = replaced_step + {2'd0, replaced_real[l]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset | ~corrected_valid) begin
            replaced_sum <= '0;
        end else begin
            replaced_sum <= replaced_step;
        end
    end

    assign defects_next = {1'b0, frame_defects} + {14'd0, replaced_sum};

    always_ff @(posedge clk) begin
        if (reset | frame_start) begin
            frame_defects <= '0;
        end else if (defects_next[16]) begin
            frame_defects <= 16'hFFFF;
        end else begin
            frame_defects <= defects_next[15:0];
        end
    end

    // Binner clock gate, open through the binning line's last beat
    localparam logic [10:0] BINNER_END_PHASE = 11'd1100;

    logic binner_busy;
    logic binner_enable;
    logic binner_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            binner_busy <= 1'b0;
        end else if (line_start & bin) begin
            binner_busy <= 1'b1;
        end else if (phase == BINNER_END_PHASE) begin
            binner_busy <= 1'b0;
        end
    end

    assign binner_enable = reset | (line_start & bin) | binner_busy;

    clock_gate u_binner_clock_gate (
        .clk         (clk),
        .enable      (binner_enable),
        .test_enable (scan_en),
        .gated_clk   (binner_clk)
    );

    // Binner
    logic [2:0]        binner_request;
    logic [2:0][2:0]   binner_bank;
    logic [2:0][7:0]   binner_address;
    logic [2:0]        binner_reading;
    logic [2:0][1:0]   binner_slot;
    logic [9:0]        binner_below_word;
    logic              beat_valid;
    logic [9:0]        beat_pair;
    logic [10:0]       beat_row;
    logic              beat_last_row;
    logic [31:0]       beat_data;

    assign request[BINNER_ABOVE] = binner_request[0];
    assign request[BINNER_CENTRE] = binner_request[1];
    assign request[BINNER_BELOW] = binner_request[2];
    assign request_bank[BINNER_ABOVE] = binner_bank[0];
    assign request_bank[BINNER_CENTRE] = binner_bank[1];
    assign request_bank[BINNER_BELOW] = binner_bank[2];
    assign request_address[BINNER_ABOVE] = binner_address[0];
    assign request_address[BINNER_CENTRE] = binner_address[1];
    assign request_address[BINNER_BELOW] = binner_address[2];

    binner #(
        .QUEUED_READS (FIVE)
    ) u_binner (
        .clk           (binner_clk),
        .reset         (reset),
        .start         (line_start),
        .bin           (bin),
        .top_edge      (bin_top),
        .bottom_edge   (bin_bottom),
        .slot_above    (slot_back3),
        .slot_centre   (slot_back2),
        .slot_below    (slot_back1),
        .phase         (phase),
        .row_number    (binned_row),
        .last_row      (bin_last_row),
        .below_available (write_back_count),
        .read_request  (binner_request),
        .read_bank     (binner_bank),
        .read_address  (binner_address),
        .read_granted  ({granted[BINNER_BELOW], granted[BINNER_CENTRE], granted[BINNER_ABOVE]}),
        .read_valid    ({read_valid[BINNER_BELOW], read_valid[BINNER_CENTRE], read_valid[BINNER_ABOVE]}),
        .read_data     ({read_data[BINNER_BELOW], read_data[BINNER_CENTRE], read_data[BINNER_ABOVE]}),
        .read_active   (binner_reading),
        .read_slot     (binner_slot),
        .below_word    (binner_below_word),
        .out_valid     (beat_valid),
        .out_pair      (beat_pair),
        .out_row       (beat_row),
        .out_last_row  (beat_last_row),
        .out_data      (beat_data)
    );

    // Region windows
    for (genvar m = 0; m < 4; m++) begin : g_window
        window_stream u_window (
            .clk        (binner_clk),
            .reset      (reset),
            .enable     (cfg_win_enable[m]),
            .x_start    (cfg_win_x_start[m]),
            .x_end      (cfg_win_x_end[m]),
            .y_start    (cfg_win_y_start[m]),
            .y_end      (cfg_win_y_end[m]),
            .beat_valid (beat_valid),
            .pair       (beat_pair),
            .row        (beat_row),
            .last_row   (beat_last_row),
            .beat_data  (beat_data),
            .win_valid  (win_valid[m]),
            .win_sof    (win_sof[m]),
            .win_eof    (win_eof[m]),
            .win_sol    (win_sol[m]),
            .win_eol    (win_eol[m]),
            .win_data   (win_data[32*m +: 32])
        );
    end

    // Status figures
    line_statistics u_statistics (
        .clk                     (clk),
        .reset                   (reset),
        .line_start              (line_start),
        .phase                   (phase),
        .correct                 (correct),
        .margin_line             (bin & ~bin_bottom),
        .corrector_running       (corrector_running),
        .row_write_refused       (refused[ROW_WRITE]),
        .corrector_below_refused (refused[CORRECTOR_BELOW]),
        .binner_below_refused    (refused[BINNER_BELOW]),
        .write_back_refused      (refused[WRITE_BACK]),
        .write_back_granted      (granted[WRITE_BACK]),
        .write_back_count        (write_back_count),
        .binner_read_granted     (granted[BINNER_BELOW]),
        .binner_read_word        (binner_below_word),
        .stat_valid              (stat_valid),
        .stat_row_cycles         (stat_row_cycles),
        .stat_row_cycles_valid   (stat_row_cycles_valid),
        .stat_margin             (stat_margin),
        .stat_margin_valid       (stat_margin_valid),
        .stat_stall_row_write    (stat_stall_row_write),
        .stat_stall_corrector    (stat_stall_corrector),
        .stat_stall_binner       (stat_stall_binner),
        .stat_stall_write_back   (stat_stall_write_back)
    );

    // Checks wait for the first reset, because the state before it is arbitrary
    bit assertions_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            assertions_armed <= 1'b1;
        end
    end

    // Pool order checks
    logic [1:0] row_write_slot;
    logic       old_slot_read;

    assign row_write_slot = merged_row[1:0];
    assign old_slot_read = (corrector_reading[0] & (corrector_slot[0] == row_write_slot))
                         | (corrector_reading[1] & (corrector_slot[1] == row_write_slot))
                         | (binner_reading[0] & (binner_slot[0] == row_write_slot))
                         | (binner_reading[1] & (binner_slot[1] == row_write_slot))
                         | (binner_reading[2] & (binner_slot[2] == row_write_slot));

    a_binner_after_write_back: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
        granted[BINNER_BELOW] |-> (write_back_count > binner_below_word));

    a_row_write_slot_free: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
        granted[ROW_WRITE] |-> ~old_slot_read);

    function automatic logic row_write_seen(input logic [2:0] bank, input logic [7:0] address,
                                            input logic [7:0] enable, input logic [7:0] write,
                                            input logic [7:0] write_back, input logic [7:0][7:0] pins);
        return enable[bank] & write[bank] & ~write_back[bank] & (pins[bank] == address);
    endfunction

    a_row_write_in_time: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
        $past(merged_valid, 3) |->
            (row_write_seen($past(request_bank[ROW_WRITE], 3), $past(request_address[ROW_WRITE], 3),
                            $past(bank_enable, 2), $past(bank_write, 2), $past(bank_write_back, 2), $past(bank_address, 2))
           | row_write_seen($past(request_bank[ROW_WRITE], 3), $past(request_address[ROW_WRITE], 3),
                            $past(bank_enable, 1), $past(bank_write, 1), $past(bank_write_back, 1), $past(bank_address, 1))
           | row_write_seen($past(request_bank[ROW_WRITE], 3), $past(request_address[ROW_WRITE], 3),
                            bank_enable, bank_write, bank_write_back, bank_address)));

    // With five lanes both reads go into queues at no fixed phase, so a second refusal
    // only costs queue slack.
    if (!FIVE) begin : g_fixed_checks
        a_corrector_below_once: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
            refused[CORRECTOR_BELOW] |=> ~refused[CORRECTOR_BELOW]);

        a_binner_below_once: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
            refused[BINNER_BELOW] |=> ~refused[BINNER_BELOW]);
    end

    a_below_row_written: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
        granted[CORRECTOR_BELOW] |-> (row_written > corrector_below_word));

    // Defect count checks
    a_corrected_gate_open: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
        corrected_valid |-> corrector_enable);

    a_replaced_sum_lanes: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
        replaced_sum <= 3'(CORRECTOR_LANES));

endmodule
