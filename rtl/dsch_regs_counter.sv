// ==========================================================================
// dsch_regs_counter.sv    Event counter cleared by any write
// ==========================================================================

module dsch_regs_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pulse,
    input  logic        clear,
    output logic [31:0] count
);

    // An event in the cycle of the clearing write is kept, so the count
    // restarts at 1 rather than losing it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end else if (clear) begin
            count <= {31'd0, pulse};
        end else if (pulse) begin
            count <= count + 32'd1;
        end
    end

endmodule
