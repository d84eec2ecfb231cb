// ==========================================================================
// ouzel_dsch_tb_rate_cases.svh    Descriptor rate cases of the testbench
// ==========================================================================

    // ----------------------------------------------------------------------
    // distinct_ends: one descriptor every four cycles into eight empty
    // queues, each arrival ending earlier than the one before
    // ----------------------------------------------------------------------

    localparam int  DISTINCT_ONU     = 100;
    localparam int  DISTINCT_FLOWS   = 8;
    localparam int  DISTINCT_TICKS   = 4000;
    localparam int  DISTINCT_STEP    = 8;
    localparam int  DISTINCT_SPACING = 4;
    localparam int  DISTINCT_LENGTH  = 10;
    localparam int  DISTINCT_WARM    = 2048;
    localparam int  DISTINCT_MEASURE = 20480;
    localparam int  DISTINCT_STARVE  = 200;
    localparam real DISTINCT_FLOOR   = 225.0;

    task automatic test_distinct_ends();
        int     base;
        int     starts [DISTINCT_FLOWS];
        int     ends [DISTINCT_FLOWS];
        longint last_grant [DISTINCT_FLOWS];
        bit     starved [DISTINCT_FLOWS];
        longint handles [$];
        int     handle_index [$];
        longint handle_due [$];
        longint first;
        longint measure_first;
        longint measure_last;
        int     log_next;
        int     granted;
        int     served;
        int     outside;
        real    rate;

        power_up();
        configure_windows(16'h024E, 0, 0);

        // Ends 8 ticks apart, ONU 100 last and ONU 107 first, sent in start order
        base = ftc_now() + 12;
        for (int j = DISTINCT_FLOWS - 1; j >= 0; j--) begin
            starts[j] = base + DISTINCT_STEP * (DISTINCT_FLOWS - 1 - j);
            ends[j]   = starts[j] + DISTINCT_TICKS;
            send_window(DISTINCT_ONU + j, starts[j], ends[j], j == 0);
        end
        wait_messages(500);
        wait_tick(starts[0] + 2);

        // Arrivals to ONU 100, 101, ..., 107 in turn, each queue empty
        first         = cycle + 1;
        measure_first = first + DISTINCT_WARM;
        measure_last  = measure_first + DISTINCT_MEASURE;
        log_next      = model.grant_log.size();
        granted       = 0;
        for (int j = 0; j < DISTINCT_FLOWS; j++) begin
            last_grant[j] = first;
            starved[j]    = 0;
        end
        for (longint at = first; at < measure_last + DISTINCT_STARVE; at++) begin
            wait_until(at - 1);
            if ((at - first) % DISTINCT_SPACING == 0) begin
                int j;
                j = int'(((at - first) / DISTINCT_SPACING) % DISTINCT_FLOWS);
                handles.push_back(send_desc(flow_of(DISTINCT_ONU + j, 0), DISTINCT_LENGTH));
                handle_index.push_back(j);
                handle_due.push_back(at);
            end

            // Grants offered so far
            while (log_next < model.grant_log.size()) begin
                grant_t entry;
                int     j;
                entry = model.grant_log[log_next];
                log_next++;
                j = (entry.flow >> 2) - DISTINCT_ONU;
                if (entry.dropped || (entry.flow & 3) != 0 || j < 0 || j >= DISTINCT_FLOWS)
                    continue;
                last_grant[j] = entry.cycle;
                if (entry.cycle >= measure_first && entry.cycle < measure_last)
                    granted++;
            end

            // No backlogged flow waits long for a grant
            for (int j = 0; j < DISTINCT_FLOWS; j++) begin
                int     flow;
                longint since;
                flow = flow_of(DISTINCT_ONU + j, 0);
                if (starved[j] || model.flow_queue[flow].size() == 0)
                    continue;
                since = model.descs[model.flow_queue[flow][0]].taken;
                if (since < last_grant[j])
                    since = last_grant[j];
                if (at - since > DISTINCT_STARVE) begin
                    starved[j] = 1;
                    fail($sformatf("distinct_ends: ONU %0d backlogged with %0d descriptors and no grant offered from cycle %0d to %0d, over %0d cycles",
                                   DISTINCT_ONU + j, model.pending[flow], since, at, DISTINCT_STARVE));
                end
            end
        end

        // Granted rate of the descriptors offered in the measured cycles. A grant
        // may come up to the wait bound after them, so that a grant moved across
        // the end of the span by a cycle does not move the figure.
        served = 0;
        foreach (handles[i]) begin
            longint at;
            at = grant_cycle_of(handles[i]);
            if (handle_due[i] >= measure_first && handle_due[i] < measure_last && at >= 0)
                served++;
        end
        rate = real'(served) * 1000.0 / (real'(DISTINCT_MEASURE) * period_ns);
        $display("distinct_ends: %0d of the descriptors offered in %0d cycles from cycle %0d granted by cycle %0d, %0.1f M descriptors/s, and %0d grants offered in those cycles",
                 served, DISTINCT_MEASURE, measure_first, measure_last + DISTINCT_STARVE - 1, rate, granted);
        if (rate < DISTINCT_FLOOR)
            fail($sformatf("distinct_ends: %0.1f M descriptors/s granted of those offered in cycles %0d to %0d, below %0.1f",
                           rate, measure_first, measure_last - 1, DISTINCT_FLOOR));

        // Every descriptor granted in its window
        wait_descriptors(2000);
        drain(40000, "distinct_ends");
        outside = 0;
        foreach (handles[i]) begin
            longint at;
            int     j;
            j  = handle_index[i];
            at = grant_cycle_of(handles[i]);
            if (at >= crossing(starts[j]) && at <= crossing(ends[j]) + BOUND_CYCLES)
                continue;
            if (outside == 0)
                fail($sformatf("distinct_ends: descriptor %0d of ONU %0d offered in cycle %0d, outside its window of cycles %0d to %0d",
                               handles[i], DISTINCT_ONU + j, at, crossing(starts[j]), crossing(ends[j])));
            outside++;
        end
        if (outside > 1)
            fail($sformatf("distinct_ends: %0d of %0d descriptors not granted in their windows",
                           outside, handles.size()));
        check_counters("distinct_ends");
    endtask

    // ----------------------------------------------------------------------
    // edge_intake: eight windows of four ticks open at every edge, four of
    // them with one descriptor each, 225 M descriptors/s
    // ----------------------------------------------------------------------

    localparam int EDGE_TICKS    = 32;
    localparam int EDGE_WINDOWS  = 8;
    localparam int EDGE_FILLED   = 4;
    localparam int EDGE_DURATION = 4;
    localparam int EDGE_SLOT     = 16;
    localparam int EDGE_ROUNDS   = 2;
    localparam int EDGE_LEAD     = 136;
    localparam int EDGE_SETTLE   = 16;
    localparam int EDGE_OFFERS [EDGE_FILLED] = '{2, 4, 6, 8};

    // The four descriptors of a tick are due in its cycles 2 to 8. An intake
    // that takes one every four cycles, 225 M/s, takes the fourth 6 cycles
    // after it is due, and the bound adds one step of the port's two cycles.
    localparam int EDGE_INTAKE   = 8;

    // Form a offers each descriptor after its window opens, form b one tick before
    localparam int EDGE_FORM_A   = 0;
    localparam int EDGE_FORM_B   = 1;

    task automatic test_edge_intake(int first_form = EDGE_FORM_A, int last_form = EDGE_FORM_B);
        for (int form = first_form; form <= last_form; form++) begin
            string what;
            what = $sformatf("edge_intake form %s", form == EDGE_FORM_B ? "b" : "a");
            power_up();
            configure_windows(16'h8000, 0, 0);
            for (int round = 0; round < EDGE_ROUNDS; round++)
                edge_intake_round(form, $sformatf("%s round %0d", what, round));
            check_counters(what);
            check_status(what);
        end
    endtask

    task automatic edge_intake_round(int form, string what);
        int          base;
        int          bytes;
        int          log_first;
        logic [63:0] word;
        longint      handles [$];
        int          onus [$];
        longint      due [$];
        int          late;
        int          outside;
        int          disorder;
        int          worst;
        string       first_late;
        string       first_outside;
        string       first_disorder;

        // 256 windows in two slots, ONU 8k + j opening at edge k
        base = ftc_now() + EDGE_LEAD;
        for (int k = 0; k < EDGE_TICKS; k++) begin
            for (int j = 0; j < EDGE_WINDOWS; j++) begin
                word = window_message(EDGE_WINDOWS * k + j, base + k, base + k + EDGE_DURATION,
                                      j == EDGE_WINDOWS - 1 && k % EDGE_SLOT == EDGE_SLOT - 1);
                u_tmsg_source.push(word);
            end
        end

        // Each descriptor carries its window's 8 expected bytes, so that where
        // reached windows are released, four are reached at every edge
        bytes = int'(word[53:35]);
        wait_tick(base - 2);
        if (u_tmsg_source.depth() != 0)
            fail($sformatf("%s: the 256 windows were not taken before the first edge", what));

        // Four descriptors an edge, each into an empty queue
        log_first = model.grant_log.size();
        for (int k = 0; k < EDGE_TICKS; k++) begin
            longint edge_cycle;
            edge_cycle = crossing(base + k - (form == EDGE_FORM_B ? 1 : 0));
            for (int j = 0; j < EDGE_FILLED; j++) begin
                wait_until(edge_cycle + EDGE_OFFERS[j] - 1);
                handles.push_back(send_desc(flow_of(EDGE_WINDOWS * k + j, 0), bytes));
                onus.push_back(EDGE_WINDOWS * k + j);
                due.push_back(edge_cycle + EDGE_OFFERS[j]);
            end
        end
        wait_tick(base + EDGE_TICKS + EDGE_DURATION + 2);

        // Intake and window of each descriptor
        late    = 0;
        outside = 0;
        worst   = 0;
        foreach (handles[i]) begin
            longint taken;
            longint at;
            longint opened;
            longint closed;
            int     k;
            k      = onus[i] / EDGE_WINDOWS;
            opened = crossing(base + k);
            closed = crossing(base + k + EDGE_DURATION);
            taken  = model.taken_at.exists(handles[i]) ? model.taken_at[handles[i]] : cycle;
            if (taken - due[i] > EDGE_INTAKE) begin
                if (late == 0)
                    first_late = $sformatf("ONU %0d due in cycle %0d taken in cycle %0d", onus[i], due[i], taken);
                if (taken - due[i] > worst)
                    worst = int'(taken - due[i]);
                late++;
            end
            at = grant_cycle_of(handles[i]);
            if (at < opened || at > closed + BOUND_CYCLES) begin
                if (outside == 0 && at < 0)
                    first_outside = $sformatf("ONU %0d window cycles %0d to %0d, taken in cycle %0d, not offered by cycle %0d",
                                              onus[i], opened, closed, taken, cycle);
                else if (outside == 0)
                    first_outside = $sformatf("ONU %0d window cycles %0d to %0d, taken in cycle %0d, offered in cycle %0d",
                                              onus[i], opened, closed, taken, at);
                outside++;
            end
        end
        if (late > 0)
            fail($sformatf("%s: %0d of %0d descriptors taken more than %0d cycles after they were due, up to %0d; first %s",
                           what, late, handles.size(), EDGE_INTAKE, worst, first_late));
        if (outside > 0)
            fail($sformatf("%s: %0d of %0d descriptors not granted in their windows; first %s",
                           what, outside, handles.size(), first_outside));

        // End order: a grant while a flow with an earlier end waits a tick or more
        // in a window that counts in the order from cycle 5 of its edge
        disorder = 0;
        for (int g = log_first; g < model.grant_log.size(); g++) begin
            grant_t entry;
            int     onu;
            int     key;
            entry = model.grant_log[g];
            if (entry.dropped || (entry.flow & 3) != 0)
                continue;
            onu = entry.flow >> 2;
            key = ((base + onu / EDGE_WINDOWS + EDGE_DURATION) >> 2) & 32'h1FFF;
            foreach (handles[i]) begin
                int     rival_key;
                longint opened;
                longint closed;
                longint taken;
                longint at;
                if (onus[i] == onu)
                    continue;
                rival_key = ((base + onus[i] / EDGE_WINDOWS + EDGE_DURATION) >> 2) & 32'h1FFF;
                opened    = crossing(base + onus[i] / EDGE_WINDOWS);
                closed    = crossing(base + onus[i] / EDGE_WINDOWS + EDGE_DURATION);
                taken     = model.taken_at.exists(handles[i]) ? model.taken_at[handles[i]] : cycle;
                at        = grant_cycle_of(handles[i]);
                if (!key_earlier(rival_key, key, 1) || entry.cycle <= opened + BOUND_CYCLES
                        || entry.cycle + 2 >= closed || taken > entry.cycle - EDGE_SETTLE
                        || (at >= 0 && at <= entry.cycle))
                    continue;
                if (disorder == 0)
                    first_disorder = $sformatf("ONU %0d (end unit %0d) offered in cycle %0d, cycle %0d of its edge, while ONU %0d (end unit %0d, open for %0d cycles, queued from cycle %0d) waits",
                                               onu, key, entry.cycle, (entry.cycle - model.release_cycle) % TICK_CYCLES,
                                               onus[i], rival_key, entry.cycle - opened, taken);
                disorder++;
                break;
            end
        end
        if (disorder > 0)
            fail($sformatf("%s: %0d fronthaul grants out of end order; first %s", what, disorder, first_disorder));

        // Windows of 12 ticks for the descriptors left over, so that at most
        // 24 are open at once and none is refused as the 33rd
        drain_fronthaul(8, 12);
        drain(20000, what);
    endtask
