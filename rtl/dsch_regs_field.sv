// ==========================================================================
// dsch_regs_field.sv    Clock-gated configuration register
// ==========================================================================

module dsch_regs_field #(
    parameter int               WIDTH = 16,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] value
);

    logic gated_clk;

    // Gate open in reset
    dsch_clock_gate u_gate (
        .clk         (clk),
        .enable      (write || !rst_n),
        .test_enable (scan_en),
        .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            value <= RESET;
        end else begin
            value <= data;
        end
    end

endmodule
