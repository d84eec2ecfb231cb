// ==========================================================================
// dsch_sram_2p.sv    Two-port register file wrapper
// ==========================================================================

module dsch_sram_2p #(
    parameter int WORDS = 128,
    parameter int BITS  = 64,
    parameter int ADDR  = $clog2(WORDS)
) (
    input  logic            clk,
    input  logic            ren,
    input  logic [ADDR-1:0] raddr,
    output logic [BITS-1:0] rdata,
    input  logic            wen,
    input  logic [ADDR-1:0] waddr,
    input  logic [BITS-1:0] wdata
);

    localparam logic [BITS-1:0] ALL_BITS = '1;

    // Macro by size
    if (WORDS == 32 && BITS == 46) begin : g_32x46
        fakeregfile_32x46 u_macro (
            .rclk      (clk),
            .ren_in    (ren),
            .raddr_in  (raddr),
            .rdata_out (rdata),
            .wclk      (clk),
            .wen_in    (wen),
            .waddr_in  (waddr),
            .wdata_in  (wdata),
            .wmask_in  (ALL_BITS)
        );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
        fakeregfile_64x64 u_macro (
            .rclk      (clk),
            .ren_in    (ren),
            .raddr_in  (raddr),
            .rdata_out (rdata),
            .wclk      (clk),
            .wen_in    (wen),
            .waddr_in  (waddr),
            .wdata_in  (wdata),
            .wmask_in  (ALL_BITS)
        );
    end else begin : g_128x64
        fakeregfile_128x64 u_macro (
            .rclk      (clk),
            .ren_in    (ren),
            .raddr_in  (raddr),
            .rdata_out (rdata),
            .wclk      (clk),
            .wen_in    (wen),
            .waddr_in  (waddr),
            .wdata_in  (wdata),
            .wmask_in  (ALL_BITS)
        );
    end

endmodule
