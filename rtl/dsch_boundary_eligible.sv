// ==========================================================================
// dsch_boundary_eligible.sv    Per-ONU fronthaul eligibility bits
// ==========================================================================

module dsch_boundary_eligible (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Tick schedule
    input  logic         apply,
    input  logic         flush,

    // Changes for the next edge
    input  logic         set_valid,
    input  logic [7:0]   set_onu,
    input  logic         clear0_valid,
    input  logic [7:0]   clear0_onu,
    input  logic         clear1_valid,
    input  logic [7:0]   clear1_onu,

    output logic [255:0] fh_open
);

    // The next edge's bits build up in fh_next during the tick and are
    // copied in the edge cycle, so every change appears at once.

    logic [255:0] fh_next;
    logic [255:0] fh_next_d;
    logic [255:0] set_bits;
    logic [255:0] clear_bits;

    // Split decoders
    logic [15:0] set_high;
    logic [15:0] set_low;
    logic [15:0] clear0_high;
    logic [15:0] clear0_low;
    logic [15:0] clear1_high;
    logic [15:0] clear1_low;

    for (genvar n = 0; n < 16; n++) begin : g_nibble
        assign set_high[n]    = set_valid    & (set_onu[7:4]    == 4'(n));
        assign set_low[n]     =                (set_onu[3:0]    == 4'(n));
        assign clear0_high[n] = clear0_valid & (clear0_onu[7:4] == 4'(n));
        assign clear0_low[n]  =                (clear0_onu[3:0] == 4'(n));
        assign clear1_high[n] = clear1_valid & (clear1_onu[7:4] == 4'(n));
        assign clear1_low[n]  =                (clear1_onu[3:0] == 4'(n));
    end

    for (genvar u = 0; u < 256; u++) begin : g_onu
        assign set_bits[u]   = set_high[u / 16] & set_low[u % 16];
        assign clear_bits[u] = (clear0_high[u / 16] & clear0_low[u % 16]) |
                               (clear1_high[u / 16] & clear1_low[u % 16]);
    end

    // A set in the same cycle as a clear wins
    assign fh_next_d = flush ? '0 : ((fh_next & ~clear_bits) | set_bits);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fh_next <= '0;
        end else begin
            fh_next <= fh_next_d;
        end
    end

    // Visible bits
    logic open_clock;

    dsch_clock_gate u_gate (
        .clk         (clk),
        .enable      (apply | flush | ~rst_n),
        .test_enable (scan_en),
        .gclk        (open_clock)
    );

    always_ff @(posedge open_clock) begin
        if (!rst_n) begin
            fh_open <= '0;
        end else begin
            fh_open <= fh_next_d;
        end
    end

endmodule
