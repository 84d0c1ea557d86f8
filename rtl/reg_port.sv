// We take the four-phase register handshake on clk_reg and pass each access to the core
// as one request held until the core's acknowledge is seen. A core reset withdraws an
// unacknowledged request and we issue it again once the core is out of reset, so the
// access is never lost; once reg_ack has risen the handshake always completes.
module reg_port (
    input  logic        clk,
    input  logic        reset,
    input  logic        rst_core_n,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    output logic        core_req,
    output logic        core_write,
    output logic [7:0]  core_address,
    output logic [15:0] core_write_data,
    input  logic        core_ack,
    input  logic [15:0] core_read_data
);

    // Synchronisers
    logic core_running;
    logic ack_seen;
    logic core_in_reset;

    sync_2ff u_core_reset_sync (
        .clk (clk),
        .d   (rst_core_n),
        .q   (core_running)
    );

    sync_2ff u_ack_sync (
        .clk (clk),
        .d   (core_ack),
        .q   (ack_seen)
    );

    assign core_in_reset = ~core_running;

    // Handshake
    logic pending;
    logic idle;
    logic can_issue;

    assign idle = ~core_req & ~reg_ack & ~pending;
    assign can_issue = ~core_in_reset & ~ack_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            core_req <= 1'b0;
            pending <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else if (reg_ack) begin
            if (!reg_req) begin
                reg_ack <= 1'b0;
                reg_rdata <= '0;
            end
        end else if (core_req) begin
            if (core_in_reset) begin
                core_req <= 1'b0;
                pending <= 1'b1;
            end else if (ack_seen) begin
                core_req <= 1'b0;
                reg_ack <= 1'b1;
                reg_rdata <= core_write ? 16'd0 : core_read_data;
            end
        end else if (can_issue && (pending || reg_req)) begin
            core_req <= 1'b1;
            pending <= 1'b0;
        end
    end

    // Access held for the core
    always_ff @(posedge clk) begin
        if (idle) begin
            core_write <= reg_we;
            core_address <= reg_addr;
            core_write_data <= reg_wdata;
        end
    end

    // Checks wait for the first reset, because the state before it is arbitrary
    bit assertions_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            assertions_armed <= 1'b1;
        end
    end

    // Handshake rules
    request_after_ack_low: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        $rose(core_req) |-> $past(~ack_seen)
    );

    ack_completes: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        reg_ack && reg_req |=> reg_ack
    );

    read_data_only_with_ack: assert property (
        @(posedge clk) disable iff (reset || !assertions_armed)
        !reg_ack |-> reg_rdata == 16'd0
    );

endmodule
