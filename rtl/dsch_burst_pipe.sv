// ==========================================================================
// dsch_burst_pipe.sv    Two-stage pipeline of the burst bus
// ==========================================================================

module dsch_burst_pipe #(
    parameter int WIDTH = 528
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] burst_in,
    output logic [WIDTH-1:0] burst_out
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    always_ff @(posedge clk) begin
        stage1 <= burst_in;
        stage2 <= stage1;
    end

    assign burst_out = stage2;

endmodule
