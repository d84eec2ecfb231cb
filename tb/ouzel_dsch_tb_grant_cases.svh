// ==========================================================================
// ouzel_dsch_tb_grant_cases.svh    Directed cases of the grant stage
// ==========================================================================

    // ----------------------------------------------------------------------
    // Port and grant log queries
    // ----------------------------------------------------------------------

    localparam int IDLE_LIMIT   = 96;
    localparam int QUEUED_SINCE = 24;

    // Windows expect 4,096 bytes a tick, far more than these cases grant, so
    // that early window release never closes one before its end
    localparam int WIDE_CPB     = 16'h0010;

    // Open for a cycle after the bound of its opening edge
    function automatic bit onu_open_settled(int onu, longint at);
        foreach (model.windows[i]) begin
            dsch_window w;
            w = model.windows[i];
            if (w.onu == onu && w.state == WIN_OPEN && at >= w.open_hi + BOUND_CYCLES && at < w.close_lo)
                return 1;
        end
        return 0;
    endfunction

    // ONUs of the fronthaul grants offered in a span, in order, among those asked for
    task automatic fronthaul_span(longint first, longint last, int onus [$], output int granted [$]);
        granted.delete();
        foreach (model.grant_log[i]) begin
            grant_t entry;
            entry = model.grant_log[i];
            if (entry.cycle < first || entry.cycle > last || entry.dropped || (entry.flow & 3) != 0)
                continue;
            foreach (onus[j]) begin
                if (onus[j] == entry.flow >> 2)
                    granted.push_back(entry.flow >> 2);
            end
        end
    endtask

    function automatic int count_of(int values [$], int value);
        int count;
        count = 0;
        foreach (values[i])
            if (values[i] == value)
                count++;
        return count;
    endfunction

    // ONUs with their counts of grants in a row, such as 106x20 18x4
    function automatic string runs_text(int values [$]);
        string text;
        int    count;
        text  = "";
        count = 0;
        foreach (values[i]) begin
            count++;
            if (i == values.size() - 1 || values[i + 1] != values[i]) begin
                text  = {text, $sformatf("%0dx%0d ", values[i], count)};
                count = 0;
            end
        end
        return (text == "") ? "none" : text.substr(0, text.len() - 2);
    endfunction

    // Windows for the flows left over, closed again before the next round
    task automatic drain_round(string what);
        int finish;
        finish = ftc_now() + 4 + 24;
        drain_fronthaul(4, 24);
        drain(20000, what);
        wait_tick(finish + 1);
    endtask

    // A free port must not stay idle while an open ONU has a queued fronthaul
    // descriptor. Descriptors are counted once they have been queued for a
    // while, so the intake's own latency does not count as idle time. A
    // stretch over the limit is reported once, with its full length.
    task automatic watch_free_port(longint first, longint last, int onus [$], string what);
        longint idle_from;
        string  waiting;
        string  seen;

        idle_from = -1;
        seen      = "";
        wait_until(first);
        while (cycle < last) begin
            waiting = "";
            foreach (onus[i]) begin
                if (onu_open_settled(onus[i], cycle) && model.flow_waiting(flow_of(onus[i], 0), cycle, QUEUED_SINCE))
                    waiting = {waiting, $sformatf(" %0d", onus[i])};
            end
            if (waiting == "" || gnt_valid === 1'b1 || gnt_ready !== 1'b1) begin
                if (idle_from >= 0 && cycle - idle_from >= IDLE_LIMIT)
                    break;
                idle_from = -1;
            end else begin
                if (idle_from < 0)
                    idle_from = cycle;
                if (cycle - idle_from == IDLE_LIMIT)
                    seen = waiting;
            end
            @(negedge clk);
        end
        if (idle_from >= 0 && cycle - idle_from >= IDLE_LIMIT)
            fail($sformatf("%s: no grant offered for %0d cycles, %0d to %0d, with the grant port free while open ONUs%s held queued fronthaul descriptors (limit %0d)",
                           what, cycle - idle_from, idle_from, cycle - 1, seen, IDLE_LIMIT));
    endtask

    // ----------------------------------------------------------------------
    // circular_wait: a closed fronthaul root that ends before the opening
    // buffer's head, with the lane taken by a later open flow
    // ----------------------------------------------------------------------

    localparam int CIRCLE_HOLD       = 106;
    localparam int CIRCLE_LANE       = 90;
    localparam int CIRCLE_OPENING    = 18;
    localparam int CIRCLE_CLOSING    = 26;
    localparam int CIRCLE_BACKLOG    = 16;
    localparam int CIRCLE_QUEUED     = 4;

    // Window ticks from the round's base, with the ends in the order
    // closing, holding, opening, lane
    localparam int CIRCLE_CLOSE_END  = 12;
    localparam int CIRCLE_HOLD_END   = 32;
    localparam int CIRCLE_OPEN_START = 8;
    localparam int CIRCLE_OPEN_END   = 40;
    localparam int CIRCLE_LANE_END   = 48;

    // Cycles from the closing edge: the offer of the closing ONU's
    // descriptor, and the end of the holding flow's top-up
    localparam int CIRCLE_ARRIVAL_LOW  = -16;
    localparam int CIRCLE_ARRIVAL_HIGH = -2;
    localparam int CIRCLE_TOPUP_ENDS [2] = '{-30, -22};

    task automatic test_circular_wait();
        power_up();
        configure_windows(WIDE_CPB, 0, 0);
        foreach (CIRCLE_TOPUP_ENDS[i])
            for (int arrival = CIRCLE_ARRIVAL_LOW; arrival <= CIRCLE_ARRIVAL_HIGH; arrival++)
                circular_wait_round(arrival, CIRCLE_TOPUP_ENDS[i]);
        check_counters("circular_wait");
        check_status("circular_wait");
    endtask

    task automatic circular_wait_round(int arrival, int topup_end);
        int     base;
        string  what;
        longint opening_edge;
        longint opening_close;
        longint closing_edge;
        longint opening_handles [$];
        longint offered;
        int     outcome;
        int     watched [$];
        int     ordered [$];
        int     granted [$];
        int     expected [$];
        bit     lane_sent;

        what = $sformatf("circular_wait arrival %0d top-up %0d", arrival, topup_end);

        // Ends on whole key units of four ticks, so the keys are distinct
        base = (ftc_now() + 12) & ~3;
        send_window(CIRCLE_CLOSING, base, base + CIRCLE_CLOSE_END, 0);
        send_window(CIRCLE_HOLD, base, base + CIRCLE_HOLD_END, 0);
        send_window(CIRCLE_LANE, base, base + CIRCLE_LANE_END, 0);
        send_window(CIRCLE_OPENING, base + CIRCLE_OPEN_START, base + CIRCLE_OPEN_END, 1);
        wait_messages(1000);
        opening_edge  = crossing(base + CIRCLE_OPEN_START);
        opening_close = crossing(base + CIRCLE_OPEN_END);
        closing_edge  = crossing(base + CIRCLE_CLOSE_END);

        // Opening flow queued while its ONU is closed
        for (int n = 0; n < CIRCLE_QUEUED; n++)
            opening_handles.push_back(send_desc(flow_of(CIRCLE_OPENING, 0), 128));
        wait_descriptors(500);

        watched = '{CIRCLE_HOLD, CIRCLE_LANE, CIRCLE_OPENING, CIRCLE_CLOSING};
        fork
            begin
                // The holding flow is granted in a row while the lane
                // fetches the later flow behind it
                lane_sent = 0;
                while (cycle < closing_edge + topup_end) begin
                    if (!lane_sent && cycle >= crossing(base + 2)) begin
                        for (int n = 0; n < CIRCLE_QUEUED; n++)
                            void'(send_desc(flow_of(CIRCLE_LANE, 0), 128));
                        lane_sent = 1;
                    end
                    if (backlog(flow_of(CIRCLE_HOLD, 0)) < CIRCLE_BACKLOG && u_desc_source.depth() == 0)
                        void'(send_desc(flow_of(CIRCLE_HOLD, 0), 128));
                    @(negedge clk);
                end

                // First descriptor of the closing ONU's empty queue. Its
                // INSERT can take the closing end and issue after the edge.
                wait_until(closing_edge + arrival);
                void'(send_desc(flow_of(CIRCLE_CLOSING, 0), 128));
            end
            watch_free_port(crossing(base) + QUEUED_SINCE, crossing(base + CIRCLE_LANE_END), watched, what);
        join
        wait_tick(base + CIRCLE_LANE_END + 1);

        // Opening flow served in its own window
        foreach (opening_handles[i]) begin
            outcome = model.outcome_of(opening_handles[i], offered);
            if (outcome != 1 || offered < opening_edge || offered > opening_close + BOUND_CYCLES) begin
                if (outcome != 1)
                    fail($sformatf("%s: descriptor %0d of ONU %0d not granted in its window of cycles %0d to %0d",
                                   what, opening_handles[i], CIRCLE_OPENING, opening_edge, opening_close));
                else
                    fail($sformatf("%s: descriptor %0d of ONU %0d offered in cycle %0d, outside its window of cycles %0d to %0d",
                                   what, opening_handles[i], CIRCLE_OPENING, offered, opening_edge, opening_close));
                break;
            end
        end

        // Holding, opening and lane flows in end order
        ordered = '{CIRCLE_HOLD, CIRCLE_OPENING, CIRCLE_LANE};
        fronthaul_span(crossing(base), crossing(base + CIRCLE_LANE_END) + BOUND_CYCLES, ordered, granted);
        expected.delete();
        repeat (count_of(granted, CIRCLE_HOLD))
            expected.push_back(CIRCLE_HOLD);
        repeat (CIRCLE_QUEUED)
            expected.push_back(CIRCLE_OPENING);
        repeat (CIRCLE_QUEUED)
            expected.push_back(CIRCLE_LANE);
        if (granted != expected)
            fail($sformatf("%s: fronthaul grants of cycles %0d to %0d go to ONUs %s, expected the end order %s",
                           what, crossing(base), crossing(base + CIRCLE_LANE_END), runs_text(granted), runs_text(expected)));

        drain_round(what);
    endtask

    // ----------------------------------------------------------------------
    // closed_hold: a flow granted in a row until its window closes, and
    // its ONU's next window opening beside one that ends first
    // ----------------------------------------------------------------------

    localparam int HOLD_ONU      = 10;
    localparam int HOLD_RIVAL    = 140;
    localparam int HOLD_RESIDENT = 141;
    localparam int HOLD_QUEUED   = 40;
    localparam int HOLD_RIVAL_N  = 3;
    localparam int HOLD_FIRST    = 2;
    localparam int HOLD_SECOND   = 12;
    localparam int HOLD_RIVAL_W  = 8;
    localparam int HOLD_GAP_LOW  = 1;
    localparam int HOLD_GAP_HIGH = 12;

    // Each gap without other traffic, then with one residential grant in
    // the gap, which takes the holding register from ONU 10
    task automatic test_closed_hold();
        power_up();
        configure_windows(WIDE_CPB, 0, 0);
        shape_open(HOLD_RESIDENT, HOLD_RESIDENT);
        for (int residential = 0; residential < 2; residential++)
            for (int gap = HOLD_GAP_LOW; gap <= HOLD_GAP_HIGH; gap++)
                closed_hold_round(gap, residential);
        check_counters("closed_hold");
        check_status("closed_hold");
    endtask

    task automatic closed_hold_round(int gap, bit residential);
        int     base;
        int     reopen;
        string  what;
        longint edge_cycle;
        longint span_end;
        longint first_offer;
        longint rival_offer;
        int     watched [$];
        int     granted [$];
        int     expected [$];

        what = $sformatf("closed_hold gap %0d", gap);
        if (residential)
            what = {what, " with residential work"};

        // W1 of ONU 10, then W2 and the rival's shorter window at one edge
        base   = ftc_now() + 12;
        reopen = base + HOLD_FIRST + gap;
        send_window(HOLD_ONU, base, base + HOLD_FIRST, 0);
        send_window(HOLD_ONU, reopen, reopen + HOLD_SECOND, 0);
        send_window(HOLD_RIVAL, reopen, reopen + HOLD_RIVAL_W, 1);
        wait_messages(1000);
        for (int n = 0; n < HOLD_QUEUED; n++)
            void'(send_desc(flow_of(HOLD_ONU, 0), 128));
        for (int n = 0; n < HOLD_RIVAL_N; n++)
            void'(send_desc(flow_of(HOLD_RIVAL, 0), 128));
        wait_descriptors(500);

        // Residential descriptor due as soon as W1 closes
        if (residential) begin
            wait_until(crossing(base + HOLD_FIRST) - TICK_CYCLES);
            void'(send_desc(flow_of(HOLD_RESIDENT, 1), 64));
        end

        edge_cycle = crossing(reopen);
        span_end   = crossing(reopen + HOLD_SECOND) + BOUND_CYCLES;
        wait_tick(reopen + HOLD_SECOND + 2);

        if (model.grants_of(flow_of(HOLD_ONU, 0), crossing(base), crossing(base + HOLD_FIRST) + BOUND_CYCLES) == 0)
            fail($sformatf("%s: ONU %0d took no grant in its first window", what, HOLD_ONU));

        // No window was open before the edge, so the rival's earlier end goes first
        watched = '{HOLD_ONU, HOLD_RIVAL};
        fronthaul_span(edge_cycle, span_end, watched, granted);
        first_offer = model.first_grant_of(flow_of(HOLD_ONU, 0), edge_cycle);
        rival_offer = model.first_grant_of(flow_of(HOLD_RIVAL, 0), edge_cycle);
        if (rival_offer >= 0 && (first_offer < 0 || rival_offer < first_offer))
            first_offer = rival_offer;
        if (granted.size() == 0 || granted[0] != HOLD_RIVAL)
            fail($sformatf("%s: first grant after the opening edge in cycle %0d, offered in its cycle %0d, went to ONU %0d, expected ONU %0d whose window ends first (tick %0d, ONU %0d at %0d)",
                           what, edge_cycle, first_offer - edge_cycle, (granted.size() > 0) ? granted[0] : -1,
                           HOLD_RIVAL, reopen + HOLD_RIVAL_W, HOLD_ONU, reopen + HOLD_SECOND));

        // Every grant in end order
        expected.delete();
        repeat (HOLD_RIVAL_N)
            expected.push_back(HOLD_RIVAL);
        repeat (count_of(granted, HOLD_ONU))
            expected.push_back(HOLD_ONU);
        if (granted != expected)
            fail($sformatf("%s: fronthaul grants of cycles %0d to %0d go to ONUs %s, expected the end order %s",
                           what, edge_cycle, span_end, runs_text(granted), runs_text(expected)));

        drain_round(what);
    endtask
