// ==========================================================================
// dsch_sram_1p.sv    Single-port SRAM wrapper
// ==========================================================================

module dsch_sram_1p #(
    parameter int WORDS = 256,
    parameter int BITS  = 64,
    parameter int ADDR  = $clog2(WORDS)
) (
    input  logic            clk,
    input  logic            ce,
    input  logic            we,
    input  logic [ADDR-1:0] addr,
    input  logic [BITS-1:0] wdata,
    output logic [BITS-1:0] rdata
);

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
