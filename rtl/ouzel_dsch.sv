// ==========================================================================
// ouzel_dsch.sv    Ouzel-DSCH downstream xhaul scheduler top level
// ==========================================================================

module ouzel_dsch #(
    parameter int HEAP_FLOP_LEVELS = 6
) (
    // Clocks and resets
    input  logic         clk,
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         apb_rst_n,

    // Descriptors from the buffer manager
    input  logic         desc_valid,
    input  logic [63:0]  desc_data,
    output logic         desc_ready,

    // Timing messages from the DU
    input  logic         tmsg_valid,
    input  logic [63:0]  tmsg_data,
    output logic         tmsg_ready,

    // APB3 configuration
    input  logic         apb_sel,
    input  logic         apb_enable,
    input  logic         apb_write,
    input  logic [11:0]  apb_addr,
    input  logic [31:0]  apb_wdata,
    output logic [31:0]  apb_rdata,
    output logic         apb_ready,
    output logic         apb_slverr,

    // Grants to the framer
    output logic         gnt_valid,
    output logic [63:0]  gnt_data,
    input  logic         gnt_ready,

    // Burst bus of the upstream MAC
    input  logic [527:0] burst_in,
    output logic [527:0] burst_out,

    // Scan
    input  logic         scan_en,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out
);

    // Burst bus pipeline
    dsch_burst_pipe u_burst (
        .clk       (clk),
        .burst_in  (burst_in),
        .burst_out (burst_out)
    );

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule
