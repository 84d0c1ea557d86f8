// One read stream of a pool row into a short queue, used next to the five-lane corrector.
// We ask for the next word whenever the queue, counting reads in flight, has room and
// the word is already in the pool, so a refused read only costs queue slack.
module row_queue_reader #(
    parameter int DEPTH = 3
) (
    input  logic         clk,
    input  logic         reset,

    input  logic         start,
    input  logic         start_enable,
    input  logic [1:0]   start_slot,
    input  logic [9:0]   available,
    input  logic         pop,

    output logic         request,
    output logic [2:0]   bank,
    output logic [7:0]   address,
    input  logic         granted,
    input  logic         read_valid,
    input  logic [127:0] read_data,

    output logic         reading,
    output logic [1:0]   slot,
    output logic [9:0]   word,
    output logic         head_valid,
    output logic [127:0] head_data
);

    logic         active;
    logic [2:0]   reserved;
    logic [2:0]   occupancy;
    logic [2:0]   landing_entry;
    logic [127:0] entry [DEPTH];

    // Request
    assign reading = active & ~word[9];
    assign request = reading & (word < available) & ((reserved != 3'(DEPTH)) | pop);
    assign bank = word[2:0] + {slot, 1'b0};
    assign address = {slot, word[8:3]};

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            word <= '0;
            slot <= '0;
        end else if (start) begin
            active <= start_enable;
            word <= '0;
            slot <= start_slot;
        end else if (granted) begin
            word <= word + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset | start) begin
            reserved <= '0;
            occupancy <= '0;
        end else begin
            reserved <= reserved + {2'd0, granted} - {2'd0, pop};
            occupancy <= occupancy + {2'd0, read_valid} - {2'd0, pop};
        end
    end

    // Queue: shift on pop, land in the first free entry
    assign head_valid = occupancy != 3'd0;
    assign head_data = entry[0];
    assign landing_entry = occupancy - {2'd0, pop};

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (read_valid & (landing_entry == 3'(i))) begin
                entry[i] <= read_data;
            end else if (pop & (i < DEPTH - 1)) begin
                entry[i] <= entry[(i + 1) % DEPTH];
            end
        end
    end

endmodule
