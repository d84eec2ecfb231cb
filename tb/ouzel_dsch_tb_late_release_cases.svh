// ==========================================================================
// ouzel_dsch_tb_late_release_cases.svh    Backlogged window after late releases
// ==========================================================================

    // ----------------------------------------------------------------------
    // late_release: W3 of a backlogged ONU after W1, W2 and a rival release
    // ----------------------------------------------------------------------

    localparam int LATE_ONU          = 30;
    localparam int LATE_RIVAL_ONU    = 140;
    localparam int LATE_BACKLOG      = 80;
    localparam int LATE_LENGTH       = 100;
    localparam int LATE_RIVAL_N      = 10;
    localparam int LATE_RIVAL_LENGTH = 40;
    localparam int LATE_RIVAL_FIRST  = -7;
    localparam int LATE_W3_BYTES     = 445;
    localparam int LATE_SERVE        = 96;

    // At the reset CPB with GUARD 8 the slot gives ONU 140 [s-2, s+8), and
    // ONU 30 W1 [s, s+9), W2 [s+1, s+10) and W3 [s+3, s+15). W1 and W2 take
    // 112 bytes each, so ONU 30's first grants release them at the next
    // edges. With s mod 4 at 0 or 1, ONU 140's end and those of W1 and W2
    // fall in one key unit.
    task automatic late_release_low(longint at);
        wait_until(at - 1);
        u_gnt_sink.mode = MODE_STALL;
        @(negedge clk);
        u_gnt_sink.mode = MODE_READY;
    endtask

    function automatic string late_release_at(longint at, longint edge_cycle);
        if (at < 0)
            return "no cycle";
        return $sformatf("cycle %0d", at - edge_cycle);
    endfunction

    task automatic late_release_form(int tick, int message_lead, int offer_step, int lows [$],
                                     int rival_first = LATE_RIVAL_FIRST, string label = "");
        string  what;
        int     flow;
        int     rival_flow;
        int     needed;
        int     counted;
        int     finish;
        longint edge_cycle;
        longint third_cycle;
        longint end_cycle;
        longint first_at;
        longint rival_at;
        longint due_from;
        bit     missed;

        what       = $sformatf("late_release%s, s = %0d", label, tick);
        flow       = flow_of(LATE_ONU, 0);
        rival_flow = flow_of(LATE_RIVAL_ONU, 0);
        power_up();
        note(what);

        // Backlog taken ahead of the slot, during the register writes
        for (int n = 0; n < LATE_BACKLOG; n++)
            void'(send_desc(flow, LATE_LENGTH));
        configure_windows(16'h024E, 8, 0);
        wait_descriptors(1000);
        edge_cycle = crossing(tick);
        if (cycle >= edge_cycle - message_lead - 1)
            fail($sformatf("%s: backlog taken only in cycle %0d of the edge of s, after the slot's cycle %0d",
                           what, cycle - edge_cycle, -message_lead));

        // Slot, rival offers and gnt_ready drops
        fork
            begin
                wait_until(edge_cycle - message_lead - 1);
                u_tmsg_source.push(raw_message(LATE_RIVAL_ONU, 223, tick + 8, 0));
                u_tmsg_source.push(raw_message(LATE_ONU, 112, tick + 9, 0));
                u_tmsg_source.push(raw_message(LATE_ONU, 112, tick + 10, 0));
                u_tmsg_source.push(raw_message(LATE_ONU, LATE_W3_BYTES, tick + 15, 1));
            end
            begin
                for (int n = 0; n < LATE_RIVAL_N; n++) begin
                    wait_until(edge_cycle + rival_first + offer_step * n - 1);
                    void'(send_desc(rival_flow, LATE_RIVAL_LENGTH));
                end
            end
            begin
                foreach (lows[i])
                    late_release_low(edge_cycle + lows[i]);
            end
        join
        wait_tick(tick + 16);

        third_cycle = crossing(tick + 3);
        end_cycle   = crossing(tick + 15);
        first_at    = model.first_grant_of(flow, third_cycle);
        rival_at    = model.first_grant_of(rival_flow, third_cycle);
        note($sformatf("%s: ONU %0d first granted in %s of W1's edge, %s of W2's and %s of W3's, %0d grants in W3's twelve ticks",
                       what, LATE_ONU,
                       late_release_at(model.first_grant_of(flow, edge_cycle), edge_cycle),
                       late_release_at(model.first_grant_of(flow, crossing(tick + 1)), crossing(tick + 1)),
                       late_release_at(first_at, third_cycle),
                       model.grants_of(flow, third_cycle, end_cycle)));

        // Opening bound of W3
        if ((first_at < 0 || first_at > third_cycle + BOUND_CYCLES)
                && (rival_at < 0 || rival_at > third_cycle + BOUND_CYCLES))
            fail($sformatf("%s: no fronthaul grant by cycle %0d of W3's edge in cycle %0d, ONU %0d first granted in %s of it with %0d descriptors queued",
                           what, BOUND_CYCLES, third_cycle, LATE_ONU,
                           late_release_at(first_at, third_cycle), model.pending[flow]));

        // Service through W3 until its bytes are granted
        needed   = (LATE_W3_BYTES + LATE_LENGTH - 1) / LATE_LENGTH;
        counted  = 0;
        due_from = third_cycle + LATE_SERVE;
        missed   = 0;
        foreach (model.grant_log[i]) begin
            grant_t entry;
            entry = model.grant_log[i];
            if (entry.flow != flow || entry.dropped || entry.cycle <= third_cycle || entry.cycle > end_cycle)
                continue;
            if (counted >= needed)
                break;
            if (entry.cycle > due_from + LATE_SERVE) begin
                missed = 1;
                break;
            end
            if (entry.cycle > due_from)
                due_from = entry.cycle;
            counted++;
        end
        if (!missed && counted < needed && due_from + LATE_SERVE <= end_cycle)
            missed = 1;
        if (missed)
            fail($sformatf("%s: ONU %0d not granted in cycles %0d to %0d of W3's edge in cycle %0d, after %0d grants in W3, with its window open and %0d descriptors queued",
                           what, LATE_ONU, due_from + 1 - third_cycle, due_from + LATE_SERVE - third_cycle,
                           third_cycle, counted, model.pending[flow]));

        finish = ftc_now() + 8 + 60;
        drain_fronthaul(8, 60);
        drain(4000, what);
        wait_tick(finish + 1);
        check_counters(what);
        check_status(what);
    endtask

    // With +drawn=N, N rounds after a reset each draw s from 48 to 63, the
    // slot's lead from 68 to 78 cycles, single-cycle drops of gnt_ready in
    // about one of six of the 48 cycles after the edge of s, a trickle
    // period of 4 to 9 cycles and a first offer 5 to 8 cycles before that
    // edge, in place of the four given forms
    task automatic test_late_release();
        int rounds;
        if (!$value$plusargs("drawn=%d", rounds))
            rounds = 0;
        if (rounds == 0) begin
            late_release_form(60, 70, 6, '{7, 14, 15, 25, 37, 47});
            late_release_form(57, 70, 6, '{7, 14, 15, 25, 37, 47});
            late_release_form(48, 78, 4, '{3, 6, 8, 9, 19, 40, 42});
            late_release_form(52, 68, 4, '{1, 13, 14, 15, 19, 33, 38});
        end
        for (int round = 0; round < rounds; round++) begin
            int lows [$];
            for (int c = 1; c <= 48; c++) begin
                if (random_below(6) == 0)
                    lows.push_back(c);
            end
            late_release_form(random_range(48, 63), random_range(68, 78), random_range(4, 9), lows,
                              -random_range(5, 8), $sformatf(" drawn %0d", round + 1));
        end
    endtask
