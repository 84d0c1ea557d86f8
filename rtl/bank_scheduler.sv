// Bank scheduler of the line-buffer pool: every cycle each bank goes to its lowest-numbered
// requester, the grant registers drive the bank pins in the next cycle, and read data
// lands two cycles after the grant. At four lanes the order is the row write, the
// corrector's below-row read, the binner's read of row r+1, the write-back, and then the
// other reads (corrector above and centre, binner above and centre). At five lanes the
// row write comes first, then the corrector's below-row read, write-back, above and centre
// reads, then the binner's below, above and centre reads, because a slower binner stream
// ranked above the faster corrector would hold it to the binner's pace on a shared bank.
// The binner there reads ahead into queues, so a refusal costs queue slack, not an output.
module bank_scheduler #(
    parameter int WRITE_BACK = 3
) (
    input  logic                clk,
    input  logic                reset,

    input  logic [7:0]          request,
    input  logic [7:0][2:0]     request_bank,
    input  logic [7:0][7:0]     request_address,
    output logic [7:0]          granted,
    output logic [7:0]          refused,

    output logic [7:0]          bank_enable,
    output logic [7:0]          bank_write,
    output logic [7:0]          bank_write_back,
    output logic [7:0][7:0]     bank_address,

    output logic [7:0]          read_valid,
    output logic [7:0][2:0]     landing_bank
);

    localparam int ROW_WRITE = 0;

    logic [7:0] blocked;

    // Priority by index
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            blocked[i] = 1'b0;
            for (int j = 0; j < i; j++) begin
                if (request[j] & (request_bank[j] == request_bank[i])) begin
                    blocked[i] = 1'b1;
                end
            end
        end
    end

    assign granted = request & ~blocked;
    assign refused = request & blocked;

    // Grant registers
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_enable <= '0;
            bank_write <= '0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                bank_enable[b] <= 1'b0;
                bank_write[b] <= 1'b0;
                for (int i = 0; i < 8; i++) begin
                    if (granted[i] & (request_bank[i] == 3'(b))) begin
                        bank_enable[b] <= 1'b1;
                        bank_write[b] <= (i == ROW_WRITE) | (i == WRITE_BACK);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            logic [7:0] selected;
            selected = '0;
            for (int i = 0; i < 8; i++) begin
                if (granted[i] & (request_bank[i] == 3'(b))) begin
                    selected = selected | request_address[i];
                end
            end
            bank_address[b] <= selected;
            bank_write_back[b] <= granted[WRITE_BACK] & (request_bank[WRITE_BACK] == 3'(b));
        end
    end

    // Read landing, two cycles after the grant
    logic [7:0]      access_valid;
    logic [7:0][2:0] access_bank;

    always_ff @(posedge clk) begin
        if (reset) begin
            access_valid <= '0;
            read_valid <= '0;
        end else begin
            access_valid <= granted & ~((8'd1 << ROW_WRITE) | (8'd1 << WRITE_BACK));
            read_valid <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        access_bank <= request_bank;
        landing_bank <= access_bank;
    end

endmodule
