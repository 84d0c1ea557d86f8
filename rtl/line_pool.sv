// Line-buffer pool: eight banks holding four merged rows. Row r sits in slot r mod 4,
// and word w of slot s in bank (w + 2s) mod 8 at address 64s + w/8. The bank pins come
// straight from the scheduler's grant registers; read data goes through one 8:1 bank mux
// per reading requester into that requester's own registers.
module line_pool #(
    parameter int WRITE_BACK = 3
) (
    input  logic                clk,
    input  logic                scan_en,

    input  logic [7:0]          bank_enable,
    input  logic [7:0]          bank_write,
    input  logic [7:0]          bank_write_back,
    input  logic [7:0][7:0]     bank_address,

    input  logic                row_write_load,
    input  logic [127:0]        row_write_data,
    input  logic                write_back_load,
    input  logic [127:0]        write_back_data,

    input  logic [7:0][2:0]     landing_bank,
    output logic [7:0][127:0]   read_data
);

    localparam int ROW_WRITE = 0;

    // Write data, held through the access cycle
    logic [127:0] row_write_hold;
    logic [127:0] write_back_hold;

    always_ff @(posedge clk) begin
        if (row_write_load) begin
            row_write_hold <= row_write_data;
        end
    end

    always_ff @(posedge clk) begin
        if (write_back_load) begin
            write_back_hold <= write_back_data;
        end
    end

    // Banks
    logic [127:0] bank_read_data [8];

    for (genvar b = 0; b < 8; b++) begin : g_bank
        sram_256x128 u_bank (
            .clk         (clk),
            .test_enable (scan_en),
            .enable      (bank_enable[b]),
            .write       (bank_write[b]),
            .address     (bank_address[b]),
            .write_data  (bank_write_back[b] ? write_back_hold : row_write_hold),
            .read_data   (bank_read_data[b])
        );
    end

    // Bank muxes
    for (genvar i = 0; i < 8; i++) begin : g_read
        if ((i == ROW_WRITE) || (i == WRITE_BACK)) begin : g_none
            assign read_data[i] = '0;
        end else begin : g_mux
            assign read_data[i] = bank_read_data[landing_bank[i]];
        end
    end

endmodule
