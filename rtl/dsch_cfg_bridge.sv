// ==========================================================================
// dsch_cfg_bridge.sv    Four-phase register bridge from pclk to clk
// ==========================================================================

module dsch_cfg_bridge (
    // APB side
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        bridge_req,
    input  logic [11:2] bridge_addr,
    input  logic        bridge_write,
    input  logic [31:0] bridge_wdata,
    output logic        bridge_ack,
    output logic [31:0] bridge_rdata,
    output logic        bridge_err,
    output logic        core_up,

    // Core side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,
    output logic        reg_req,
    output logic [11:2] reg_addr,
    output logic        reg_write,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    input  logic        reg_err
);

    logic core_live;
    logic request_seen;
    logic acknowledge;
    logic armed;
    logic busy;
    logic start;
    logic finish;

    // Core state for pclk
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_live <= 1'b0;
        end else begin
            core_live <= init_done;
        end
    end

    dsch_sync #(
        .WIDTH (1),
        .RESET (1'b0)
    ) u_core_up_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (core_live),
        .q     (core_up)
    );

    // Acknowledge to pclk
    // Reset high so that dsch_apb starts no access after apb_rst_n until
    // this and the core_up synchronizer hold real samples of the core side.
    dsch_sync #(
        .WIDTH (1),
        .RESET (1'b1)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (bridge_ack)
    );

    // Request to clk
    // Reset high so that a request raised before rst_n reads as high after
    // it, and the core side passes over it until it has seen it low.
    dsch_sync #(
        .WIDTH (1),
        .RESET (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bridge_req),
        .q     (request_seen)
    );

    // Core handshake
    assign start  = armed && request_seen && !busy && !acknowledge;
    assign finish = busy && reg_ack;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed       <= 1'b0;
            busy        <= 1'b0;
            acknowledge <= 1'b0;
            reg_req     <= 1'b0;
        end else begin
            armed       <= armed || !request_seen;
            busy        <= (busy && !reg_ack) || start;
            acknowledge <= (acknowledge && request_seen) || finish;
            reg_req     <= start;
        end
    end

    // Access taken over
    always_ff @(posedge clk) begin
        if (start) begin
            reg_addr  <= bridge_addr;
            reg_write <= bridge_write;
            reg_wdata <= bridge_wdata;
        end
    end

    // The answer is not reset, so that it stays stable when rst_n clears
    // the acknowledge while the pclk side may still be taking it.
    always_ff @(posedge clk) begin
        if (finish) begin
            bridge_rdata <= reg_rdata;
            bridge_err   <= reg_err;
        end
    end

endmodule
