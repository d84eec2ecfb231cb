// ==========================================================================
// ouzel_dsch_tb_port_cases.svh    Grant port turns at held and closing edges
// ==========================================================================

    // ----------------------------------------------------------------------
    // Grant port transfers
    // ----------------------------------------------------------------------

    grant_t port_transfers [$];
    bit     port_logging = 0;

    always @(posedge clk) begin
        if (port_logging && gnt_transfer) begin
            grant_t entry;
            entry.cycle   = cycle;
            entry.flow    = int'(gnt_data[63:54]);
            entry.handle  = longint'(gnt_data[38:0]);
            entry.length  = int'(gnt_data[53:40]);
            entry.dropped = gnt_data[39];
            port_transfers.push_back(entry);
        end
    end

    function automatic longint transfer_cycle_of(longint handle);
        foreach (port_transfers[i]) begin
            if (port_transfers[i].handle == handle)
                return port_transfers[i].cycle;
        end
        return -1;
    endfunction

    // Grant offered last to a flow up to a cycle
    function automatic longint last_grant_of(int flow, longint latest);
        longint last;
        last = -1;
        foreach (model.grant_log[i]) begin
            if (model.grant_log[i].flow == flow && !model.grant_log[i].dropped
                    && model.grant_log[i].cycle <= latest)
                last = model.grant_log[i].cycle;
        end
        return last;
    endfunction

    function automatic int port_flow_of(longint handle);
        foreach (model.grant_log[i]) begin
            if (model.grant_log[i].handle == handle)
                return model.grant_log[i].flow;
        end
        return -1;
    endfunction

    // The handle that waits at the port, which must be a grant or a drop of a flow
    task automatic expect_held(int flow, bit dropped, string what, output longint handle);
        longint offered;
        int     outcome;
        handle  = model.offered_handle;
        outcome = (handle < 0) ? 0 : model.outcome_of(handle, offered);
        if (outcome != (dropped ? 2 : 1) || port_flow_of(handle) != flow) begin
            fail($sformatf("%s: the port holds handle %0d, not a %s of flow %0d", what, handle,
                           dropped ? "drop" : "grant", flow));
            handle = -1;
        end
    endtask

    // Windows for the descriptors left over, which close before the next round starts
    task automatic drain_case(string what);
        int finish;
        finish = ftc_now() + 8 + 12;
        drain_fronthaul(8, 12);
        drain(4000, what);
        wait_tick(finish + 1);
    endtask

    // ----------------------------------------------------------------------
    // drop_turn: a held drop and an opening grant take the port in turn
    // ----------------------------------------------------------------------

    localparam int TURN_ONU    = 60;
    localparam int TURN_QUEUED = 4;
    localparam int TURN_DROPS  = 40;

    task automatic test_drop_turn();
        int     base;
        int     granted;
        longint edge_cycle;
        longint held;
        longint released;
        longint first_grant;
        longint previous_drop;
        bit     previous_was_drop;
        string  what;

        power_up();
        configure_windows(16'h0010, 0, 0);
        reg_write(REG_LIMIT0 + 12'h4, 32'd0);
        port_transfers.delete();
        port_logging = 1;

        for (int d = 2; d <= 30; d++) begin
            what = $sformatf("drop_turn, port released in cycle %0d", d);
            base = ftc_now() + 12;
            send_window(TURN_ONU, base + 8, base + 16, 1);
            wait_messages(500);
            for (int n = 0; n < TURN_QUEUED; n++)
                void'(send_desc(flow_of(TURN_ONU, 0), 128));
            edge_cycle = crossing(base + 8);

            // Class 1 comes back dropped. The port is held from cycle -3 with a drop in it.
            wait_until(edge_cycle - 4 * TICK_CYCLES);
            for (int n = 0; n < TURN_DROPS; n++)
                void'(send_desc(flow_of(TURN_ONU, 1), 64));
            wait_until(edge_cycle - 4);
            u_gnt_sink.mode = MODE_STALL;
            wait_until(edge_cycle + d - 1);
            expect_held(flow_of(TURN_ONU, 1), 1, what, held);
            u_gnt_sink.mode = MODE_READY;
            wait_tick(base + 18);

            // First opening grant two cycles after the held transfer
            released    = transfer_cycle_of(held);
            first_grant = model.first_grant_of(flow_of(TURN_ONU, 0), edge_cycle);
            if (held >= 0 && (first_grant < 0 || first_grant != released + 2))
                fail($sformatf("%s: ONU %0d first granted in cycle %0d of its opening edge, %0d cycles after the held drop's transfer in cycle %0d, where the first opening grant follows a held transfer by two cycles",
                               what, TURN_ONU, first_grant - edge_cycle, first_grant - released,
                               released - edge_cycle));

            // No drop follows a drop while the ONU's grants wait
            granted           = 0;
            previous_was_drop = 0;
            previous_drop     = -1;
            foreach (model.grant_log[i]) begin
                grant_t entry;
                entry = model.grant_log[i];
                if (held < 0 || entry.cycle <= released || granted >= TURN_QUEUED)
                    continue;
                if (entry.dropped && previous_was_drop) begin
                    fail($sformatf("%s: drops offered in cycles %0d and %0d in a row while %0d grants of ONU %0d waited, where a waiting grant and drop take the port in turn",
                                   what, previous_drop - edge_cycle, entry.cycle - edge_cycle,
                                   TURN_QUEUED - granted, TURN_ONU));
                    break;
                end
                previous_was_drop = entry.dropped;
                if (entry.dropped)
                    previous_drop = entry.cycle;
                else if (entry.flow == flow_of(TURN_ONU, 0))
                    granted++;
            end
            drain(4000, what);
        end

        port_logging = 0;
        reg_write(REG_LIMIT0 + 12'h4, 32'h800);
        check_counters("drop_turn");
        check_status("drop_turn");
    endtask

    // ----------------------------------------------------------------------
    // held_edge: a grant held over a back-to-back edge of another ONU
    // ----------------------------------------------------------------------

    localparam int HELD_SHORT = 70;
    localparam int HELD_LONG  = 71;

    task automatic test_held_edge();
        int     base;
        int     start;
        longint opening;
        longint edge_cycle;
        longint held;
        longint released;
        longint first_grant;
        longint limit;
        string  what;

        power_up();
        configure_windows(16'h0010, 0, 0);
        port_transfers.delete();
        port_logging = 1;

        // ONU 70 opens with ONU 71 and ends first. ONU 71 has two windows back to back.
        // Releases in cycles 16, 17, 32 and 33 fall in cycle 0 or 1 of a later edge,
        // at which no window opens or closes.
        for (int d = 0; d <= 40; d++) begin
            what  = $sformatf("held_edge, port released in cycle %0d", d);
            base  = ftc_now() + 12;
            start = base + 6;
            send_window(HELD_SHORT, start, start + 2, 0);
            send_window(HELD_LONG, start, start + 6, 0);
            send_window(HELD_LONG, start + 6, start + 12, 1);
            wait_messages(500);
            for (int n = 0; n < 8; n++)
                void'(send_desc(flow_of(HELD_LONG, 0), 128));
            for (int n = 0; n < 2; n++)
                void'(send_desc(flow_of(HELD_SHORT, 0), 128));
            wait_descriptors(200);
            opening    = crossing(start);
            edge_cycle = crossing(start + 6);

            // The port is held from cycle 2 of the opening edge, with ONU 70's grant in it
            wait_until(opening + 1);
            u_gnt_sink.mode = MODE_STALL;
            wait_until(edge_cycle + d - 1);
            expect_held(flow_of(HELD_SHORT, 0), 0, what, held);
            u_gnt_sink.mode = MODE_READY;
            wait_tick(start + 14);

            // By cycle 4 of the edge, and two cycles after a later transfer
            released    = transfer_cycle_of(held);
            first_grant = model.first_grant_of(flow_of(HELD_LONG, 0), opening);
            limit       = released + 2;
            if (limit < edge_cycle + BOUND_CYCLES)
                limit = edge_cycle + BOUND_CYCLES;
            if (held >= 0 && (first_grant < 0 || first_grant > limit))
                fail($sformatf("%s: ONU %0d first granted in cycle %0d of the edge of its second window, ONU %0d's held grant taken in cycle %0d, where the bound is cycle %0d",
                               what, HELD_LONG, first_grant - edge_cycle, HELD_SHORT,
                               released - edge_cycle, limit - edge_cycle));
            drain_case(what);
        end

        port_logging = 0;
        check_counters("held_edge");
        check_status("held_edge");
    endtask

    // ----------------------------------------------------------------------
    // row_edge: a window opens where a flow granted in a row loses its own
    // ----------------------------------------------------------------------

    localparam int ROW_ONU    = 80;
    localparam int ROW_NEXT   = 81;
    localparam int ROW_QUEUED = 40;

    // Three window lengths and sixteen arrival cycles place the three-cycle
    // grants of ONU 80 at each of 48 offsets against its closing edge
    task automatic test_row_edge();
        int     base;
        int     start;
        longint opening;
        longint edge_cycle;
        longint last_row;
        longint first_next;
        string  what;

        power_up();
        configure_windows(16'h0010, 0, 0);

        for (int length = 2; length <= 4; length++) begin
            for (int phase = 0; phase < 16; phase++) begin
                what  = $sformatf("row_edge, window of %0d ticks, arrivals from cycle %0d", length, phase);
                base  = ftc_now() + 12;
                start = base + 6;
                send_window(ROW_ONU, start, start + length, 0);
                send_window(ROW_NEXT, start + length, start + length + 8, 1);
                wait_messages(500);
                for (int n = 0; n < 4; n++)
                    void'(send_desc(flow_of(ROW_NEXT, 0), 128));
                opening    = crossing(start);
                edge_cycle = crossing(start + length);

                wait_until(opening + phase);
                for (int n = 0; n < ROW_QUEUED; n++)
                    void'(send_desc(flow_of(ROW_ONU, 0), 128));
                wait_until(edge_cycle + 3 * TICK_CYCLES);

                last_row   = last_grant_of(flow_of(ROW_ONU, 0), edge_cycle + BOUND_CYCLES);
                first_next = model.first_grant_of(flow_of(ROW_NEXT, 0), edge_cycle);
                if (first_next < 0 || first_next > edge_cycle + BOUND_CYCLES)
                    fail($sformatf("%s: ONU %0d first granted in cycle %0d of its opening edge, after ONU %0d's last grant in cycle %0d, where the bound is cycle %0d",
                                   what, ROW_NEXT, first_next - edge_cycle, ROW_ONU, last_row - edge_cycle,
                                   BOUND_CYCLES));

                // The last grant in a row under the windows before the edge is offered in cycle 0, 1 or 2
                if (last_row < edge_cycle)
                    fail($sformatf("%s: ONU %0d last granted in cycle %0d of its closing edge, not in a row up to the edge",
                                   what, ROW_ONU, last_row - edge_cycle));
                wait_tick(start + length + 10);
                drain_case(what);
            end
        end

        check_counters("row_edge");
        check_status("row_edge");
    endtask

    // ----------------------------------------------------------------------
    // closed_claim: an ONU claimed again while its closed entry waits
    // ----------------------------------------------------------------------

    localparam int CLAIM_ONU     = 210;
    localparam int CLAIM_REVIVED = 200;
    localparam int CLAIM_CLOSED  = 204;
    localparam int CLAIM_FILLER  = 220;

    // ONU 210's entry closes behind a held port, and the buffer drops it in
    // a cycle with no take while ONUs 200 to 203 are offered again. Its
    // three windows of the next edge are claimed around that cycle, and
    // exactly one claim may hold the flow. With seven entries ahead of the
    // closed one, claims from place 0 all come before the drop, and the
    // first grant by cycle 4 of the opening needs one of them to take the
    // flow over from the closed entry. The forms with kept set run only in
    // closed_claim. In them ONU 210 also has a window from the closing
    // edge, so that its closed entry is found open again.
    task automatic test_closed_claim(bit every_form);
        power_up();
        configure_windows(16'h0010, 0, 0);
        for (int revived = 2; revived <= 4; revived++)
            for (int closed = 0; closed <= 3; closed += 3)
                for (int position = 0; position <= 5; position++)
                    for (int free_cycle = 0; free_cycle <= 2; free_cycle += 2)
                        closed_claim_round(revived, closed, position, free_cycle, 0);
        if (every_form)
            for (int revived = 2; revived <= 4; revived++)
                for (int closed = 0; closed <= 3; closed += 3)
                    for (int position = 0; position <= 1; position++)
                        for (int free_cycle = 0; free_cycle <= 2; free_cycle += 2)
                            closed_claim_round(revived, closed, position, free_cycle, 1);
        check_counters("closed_claim");
        check_status("closed_claim");
    endtask

    task automatic closed_claim_round(int revived, int closed, int position, int free_cycle, bit kept);
        int    start;
        string what;

        what  = $sformatf("closed_claim, %0d offered again, %0d closed, claims from place %0d, port released in cycle %0d%s",
                          revived, closed, position, free_cycle, kept ? ", ONU kept open" : "");
        start = ftc_now() + 20;

        // One slot in start order
        for (int i = 0; i < revived; i++)
            send_window(CLAIM_REVIVED + i, start, start + 1, 0);
        for (int i = 0; i < closed; i++)
            send_window(CLAIM_CLOSED + i, start, start + 1, 0);
        send_window(CLAIM_ONU, start, start + 1, 0);
        for (int i = 0; i < revived; i++)
            send_window(CLAIM_REVIVED + i, start + 1, start + 6, 0);
        if (kept)
            send_window(CLAIM_ONU, start + 1, start + 3, 0);
        for (int i = 0; i < position; i++)
            send_window(CLAIM_FILLER + i, start + 2, start + 4, 0);
        for (int w = 0; w < 3; w++)
            send_window(CLAIM_ONU, start + 2, start + 4 + w, w == 2);
        wait_messages(500);
        for (int i = 0; i < revived; i++)
            void'(send_desc(flow_of(CLAIM_REVIVED + i, 0), 128));
        for (int i = 0; i < closed; i++)
            void'(send_desc(flow_of(CLAIM_CLOSED + i, 0), 128));
        for (int n = 0; n < 2; n++)
            void'(send_desc(flow_of(CLAIM_ONU, 0), 128));
        wait_descriptors(200);

        // Held from the tick before the first edge to the closing edge
        wait_tick(start - 1);
        u_gnt_sink.mode = MODE_STALL;
        wait_until(crossing(start + 1) + free_cycle);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(start + 8);

        drain_case(what);
    endtask

    // ----------------------------------------------------------------------
    // closed_first: the closed entry of an ONU heads the opening buffer
    // ----------------------------------------------------------------------

    localparam int FIRST_AHEAD = 230;

    // ONUs 230 to 232 open one edge before ONU 210 behind a held port and
    // end later, so ONU 210's entry sits in the first place of the buffer
    // when its window closes untaken. No window of the ONU opens at that
    // edge, so the entry must leave with a clear before the claims of its
    // next windows, which have to be granted from their opening.
    task automatic test_closed_first();
        power_up();
        configure_windows(16'h0010, 0, 0);
        for (int ahead = 1; ahead <= 3; ahead++)
            for (int position = 0; position <= 3; position += 3)
                for (int free_cycle = 0; free_cycle <= 9; free_cycle += 9)
                    closed_first_round(ahead, position, free_cycle);
        check_counters("closed_first");
        check_status("closed_first");
    endtask

    task automatic closed_first_round(int ahead, int position, int free_cycle);
        int    start;
        string what;

        what  = $sformatf("closed_first, %0d open ahead, claims from place %0d, port released in cycle %0d",
                          ahead, position, free_cycle);
        start = ftc_now() + 20;

        for (int i = 0; i < ahead; i++)
            send_window(FIRST_AHEAD + i, start - 1, start + 6, 0);
        send_window(CLAIM_ONU, start, start + 1, 0);
        for (int i = 0; i < position; i++)
            send_window(CLAIM_FILLER + i, start + 2, start + 4, 0);
        for (int w = 0; w < 3; w++)
            send_window(CLAIM_ONU, start + 2, start + 4 + w, w == 2);
        wait_messages(500);
        for (int i = 0; i < ahead; i++)
            void'(send_desc(flow_of(FIRST_AHEAD + i, 0), 128));
        for (int n = 0; n < 2; n++)
            void'(send_desc(flow_of(CLAIM_ONU, 0), 128));
        wait_descriptors(200);

        // Held from the tick before the first edge to the closing edge
        wait_tick(start - 2);
        u_gnt_sink.mode = MODE_STALL;
        wait_until(crossing(start + 1) + free_cycle);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(start + 8);

        drain_case(what);
    endtask

    // ----------------------------------------------------------------------
    // full_buffer: the seventh window of an edge finds the buffer full
    // ----------------------------------------------------------------------

    localparam int FULL_AHEAD   = 170;
    localparam int FULL_OPENING = 180;
    localparam int FULL_ONU     = 190;

    // ONUs 170 to 173 open one edge earlier behind a held port, so that the
    // opening buffer already holds some of them when six fresh windows and
    // then ONU 190's fill it. ONU 190 ends first and goes to the heap by an
    // INSERT at the edge, so it is granted before the six once the port is
    // released.
    task automatic test_full_buffer();
        power_up();
        configure_windows(16'h0010, 0, 0);
        for (int ahead = 2; ahead <= 4; ahead++)
            for (int release_cycle = 8; release_cycle <= 12; release_cycle += 4)
                full_buffer_round(ahead, release_cycle);
        check_counters("full_buffer");
        check_status("full_buffer");
    endtask

    task automatic full_buffer_round(int ahead, int release_cycle);
        int     start;
        string  what;
        longint edge_cycle;
        longint first_offer;
        longint rival_offer;

        what  = $sformatf("full_buffer, %0d open ahead, port released in cycle %0d", ahead, release_cycle);
        start = ftc_now() + 20;

        for (int i = 0; i < ahead; i++)
            send_window(FULL_AHEAD + i, start, start + 16, 0);
        for (int i = 0; i < 6; i++)
            send_window(FULL_OPENING + i, start + 1, start + 9 + 2 * i, 0);
        send_window(FULL_ONU, start + 1, start + 5, 1);
        wait_messages(500);
        for (int i = 0; i < ahead; i++)
            void'(send_desc(flow_of(FULL_AHEAD + i, 0), 128));
        for (int i = 0; i < 6; i++)
            void'(send_desc(flow_of(FULL_OPENING + i, 0), 128));
        for (int n = 0; n < 2; n++)
            void'(send_desc(flow_of(FULL_ONU, 0), 128));
        wait_descriptors(200);

        wait_tick(start - 1);
        u_gnt_sink.mode = MODE_STALL;
        edge_cycle = crossing(start + 1);
        wait_until(edge_cycle + release_cycle);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(start + 18);

        first_offer = model.first_grant_of(flow_of(FULL_ONU, 0), edge_cycle);
        for (int i = 0; i < 6; i++) begin
            rival_offer = model.first_grant_of(flow_of(FULL_OPENING + i, 0), edge_cycle);
            if (first_offer < 0 || (rival_offer >= 0 && rival_offer < first_offer))
                fail($sformatf("%s: ONU %0d granted at %0d cycles from the edge, ONU %0d with the earliest end at %0d",
                               what, FULL_OPENING + i, rival_offer - edge_cycle, FULL_ONU, first_offer - edge_cycle));
        end

        drain_case(what);
    endtask
