// We perform each register access from the port once, on the rising edge of the
// synchronised request, and hold the acknowledge while the request stays high. Working
// registers take writes at once; their shadows, which the pixel path uses, load only at
// an accepted frame start with COMMIT pending. Status bits are sticky and the line
// figures from the back end are kept as the extreme since the last clear.
module reg_file (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    input  logic              core_req,
    input  logic              core_write,
    input  logic [7:0]        core_address,
    input  logic [15:0]       core_write_data,
    output logic              core_ack,
    output logic [15:0]       core_read_data,

    input  logic              frame_start,
    input  logic [4:0]        status_events,
    input  logic              frame_active,
    input  logic              frame_done,
    input  logic [11:0]       frame_rows,
    input  logic [15:0]       frame_defects,

    input  logic              stat_valid,
    input  logic [10:0]       stat_row_cycles,
    input  logic              stat_row_cycles_valid,
    input  logic [10:0]       stat_margin,
    input  logic              stat_margin_valid,
    input  logic [10:0]       stat_stall_row_write,
    input  logic [10:0]       stat_stall_corrector,
    input  logic [10:0]       stat_stall_binner,
    input  logic [10:0]       stat_stall_write_back,

    output logic [10:0]       cfg_ratio,
    output logic [11:0]       cfg_knee,
    output logic [11:0]       cfg_sat_slope,
    output logic [11:0]       cfg_sat_level,
    output logic [11:0]       cfg_mot_thresh,
    output logic [11:0]       cfg_mot_slope,
    output logic [15:0]       cfg_defect_thresh,
    output logic [3:0]        cfg_win_enable,
    output logic [3:0][9:0]   cfg_win_x_start,
    output logic [3:0][9:0]   cfg_win_x_end,
    output logic [3:0][10:0]  cfg_win_y_start,
    output logic [3:0][10:0]  cfg_win_y_end
);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CTRL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_ROW_CYCLES = 8'h03;
    localparam logic [7:0] ADDRESS_RELEASE_MARGIN = 8'h04;
    localparam logic [7:0] ADDRESS_STALL = 8'h05;
    localparam logic [7:0] ADDRESS_FRAME_ROWS = 8'h09;
    localparam logic [7:0] ADDRESS_DEFECT_COUNT = 8'h0A;
    localparam logic [7:0] ADDRESS_RATIO = 8'h10;
    localparam logic [7:0] ADDRESS_KNEE = 8'h11;
    localparam logic [7:0] ADDRESS_SAT_SLOPE = 8'h12;
    localparam logic [7:0] ADDRESS_SAT_LEVEL = 8'h13;
    localparam logic [7:0] ADDRESS_MOT_THRESH = 8'h14;
    localparam logic [7:0] ADDRESS_MOT_SLOPE = 8'h15;
    localparam logic [7:0] ADDRESS_DEFECT_THRESH = 8'h16;
    localparam logic [3:0] ADDRESS_WINDOWS = 4'h2;
    localparam logic [7:0] IDENTIFIER = 8'h7E;
    localparam logic [7:0] REVISION = 8'h03;

    // Request synchroniser
    logic request_seen;
    logic access;
    logic write_strobe;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (core_req),
        .q   (request_seen)
    );

    assign access = request_seen & ~core_ack;
    assign write_strobe = access & core_write;

    always_ff @(posedge clk) begin
        if (reset) begin
            core_ack <= 1'b0;
        end else begin
            core_ack <= request_seen;
        end
    end

    // Write decode
    logic write_ctrl;
    logic write_status;
    logic write_row_cycles;
    logic write_release_margin;
    logic write_frame_config;
    logic write_window;
    logic [1:0] window_index;

    assign write_ctrl = write_strobe & (core_address == ADDRESS_CTRL);
    assign write_status = write_strobe & (core_address == ADDRESS_STATUS);
    assign write_row_cycles = write_strobe & (core_address == ADDRESS_ROW_CYCLES);
    assign write_release_margin = write_strobe & (core_address == ADDRESS_RELEASE_MARGIN);
    assign write_frame_config = write_strobe & (core_address[7:4] == 4'h1);
    assign write_window = write_strobe & (core_address[7:4] == ADDRESS_WINDOWS);
    assign window_index = core_address[3:2];

    // Working configuration
    logic [10:0]      ratio;
    logic [11:0]      knee;
    logic [11:0]      sat_slope;
    logic [11:0]      sat_level;
    logic [11:0]      mot_thresh;
    logic [11:0]      mot_slope;
    logic [15:0]      defect_thresh;
    logic [3:0]       win_enable;
    logic [3:0][9:0]  win_x_start;
    logic [3:0][9:0]  win_x_end;
    logic [3:0][10:0] win_y_start;
    logic [3:0][10:0] win_y_end;

    always_ff @(posedge clk) begin
        if (reset) begin
            ratio <= 11'h400;
            knee <= 12'hBFF;
            sat_slope <= 12'h040;
            sat_level <= 12'hFFF;
            mot_thresh <= 12'h100;
            mot_slope <= 12'h040;
            defect_thresh <= 16'h1000;
        end else if (write_frame_config) begin
            case (core_address)
                ADDRESS_RATIO: ratio <= core_write_data[10:0];
                ADDRESS_KNEE: knee <= core_write_data[11:0];
                ADDRESS_SAT_SLOPE: sat_slope <= core_write_data[11:0];
                ADDRESS_SAT_LEVEL: sat_level <= core_write_data[11:0];
                ADDRESS_MOT_THRESH: mot_thresh <= core_write_data[11:0];
                ADDRESS_MOT_SLOPE: mot_slope <= core_write_data[11:0];
                ADDRESS_DEFECT_THRESH: defect_thresh <= core_write_data;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            win_enable <= 4'b0001;
            win_x_start <= '0;
            win_x_end <= {4{10'h3FF}};
            win_y_start <= '0;
            win_y_end <= {4{11'h7FF}};
        end else if (write_window) begin
            case (core_address[1:0])
                2'd0: begin
                    win_enable[window_index] <= core_write_data[15];
                    win_x_start[window_index] <= core_write_data[9:0];
                end
                2'd1: win_x_end[window_index] <= core_write_data[9:0];
                2'd2: win_y_start[window_index] <= core_write_data[10:0];
                default: win_y_end[window_index] <= core_write_data[10:0];
            endcase
        end
    end

    // Commit and shadow load
    logic commit;
    logic shadow_load;

    assign shadow_load = frame_start & commit;

    // A COMMIT written in the load cycle wins, so it stays pending for the next frame.
    always_ff @(posedge clk) begin
        if (reset) begin
            commit <= 1'b0;
        end else if (write_ctrl) begin
            commit <= core_write_data[0];
        end else if (shadow_load) begin
            commit <= 1'b0;
        end
    end

    logic shadow_enable;
    logic shadow_clk;

    assign shadow_enable = shadow_load | reset;

    clock_gate u_shadow_clock_gate (
        .clk         (clk),
        .enable      (shadow_enable),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    // The gate opens only for a load or a reset, so the shadows need no enable.
    always_ff @(posedge shadow_clk) begin
        if (reset) begin
            cfg_ratio <= 11'h400;
            cfg_knee <= 12'hBFF;
            cfg_sat_slope <= 12'h040;
            cfg_sat_level <= 12'hFFF;
            cfg_mot_thresh <= 12'h100;
            cfg_mot_slope <= 12'h040;
            cfg_defect_thresh <= 16'h1000;
            cfg_win_enable <= 4'b0001;
            cfg_win_x_start <= '0;
            cfg_win_x_end <= {4{10'h3FF}};
            cfg_win_y_start <= '0;
            cfg_win_y_end <= {4{11'h7FF}};
        end else begin
            cfg_ratio <= ratio;
            cfg_knee <= knee;
            cfg_sat_slope <= sat_slope;
            cfg_sat_level <= sat_level;
            cfg_mot_thresh <= mot_thresh;
            cfg_mot_slope <= mot_slope;
            cfg_defect_thresh <= defect_thresh;
            cfg_win_enable <= win_enable;
            cfg_win_x_start <= win_x_start;
            cfg_win_x_end <= win_x_end;
            cfg_win_y_start <= win_y_start;
            cfg_win_y_end <= win_y_end;
        end
    end

    // Sticky status; an event in the clear cycle keeps its bit. Bit 5,
    // FRAME_DONE, records each frame's finish, when the frame figures update.
    logic [5:0] status;

    always_ff @(posedge clk) begin
        if (reset) begin
            status <= '0;
        end else begin
            status <= (status & ~(write_status ? core_write_data[5:0] : 6'd0)) | {frame_done, status_events};
        end
    end

    // Line figures; a measurement in the clear cycle is kept
    logic [10:0] row_cycles;
    logic [15:0] release_margin;
    logic [3:0][10:0] stall;
    logic [3:0][10:0] stall_measured;
    logic row_cycles_update;
    logic margin_update;

    assign row_cycles_update = stat_valid & stat_row_cycles_valid;
    assign margin_update = stat_valid & stat_margin_valid;
    assign stall_measured = {stat_stall_write_back, stat_stall_binner, stat_stall_corrector, stat_stall_row_write};

    always_ff @(posedge clk) begin
        if (reset) begin
            row_cycles <= '0;
        end else if (row_cycles_update && (write_row_cycles || stat_row_cycles > row_cycles)) begin
            row_cycles <= stat_row_cycles;
        end else if (write_row_cycles) begin
            row_cycles <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            release_margin <= 16'hFFFF;
        end else if (margin_update && (write_release_margin || {5'd0, stat_margin} < release_margin)) begin
            release_margin <= {5'd0, stat_margin};
        end else if (write_release_margin) begin
            release_margin <= 16'hFFFF;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_stall
        logic write_stall;

        assign write_stall = write_strobe & (core_address == ADDRESS_STALL + 8'(i));

        always_ff @(posedge clk) begin
            if (reset) begin
                stall[i] <= '0;
            end else if (stat_valid && (write_stall || stall_measured[i] > stall[i])) begin
                stall[i] <= stall_measured[i];
            end else if (write_stall) begin
                stall[i] <= '0;
            end
        end
    end

    // Row count of the last finished frame
    logic [11:0] last_frame_rows;

    always_ff @(posedge clk) begin
        if (reset) begin
            last_frame_rows <= '0;
        end else if (frame_done) begin
            last_frame_rows <= frame_rows;
        end
    end

    // Defect count of the last finished frame
    logic [15:0] defect_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            defect_count <= '0;
        end else if (frame_done) begin
            defect_count <= frame_defects;
        end
    end

    // Revision
    logic [7:0] revision;

    revision_ties #(
        .REVISION (REVISION)
    ) u_revision (
        .revision (revision)
    );

    // Read mux
    logic [15:0] read_value;
    logic [1:0]  read_window;

    assign read_window = core_address[3:2];

    always_comb begin
        read_value = '0;
        case (core_address)
            ADDRESS_ID: read_value = {IDENTIFIER, revision};
            ADDRESS_CTRL: read_value = {15'd0, commit};
            ADDRESS_STATUS: read_value = {7'd0, frame_active, 2'd0, status};
            ADDRESS_ROW_CYCLES: read_value = {5'd0, row_cycles};
            ADDRESS_RELEASE_MARGIN: read_value = release_margin;
            ADDRESS_STALL: read_value = {5'd0, stall[0]};
            ADDRESS_STALL + 8'd1: read_value = {5'd0, stall[1]};
            ADDRESS_STALL + 8'd2: read_value = {5'd0, stall[2]};
            ADDRESS_STALL + 8'd3: read_value = {5'd0, stall[3]};
            ADDRESS_FRAME_ROWS: read_value = {4'd0, last_frame_rows};
            ADDRESS_DEFECT_COUNT: read_value = defect_count;
            ADDRESS_RATIO: read_value = {5'd0, ratio};
            ADDRESS_KNEE: read_value = {4'd0, knee};
            ADDRESS_SAT_SLOPE: read_value = {4'd0, sat_slope};
            ADDRESS_SAT_LEVEL: read_value = {4'd0, sat_level};
            ADDRESS_MOT_THRESH: read_value = {4'd0, mot_thresh};
            ADDRESS_MOT_SLOPE: read_value = {4'd0, mot_slope};
            ADDRESS_DEFECT_THRESH: read_value = defect_thresh;
            default: begin
                if (core_address[7:4] == ADDRESS_WINDOWS) begin
                    case (core_address[1:0])
                        2'd0: read_value = {win_enable[read_window], 5'd0, win_x_start[read_window]};
                        2'd1: read_value = {6'd0, win_x_end[read_window]};
                        2'd2: read_value = {5'd0, win_y_start[read_window]};
                        default: read_value = {5'd0, win_y_end[read_window]};
                    endcase
                end
            end
        endcase
    end

    // Read data is held through a core reset, because the port can still take it at the
    // first clk_reg edges after the reset begins and must not sample a changing value.
    always_ff @(posedge clk) begin
        if (access & ~reset) begin
            core_read_data <= read_value;
        end
    end

endmodule
