// ==========================================================================
// ouzel_dsch_tb_first_after_close_cases.svh    Reopening flow after a run
// ==========================================================================

    // ----------------------------------------------------------------------
    // first_after_close: a flow granted in a row until its window closes,
    // and its next window, which ends first, opening one tick later
    // ----------------------------------------------------------------------

    localparam int AFTER_ONU      = 30;
    localparam int AFTER_RIVALS [2] = '{31, 32};
    localparam int AFTER_QUEUED   = 40;
    localparam int AFTER_RIVAL_N  = 3;
    localparam int AFTER_SECOND   = 6;
    localparam int AFTER_RIVAL_W [2] = '{10, 11};
    localparam int AFTER_PHASES   = 32;

    // Up to two rival windows sort ahead of the reopening one in the slot,
    // so their peeks come first. A stall of gnt_ready moves the three-cycle
    // grants of the first window against its closing edge.
    task automatic test_first_after_close();
        power_up();
        configure_windows(WIDE_CPB, 0, 0);
        for (int ahead = 0; ahead <= 2; ahead++)
            for (int phase = 0; phase < AFTER_PHASES; phase++)
                first_after_close_round(ahead, phase);
        check_counters("first_after_close");
        check_status("first_after_close");
    endtask

    task automatic first_after_close_round(int ahead, int phase);
        int     base;
        int     reopen;
        string  what;
        longint opening;
        longint closing;
        longint edge_cycle;
        longint first_offer;
        longint last_row;
        int     watched [$];
        int     granted [$];

        what = $sformatf("first_after_close, %0d windows ahead, phase %0d", ahead, phase);

        // W1 of one tick, then W2 at the next edge with the rivals' later ends
        base   = ftc_now() + 12;
        reopen = base + 2;
        send_window(AFTER_ONU, base, base + 1, 0);
        for (int i = 0; i < 2; i++) begin
            if (i == ahead)
                send_window(AFTER_ONU, reopen, reopen + AFTER_SECOND, 0);
            send_window(AFTER_RIVALS[i], reopen, reopen + AFTER_RIVAL_W[i], (i == 1) && (ahead != 2));
        end
        if (ahead == 2)
            send_window(AFTER_ONU, reopen, reopen + AFTER_SECOND, 1);
        wait_messages(1000);

        for (int n = 0; n < AFTER_QUEUED; n++)
            void'(send_desc(flow_of(AFTER_ONU, 0), 128));
        foreach (AFTER_RIVALS[i])
            for (int n = 0; n < AFTER_RIVAL_N; n++)
                void'(send_desc(flow_of(AFTER_RIVALS[i], 0), 128));
        wait_descriptors(500);

        opening    = crossing(base);
        closing    = crossing(base + 1);
        edge_cycle = crossing(reopen);

        // Stalls of one to four cycles inside W1
        wait_until(opening + 4 + phase % 8);
        u_gnt_sink.mode = MODE_STALL;
        wait_cycles(1 + phase / 8);
        u_gnt_sink.mode = MODE_READY;
        wait_until(edge_cycle + 3 * TICK_CYCLES);

        last_row = last_grant_of(flow_of(AFTER_ONU, 0), closing + BOUND_CYCLES);
        if (last_row < opening)
            fail($sformatf("%s: ONU %0d took no grant in its first window", what, AFTER_ONU));

        // Backlogged since long before the edge, with the earliest end
        first_offer = model.first_grant_of(flow_of(AFTER_ONU, 0), edge_cycle);
        if (first_offer < 0 || first_offer > edge_cycle + BOUND_CYCLES)
            fail($sformatf("%s: ONU %0d first granted in cycle %0d of its opening edge in cycle %0d, after its last grant in cycle %0d of the closing edge, where the bound is cycle %0d",
                           what, AFTER_ONU, (first_offer < 0) ? -1 : first_offer - edge_cycle, edge_cycle,
                           last_row - closing, BOUND_CYCLES));

        // No window was open before the edge, so the earliest end goes first
        watched = '{AFTER_ONU, AFTER_RIVALS[0], AFTER_RIVALS[1]};
        fronthaul_span(edge_cycle, edge_cycle + 2 * TICK_CYCLES, watched, granted);
        if (granted.size() == 0 || granted[0] != AFTER_ONU)
            fail($sformatf("%s: first grant after the opening edge in cycle %0d went to ONU %0d, expected ONU %0d whose window ends first (tick %0d)",
                           what, edge_cycle, (granted.size() > 0) ? granted[0] : -1, AFTER_ONU, reopen + AFTER_SECOND));

        wait_tick(reopen + AFTER_RIVAL_W[1] + 1);
        drain_case(what);
    endtask
