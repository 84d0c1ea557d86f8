// Long-row store: even words in one macro, odd words in the other, 96 of 128 bits used
module align_buffer (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        write,
    input  logic [8:0]  write_word,
    input  logic [95:0] write_data,

    input  logic        read,
    input  logic [8:0]  read_word,
    output logic [95:0] read_data
);

    logic         even_enable;
    logic         odd_enable;
    logic [7:0]   address;
    logic [127:0] even_read_data;
    logic [127:0] odd_read_data;
    logic         odd_selected;

    // Writes (long row) and reads (short row) never meet, because they sit in
    // different halves of the line.
    assign even_enable = (write & ~write_word[0]) | (read & ~read_word[0]);
    assign odd_enable = (write & write_word[0]) | (read & read_word[0]);
    assign address = write ? write_word[8:1] : read_word[8:1];

    sram_256x128 u_even_bank (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (even_enable),
        .write       (write),
        .address     (address),
        .write_data  ({32'd0, write_data}),
        .read_data   (even_read_data)
    );

    sram_256x128 u_odd_bank (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (odd_enable),
        .write       (write),
        .address     (address),
        .write_data  ({32'd0, write_data}),
        .read_data   (odd_read_data)
    );

    always_ff @(posedge clk) begin
        odd_selected <= read_word[0];
    end

    assign read_data = odd_selected ? odd_read_data[95:0] : even_read_data[95:0];

endmodule
