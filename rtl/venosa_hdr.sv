// Venosa-HDR top: pixel framer, alignment buffer, merge, back end and register port
module venosa_hdr #(
    parameter int CORRECTOR_LANES = 5
) (
    input  logic         clk_core,
    input  logic         clk_reg,
    input  logic         rst_core_n,
    input  logic         rst_reg_n,

    input  logic         pix_valid,
    input  logic         pix_sof,
    input  logic         pix_eof,
    input  logic         pix_sol,
    input  logic         pix_eol,
    input  logic [95:0]  pix_data,

    output logic [3:0]   win_valid,
    output logic [3:0]   win_sof,
    output logic [3:0]   win_eof,
    output logic [3:0]   win_sol,
    output logic [3:0]   win_eol,
    output logic [127:0] win_data,

    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [15:0]  reg_wdata,
    output logic         reg_ack,
    output logic [15:0]  reg_rdata,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // Resets
    logic core_reset;
    logic reg_reset;

    reset_sync u_core_reset_sync (
        .clk           (clk_core),
        .reset_n_async (rst_core_n),
        .reset         (core_reset)
    );

    reset_sync u_reg_reset_sync (
        .clk           (clk_reg),
        .reset_n_async (rst_reg_n),
        .reset         (reg_reset)
    );

    // Pixel framer
    logic [95:0] pixel_data;
    logic        align_write;
    logic [8:0]  align_write_word;
    logic        align_read;
    logic [8:0]  align_read_word;
    logic        merge_valid;
    logic        row_long_missing;
    logic        row_short_missing;
    logic [11:0] row_number;
    logic        frame_start;
    logic        line_go;
    logic [11:0] line_num;
    logic        frame_rows_valid;
    logic [11:0] frame_rows;
    logic [4:0]  status_events;
    logic        frame_active;
    logic        frame_done;

    pixel_framer u_framer (
        .clk               (clk_core),
        .reset             (core_reset),
        .pix_valid         (pix_valid),
        .pix_sof           (pix_sof),
        .pix_eof           (pix_eof),
        .pix_sol           (pix_sol),
        .pix_eol           (pix_eol),
        .pix_data          (pix_data),
        .pixel_data        (pixel_data),
        .align_write       (align_write),
        .align_write_word  (align_write_word),
        .align_read        (align_read),
        .align_read_word   (align_read_word),
        .merge_valid       (merge_valid),
        .row_long_missing  (row_long_missing),
        .row_short_missing (row_short_missing),
        .row_number        (row_number),
        .frame_start       (frame_start),
        .line_go           (line_go),
        .line_num          (line_num),
        .frame_rows_valid  (frame_rows_valid),
        .frame_rows        (frame_rows),
        .status_events     (status_events),
        .frame_active      (frame_active),
        .frame_done        (frame_done)
    );

    // Alignment buffer
    logic [95:0] long_data;

    align_buffer u_align (
        .clk        (clk_core),
        .scan_en    (scan_en),
        .write      (align_write),
        .write_word (align_write_word),
        .write_data (pixel_data),
        .read       (align_read),
        .read_word  (align_read_word),
        .read_data  (long_data)
    );

    // Merge
    logic [10:0]  cfg_ratio;
    logic [11:0]  cfg_knee;
    logic [11:0]  cfg_sat_slope;
    logic [11:0]  cfg_sat_level;
    logic [11:0]  cfg_mot_thresh;
    logic [11:0]  cfg_mot_slope;
    logic         merged_valid;
    logic [8:0]   merged_word;
    logic [11:0]  merged_row;
    logic [127:0] merged_data;

    hdr_merge u_merge (
        .clk               (clk_core),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .merge_valid       (merge_valid),
        .short_data        (pixel_data),
        .long_data         (long_data),
        .row_long_missing  (row_long_missing),
        .row_short_missing (row_short_missing),
        .row_number        (row_number),
        .cfg_ratio         (cfg_ratio),
        .cfg_knee          (cfg_knee),
        .cfg_sat_slope     (cfg_sat_slope),
        .cfg_sat_level     (cfg_sat_level),
        .cfg_mot_thresh    (cfg_mot_thresh),
        .cfg_mot_slope     (cfg_mot_slope),
        .merged_valid      (merged_valid),
        .merged_word       (merged_word),
        .merged_row        (merged_row),
        .merged_data       (merged_data)
    );

    // Back end
    logic [15:0]       cfg_defect_thresh;
    logic [3:0]        cfg_win_enable;
    logic [3:0][9:0]   cfg_win_x_start;
    logic [3:0][9:0]   cfg_win_x_end;
    logic [3:0][10:0]  cfg_win_y_start;
    logic [3:0][10:0]  cfg_win_y_end;
    logic              stat_valid;
    logic [10:0]       stat_row_cycles;
    logic              stat_row_cycles_valid;
    logic [10:0]       stat_margin;
    logic              stat_margin_valid;
    logic [10:0]       stat_stall_row_write;
    logic [10:0]       stat_stall_corrector;
    logic [10:0]       stat_stall_binner;
    logic [10:0]       stat_stall_write_back;
    logic [15:0]       frame_defects;

    back_end #(
        .CORRECTOR_LANES (CORRECTOR_LANES)
    ) u_back_end (
        .clk                   (clk_core),
        .reset                 (core_reset),
        .scan_en               (scan_en),
        .frame_start           (frame_start),
        .line_go               (line_go),
        .line_num              (line_num),
        .frame_rows_valid      (frame_rows_valid),
        .frame_rows            (frame_rows),
        .merged_valid          (merged_valid),
        .merged_word           (merged_word),
        .merged_row            (merged_row),
        .merged_data           (merged_data),
        .cfg_defect_thresh     (cfg_defect_thresh),
        .cfg_win_enable        (cfg_win_enable),
        .cfg_win_x_start       (cfg_win_x_start),
        .cfg_win_x_end         (cfg_win_x_end),
        .cfg_win_y_start       (cfg_win_y_start),
        .cfg_win_y_end         (cfg_win_y_end),
        .stat_valid            (stat_valid),
        .stat_row_cycles       (stat_row_cycles),
        .stat_row_cycles_valid (stat_row_cycles_valid),
        .stat_margin           (stat_margin),
        .stat_margin_valid     (stat_margin_valid),
        .stat_stall_row_write  (stat_stall_row_write),
        .stat_stall_corrector  (stat_stall_corrector),
        .stat_stall_binner     (stat_stall_binner),
        .stat_stall_write_back (stat_stall_write_back),
        .frame_defects         (frame_defects),
        .win_valid             (win_valid),
        .win_sof               (win_sof),
        .win_eof               (win_eof),
        .win_sol               (win_sol),
        .win_eol               (win_eol),
        .win_data              (win_data)
    );

    // Register port and file
    logic        core_req;
    logic        core_write;
    logic [7:0]  core_address;
    logic [15:0] core_write_data;
    logic        core_ack;
    logic [15:0] core_read_data;

    reg_port u_reg_port (
        .clk             (clk_reg),
        .reset           (reg_reset),
        .rst_core_n      (rst_core_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .core_req        (core_req),
        .core_write      (core_write),
        .core_address    (core_address),
        .core_write_data (core_write_data),
        .core_ack        (core_ack),
        .core_read_data  (core_read_data)
    );

    reg_file u_reg_file (
        .clk                   (clk_core),
        .reset                 (core_reset),
        .scan_en               (scan_en),
        .core_req              (core_req),
        .core_write            (core_write),
        .core_address          (core_address),
        .core_write_data       (core_write_data),
        .core_ack              (core_ack),
        .core_read_data        (core_read_data),
        .frame_start           (frame_start),
        .status_events         (status_events),
        .frame_active          (frame_active),
        .frame_done            (frame_done),
        .frame_rows            (frame_rows),
        .frame_defects         (frame_defects),
        .stat_valid            (stat_valid),
        .stat_row_cycles       (stat_row_cycles),
        .stat_row_cycles_valid (stat_row_cycles_valid),
        .stat_margin           (stat_margin),
        .stat_margin_valid     (stat_margin_valid),
        .stat_stall_row_write  (stat_stall_row_write),
        .stat_stall_corrector  (stat_stall_corrector),
        .stat_stall_binner     (stat_stall_binner),
        .stat_stall_write_back (stat_stall_write_back),
        .cfg_ratio             (cfg_ratio),
        .cfg_knee              (cfg_knee),
        .cfg_sat_slope         (cfg_sat_slope),
        .cfg_sat_level         (cfg_sat_level),
        .cfg_mot_thresh        (cfg_mot_thresh),
        .cfg_mot_slope         (cfg_mot_slope),
        .cfg_defect_thresh     (cfg_defect_thresh),
        .cfg_win_enable        (cfg_win_enable),
        .cfg_win_x_start       (cfg_win_x_start),
        .cfg_win_x_end         (cfg_win_x_end),
        .cfg_win_y_start       (cfg_win_y_start),
        .cfg_win_y_end         (cfg_win_y_end)
    );

    // Spare cells
    // The floorplan places the clk_core groups on a grid over the logic rows and
    // in the pin channels, and the clk_reg groups beside the register port.
    localparam int SPARE_CORE_GROUPS = 57;
    localparam int SPARE_REG_GROUPS = 2;

    for (genvar group = 0; group < SPARE_CORE_GROUPS; group++) begin : g_spare_core
        spare_group u_spare (
            .clk (clk_core)
        );
    end

    for (genvar group = 0; group < SPARE_REG_GROUPS; group++) begin : g_spare_reg
        spare_group u_spare (
            .clk (clk_reg)
        );
    end

endmodule
