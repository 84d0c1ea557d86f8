// Defect corrector: corrects row k-1 during line k, from the row above (already
// corrected), the centre row and the row below (both merged), and writes the corrected
// row back to the centre row's slot. LANES picks the four-lane corrector on a fixed grid
// of line phases or the five-lane one, which runs as fast as its queues allow.
module defect_corrector #(
    parameter int LANES = 4
) (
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

    if (LANES == 5) begin : g_five
        corrector_five_lanes u_corrector (
            .clk                (clk),
            .reset              (reset),
            .start              (start),
            .correct            (correct),
            .top_edge           (top_edge),
            .bottom_edge        (bottom_edge),
            .slot_above         (slot_above),
            .slot_centre        (slot_centre),
            .slot_below         (slot_below),
            .below_available    (below_available),
            .threshold          (threshold),
            .read_request       (read_request),
            .read_bank          (read_bank),
            .read_address       (read_address),
            .read_granted       (read_granted),
            .read_valid         (read_valid),
            .read_data          (read_data),
            .read_active        (read_active),
            .read_slot          (read_slot),
            .below_word         (below_word),
            .write_back_request (write_back_request),
            .write_back_bank    (write_back_bank),
            .write_back_address (write_back_address),
            .write_back_data    (write_back_data),
            .write_back_granted (write_back_granted),
            .write_back_count   (write_back_count),
            .corrected_valid    (corrected_valid),
            .corrected_lanes    (corrected_lanes),
            .replaced           (replaced),
            .running            (running),
            .done               (done)
        );
    end else begin : g_four
        corrector_four_lanes u_corrector (
            .clk                (clk),
            .reset              (reset),
            .start              (start),
            .correct            (correct),
            .top_edge           (top_edge),
            .bottom_edge        (bottom_edge),
            .slot_above         (slot_above),
            .slot_centre        (slot_centre),
            .slot_below         (slot_below),
            .phase              (phase),
            .threshold          (threshold),
            .read_request       (read_request),
            .read_bank          (read_bank),
            .read_address       (read_address),
            .read_granted       (read_granted),
            .read_valid         (read_valid),
            .read_data          (read_data),
            .read_active        (read_active),
            .read_slot          (read_slot),
            .below_word         (below_word),
            .write_back_request (write_back_request),
            .write_back_bank    (write_back_bank),
            .write_back_address (write_back_address),
            .write_back_data    (write_back_data),
            .write_back_granted (write_back_granted),
            .write_back_count   (write_back_count),
            .corrected_valid    (corrected_valid),
            .replaced           (replaced[3:0]),
            .running            (running),
            .done               (done)
        );

        // Every step of four lanes covers four real columns
        assign corrected_lanes = 5'b01111;
        assign replaced[4] = 1'b0;
    end

endmodule
