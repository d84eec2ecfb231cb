// ==========================================================================
// dsch_apb.sv    APB3 slave holding one register access
// ==========================================================================

module dsch_apb (
    input  logic        pclk,
    input  logic        apb_rst_n,

    // APB3 port
    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    input  logic [11:0] apb_addr,
    input  logic [31:0] apb_wdata,
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,

    // Request to the bridge
    output logic        bridge_req,
    output logic [11:2] bridge_addr,
    output logic        bridge_write,
    output logic [31:0] bridge_wdata,

    // Answer from the bridge, pclk side
    input  logic        bridge_ack,
    input  logic [31:0] bridge_rdata,
    input  logic        bridge_err,
    input  logic        core_up
);

    logic ready;
    logic start;
    logic answer;
    logic cut_off;
    logic refuse;

    // The access starts in the access phase, which lasts until apb_ready,
    // so it cannot be missed while the bridge is still returning to idle.
    assign start   = apb_sel && apb_enable && !bridge_req && !ready && !bridge_ack;
    assign answer  = bridge_req && bridge_ack;
    assign cut_off = bridge_req && !bridge_ack && !core_up;
    assign refuse  = start && !core_up;

    // Held access
    always_ff @(posedge pclk) begin
        if (start) begin
            bridge_addr  <= apb_addr[11:2];
            bridge_write <= apb_write;
            bridge_wdata <= apb_wdata;
        end
    end

    // Handshake and answer
    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            bridge_req <= 1'b0;
            ready      <= 1'b0;
            apb_slverr <= 1'b0;
        end else begin
            bridge_req <= (bridge_req && !answer && !cut_off) || (start && core_up);
            ready      <= answer || cut_off || refuse;
            if (answer) begin
                apb_rdata  <= bridge_rdata;
                apb_slverr <= bridge_err;
            end else if (cut_off || refuse) begin
                apb_slverr <= 1'b1;
            end
        end
    end

    // The ready flop clears only at the next pclk edge, so the reset also
    // masks it to keep apb_ready low in the first cycle of apb_rst_n.
    assign apb_ready = ready && apb_rst_n;

endmodule
