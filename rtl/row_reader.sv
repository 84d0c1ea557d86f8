// One read stream of a pool row, one word every two cycles at fixed line phases.
// The consumer strobes issue on its phase; a read refused by the row write retries in
// the next cycle, which no other stream uses. Data lands in a one-word buffer two or
// three cycles after the first try, so the consumer takes it four cycles after.
module row_reader (
    input  logic         clk,
    input  logic         reset,

    input  logic         start,
    input  logic         start_enable,
    input  logic [1:0]   start_slot,
    input  logic         issue,

    output logic         request,
    output logic [2:0]   bank,
    output logic [7:0]   address,
    input  logic         granted,
    input  logic         read_valid,
    input  logic [127:0] read_data,

    output logic         reading,
    output logic [1:0]   slot,
    output logic [9:0]   word,
    output logic [127:0] buffer
);

    logic active;
    logic retry;

    assign reading = active & ~word[9];
    assign request = reading & (issue | retry);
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
        if (reset) begin
            retry <= 1'b0;
        end else begin
            retry <= request & ~granted;
        end
    end

    // Landing buffer
    always_ff @(posedge clk) begin
        if (read_valid) begin
            buffer <= read_data;
        end
    end

    // Checks wait for the first reset, because the state before it is arbitrary
    bit assertions_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            assertions_armed <= 1'b1;
        end
    end

    a_one_retry: assert property (@(posedge clk) disable iff (reset || !assertions_armed) retry |-> granted);

endmodule
