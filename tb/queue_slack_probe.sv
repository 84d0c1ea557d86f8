// Queue slack of the binner's row reads, bound into the binner
package queue_slack;

    localparam int QUEUES = 3;
    localparam int UNMEASURED = 1 << 30;

    int probes = 0;
    bit queued = 1'b0;
    longint unsigned loads [QUEUES] = '{0, 0, 0};
    int least [QUEUES] = '{UNMEASURED, UNMEASURED, UNMEASURED};
    int least_word [QUEUES];
    int least_row [QUEUES];
    int least_phase [QUEUES];
    realtime least_time [QUEUES];
    longint unsigned empty_loads = 0;
    longint unsigned other_words = 0;

    function automatic string queue_name(input int queue);
        return queue == 0 ? "above" : queue == 1 ? "centre" : "below";
    endfunction

endpackage

// For every word that a window load takes, the cycles since that word landed in its
// queue, so a slack of N means the read could have landed N cycles later and still
// been in time. Words land and are loaded in order, so counting both per line pairs
// each load with its word; the data that the load takes must be the data that landed,
// which catches a probe on the wrong signals.
module queue_slack_probe #(
    parameter bit QUEUED = 1'b0
) (
    input logic                clk,
    input logic                reset,
    input logic                start,
    input logic [10:0]         phase,
    input logic [10:0]         row,
    input logic [2:0]          landing,
    input logic [2:0][127:0]   landing_data,
    input logic                load,
    input logic [2:0]          needed,
    input logic [2:0][127:0]   head_data
);

    import queue_slack::*;

    bit armed = 1'b0;

    initial begin
        probes++;
        queued = QUEUED;
    end

    // State before the first reset is arbitrary
    always @(posedge clk) begin
        if (reset === 1'b1) begin
            armed <= 1'b1;
        end
    end

    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
        int landed_phase [512];
        logic [127:0] landed_data [512];
        int landed;
        int taken;

        always @(posedge clk) begin
            if (!armed || reset !== 1'b0 || start) begin
                landed = 0;
                taken = 0;
            end else begin
                if (load && needed[q]) begin
                    loads[q]++;
                    if (taken >= landed) begin
                        empty_loads++;
                        $error("queue slack: %s queue empty at the window load of word %0d, binned row %0d, line phase %0d",
                               queue_name(q), taken, row, phase);
                    end else if (head_data[q] !== landed_data[taken]) begin
                        other_words++;
                        $error("queue slack: the window load of word %0d of the %s queue, binned row %0d, took other data than the word that landed",
                               taken, queue_name(q), row);
                    end else begin
                        int slack;
                        slack = int'(phase) - landed_phase[taken];
                        if (slack < least[q]) begin
                            least[q] = slack;
                            least_word[q] = taken;
                            least_row[q] = int'(row);
                            least_phase[q] = int'(phase);
                            least_time[q] = $realtime;
                        end
                    end
                    taken++;
                end

                // Read data in this cycle is in the queue from the next one
                if (landing[q] && landed < 512) begin
                    landed_phase[landed] = int'(phase) + 1;
                    landed_data[landed] = landing_data[q];
                    landed++;
                end
            end
        end
    end

endmodule

bind binner queue_slack_probe #(
    .QUEUED (QUEUED_READS)
) u_queue_slack (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .phase        (phase),
    .row          (out_row),
    .landing      (read_valid),
    .landing_data (read_data),
    .load         (window_load),
    .needed       (enable_row),
    .head_data    ({buffer[2], buffer[1], buffer[0]})
);
