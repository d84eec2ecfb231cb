// ==========================================================================
// dsch_tmsg_compile.sv    Window arithmetic and reject tests
// ==========================================================================

module dsch_tmsg_compile (
    input  logic        clk,
    input  logic        rst_n,

    // Message held for the whole compile
    input  logic [18:0] bytes,
    input  logic [23:0] arrival,
    input  logic [23:0] ftc_accept,

    // Configuration
    input  logic [15:0] cfg_cpb,
    input  logic [15:0] cfg_guard,
    input  logic [15:0] cfg_offset,

    // Slot being filled
    input  logic [23:0] last_start,
    input  logic        has_last,
    input  logic [3:0]  same_count,
    input  logic        slot_full,

    // Results, valid five cycles after the message
    output logic [23:0] start,
    output logic [12:0] duration,
    output logic        late,
    output logic        length_bad,
    output logic        out_of_order,
    output logic        same_full,
    output logic        table_full,
    output logic        same_start
);

    // The message is held stable while it compiles, so the stages run
    // without enables and each register settles one cycle after the one
    // before it.

    logic [22:0] product0;
    logic [22:0] product1;
    logic [22:0] product2;
    logic [22:0] product3;
    logic [26:0] sum_low;
    logic [26:0] sum_high;
    logic [18:0] work;
    logic [23:0] window_start;
    logic [23:0] window_end;

    logic [23:0] lead;
    logic [23:0] span;
    logic [23:0] step;

    // Stage 1: nibble products
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product0 <= '0;
            product1 <= '0;
            product2 <= '0;
            product3 <= '0;
        end else begin
            product0 <= bytes * cfg_cpb[3:0];
            product1 <= bytes * cfg_cpb[7:4];
            product2 <= bytes * cfg_cpb[11:8];
            product3 <= bytes * cfg_cpb[15:12];
        end
    end

    // Stage 2: byte products
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_low  <= '0;
            sum_high <= '0;
        end else begin
            sum_low  <= {4'd0, product0} + {product1, 4'd0};
            sum_high <= {4'd0, product2} + {product3, 4'd0};
        end
    end

    // Stage 3: work ticks
    logic [34:0] total;

    assign total = {8'd0, sum_low} + {sum_high, 8'd0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            work <= '0;
        end else begin
            work <= total[34:16];
        end
    end

    // Stage 4: window start and end
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_start <= '0;
            window_end   <= '0;
        end else begin
            window_start <= arrival - {5'd0, work} - {8'd0, cfg_guard};
            window_end   <= arrival - {8'd0, cfg_offset};
        end
    end

    // Stage 5: reject tests
    assign lead = window_start - ftc_accept;
    assign span = window_end - window_start;
    assign step = window_start - last_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start        <= '0;
            duration     <= '0;
            late         <= 1'b0;
            length_bad   <= 1'b0;
            out_of_order <= 1'b0;
            same_full    <= 1'b0;
            table_full   <= 1'b0;
            same_start   <= 1'b0;
        end else begin
            start        <= window_start;
            duration     <= span[12:0];
            late         <= lead[23] | (lead[23:1] == 23'd0);
            length_bad   <= (span[23:13] != 11'd0) | (span[12:0] == 13'd0);
            out_of_order <= has_last & step[23];
            same_full    <= has_last & (step == 24'd0) & (same_count == 4'd8);
            table_full   <= slot_full;
            same_start   <= has_last & (step == 24'd0);
        end
    end

endmodule
