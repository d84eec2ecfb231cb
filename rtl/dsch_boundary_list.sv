// ==========================================================================
// dsch_boundary_list.sv    Open-window list sorted by window end
// ==========================================================================

module dsch_boundary_list #(
    parameter int SLOTS = 40
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Tick schedule
    input  logic        apply,
    input  logic        flush,
    input  logic [14:0] edge_low,

    // Window opening at the next edge
    input  logic        insert_valid,
    input  logic [7:0]  insert_onu,
    input  logic [14:0] insert_end,
    output logic        insert_nested,
    output logic [5:0]  live,
    output logic        scan_done,

    // ONUs whose last window closes at the next edge
    output logic        clear0_valid,
    output logic [7:0]  clear0_onu,
    output logic        clear1_valid,
    output logic [7:0]  clear1_onu,

    // Key lookups
    input  logic [7:0]  lka_onu,
    output logic        lka_open,
    output logic [12:0] lka_key,
    input  logic [7:0]  lkb_onu,
    output logic        lkb_open,
    output logic [12:0] lkb_key,

    // Status
    output logic [5:0]  open_count,
    output logic        any_open,

    // Earliest end among the open windows, from cycle 2 of a tick
    output logic        first_valid,
    output logic [12:0] first_key
);

    // Slot 0 holds the latest end and the last used slot the earliest, so
    // the windows that close at an edge always form the tail. The list
    // holds 32 open windows and up to 8 that open at the next edge.

    logic [7:0]  slot_onu [SLOTS];
    logic [14:0] slot_end [SLOTS];
    logic        pending  [SLOTS];
    logic        latest   [SLOTS];

    logic [5:0]  used;
    logic [5:0]  tail;

    logic [SLOTS-1:0] valid;
    logic [SLOTS-1:0] reach;
    logic [SLOTS-1:0] visible;

    for (genvar i = 0; i < SLOTS; i++) begin : g_valid
        assign valid[i]   = (6'(i) < used);
        assign reach[i]   = (6'(i) < used + 6'd1);
        assign visible[i] = valid[i] & ~pending[i];
    end

    // ----------------------------------------------------------------------
    // Sorted insert
    // ----------------------------------------------------------------------

    logic [SLOTS-1:0] stay;
    logic [SLOTS-1:0] same_onu;
    logic [SLOTS-1:0] move;
    logic [SLOTS-1:0] take_new;
    logic             new_latest;

    for (genvar i = 0; i < SLOTS; i++) begin : g_compare
        logic [14:0] step;

        // Ends of open windows lie within 8191 ticks of each other
        assign step        = slot_end[i] - insert_end;
        assign stay[i]     = valid[i] & ~step[14];
        assign same_onu[i] = valid[i] & (slot_onu[i] == insert_onu);
        assign move[i]     = insert_valid & ~stay[i] & reach[i];
    end

    assign take_new[0] = move[0];

    for (genvar i = 1; i < SLOTS; i++) begin : g_take
        assign take_new[i] = move[i] & stay[i-1];
    end

    assign new_latest = ~|(stay & same_onu);

    // A window of the same ONU that ends no earlier stays open after the edge
    assign insert_nested = insert_valid & ~new_latest;

    // ----------------------------------------------------------------------
    // Tail scan, two slots a cycle
    // ----------------------------------------------------------------------

    logic [SLOTS-1:0] select0;
    logic [SLOTS-1:0] select1;
    logic [7:0]       tail_onu0;
    logic [7:0]       tail_onu1;
    logic [14:0]      tail_end0;
    logic [14:0]      tail_end1;
    logic             tail_latest0;
    logic             tail_latest1;

    for (genvar i = 0; i < SLOTS; i++) begin : g_select
        assign select0[i] = (tail == 6'(i + 1));
        assign select1[i] = (tail == 6'(i + 2));
    end

    always_comb begin
        tail_onu0    = '0;
        tail_onu1    = '0;
        tail_end0    = '0;
        tail_end1    = '0;
        tail_latest0 = 1'b0;
        tail_latest1 = 1'b0;
        for (int i = 0; i < SLOTS; i++) begin
            tail_onu0    = tail_onu0    | ({8{select0[i]}}  & slot_onu[i]);
            tail_onu1    = tail_onu1    | ({8{select1[i]}}  & slot_onu[i]);
            tail_end0    = tail_end0    | ({15{select0[i]}} & slot_end[i]);
            tail_end1    = tail_end1    | ({15{select1[i]}} & slot_end[i]);
            tail_latest0 = tail_latest0 | (select0[i] & latest[i]);
            tail_latest1 = tail_latest1 | (select1[i] & latest[i]);
        end
    end

    logic       close0;
    logic       close1;
    logic [5:0] advance;
    logic [5:0] live_after;
    logic [5:0] grow;

    assign close0  = ~scan_done & (tail != 6'd0) & (tail_end0 == edge_low);
    assign close1  = close0 & (tail >= 6'd2) & (tail_end1 == edge_low);
    assign advance = {5'd0, close0} + {5'd0, close1};

    assign live_after = live - advance;
    assign grow       = {5'd0, insert_valid};

    // The latest window of an ONU closing means every window of it closes
    assign clear0_valid = close0 & tail_latest0 & ~flush;
    assign clear0_onu   = tail_onu0;
    assign clear1_valid = close1 & tail_latest1 & ~flush;
    assign clear1_onu   = tail_onu1;

    // ----------------------------------------------------------------------
    // Counts
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n | flush) begin
            used       <= '0;
            live       <= '0;
            tail       <= '0;
            scan_done  <= 1'b1;
            open_count <= '0;
            any_open   <= 1'b0;
        end else if (apply) begin
            used       <= live_after;
            live       <= live_after;
            tail       <= live_after;
            scan_done  <= (live_after == 6'd0);
            open_count <= live_after;
            any_open   <= (live_after != 6'd0);
        end else begin
            used       <= used + grow;
            live       <= live_after + grow;
            tail       <= tail - advance + grow;
            scan_done  <= scan_done | ~close1 | ((tail == 6'd2) & ~insert_valid);
        end
    end

    // ----------------------------------------------------------------------
    // Earliest open end
    // ----------------------------------------------------------------------

    // In the cycle after an edge every used slot is shown, no insert has
    // shifted the list yet and the tail scan starts at the last used slot,
    // so the tail scan's first end is the earliest end of the open windows,
    // which no window changes until the next edge. It is kept from cycle 2
    // of the tick until cycle 1 of the next one, and cleared with no open
    // window.
    logic after_edge;

    always_ff @(posedge clk) begin
        if (!rst_n | flush) begin
            after_edge  <= 1'b0;
            first_valid <= 1'b0;
            first_key   <= '0;
        end else begin
            after_edge <= apply;
            if (after_edge) begin
                first_valid <= (tail != 6'd0);
                first_key   <= tail_end0[14:2];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Slots
    // ----------------------------------------------------------------------

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic        slot_clock;
        logic [7:0]  shift_onu;
        logic [14:0] shift_end;
        logic        shift_pending;
        logic        shift_latest;

        if (i == 0) begin : g_first
            assign shift_onu     = insert_onu;
            assign shift_end     = insert_end;
            assign shift_pending = 1'b1;
            assign shift_latest  = new_latest;
        end else begin : g_rest
            assign shift_onu     = take_new[i] ? insert_onu : slot_onu[i-1];
            assign shift_end     = take_new[i] ? insert_end : slot_end[i-1];
            assign shift_pending = take_new[i] | pending[i-1];
            assign shift_latest  = take_new[i] ? new_latest : (latest[i-1] & ~same_onu[i-1]);
        end

        dsch_clock_gate u_gate (
            .clk         (clk),
            .enable      (move[i] | ~rst_n),
            .test_enable (scan_en),
            .gclk        (slot_clock)
        );

        logic [7:0]  onu_q;
        logic [14:0] end_q;

        always_ff @(posedge slot_clock) begin
            if (!rst_n) begin
                onu_q <= '0;
                end_q <= '0;
            end else begin
                onu_q <= shift_onu;
                end_q <= shift_end;
            end
        end

        assign slot_onu[i] = onu_q;
        assign slot_end[i] = end_q;

        always_ff @(posedge clk) begin
            if (!rst_n | flush) begin
                pending[i] <= 1'b0;
                latest[i]  <= 1'b0;
            end else if (move[i]) begin
                pending[i] <= shift_pending;
                latest[i]  <= shift_latest;
            end else if (apply) begin
                pending[i] <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Lookups: the last visible match is the earliest end
    // ----------------------------------------------------------------------

    for (genvar port = 0; port < 2; port++) begin : g_lookup
        logic [7:0]       query;
        logic [SLOTS-1:0] match;
        logic [SLOTS-1:0] reversed;
        logic [SLOTS-1:0] grant;
        logic             found;
        logic [12:0]      key;

        assign query = (port == 0) ? lka_onu : lkb_onu;

        for (genvar i = 0; i < SLOTS; i++) begin : g_match
            assign match[i]              = visible[i] & (slot_onu[i] == query);
            assign reversed[SLOTS-1-i]   = match[i];
        end

        dsch_boundary_pick #(.WIDTH(SLOTS)) u_pick (
            .request (reversed),
            .grant   (grant),
            .any     (found)
        );

        always_comb begin
            key = '0;
            for (int i = 0; i < SLOTS; i++) begin
                key = key | ({13{grant[SLOTS-1-i]}} & slot_end[i][14:2]);
            end
        end

        logic        open_q;
        logic [12:0] key_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                open_q <= 1'b0;
                key_q  <= '0;
            end else begin
                open_q <= found;
                key_q  <= key;
            end
        end

        if (port == 0) begin : g_a
            assign lka_open = open_q;
            assign lka_key  = key_q;
        end else begin : g_b
            assign lkb_open = open_q;
            assign lkb_key  = key_q;
        end
    end

endmodule
