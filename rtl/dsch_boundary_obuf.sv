// ==========================================================================
// dsch_boundary_obuf.sv    Opening buffer sorted by window end
// ==========================================================================

module dsch_boundary_obuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Tick schedule
    input  logic        apply,
    input  logic        flush,
    input  logic [14:0] edge_low,

    // Claimed flow with its head descriptor
    input  logic        put,
    input  logic        refused,
    input  logic        renew,
    input  logic [7:0]  put_onu,
    input  logic [14:0] put_end,
    input  logic [63:0] put_word,
    output logic        full,

    // Eligibility after the edge, and its changes for the next edge
    input  logic [255:0] fh_open,
    input  logic        set_valid,
    input  logic [7:0]  set_onu,
    input  logic        clear0_valid,
    input  logic [7:0]  clear0_onu,
    input  logic        clear1_valid,
    input  logic [7:0]  clear1_onu,

    // Head toward the grant stage
    output logic        ob_valid,
    output logic [9:0]  ob_flow,
    output logic [12:0] ob_key,
    output logic [63:0] ob_word,
    input  logic        ob_take,

    // Head offered again with its closed window's end, and the ONU of the
    // entry being looked up, so that the grant stage can key the head
    output logic        ob_stale,
    output logic        ob_next_valid,
    output logic [12:0] ob_next_key,
    output logic        check_valid,
    output logic [7:0]  check_onu_out,

    // Scheduled bit of a dropped entry
    output logic        clear_valid,
    output logic [9:0]  clear_flow
);

    // Entries are kept in end order and shift by one slot. An entry stays
    // hidden until the edge of its window. One whose window closes before
    // it is taken is held back at that edge: one a cycle, its ONU is looked
    // up, and it is offered again at once if another window of the ONU is
    // still open, since no other path would schedule that backlogged flow,
    // or leaves in a later cycle with its scheduled bit cleared. The words
    // stay in place and the entries point to them.
    //
    // A flow already held here is keyed by the earliest end among its ONU's
    // open windows. When a window of the same ONU with an earlier end is
    // peeked before its edge, the claim is refused and a hidden copy is put
    // with that end instead. The older entries of the ONU retire at the
    // edge, and a take of one of them kills the copy, so the flow is never
    // offered twice. A late peek of a window that has opened renews the key
    // at once, with a shown copy. Retired and killed entries leave without
    // a clear.
    //
    // A claim refused while the ONU's only entries are closed ones that
    // still wait for their lookup or removal takes the flow over with a
    // hidden copy, and those entries retire. Their clear would come only
    // after the claims of the next edge's windows, which would leave the
    // flow to a late entry. A retired entry that is still looked up and
    // found open is shown again until the edge or a take, as an older entry.
    //
    // An entry shown again keeps the end of its closed window, so every
    // later edge would hold it back and delay the grant after a held port.
    // That end would also rank it ahead of flows that end before the ONU's
    // next window, so the head is flagged while it is such an entry, and
    // the grant stage ranks it with a lookup of its ONU, which it asks for
    // in the cycle of the check here. The key of the entry behind the head
    // is shown too, and when it ranks ahead of such a head the grant stage
    // takes the head into its return queue, which INSERTs the flow into
    // the heap, as if it had been granted.
    // Such an entry stays shown through the edge when its ONU stays open.
    // Its ONU was open at the tick's start, so only the last set or clear
    // of the ONU since then decides. Each entry follows those changes and
    // counts as closing if it was put during the tick, because changes
    // before the put were not seen.

    logic [7:0]  valid;
    logic [7:0]  shown;
    logic [7:0]  dead;
    logic [7:0]  checked;
    logic [7:0]  retire;
    logic [7:0]  quiet;
    logic [7:0]  reshown;
    logic [7:0]  closing;
    logic [2:0]  pointer  [8];
    logic [7:0]  slot_onu [8];
    logic [14:0] slot_end [8];
    logic [63:0] word     [8];
    logic [7:0]  busy;

    // A retired entry that is dead leaves without a clear
    assign quiet = dead & retire;

    // ----------------------------------------------------------------------
    // Head and removal
    // ----------------------------------------------------------------------

    logic [2:0]  head_pointer;
    logic [7:0]  head_onu;
    logic [14:0] head_end;
    logic [2:0]  remove_pointer;
    logic [7:0]  check_onu;
    logic [7:0]  dead_onu;

    logic [7:0] head;
    logic       head_any;
    logic [7:0] check_pick;
    logic       check_any;
    logic [7:0] dead_pick;
    logic       dead_any;
    logic       take;
    logic       check;
    logic       still_open;
    logic       quiet_dead;
    logic       remove_dead;
    logic [7:0] revive;
    logic [7:0] keep;
    logic [7:0] remove;
    logic [7:0] removed_below;

    dsch_boundary_pick #(.WIDTH(8)) u_head (
        .request (valid & shown & ~dead),
        .grant   (head),
        .any     (head_any)
    );

    // The entry that follows the head
    logic [7:0]  next;
    logic [14:0] next_end;

    dsch_boundary_pick #(.WIDTH(8)) u_next (
        .request (valid & shown & ~dead & ~head),
        .grant   (next),
        .any     (ob_next_valid)
    );

    dsch_boundary_pick #(.WIDTH(8)) u_check (
        .request (valid & dead & ~checked),
        .grant   (check_pick),
        .any     (check_any)
    );

    dsch_boundary_pick #(.WIDTH(8)) u_dead (
        .request (valid & dead & checked),
        .grant   (dead_pick),
        .any     (dead_any)
    );

    // Look up the ONU of one held-back entry, and show it again if open
    assign check      = check_any & ~apply & ~flush;
    assign still_open = fh_open[check_onu];
    assign revive     = (check & still_open) ? check_pick : 8'd0;

    // Remove one closed entry when nothing is taken
    assign take        = ob_take & head_any;
    assign remove_dead = ~take & dead_any & ~apply & ~flush;
    assign quiet_dead  = |(dead_pick & quiet);
    assign remove      = take ? head : (remove_dead ? dead_pick : 8'd0);

    for (genvar i = 0; i < 8; i++) begin : g_below
        assign removed_below[i] = |remove[i:0];
    end

    // ----------------------------------------------------------------------
    // Selected fields
    // ----------------------------------------------------------------------

    always_comb begin
        head_pointer   = '0;
        head_onu       = '0;
        head_end       = '0;
        remove_pointer = '0;
        check_onu      = '0;
        dead_onu       = '0;
        next_end       = '0;
        for (int i = 0; i < 8; i++) begin
            head_pointer   = head_pointer   | ({3{head[i]}}       & pointer[i]);
            head_onu       = head_onu       | ({8{head[i]}}       & slot_onu[i]);
            head_end       = head_end       | ({15{head[i]}}      & slot_end[i]);
            remove_pointer = remove_pointer | ({3{remove[i]}}     & pointer[i]);
            check_onu      = check_onu      | ({8{check_pick[i]}} & slot_onu[i]);
            dead_onu       = dead_onu       | ({8{dead_pick[i]}}  & slot_onu[i]);
            next_end       = next_end       | ({15{next[i]}}      & slot_end[i]);
        end
    end

    assign ob_valid = head_any;
    assign ob_flow  = {head_onu, 2'b00};
    assign ob_key   = head_end[14:2];
    assign ob_word  = word[head_pointer];
    assign ob_stale    = |(head & reshown);
    assign ob_next_key = next_end[14:2];

    assign check_valid   = check;
    assign check_onu_out = check_onu;

    assign clear_valid = remove_dead & ~quiet_dead;
    assign clear_flow  = {dead_onu, 2'b00};

    assign full = valid[7];

    // ----------------------------------------------------------------------
    // Sorted insert
    // ----------------------------------------------------------------------

    logic [14:0] limit;
    logic [7:0]  not_later;
    logic [7:0]  same_onu;
    logic [7:0]  closed_onu;
    logic        copy_fits;
    logic        handover;
    logic        copy;
    logic        copy_now;
    logic        copy_killed;
    logic        put_new;
    logic [8:0]  stay;

    // The edge cycle compares every entry with the edge instead
    assign limit = apply ? edge_low : put_end;

    for (genvar i = 0; i < 8; i++) begin : g_compare
        logic [14:0] step;

        assign step         = limit - slot_end[i];
        assign not_later[i] = ~step[14];
        assign same_onu[i]   = valid[i] & ~dead[i] & (slot_onu[i] == put_onu);
        assign closed_onu[i] = valid[i] & dead[i] & ~retire[i] & (slot_onu[i] == put_onu);

        // Dead entries are placed by their end too, because a retired one
        // can sit above live ones and the shift needs every staying entry
        // below every moving one
        assign stay[i] = ~put_new | (valid[i] & not_later[i]);
    end

    // Copy with the earlier end when every live entry of the ONU ends later
    assign copy_fits   = (same_onu != 8'd0) & ((same_onu & not_later) == 8'd0);
    assign handover    = refused & (same_onu == 8'd0) & (closed_onu != 8'd0);
    assign copy        = ((refused | renew) & copy_fits) | handover;
    assign copy_now    = renew & copy_fits;
    assign copy_killed = take & (head_onu == put_onu);
    assign put_new     = put | copy;

    assign stay[8] = ~put_new;

    // Word slot for the new entry
    logic [7:0] free_pick;
    logic [2:0] free_pointer;

    dsch_boundary_pick #(.WIDTH(8)) u_free (
        .request (~busy),
        .grant   (free_pick),
        .any     ()
    );

    always_comb begin
        free_pointer = '0;
        for (int i = 0; i < 8; i++) begin
            free_pointer = free_pointer | ({3{free_pick[i]}} & 3'(i));
        end
    end

    // ----------------------------------------------------------------------
    // Entry flags after the edge or a counter load
    // ----------------------------------------------------------------------

    logic [8:0]  now_valid;
    logic [8:0]  now_shown;
    logic [8:0]  now_dead;
    logic [8:0]  now_checked;
    logic [8:0]  now_retire;
    logic [8:0]  now_reshown;
    logic [8:0]  now_closing;
    logic [2:0]  now_pointer [9];
    logic [7:0]  now_onu     [9];
    logic [14:0] now_end     [9];

    for (genvar i = 0; i < 8; i++) begin : g_now
        logic silenced;
        logic set_hit;
        logic clear_hit;
        logic stays_open;

        // Eligibility changes of this ONU, a set winning over a clear
        assign set_hit    = set_valid & (set_onu == slot_onu[i]);
        assign clear_hit  = (clear0_valid & (clear0_onu == slot_onu[i])) |
                            (clear1_valid & (clear1_onu == slot_onu[i]));
        assign stays_open = set_hit | (~clear_hit & ~closing[i]);
        assign keep[i]    = reshown[i] & stays_open;

        // Copy of a taken flow, or an entry retired at the edge or at once
        assign silenced = valid[i] & ((take & ~shown[i] & (slot_onu[i] == head_onu)) |
                                      (retire[i] & (apply | flush)) |
                                      (copy_now & same_onu[i]));

        assign now_valid[i]   = valid[i];
        assign now_shown[i]   = ~flush & (shown[i] | apply | revive[i]);
        assign now_dead[i]    = (dead[i] & ~revive[i]) | silenced |
                                (valid[i] & (flush | (apply & not_later[i] & ~keep[i])));
        // A silenced entry needs no lookup
        assign now_checked[i] = ~revive[i] & (silenced | (~apply & ~flush & (checked[i] | (check & check_pick[i]))));
        assign now_retire[i]  = retire[i] | silenced | (copy & same_onu[i]) | (handover & closed_onu[i]);
        assign now_reshown[i] = reshown[i] | revive[i];
        assign now_closing[i] = ~apply & ~set_hit & (clear_hit | closing[i]);
        assign now_pointer[i] = pointer[i];
        assign now_onu[i]     = slot_onu[i];
        assign now_end[i]     = slot_end[i];
    end

    assign now_valid[8]   = 1'b0;
    assign now_shown[8]   = 1'b0;
    assign now_dead[8]    = 1'b0;
    assign now_checked[8] = 1'b0;
    assign now_retire[8]  = 1'b0;
    assign now_reshown[8] = 1'b0;
    assign now_closing[8] = 1'b0;
    assign now_pointer[8] = '0;
    assign now_onu[8]     = '0;
    assign now_end[8]     = '0;

    // ----------------------------------------------------------------------
    // Slot update: hold, from above, from below or the new entry
    // ----------------------------------------------------------------------

    for (genvar i = 0; i < 8; i++) begin : g_slot
        logic        below_removed;
        logic        below_stays;
        logic        below_valid;
        logic        below_shown;
        logic        below_dead;
        logic        below_checked;
        logic        below_retire;
        logic        below_reshown;
        logic        below_closing;
        logic [2:0]  below_pointer;
        logic [7:0]  below_onu;
        logic [14:0] below_end;
        logic        from_above;
        logic        from_below;
        logic        from_put;

        if (i == 0) begin : g_first
            assign below_removed = 1'b0;
            assign below_stays   = 1'b1;
            assign below_valid   = 1'b0;
            assign below_shown   = 1'b0;
            assign below_dead    = 1'b0;
            assign below_checked = 1'b0;
            assign below_retire  = 1'b0;
            assign below_reshown = 1'b0;
            assign below_closing = 1'b0;
            assign below_pointer = '0;
            assign below_onu     = '0;
            assign below_end     = '0;
        end else begin : g_rest
            assign below_removed = removed_below[i-1];
            assign below_stays   = stay[i-1];
            assign below_valid   = now_valid[i-1];
            assign below_shown   = now_shown[i-1];
            assign below_dead    = now_dead[i-1];
            assign below_checked = now_checked[i-1];
            assign below_retire  = now_retire[i-1];
            assign below_reshown = now_reshown[i-1];
            assign below_closing = now_closing[i-1];
            assign below_pointer = now_pointer[i-1];
            assign below_onu     = now_onu[i-1];
            assign below_end     = now_end[i-1];
        end

        assign from_above = removed_below[i] & stay[i+1];
        assign from_below = ~below_removed & ~below_stays;
        assign from_put   = put_new & ((removed_below[i] & stay[i] & ~stay[i+1]) |
                                       (~stay[i] & below_stays & ~below_removed));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid[i]    <= 1'b0;
                shown[i]    <= 1'b0;
                dead[i]     <= 1'b0;
                checked[i]  <= 1'b0;
                retire[i]   <= 1'b0;
                reshown[i]  <= 1'b0;
                closing[i]  <= 1'b0;
                pointer[i]  <= '0;
                slot_onu[i] <= '0;
                slot_end[i] <= '0;
            end else if (from_put) begin
                valid[i]    <= 1'b1;
                shown[i]    <= copy_now;
                dead[i]     <= copy & copy_killed;
                checked[i]  <= copy & copy_killed;
                retire[i]   <= copy & copy_killed;
                reshown[i]  <= 1'b0;
                closing[i]  <= 1'b1;
                pointer[i]  <= free_pointer;
                slot_onu[i] <= put_onu;
                slot_end[i] <= put_end;
            end else if (from_above) begin
                valid[i]    <= now_valid[i+1];
                shown[i]    <= now_shown[i+1];
                dead[i]     <= now_dead[i+1];
                checked[i]  <= now_checked[i+1];
                retire[i]   <= now_retire[i+1];
                reshown[i]  <= now_reshown[i+1];
                closing[i]  <= now_closing[i+1];
                pointer[i]  <= now_pointer[i+1];
                slot_onu[i] <= now_onu[i+1];
                slot_end[i] <= now_end[i+1];
            end else if (from_below) begin
                valid[i]    <= below_valid;
                shown[i]    <= below_shown;
                dead[i]     <= below_dead;
                checked[i]  <= below_checked;
                retire[i]   <= below_retire;
                reshown[i]  <= below_reshown;
                closing[i]  <= below_closing;
                pointer[i]  <= below_pointer;
                slot_onu[i] <= below_onu;
                slot_end[i] <= below_end;
            end else begin
                valid[i]    <= now_valid[i];
                shown[i]    <= now_shown[i];
                dead[i]     <= now_dead[i];
                checked[i]  <= now_checked[i];
                retire[i]   <= now_retire[i];
                reshown[i]  <= now_reshown[i];
                closing[i]  <= now_closing[i];
                pointer[i]  <= now_pointer[i];
                slot_onu[i] <= now_onu[i];
                slot_end[i] <= now_end[i];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Words
    // ----------------------------------------------------------------------

    logic [7:0] word_write;
    logic [7:0] word_free;

    for (genvar i = 0; i < 8; i++) begin : g_word
        logic word_clock;

        assign word_write[i] = put_new & free_pick[i];
        assign word_free[i]  = (remove != 8'd0) & (remove_pointer == 3'(i));

        dsch_clock_gate u_gate (
            .clk         (clk),
            .enable      (word_write[i] | ~rst_n),
            .test_enable (scan_en),
            .gclk        (word_clock)
        );

        logic [63:0] word_q;

        always_ff @(posedge word_clock) begin
            if (!rst_n) begin
                word_q <= '0;
            end else begin
                word_q <= put_word;
            end
        end

        assign word[i] = word_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= '0;
        end else begin
            busy <= (busy | word_write) & ~word_free;
        end
    end

endmodule
