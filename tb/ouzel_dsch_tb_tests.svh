// ==========================================================================
// ouzel_dsch_tb_tests.svh    Runs of the top-level testbench
// ==========================================================================

    // ----------------------------------------------------------------------
    // workload: sustained traffic with windows at the rate of a timing profile
    // ----------------------------------------------------------------------

    // The profile is one radio slot of 125 us (7,031 ticks, 120 kHz numerology)
    // with 48 fronthaul ONUs, one window each, every 146 ticks with jitter.
    localparam int PROFILE_ONUS     = 48;
    localparam int PROFILE_SPACING  = 146;
    localparam int STEADY_CYCLES    = 45000;
    localparam real RATE_FLOOR      = 225.0;

    task automatic test_workload();
        int     slot_start;
        longint steady_first;
        longint steady_last;
        longint granted_first;
        longint opened_first;
        longint granted;
        longint opened;
        real    rate;

        power_up();
        configure_windows(16'h024E, 8, 2);
        shape_open(16, 79);

        // Residential backlog first: 192 flows, up to four descriptors each
        workload_flows(16, 79, 4, 64, 256);
        workload_on = 1;
        wait_cycles(1500);

        // One slot of windows, sent ahead of its first start
        slot_start = ftc_now() + 60;
        for (int i = 0; i < PROFILE_ONUS; i++) begin
            int start;
            int duration;
            start    = slot_start + 20 + i * PROFILE_SPACING + random_range(-50, 50);
            duration = random_range(33, 114);
            workload_window(i, start, start + duration, i == PROFILE_ONUS - 1);
        end
        wait_messages(2000);

        // Steady window from the first window of the slot
        steady_first = crossing(slot_start);
        steady_last  = steady_first + STEADY_CYCLES;
        wait_until(steady_first);
        granted_first = model.total_granted;
        opened_first  = model.total_windows_opened;
        wait_until(steady_last);
        granted = model.total_granted - granted_first;
        opened  = model.total_windows_opened - opened_first;
        rate    = real'(granted) * 1000.0 / (real'(steady_last - steady_first) * period_ns);
        $display("workload: %0d grants and %0d windows opened in %0.1f us",
                 granted, opened, real'(steady_last - steady_first) * period_ns / 1000.0);
        $display("FIGURE mdesc_per_s %0.1f", rate);
        if (rate < RATE_FLOOR)
            fail($sformatf("workload: %0.1f M descriptors/s over the steady window, below the %0.1f of the specification",
                           rate, RATE_FLOOR));

        // Drain, then counters and status
        workload_on = 0;
        wait_descriptors(100);
        drain_fronthaul(8, 120);
        drain(80000, "workload");
        if (model.total_dropped != 0)
            fail($sformatf("workload: %0d descriptors dropped under the default limits", model.total_dropped));
        check_counters("workload");
        check_status("workload");
    endtask

    // ----------------------------------------------------------------------
    // heap_order: pops in a row, insert then pops, eight windows at one edge,
    // closings with backlog, back-to-back windows of one ONU
    // ----------------------------------------------------------------------

    // Pops in a row behind a held port, an insert between them
    task automatic pops_in_a_row(int base, int passes, string what);
        int     onus [$];
        int     expected [$];
        longint mark;

        for (int k = 1; k <= 24; k++)
            send_window(k, base + k - 1, base + 420 + 4 * k, 0);
        send_window(0, base + 24, base + 400, 1);
        wait_messages(2000);
        wait_tick(base + 26);

        for (int rep = 0; rep < passes; rep++) begin
            longint insert_handle;
            longint held_handle;
            longint held_at;
            u_gnt_sink.mode = MODE_STALL;
            wait_cycles(4);
            for (int k = 24; k >= 1; k--) begin
                if (k == 24)
                    held_handle = send_desc(flow_of(k, 0), 256);
                else
                    void'(send_desc(flow_of(k, 0), 256));
                wait_cycles(40);
            end
            wait_cycles(60);

            // The first arrival was offered while the port was held
            if (model.outcome_of(held_handle, held_at) != 1)
                fail($sformatf("%s, pass %0d: the first arrival was not offered while the port was held", what, rep));
            model.clear_log();
            mark            = cycle;
            u_gnt_sink.mode = MODE_READY;

            // An insert lands between the pops, at a different slot each time
            insert_handle = 0;
            if (rep > 0) begin
                wait_cycles(3 * rep);
                insert_handle = send_desc(flow_of(0, 0), 256);
            end
            wait_cycles(400);

            // The rest pop in key order
            fronthaul_sequence(mark, onus);
            expected.delete();
            for (int k = 1; k <= 23; k++)
                expected.push_back(k);
            for (int i = onus.size() - 1; i >= 0; i--) begin
                if (onus[i] == 0)
                    onus.delete(i);
            end
            if (onus != expected)
                fail($sformatf("%s, pass %0d: grant order %s, expected %s",
                               what, rep, list_text(onus), list_text(expected)));
            if (rep > 0 && grant_cycle_of(insert_handle) < 0)
                fail($sformatf("%s, pass %0d: the inserted flow was not granted", what, rep));
        end
    endtask

    task automatic test_heap_order();
        int     base;
        int     onus [$];
        int     expected [$];
        longint handles [$];
        longint first_handles [$];
        longint mark;
        longint d0 [7];
        longint d1 [7];

        power_up();
        configure_windows(16'h8000, 0, 0);
        shape_open(100, 103);

        // Pops in a row: 24 flows inserted against key order while the port is held
        base = ftc_now() + 10;
        pops_in_a_row(base, 4, "heap_order pops");
        wait_tick(base + 520);

        // Residential pops: five flows keyed in five successive residential units
        handles.delete();
        u_gnt_sink.mode = MODE_STALL;
        model.clear_log();
        for (int k = 0; k < 5; k++) begin
            handles.push_back(send_desc(flow_of(100 + k / 3, 1 + k % 3), 64));
            wait_cycles(1100);
        end
        mark            = cycle;
        u_gnt_sink.mode = MODE_READY;
        wait_cycles(2);
        void'(send_desc(flow_of(103, 3), 64));
        void'(send_desc(flow_of(100, 1), 64));
        wait_cycles(300);
        for (int k = 0; k < 5; k++) begin
            longint at;
            at = grant_cycle_of(handles[k]);
            if (at < 0)
                fail($sformatf("heap_order residential pops: flow %0d not granted", k));
            else if (k > 0 && at <= grant_cycle_of(handles[k - 1]))
                fail($sformatf("heap_order residential pops: key %0d granted before key %0d", k, k - 1));
        end

        // Eight windows at one edge, granted in end order while residential traffic stops
        workload_flows(100, 103, 3, 64, 64);
        workload_on = 1;
        wait_cycles(400);
        base = ftc_now() + 12;
        for (int j = 0; j < 8; j++)
            send_window(40 + j, base + 8, base + 8 + 40 + 4 * (7 - j), j == 7);
        wait_messages(500);
        first_handles.delete();
        for (int j = 0; j < 8; j++)
            for (int n = 0; n < 3; n++)
                first_handles.push_back(send_desc(flow_of(40 + j, 0), 512));
        wait_tick(base + 8);
        mark = cycle;
        wait_tick(base + 8 + 70);
        fronthaul_sequence(mark, onus);
        expected.delete();
        for (int j = 7; j >= 0; j--)
            for (int n = 0; n < 3; n++)
                expected.push_back(40 + j);
        if (onus != expected)
            fail($sformatf("heap_order eight windows at one edge: grant order %s, expected %s",
                           list_text(onus), list_text(expected)));

        // Closings with backlog: grants of each window stop at its end
        base = (ftc_now() + 12) & ~3;
        for (int j = 0; j < 4; j++)
            send_window(50 + j, base + 8, base + 8 + 4 * (j + 1), j == 3);
        wait_messages(500);
        for (int n = 0; n < 100; n++)
            for (int j = 0; j < 4; j++)
                void'(send_desc(flow_of(50 + j, 0), 128));
        wait_tick(base + 8);
        mark = cycle;
        wait_tick(base + 8 + 20);
        for (int j = 0; j < 4; j++) begin
            if (model.grants_of(flow_of(50 + j, 0), mark, crossing(base + 8 + 4 * (j + 1)) + BOUND_CYCLES) == 0)
                fail($sformatf("heap_order closings: ONU %0d got no grant in its window", 50 + j));
        end
        workload_on = 0;
        drain_fronthaul(8, 120);

        // Back-to-back windows of one ONU: D0 in the first, D1 once, after D0
        drain(20000, "heap_order closings");
        while (model.open_count > 0)
            @(negedge clk);
        base = ftc_now() + 16;
        for (int k = 0; k < 7; k++) begin
            send_window(60 + k, base + 60 * k, base + 60 * k + 20, 0);
            send_window(60 + k, base + 60 * k + 20, base + 60 * k + 40, k == 6);
        end
        wait_messages(500);
        for (int k = 0; k < 7; k++)
            d0[k] = send_desc(flow_of(60 + k, 0), 512);
        d1[6] = send_desc(flow_of(66, 0), 512);

        // D1 arrives in the first window, then around the edge between the two
        for (int k = 0; k < 6; k++) begin
            int     offsets [6];
            longint edge_cycle;
            offsets    = '{-160, -6, -3, -1, 0, 2};
            edge_cycle = crossing(base + 60 * k + 20);
            wait_until(edge_cycle + offsets[k] - 1);
            d1[k] = send_desc(flow_of(60 + k, 0), 512);
        end

        // ONU 66: both queued, the port held across the edge between its windows
        wait_until(crossing(base + 360) - 32);
        u_gnt_sink.mode = MODE_STALL;
        wait_until(crossing(base + 380) + 40);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(base + 360 + 45);

        for (int k = 0; k < 7; k++) begin
            longint d0_at;
            longint d1_at;
            longint w1_open;
            longint w1_close;
            longint w2_close;
            w1_open  = crossing(base + 60 * k);
            w1_close = crossing(base + 60 * k + 20);
            w2_close = crossing(base + 60 * k + 40);
            d0_at    = grant_cycle_of(d0[k]);
            d1_at    = grant_cycle_of(d1[k]);
            if (d0_at < 0 || d0_at < w1_open || d0_at > w1_close + BOUND_CYCLES)
                fail($sformatf("heap_order back-to-back ONU %0d: D0 offered at %0d, first window %0d to %0d",
                               60 + k, d0_at, w1_open, w1_close));
            if (d1_at < 0 || d1_at <= d0_at || d1_at > w2_close + BOUND_CYCLES)
                fail($sformatf("heap_order back-to-back ONU %0d: D1 offered at %0d, D0 at %0d, second window ends %0d",
                               60 + k, d1_at, d0_at, w2_close));
        end

        // Eight windows at one edge, no other traffic, latest end first
        drain(20000, "heap_order back-to-back");
        base = ftc_now() + 30;
        for (int i = 0; i < 8; i++)
            send_window(160 + i, base, base + 60 - 4 * i, i == 7);
        wait_messages(500);
        for (int i = 0; i < 8; i++)
            void'(send_desc(flow_of(160 + i, 0), 256));
        wait_tick(base);
        mark = cycle;
        wait_tick(base + 64);
        fronthaul_sequence(mark, onus);
        expected.delete();
        for (int i = 7; i >= 0; i--)
            expected.push_back(160 + i);
        if (onus != expected)
            fail($sformatf("heap_order eight windows at one edge with no other traffic: grant order %s, expected %s",
                           list_text(onus), list_text(expected)));

        // Four windows of each of two slots at one edge
        base = ftc_now() + 30;
        for (int i = 0; i < 4; i++)
            send_window(152 + i, base, base + 30 + 4 * i, i == 3);
        for (int i = 0; i < 4; i++)
            send_window(156 + i, base, base + 46 + 4 * i, i == 3);
        wait_messages(500);
        for (int i = 0; i < 8; i++)
            void'(send_desc(flow_of(152 + i, 0), 256));
        wait_tick(base);
        mark = cycle;
        wait_tick(base + 64);
        fronthaul_sequence(mark, onus);
        expected.delete();
        for (int i = 0; i < 8; i++)
            expected.push_back(152 + i);
        if (onus != expected)
            fail($sformatf("heap_order eight windows of two slots at one edge: grant order %s, expected %s",
                           list_text(onus), list_text(expected)));

        // Sixteen windows on two edges behind a held port, three descriptors a flow
        base = ftc_now() + 12;
        for (int i = 0; i < 16; i++)
            send_window(200 + i, base + 4 + i / 8, base + 64 + 4 * i, i == 15);
        wait_messages(500);
        for (int i = 0; i < 16; i++)
            for (int n = 0; n < 3; n++)
                void'(send_desc(flow_of(200 + i, 0), 200));
        wait_tick(base + 2);
        mark            = cycle;
        u_gnt_sink.mode = MODE_STALL;
        wait_tick(base + 8);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(base + 130);
        fronthaul_sequence(mark, onus);
        expected.delete();
        for (int i = 0; i < 16; i++)
            for (int n = 0; n < 3; n++)
                expected.push_back(200 + i);
        if (onus != expected)
            fail($sformatf("heap_order sixteen windows behind a held port: grant order %s, expected %s",
                           list_text(onus), list_text(expected)));

        // A backlogged ONU loses to one with an earlier end and goes back to the heap
        // with the key of its own window, once from each of 23 list slots. ONU 194
        // ends last and stays backlogged behind both. The model holds the order, and
        // each descriptor must leave.
        drain(20000, "heap_order held port");
        base = ftc_now() + 12;
        for (int k = 0; k < 24; k++)
            send_window(170 + k, base + k / 8, base + 420 - k, 0);
        send_window(194, base + 3, base + 425, 1);
        wait_messages(500);
        wait_tick(base + 4);
        for (int k = 0; k < 23; k++) begin
            longint offered;
            longint deadline;
            handles.delete();
            for (int n = 0; n < 16; n++)
                handles.push_back(send_desc(flow_of(170 + k, 0), 128));
            while (backlog(flow_of(194, 0)) < 3)
                void'(send_desc(flow_of(194, 0), 128));
            deadline = cycle + 300;
            while (model.outcome_of(handles[k % 2 == 0 ? 0 : 10], offered) == 0 && cycle < deadline)
                @(negedge clk);
            handles.push_back(send_desc(flow_of(193, 0), 128));
            wait_cycles(200);
            foreach (handles[n]) begin
                if (grant_cycle_of(handles[n]) < 0)
                    fail($sformatf("heap_order: ONU %0d overtaken by ONU 193 left descriptor %0d waiting", 170 + k, n));
            end
        end
        wait_tick(base + 427);

        // Expired root ahead of the holding flow
        // ONU 230 is held at the port with a backlog while ONU 231 and ONU 232 + d,
        // whose window closes at edge d, queue with earlier ends. The release moves
        // through the cycles around each closing, and ONU 231 must still go first.
        drain(20000, "heap_order overtaken");
        base = ftc_now() + 12;
        send_window(230, base, base + 230, 0);
        send_window(231, base, base + 225, 0);
        for (int d = 0; d < 12; d++)
            send_window(232 + d, base + 4 + 16 * d, base + 12 + 16 * d, d == 11);
        wait_messages(1000);
        for (int d = 0; d < 12; d++) begin
            longint edge_cycle;
            longint released;
            int     followers [$];
            int     first_hold;
            int     first_rival;
            edge_cycle = crossing(base + 12 + 16 * d);
            wait_until(edge_cycle - 150);
            u_gnt_sink.mode = MODE_STALL;
            for (int n = 0; n < 12; n++)
                void'(send_desc(flow_of(230, 0), 128));
            void'(send_desc(flow_of(232 + d, 0), 128));
            void'(send_desc(flow_of(231, 0), 128));
            wait_until(edge_cycle + d - 4);
            released        = cycle;
            u_gnt_sink.mode = MODE_READY;
            wait_cycles(200);
            fronthaul_sequence(released + 1, followers);
            first_hold  = -1;
            first_rival = -1;
            foreach (followers[i]) begin
                if (followers[i] == 230 && first_hold < 0)
                    first_hold = i;
                if (followers[i] == 231 && first_rival < 0)
                    first_rival = i;
            end
            if (first_rival < 0 || (first_hold >= 0 && first_hold < first_rival))
                fail($sformatf("heap_order expired root, release at %0d cycles from the closing: ONU 230 granted before ONU 231 with the earlier end (%s)",
                               d - 4, list_text(followers)));
        end
        wait_tick(base + 232);
        drain_fronthaul(8, 60);

        // Opening over a holding flow
        // ONU 246 ends after ONU 245 and must wait for the whole backlog of it.
        drain(20000, "heap_order expired root");
        base = ftc_now() + 12;
        send_window(245, base, base + 160, 0);
        send_window(246, base, base + 165, 0);
        for (int i = 0; i < 8; i++)
            send_window(247 + i, base + 12 + 16 * i, base + 16 + 16 * i, i == 7);
        wait_messages(1000);
        wait_tick(base + 2);
        for (int i = 0; i < 8; i++) begin
            longint edge_cycle;
            longint last_hold;
            longint first_rival;
            handles.delete();
            edge_cycle = crossing(base + 12 + 16 * i);
            wait_until(edge_cycle - 100);
            u_gnt_sink.mode = MODE_STALL;
            for (int n = 0; n < 12; n++)
                handles.push_back(send_desc(flow_of(245, 0), 128));
            void'(send_desc(flow_of(247 + i, 0), 128));
            while (backlog(flow_of(246, 0)) < 2)
                void'(send_desc(flow_of(246, 0), 128));
            wait_until(edge_cycle - 4 - 2 * i);
            u_gnt_sink.mode = MODE_READY;
            wait_cycles(120);
            last_hold = -1;
            foreach (handles[n]) begin
                if (grant_cycle_of(handles[n]) > last_hold)
                    last_hold = grant_cycle_of(handles[n]);
            end
            first_rival = model.first_grant_of(flow_of(246, 0), edge_cycle);
            if (first_rival >= 0 && first_rival < last_hold)
                fail($sformatf("heap_order opening over a holding flow %0d: ONU 246 granted at %0d cycles from the edge, before the backlog of ONU 245 with the earlier end",
                               i, first_rival - edge_cycle));
        end
        wait_tick(base + 167);
        drain_fronthaul(8, 60);

        // Opening over a root just taken
        // The release moves through the cycles before each edge, so that ONU 251
        // leaves the root around it. ONU 252 ends later and must wait.
        drain(20000, "heap_order opening over a holding flow");
        base = ftc_now() + 12;
        send_window(250, base, base + 220, 0);
        send_window(251, base, base + 225, 0);
        send_window(252, base, base + 230, 0);
        for (int i = 0; i < 12; i++)
            send_window(110 + i, base + 12 + 16 * i, base + 16 + 16 * i, i == 11);
        wait_messages(1000);
        wait_tick(base + 2);
        for (int i = 0; i < 12; i++) begin
            longint edge_cycle;
            longint last_first;
            longint first_later;
            handles.delete();
            edge_cycle = crossing(base + 12 + 16 * i);
            wait_until(edge_cycle - 120);
            u_gnt_sink.mode = MODE_STALL;
            void'(send_desc(flow_of(250, 0), 128));
            wait_cycles(30);
            for (int n = 0; n < 4; n++)
                handles.push_back(send_desc(flow_of(251, 0), 128));
            void'(send_desc(flow_of(252, 0), 128));
            void'(send_desc(flow_of(252, 0), 128));
            void'(send_desc(flow_of(110 + i, 0), 128));
            wait_until(edge_cycle - 8 + i);
            u_gnt_sink.mode = MODE_READY;
            wait_cycles(120);
            last_first = -1;
            foreach (handles[n]) begin
                if (grant_cycle_of(handles[n]) > last_first)
                    last_first = grant_cycle_of(handles[n]);
            end
            first_later = model.first_grant_of(flow_of(252, 0), edge_cycle - 120);
            if (first_later >= 0 && first_later < last_first)
                fail($sformatf("heap_order opening over a root, release at %0d cycles from the edge: ONU 252 granted before ONU 251 with the earlier end",
                               i - 8));
        end
        wait_tick(base + 232);
        drain_fronthaul(8, 60);

        // Root behind a later window of its ONU
        // ONU 130 waits at the root with the key of its first window. Its second
        // window opens with an earlier end while ONUs 131 and 132 take turns at the
        // port ahead of it, so no heap operation moves the root. ONU 133 then opens
        // with an end between the two ends of ONU 130 and must wait for it.
        drain(20000, "heap_order opening over a root");
        base = ftc_now() + 12;
        send_window(130, base, base + 200, 0);
        send_window(131, base, base + 150, 0);
        send_window(132, base, base + 150, 0);
        send_window(130, base + 40, base + 180, 0);
        send_window(133, base + 42, base + 190, 1);
        wait_messages(1000);
        wait_tick(base + 2);
        u_gnt_sink.mode = MODE_STALL;
        for (int n = 0; n < 48; n++) begin
            void'(send_desc(flow_of(131, 0), 128));
            void'(send_desc(flow_of(132, 0), 128));
        end
        for (int n = 0; n < 4; n++)
            void'(send_desc(flow_of(130, 0), 128));
        void'(send_desc(flow_of(133, 0), 128));
        void'(send_desc(flow_of(133, 0), 128));
        wait_until(crossing(base + 40) - 10);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(base + 100);
        begin
            longint edge_cycle;
            longint first_root;
            longint first_rival;
            edge_cycle  = crossing(base + 42);
            first_root  = model.first_grant_of(flow_of(130, 0), edge_cycle);
            first_rival = model.first_grant_of(flow_of(133, 0), edge_cycle);
            if (first_root < 0 || (first_rival >= 0 && first_rival < first_root))
                fail($sformatf("heap_order root behind a later window: ONU 133 granted at %0d cycles from its edge, ONU 130 with the earlier end at %0d",
                               first_rival - edge_cycle, first_root - edge_cycle));
        end
        wait_tick(base + 202);
        drain_fronthaul(8, 60);

        // With +short_hold the port is released three ticks after the fourth edge,
        // while its last inserts still wait, which the base RTL fails
        if ($test$plusargs("short_hold"))
            heap_order_held_inserts(4, 10, "heap_order thirty-two windows on four edges, short hold");

        // High key bits
        // A counter load sets bits 13 and 14 of every window end, so the keys carry
        // bits 11 and 12 through the heap levels.
        drain(20000, "heap_order root behind a later window");
        reg_write(REG_FTC, 32'h0000_6800);
        wait_cycles(64);
        base = ftc_now() + 16;
        pops_in_a_row(base, 2, "heap_order pops with high key bits");
        wait_tick(base + 520);
        heap_order_held_inserts(8, 25, "heap_order thirty-two windows on four edges behind a held port");

        drain(20000, "heap_order");
        check_counters("heap_order");
        check_status("heap_order");
    endtask

    // ----------------------------------------------------------------------
    // window_merge: next slot starting in the current one, arrivals around
    // the opening edge, a residential flow held over a window
    // ----------------------------------------------------------------------

    task automatic test_window_merge();
        int     base;
        longint taken_at;
        longint handles [$];
        int     offsets [17];
        longint resumed;

        power_up();
        configure_windows(16'h8000, 0, 0);
        shape_open(120, 122);

        // Slot n, then slot n+1 whose long window starts before slot n's last
        base = ftc_now() + 20;
        send_window(70, base + 10, base + 20, 0);
        send_window(71, base + 30, base + 40, 0);
        send_window(72, base + 50, base + 60, 0);
        send_window(73, base + 100, base + 110, 1);
        send_window(74, base + 20, base + 320, 0);
        send_window(75, base + 200, base + 210, 1);
        wait_messages(500);
        for (int onu = 70; onu <= 76; onu++)
            for (int n = 0; n < 4; n++)
                void'(send_desc(flow_of(onu, 0), 700));

        // A third slot waits for slot n's table, freed once its last window opened
        send_window(76, base + 330, base + 340, 1);
        while (u_tmsg_source.depth() > 0 && cycle < crossing(base + 130))
            @(negedge clk);
        taken_at = cycle;
        if (taken_at < crossing(base + 100))
            fail("window_merge: a third slot was taken before a table was free");
        else if (u_tmsg_source.depth() > 0)
            fail("window_merge: the table of slot n did not return after its last window opened");
        wait_tick(base + 345);
        drain(4000, "window_merge next slot");

        // Arrivals from before the prefetch to after the opening edge
        offsets = '{-40, -24, -18, -16, -12, -8, -6, -4, -3, -2, -1, 0, 1, 2, 4, 8, -2};
        base    = ftc_now() + 20;
        for (int k = 0; k < 17; k++)
            send_window(80 + k, base + 10 + 30 * k, base + 22 + 30 * k, k == 16);
        wait_messages(500);
        handles.delete();
        for (int k = 0; k < 17; k++) begin
            longint edge_cycle;
            edge_cycle = crossing(base + 10 + 30 * k);
            wait_until(edge_cycle + offsets[k] - 1);
            handles.push_back(send_desc(flow_of(80 + k, 0), 300));
            if (k == 16) begin
                wait_until(edge_cycle);
                handles.push_back(send_desc(flow_of(80 + k, 0), 300));
            end
        end
        wait_tick(base + 22 + 30 * 16 + 2);
        for (int k = 0; k < 18; k++) begin
            int     onu;
            longint at;
            onu = (k < 17) ? 80 + k : 96;
            at  = grant_cycle_of(handles[k]);
            if (at < 0 || at > crossing(base + 22 + 30 * (onu - 80)) + BOUND_CYCLES)
                fail($sformatf("window_merge: descriptor of ONU %0d taken %0d cycles from the opening edge was not granted in its window",
                               onu, model.taken_at[handles[k]] - crossing(base + 10 + 30 * (onu - 80))));
            else
                note($sformatf("window_merge: ONU %0d taken at %0d, offered at %0d cycles from the opening edge",
                               onu, model.taken_at[handles[k]] - crossing(base + 10 + 30 * (onu - 80)),
                               at - crossing(base + 10 + 30 * (onu - 80))));
        end
        drain(2000, "window_merge arrivals");

        // A residential flow in the holding register when a window opens
        workload_flows(120, 120, 8, 64, 64);
        residential_flows.delete();
        residential_flows.push_back(flow_of(120, 1));
        workload_on = 1;
        wait_cycles(100);
        base = ftc_now() + 10;
        send_window(121, base, base + 20, 0);
        send_window(122, base + 40, base + 60, 1);
        wait_messages(500);
        for (int n = 0; n < 8; n++)
            void'(send_desc(flow_of(121, 0), 800));
        for (int w = 0; w < 2; w++) begin
            longint closing;
            closing = crossing(base + 20 + 40 * w);
            wait_until(closing + 64);
            resumed = model.first_grant_of(flow_of(120, 1), closing + 1);
            if (resumed < 0 || resumed > closing + 64)
                fail($sformatf("window_merge: residential flow did not resume within 64 cycles of window %0d closing", w));
        end
        workload_on = 0;
        drain(4000, "window_merge holding");

        // Sixteen openings on two edges behind a held port
        base = ftc_now() + 12;
        for (int i = 0; i < 16; i++)
            send_window(130 + i, base + 4 + i / 8, base + 44 + i, i == 15);
        wait_messages(500);
        for (int i = 0; i < 16; i++)
            void'(send_desc(flow_of(130 + i, 0), 200));
        wait_tick(base + 2);
        u_gnt_sink.mode = MODE_STALL;
        wait_tick(base + 8);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(base + 62);
        for (int i = 0; i < 16; i++) begin
            if (model.grants_of(flow_of(130 + i, 0), crossing(base + 4), crossing(base + 44 + i) + BOUND_CYCLES) != 1)
                fail($sformatf("window_merge: ONU %0d opening behind a held port was not granted in its window", 130 + i));
        end

        // Openings beside a busy residential pair
        // Other flows between the openings move the pair through every line of the
        // queue-state cache.
        drain(4000, "window_merge held port");
        shape_open(150, 189);
        base = ftc_now() + 20;
        for (int i = 0; i < 24; i++)
            send_window(150 + i, base + 4 * i, base + 4 * i + 2, i == 23);
        wait_messages(1000);
        handles.delete();
        for (int i = 0; i < 24; i++) begin
            longint edge_cycle;
            edge_cycle = crossing(base + 4 * i);
            wait_until(edge_cycle - 3 * TICK_CYCLES);
            handles.push_back(send_desc(flow_of(150 + i, 0), 300));
            for (int j = 0; j < i % 8; j++)
                void'(send_desc(flow_of(174 + (5 * i + j) % 16, 1), 64));
            wait_until(edge_cycle - TICK_CYCLES - 8);
            void'(send_desc(flow_of(150 + i, 2 + i % 2), 64));
        end
        wait_tick(base + 4 * 23 + 4);
        for (int i = 0; i < 24; i++) begin
            longint at;
            at = grant_cycle_of(handles[i]);
            if (at < 0)
                fail($sformatf("window_merge: ONU %0d with its residential pair in use was not granted in its window", 150 + i));
            else if (at > crossing(base + 4 * i) + BOUND_CYCLES)
                fail($sformatf("window_merge: ONU %0d with its residential pair in use was first granted at %0d cycles from its opening",
                               150 + i, at - crossing(base + 4 * i)));
        end
        drain(4000, "window_merge residential pairs");

        check_counters("window_merge");
        check_status("window_merge");
    endtask

    // ----------------------------------------------------------------------
    // stall: every flow backlogged, the port held while windows open and close
    // ----------------------------------------------------------------------

    task automatic test_stall();
        int          base;
        logic [31:0] expired;

        power_up();
        configure_windows(16'h8000, 0, 0);
        shape_open(0, 255);

        // 768 residential flows and the fronthaul flows of ONUs 32 to 255, all behind a held port
        u_gnt_sink.mode = MODE_STALL;
        wait_cycles(4);
        for (int onu = 0; onu < ONUS; onu++)
            for (int class_id = 1; class_id < 4; class_id++)
                void'(send_desc(flow_of(onu, class_id), 64));
        for (int onu = 32; onu < ONUS; onu++)
            void'(send_desc(flow_of(onu, 0), 512));
        for (int n = 0; n < 256; n++)
            void'(send_desc(flow_of(random_range(32, 255), random_range(0, 3)), 128));
        wait_descriptors(8000);

        // 32 windows, then a descriptor for each while open: 767 residential and 32 fronthaul entries
        base = ftc_now() + 30;
        for (int i = 0; i < 32; i++)
            send_window(i, base + i / 8, base + 40, i == 31);
        wait_messages(1000);
        wait_tick(base + 4);
        for (int onu = 0; onu < 32; onu++)
            void'(send_desc(flow_of(onu, 0), 512));
        wait_descriptors(1000);
        wait_tick(base + 44);

        // Windows of the other ONUs open and close, eight at each edge, under the same held port
        base = ftc_now() + 10;
        for (int i = 0; i < 224; i++)
            send_window(32 + i, base + 4 * (i / 8), base + 4 * (i / 8) + 3, i == 223);
        wait_messages(3000);
        wait_tick(base + 112 + 3 + 8);

        // Release: the heap drains, and fresh windows take the fronthaul flows that remain
        reg_read(REG_CNT_EXPIRED, expired);
        note($sformatf("stall: CNT_EXPIRED reads %0d before the port is released", expired));
        if (expired < 32)
            fail($sformatf("stall: %0d expired fronthaul entries counted, expected at least the 32 of closed windows",
                           expired));
        u_gnt_sink.mode = MODE_READY;
        wait_cycles(4000);
        drain_fronthaul(8, 4);
        drain(30000, "stall");
        check_counters("stall");
        check_status("stall");
        stall_right_branch();
    endtask

    // Residential flows fill the tree behind a held port past the subtree of
    // the first node of level 2, one descriptor a flow, so that later INSERTs
    // pass its sibling. The descriptors come three cycles apart, so that
    // some INSERTs read that pair of level 2 in the cycle in which the
    // INSERT ahead writes it. The ONUs have bit 5 clear, so that each flow
    // has bit 7 clear.
    task automatic stall_right_branch();
        u_gnt_sink.mode = MODE_STALL;
        for (int onu = 0; onu < 160; onu++) begin
            if (onu[5])
                continue;
            for (int class_id = 1; class_id < 4; class_id++) begin
                void'(send_desc(flow_of(onu, class_id), 64));
                wait_cycles(3);
            end
        end
        wait_descriptors(4000);
        wait_cycles(64);

        u_gnt_sink.mode = MODE_READY;
        drain(4000, "stall right branch");
        check_counters("stall right branch");
        check_status("stall right branch");
    endtask

    // ----------------------------------------------------------------------
    // rejects: register map, each reject of the compiler and boundary engine,
    // counter loads with open windows and with both tables busy
    // ----------------------------------------------------------------------

    function automatic logic [63:0] raw_message(int onu, int bytes, int arrival, bit last);
        return {last, 1'b0, 8'(onu), 19'(bytes), 11'h0, 24'(arrival)};
    endfunction

    task automatic test_rejects();
        logic [31:0] value;
        logic [63:0] word;
        logic [63:0] word0;
        logic [63:0] word1;
        int          now_tick;
        int          first;
        int          table_a;
        longint      load_last;
        longint      residential_at;
        longint      sent_at;
        longint      handles [$];
        int          onus [$];
        int          expected [$];
        logic [11:0] unmapped [10];

        power_up();

        // Reset values
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        reg_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
        check_status("after reset");
        check_timebase("after reset");
        reg_expect(REG_CPB, 32'h0000_024E, 32'hFFFF_FFFF, "CPB reset value");
        reg_expect(REG_GUARD, 32'h0, 32'hFFFF_FFFF, "GUARD reset value");
        reg_expect(REG_OFFSET, 32'h0, 32'hFFFF_FFFF, "OFFSET reset value");
        for (int c = 0; c < 4; c++)
            reg_expect(REG_LIMIT0 + 12'(4 * c), 32'h800, 32'hFFFF_FFFF, "LIMIT reset value");
        reg_expect(REG_RESERVE, 32'h0, 32'hFFFF_FFFF, "RESERVE reset value");
        check_counters("after reset");
        reg_expect(REG_CNT_EXPIRED, 32'h0, 32'hFFFF_FFFF, "CNT_EXPIRED reset value");

        // Field widths of the read-write registers
        reg_write(REG_CPB, 32'hFFFF_FFFF);
        reg_expect(REG_CPB, 32'h0000_FFFF, 32'hFFFF_FFFF, "CPB field");
        reg_write(REG_GUARD, 32'hFFFF_FFFF);
        reg_expect(REG_GUARD, 32'h0000_FFFF, 32'hFFFF_FFFF, "GUARD field");
        reg_write(REG_OFFSET, 32'hFFFF_FFFF);
        reg_expect(REG_OFFSET, 32'h0000_FFFF, 32'hFFFF_FFFF, "OFFSET field");
        reg_write(REG_LIMIT0 + 12'h8, 32'hFFFF_FFFF);
        reg_expect(REG_LIMIT0 + 12'h8, 32'h0000_0FFF, 32'hFFFF_FFFF, "LIMIT2 field");
        reg_write(REG_LIMIT0 + 12'h8, 32'h800);
        reg_write(REG_RESERVE, 32'hFFFF_FFFF);
        reg_expect(REG_RESERVE, 32'h0000_0FFF, 32'hFFFF_FFFF, "RESERVE field");
        reg_write(REG_RESERVE, 32'h0);
        reg_write(REG_IND_ADDR, 32'hFFFF_FFFF);
        reg_expect(REG_IND_ADDR, 32'hF000_07FF, 32'hFFFF_FFFF, "IND_ADDR fields");
        reg_write(REG_IND_LO, 32'hA5A5_5A5A);
        reg_expect(REG_IND_LO, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "IND_DATA_LO");
        reg_write(REG_IND_HI, 32'h5A5A_A5A5);
        reg_expect(REG_IND_HI, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "IND_DATA_HI");
        configure_windows(16'h8000, 0, 0);

        // Read-only registers refuse writes, and the write-only command reads as zero
        reg_expect_error(1, REG_ID, 32'h0, "write to ID");
        reg_expect_error(1, REG_STATUS, 32'h0, "write to STATUS");
        reg_expect_error(1, REG_TIMEBASE, 32'h0, "write to TIMEBASE");
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
        reg_expect(REG_IND_CMD, 32'h0, 32'hFFFF_FFFF, "IND_CMD read");

        // Unmapped addresses
        unmapped = '{12'h01C, 12'h034, 12'h038, 12'h06C, 12'h07C, 12'h090, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
        foreach (unmapped[i]) begin
            reg_expect_error(0, unmapped[i], 32'h0, "unmapped read");
            reg_expect_error(1, unmapped[i], 32'h0000_0003, "unmapped write");
        end

        // Indirect access: read-only targets refuse writes, unknown targets refuse both
        for (int target = 0; target < 16; target++) begin
            if (target == TARGET_SHAPER)
                continue;
            reg_write(REG_IND_ADDR, {4'(target), 28'h5});
            reg_expect_error(1, REG_IND_CMD, 32'h2, "indirect write to a read-only target");
            if (target > TARGET_QUEUE)
                reg_expect_error(1, REG_IND_CMD, 32'h1, "indirect read of an unknown target");
        end
        reg_write(REG_IND_ADDR, {4'(TARGET_SHAPER), 28'h7});
        reg_write(REG_IND_CMD, 32'h0);
        reg_write(REG_IND_CMD, 32'h3);
        word = shaper_word(-1234, 777, 333, 55, 4321);
        ind_write(TARGET_SHAPER, 7, word);
        ind_read(TARGET_SHAPER, 7, word0);
        if (word0 != word)
            fail($sformatf("rejects: shaper word reads back 0x%016h, written 0x%016h", word0, word));
        ind_read(TARGET_QUEUE, 77, word0);
        if (word0[33:0] != 34'h0)
            fail($sformatf("rejects: queue state of an empty flow reads 0x%016h", word0));

        // Slot A: late, length, order and same-tick rejects
        model.clear_log();
        now_tick = ftc_now();
        send_window(1, now_tick - 5, now_tick + 5, 0);
        send_window(2, now_tick + 1, now_tick + 10, 0);
        first = now_tick + 30;
        send_window(3, first, first + 10, 0);
        u_tmsg_source.push(raw_message(4, 0, first + 2, 0));
        u_tmsg_source.push(raw_message(6, 16384, first + 2 + 8192, 0));
        wait_messages(200);
        reg_write(REG_OFFSET, 32'd10);
        u_tmsg_source.push(raw_message(5, 10, first + 12, 0));
        wait_messages(200);
        wait_cycles(8);
        reg_write(REG_OFFSET, 32'd0);
        send_window(7, first + 1, first + 11, 0);
        send_window(8, first - 1, first + 9, 0);
        for (int j = 0; j < 9; j++)
            send_window(10 + j, first + 8, first + 18, 0);
        send_window(20, first + 10, first + 10 + 8191, 1);
        wait_messages(500);
        if (model.cnt_rej[REJ_LATE] != 2 || model.cnt_rej[REJ_LENGTH] != 3 || model.cnt_rej[REJ_ORDER] != 1
                || model.cnt_rej[REJ_SAME] != 1 || model.cnt_win != 11)
            fail("rejects: bench and model disagree on slot A");
        check_counters("rejects slot A");

        // Slot B: 257 windows, the last refused as the table is full, two a tick to stay ahead of the port
        wait_tick(first + 20);
        first = ftc_now() + 12;
        for (int i = 0; i < 257; i++)
            send_window(i & 255, first + i / 2, first + i / 2 + 1, i == 256);
        wait_messages(4000);
        wait_tick(first + 132);
        check_counters("rejects slot B");

        // The 33rd open window is refused: slot A's long window and 31 more are open
        first = ftc_now() + 24;
        for (int i = 0; i < 31; i++)
            send_window(100 + i, first + i / 8, first + 300, 0);
        send_window(131, first + 6, first + 300, 1);
        wait_messages(500);
        void'(send_desc(flow_of(131, 0), 256));
        for (int n = 0; n < 20; n++)
            void'(send_desc(flow_of(100, 0), 256));
        wait_tick(first + 8);
        check_counters("rejects 33rd window");
        check_status("rejects 33rd window");

        // Both tables busy: a third slot waits for a table
        now_tick = ftc_now();
        for (int i = 0; i < 4; i++)
            send_window(136 + i, now_tick + 600 + i, now_tick + 610 + i, i == 3);
        for (int i = 0; i < 4; i++)
            send_window(140 + i, now_tick + 700 + 2 * i, now_tick + 720 + i, i == 3);
        wait_messages(500);

        // Table words of both slots, from whichever table holds each
        ind_read(TARGET_TABLE0, 0, word0);
        ind_read(TARGET_TABLE1, 0, word1);
        table_a = -1;
        if (model.slots.size() == 2) begin
            dsch_slot    slot_d;
            logic [63:0] expected;
            slot_d   = model.slots[0];
            expected = window_word(slot_d.windows[0]);
            if (word0 == expected)
                table_a = 0;
            else if (word1 == expected)
                table_a = 1;
            else
                fail($sformatf("rejects: neither table holds the first window of its slot (0x%016h and 0x%016h, expected 0x%016h)",
                               word0, word1, expected));
            for (int s = 0; table_a >= 0 && s < 2; s++) begin
                for (int i = 0; i < 4; i++) begin
                    ind_read(s == 0 ? table_a : 1 - table_a, i, word);
                    if (word != window_word(model.slots[s].windows[i]))
                        fail($sformatf("rejects: table %0d word %0d reads 0x%016h, expected 0x%016h",
                                       s == 0 ? table_a : 1 - table_a, i, word, window_word(model.slots[s].windows[i])));
                end
            end
        end else begin
            fail($sformatf("rejects: bench expected two busy slots, model holds %0d", model.slots.size()));
        end
        shape_open(144, 145);
        for (int n = 0; n < 8; n++)
            for (int class_id = 1; class_id < 4; class_id++) begin
                void'(send_desc(flow_of(144, class_id), 64));
                void'(send_desc(flow_of(145, class_id), 64));
            end
        for (int i = 0; i < 4; i++)
            void'(send_desc(flow_of(136 + i, 0), 256));
        send_window(135, 12'h100 + 80, 12'h100 + 90, 1);
        wait_cycles(200);
        if (u_tmsg_source.depth() == 0)
            fail("rejects: a timing message was taken while both tables held windows");

        // A counter load closes every window and frees both tables at once
        model.clear_log();
        reg_write(REG_FTC, 32'h0000_0100);
        load_last = apb_last;
        if (u_tmsg_source.depth() != 0)
            fail("rejects: tmsg_ready did not rise at the counter load");
        residential_at = -1;
        foreach (model.grant_log[i]) begin
            if ((model.grant_log[i].flow & 3) != 0 && !model.grant_log[i].dropped) begin
                residential_at = model.grant_log[i].cycle;
                break;
            end
        end
        wait_cycles(16);
        if (residential_at < 0) begin
            foreach (model.grant_log[i]) begin
                if ((model.grant_log[i].flow & 3) != 0 && !model.grant_log[i].dropped) begin
                    residential_at = model.grant_log[i].cycle;
                    break;
                end
            end
        end
        if (residential_at < 0 || residential_at > load_last + 16)
            fail("rejects: due residential traffic was not served straight after the counter load");
        wait_cycles(600);
        check_status("rejects after the counter load");

        // A load back in mid-traffic: shaped buckets keep their rates, discarded windows stay shut
        shape_onu(146, 0, 8191, 1, 4);
        for (int n = 0; n < 6; n++)
            void'(send_desc(flow_of(146, 1), 1024));
        wait_cycles(2000);
        reg_write(REG_FTC, 32'h0000_0010);
        wait_cycles(3000);

        // A window across the wrap of the counter
        reg_write(REG_FTC, 32'h00FF_FFE0);
        send_window(150, 24'hFF_FFFE, 24'h00_0010, 1);
        wait_messages(500);
        for (int n = 0; n < 4; n++)
            void'(send_desc(flow_of(150, 0), 256));
        wait_cycles(60 * TICK_CYCLES);

        // Slots closed with no window
        send_empty_last();
        u_tmsg_source.push({1'b0, 1'b1, 62'h0});
        u_tmsg_source.push({1'b1, 1'b1, 62'h0});
        wait_messages(200);
        wait_cycles(8);
        check_status("rejects empty slots");

        // Four windows at one edge in each table, latest end first. The counter is
        // known only to within the span of the last load's write, so grants are
        // counted from the time the descriptors were sent.
        first = ftc_now() + 40;
        for (int s = 0; s < 2; s++)
            for (int i = 0; i < 4; i++)
                send_window(152 + 4 * s + i, first + 80 * s, first + 80 * s + 40 - 4 * i, i == 3);
        wait_messages(500);
        for (int s = 0; s < 2; s++) begin
            sent_at = cycle;
            for (int i = 0; i < 4; i++)
                void'(send_desc(flow_of(152 + 4 * s + i, 0), 256));
            wait_tick(first + 80 * s + 2);
            reg_read(REG_STATUS, value);
            if (value[1] != 1'b1 || int'(value[7:2]) != 4)
                fail($sformatf("rejects: STATUS 0x%08h with four windows open at one edge", value));
            wait_tick(first + 80 * s + 44);
            fronthaul_sequence(sent_at, onus);
            expected.delete();
            for (int i = 3; i >= 0; i--)
                expected.push_back(152 + 4 * s + i);
            if (onus != expected)
                fail($sformatf("rejects: four windows at one edge granted in the order %s, expected %s",
                               list_text(onus), list_text(expected)));
        end
        check_status("rejects four at one edge");

        // Climb to 32 open windows, each new one ending first. The last eight end
        // together at the edge where eight more open, which the limit must take.
        first = ftc_now() + 40;
        for (int k = 0; k < 32; k++)
            send_window(170 + k, first + k, (k < 24) ? first + 120 - k : first + 70, 0);
        for (int k = 0; k < 8; k++)
            send_window(210 + k, first + 70, first + 130 + k, k == 7);
        wait_messages(1000);
        sent_at = cycle;
        for (int k = 0; k < 32; k++)
            void'(send_desc(flow_of(170 + k, 0), 128));
        wait_tick(first + 33);
        reg_read(REG_STATUS, value);
        if (value[1] != 1'b1 || int'(value[7:2]) != 32)
            fail($sformatf("rejects: STATUS 0x%08h with 32 windows open", value));
        fronthaul_sequence(sent_at, onus);
        expected.delete();
        for (int k = 0; k < 32; k++)
            expected.push_back(170 + k);
        if (onus != expected)
            fail($sformatf("rejects: windows opened one a tick granted in the order %s, expected %s",
                           list_text(onus), list_text(expected)));

        // A second descriptor for each open ONU, found through the key lookup
        handles.delete();
        for (int k = 31; k >= 0; k--)
            handles.push_back(send_desc(flow_of(170 + k, 0), 128));
        wait_tick(first + 72);
        for (int k = 31; k >= 0; k--) begin
            longint at;
            at = grant_cycle_of(handles[31 - k]);
            if (at < 0 || at > crossing((k < 24) ? first + 120 - k : first + 70) + BOUND_CYCLES)
                fail($sformatf("rejects: descriptor sent to ONU %0d while its window was open was not granted in it", 170 + k));
        end
        reg_read(REG_STATUS, value);
        if (int'(value[7:2]) != 32)
            fail($sformatf("rejects: STATUS 0x%08h after eight windows closed and eight opened at one edge", value));

        wait_tick(first + 140);
        check_status("rejects after 32 windows");

        // Drain and final counters, then a clear by write
        drain_fronthaul(24, 60);
        drain(20000, "rejects");
        check_counters("rejects");
        reg_write(REG_CNT_WIN, 32'h1);
        reg_expect(REG_CNT_WIN, 32'h0, 32'hFFFF_FFFF, "CNT_WIN after a clear");
        reg_read(REG_CNT_EXPIRED, value);
        note($sformatf("rejects: CNT_EXPIRED reads %0d", value));
    endtask

    function automatic logic [63:0] window_word(dsch_window w);
        return {8'(w.onu), 24'(w.start), 13'(w.finish - w.start), 19'(w.bytes)};
    endfunction

    // ----------------------------------------------------------------------
    // shaper: a slowly shaped ONU with 16 KiB descriptors keeps its rate
    // ----------------------------------------------------------------------

    task automatic test_shaper();
        logic [63:0] word;
        logic [63:0] back;
        longint      first_slow;
        longint      second_slow;
        int          elapsed;
        int          expected;
        int          units;
        longint      end_cycle;
        longint      bytes [2];
        longint      first_grant [2];
        int          rates [2];
        int          lengths [2];
        bit          clamp;

        power_up();
        configure_windows(16'h024E, 0, 0);

        word = shaper_word(-20000, 5000, 99, 100, 1234);
        ind_write(TARGET_SHAPER, 250, word);
        ind_read(TARGET_SHAPER, 250, back);
        if (back != word)
            fail($sformatf("shaper: word reads back 0x%016h, written 0x%016h", back, word));

        // ONU 200 sends two 16,383-byte descriptors from an empty bucket. At 7 bytes a unit
        // its lead passes the clamp of 2^11 units, and the short form runs at 256 bytes a unit.
        clamp = $test$plusargs("clamp");
        if (clamp) begin
            shape_onu(200, 0, 56, 146, 16);
            expected = 2341;
            units    = 2360;
        end else begin
            shape_onu(200, 0, 2048, 4, 16);
            expected = 64;
            units    = 80;
        end
        shape_onu(201, 0, 800, 10, 4);
        shape_onu(202, 0, 512, 16, 16);
        rates   = '{100, 64};
        lengths = '{1518, clamp ? 16383 : 2048};
        void'(send_desc(flow_of(200, 1), 16383));
        void'(send_desc(flow_of(200, 1), 16383));

        end_cycle = cycle + longint'(units) * 1024;
        while (cycle < end_cycle) begin
            if (cycle < end_cycle - 40 * 1024) begin
                if (backlog(flow_of(201, 1)) < 3)
                    void'(send_desc(flow_of(201, 1), lengths[0]));
                if (backlog(flow_of(202, 1)) < 1)
                    void'(send_desc(flow_of(202, 1), lengths[1]));
            end
            wait_cycles(64);
        end

        // Slow ONU: the second grant waits for the bucket, not longer
        first_slow  = model.first_grant_of(flow_of(200, 1), 0);
        second_slow = (first_slow < 0) ? -1 : model.first_grant_of(flow_of(200, 1), first_slow + 1);
        if (first_slow < 0 || second_slow < 0) begin
            fail("shaper: the slow ONU did not send both of its descriptors");
        end else begin
            elapsed = (model.rtime_at(second_slow) - model.rtime_at(first_slow)) & 32'h1FFF;
            note($sformatf("shaper: slow ONU granted again after %0d residential units, expected %0d", elapsed, expected));
            if (elapsed < expected - 1 || elapsed > expected + 9)
                fail($sformatf("shaper: slow ONU granted again after %0d units, expected %0d for 16,383 bytes",
                               elapsed, expected));
        end

        // Shaped ONUs keep their rates over the run
        for (int i = 0; i < 2; i++) begin
            int     flow;
            int     span;
            longint last;
            flow           = flow_of(201 + i, 1);
            bytes[i]       = 0;
            first_grant[i] = model.first_grant_of(flow, 0);
            last           = first_grant[i];
            foreach (model.grant_log[n]) begin
                if (model.grant_log[n].flow == flow && !model.grant_log[n].dropped
                        && model.grant_log[n].cycle < end_cycle - 40 * 1024) begin
                    bytes[i] += model.grant_log[n].length;
                    last = model.grant_log[n].cycle;
                end
            end
            span = (model.rtime_at(last) - model.rtime_at(first_grant[i])) & 32'h1FFF;
            note($sformatf("shaper: ONU %0d sent %0d bytes in %0d units at %0d bytes a unit",
                           201 + i, bytes[i], span, rates[i]));
            if (bytes[i] < longint'(rates[i]) * span - 2 * lengths[i] - 4096
                    || bytes[i] > longint'(rates[i]) * (span + 2) + lengths[i] + 16384)
                fail($sformatf("shaper: ONU %0d sent %0d bytes in %0d units, rate %0d bytes a unit",
                               201 + i, bytes[i], span, rates[i]));
        end

        drain(clamp ? 600_000 : 120_000, "shaper");
        check_counters("shaper");
    endtask

    // ----------------------------------------------------------------------
    // limits: descriptor limits, drops, the fronthaul reserve
    // ----------------------------------------------------------------------

    task automatic test_limits();
        longint      handles [$];
        longint      offered;
        int          outcome;
        int          base;
        logic [63:0] word;
        int          filled;

        power_up();
        configure_windows(16'h8000, 0, 0);
        shape_open(100, 164);

        // LIMIT0 of eight on a closed ONU: the last four of twelve are dropped at once
        reg_write(REG_LIMIT0, 32'd8);
        handles.delete();
        for (int n = 0; n < 12; n++)
            handles.push_back(send_desc(flow_of(10, 0), 256));
        wait_cycles(200);
        for (int n = 0; n < 12; n++) begin
            outcome = model.outcome_of(handles[n], offered);
            if (n < 8 && outcome != 0)
                fail($sformatf("limits: descriptor %0d of a flow limited to 8 left before its window", n));
            if (n >= 8 && outcome != 2)
                fail($sformatf("limits: descriptor %0d of a flow limited to 8 was not returned dropped", n));
            if (n >= 8 && outcome == 2 && offered > model.taken_at[handles[n]] + 64)
                fail($sformatf("limits: drop of descriptor %0d took %0d cycles", n,
                               offered - model.taken_at[handles[n]]));
        end
        ind_read(TARGET_QUEUE, flow_of(10, 0), word);
        if (word[11:0] != 12'd8)
            fail($sformatf("limits: queue state shows %0d descriptors, expected 8", word[11:0]));

        // Eight in a row take the banks in turn
        if (word[33:31] != word[22:20] + 3'd7)
            fail($sformatf("limits: eight descriptors in a row span banks %0d to %0d", word[22:20], word[33:31]));
        reg_write(REG_LIMIT0, 32'h800);
        base = ftc_now() + 8;
        send_window(10, base, base + 20, 1);
        wait_messages(200);
        wait_tick(base + 22);
        drain(2000, "limits LIMIT0");

        // LIMIT1 of 16 on a slowly shaped flow offered far above its rate
        reg_write(REG_LIMIT0 + 12'h4, 32'd16);
        shape_onu(20, 0, 512, 16, 2);
        model.clear_log();
        base = ftc_now() + 20;
        for (int k = 0; k < 8; k++)
            send_window(30 + k, base + 40 * k, base + 40 * k + 12, k == 7);
        wait_messages(500);
        for (int k = 0; k < 8; k++) begin
            longint edge_cycle;
            longint first_at;
            int     drops;
            edge_cycle = crossing(base + 40 * k);
            while (cycle < edge_cycle - 3 * TICK_CYCLES) begin
                void'(send_desc(flow_of(20, 1), 512));
                wait_cycles(20);
            end
            for (int n = 0; n < 6; n++)
                void'(send_desc(flow_of(30 + k, 0), 400));
            while (cycle < edge_cycle + 12 * TICK_CYCLES) begin
                void'(send_desc(flow_of(20, 1), 512));
                wait_cycles(20);
            end

            // Fronthaul in time: first grant within the bound, counting drops in the way
            first_at = model.first_grant_of(flow_of(30 + k, 0), edge_cycle);
            drops    = 0;
            foreach (model.grant_log[i]) begin
                if (model.grant_log[i].dropped && model.grant_log[i].cycle > edge_cycle
                        && model.grant_log[i].cycle <= edge_cycle + BOUND_CYCLES + 2)
                    drops++;
            end
            if (first_at < 0 || first_at > edge_cycle + BOUND_CYCLES + drops)
                fail($sformatf("limits: window %0d first granted at %0d cycles from its opening, with %0d drops",
                               k, first_at - edge_cycle, drops));
            if (model.grants_of(flow_of(30 + k, 0), edge_cycle, crossing(base + 40 * k + 12) + BOUND_CYCLES) != 6)
                fail($sformatf("limits: window %0d did not grant its six descriptors", k));
            ind_read(TARGET_QUEUE, flow_of(20, 1), word);
            if (word[11:0] > 12'd16)
                fail($sformatf("limits: flow limited to 16 holds %0d descriptors", word[11:0]));
        end
        if (model.total_dropped < 100)
            fail($sformatf("limits: only %0d drops from a flow offered far over its limit", model.total_dropped));
        reg_write(REG_LIMIT0 + 12'h4, 32'h800);
        shape_open(20, 20);
        drain(20000, "limits LIMIT1");
        check_counters("limits drops");

        // A held flow takes every eighth slot, filling one bank, while other flows go on
        handles.delete();
        for (int n = 0; n < 8 * 300; n++) begin
            if (n % 8 == 0)
                void'(send_desc(flow_of(11, 0), 128));
            else
                void'(send_desc(flow_of(100 + n % 64, 1 + n % 3), 64));
            wait_cycles(4);
        end
        wait_descriptors(2000);
        wait_cycles(400);
        if (model.pending[flow_of(11, 0)] != 300 || model.total_pending != 300)
            fail($sformatf("limits: with one bank full, %0d descriptors wait, expected the 300 of the held flow",
                           model.total_pending));
        base = ftc_now() + 8;
        send_window(11, base, base + 160, 1);
        wait_messages(200);
        wait_tick(base + 162);
        drain(4000, "limits bank");

        // RESERVE of 256: residential traffic holds the rest during a window
        reg_write(REG_RESERVE, 32'd256);
        base = ftc_now() + 8;
        send_window(40, base, base + 400, 1);
        wait_messages(200);
        wait_tick(base + 1);
        filled = 0;
        while (filled < POOL_SLOTS - 256) begin
            if (u_desc_source.depth() < 4) begin
                void'(send_desc(flow_of(100 + (filled % 64), 1 + (filled / 64) % 3), 64));
                filled++;
            end
            @(negedge clk);
        end
        wait_descriptors(4000);
        wait_cycles(40);
        check_status("limits reserve filled");
        handles.delete();
        handles.push_back(send_desc(flow_of(164, 1), 64));
        handles.push_back(send_desc(flow_of(100, 1), 64));
        for (int n = 0; n < 16; n++)
            handles.push_back(send_desc(flow_of(40, 0), 256));
        wait_cycles(200);
        for (int n = 0; n < 18; n++) begin
            outcome = model.outcome_of(handles[n], offered);
            if (n < 2 && outcome != 2)
                fail($sformatf("limits: residential descriptor %0d into the reserve was not dropped", n));
            if (n >= 2 && outcome != 1)
                fail($sformatf("limits: fronthaul descriptor %0d was not granted from the reserve", n - 2));
        end
        wait_tick(base + 402);
        reg_write(REG_RESERVE, 32'd0);
        drain(20000, "limits reserve");
        limits_adjacent_banks();
        check_counters("limits");
        check_status("limits");
    endtask

    // ----------------------------------------------------------------------
    // single_flow: one flow at full rate, queue state read over APB meanwhile
    // ----------------------------------------------------------------------

    task automatic read_queue_state(int flow, int most, string what);
        logic [63:0] word;
        int          worst;
        int          count;
        reg_write(REG_IND_ADDR, {4'(TARGET_QUEUE), 17'h0, 11'(flow)});
        worst = apb_waits;
        reg_write(REG_IND_CMD, 32'h1);
        if (apb_waits > worst)
            worst = apb_waits;
        reg_read(REG_IND_LO, word[31:0]);
        if (apb_waits > worst)
            worst = apb_waits;
        reg_read(REG_IND_HI, word[63:32]);
        if (apb_waits > worst)
            worst = apb_waits;
        if (worst > APB_BOUND)
            fail($sformatf("%s: a queue-state access waited %0d APB cycles", what, worst));
        count = int'(word[11:0]);
        if (count > most)
            fail($sformatf("%s: queue state shows %0d descriptors, more than the %0d offered", what, count, most));
        if (count == 0 && word[33:12] != 22'h0)
            fail($sformatf("%s: empty queue shows head %0d and tail %0d", what, word[22:12], word[33:23]));
        if (count == 1 && word[22:12] != word[33:23])
            fail($sformatf("%s: queue of one shows head %0d and tail %0d", what, word[22:12], word[33:23]));
    endtask

    // Bucket written empty with no rate in traffic, read back, then reopened. The
    // ONU waits one unit at a time until the reopening write.
    task automatic shaper_write_in_traffic(int onu, int pass);
        logic [63:0] written;
        logic [63:0] back;
        int          stamp;
        int          moved;
        int          span;
        wait_cycles(pass * 3);
        stamp   = model.rtime_at(cycle);
        written = shaper_word(-64 - pass, 0, 16, 1 + pass, stamp);
        ind_write(TARGET_SHAPER, onu, written);
        wait_cycles(120);
        ind_read(TARGET_SHAPER, onu, back);
        moved = (int'(back[13:1]) - stamp) & 32'h1FFF;
        span  = (model.rtime_at(cycle) - stamp) & 32'h1FFF;
        if (back[63:14] != written[63:14] || back[0] != 1'b0 || moved > span)
            fail($sformatf("single_flow: bucket written as 0x%016h in traffic reads back 0x%016h", written, back));
        ind_write(TARGET_SHAPER, onu, shaper_word(127 * 1024, 8191, 1, 127, model.rtime_at(cycle)));
        wait_cycles(5 * 512);
    endtask

    task automatic test_single_flow();
        int     base;
        longint first;
        longint granted;
        int     flow;

        power_up();
        configure_windows(16'h8000, 0, 0);
        shape_open(6, 6);

        // A fronthaul flow kept backlogged through a long window
        flow = flow_of(5, 0);
        base = ftc_now() + 8;
        workload_flows(0, -1, 0, 64, 64);
        fronthaul_target = 64;
        fronthaul_length = 64;
        workload_window(5, base, base + 1000, 1);
        wait_messages(200);
        workload_on = 1;
        wait_tick(base + 4);
        first   = cycle;
        granted = model.total_granted;
        for (int n = 0; n < 24; n++)
            read_queue_state(flow, 64 + 4, "single_flow backlogged");
        $display("single_flow: fronthaul flow granted %0.1f M descriptors/s",
                 real'(model.total_granted - granted) * 1000.0 / (real'(cycle - first) * period_ns));

        // Near empty: enqueue and dequeue meet, down to the last descriptor
        fronthaul_target          = 2;
        u_desc_source.gap_percent = 60;
        for (int n = 0; n < 12; n++)
            read_queue_state(flow, 2 + 4, "single_flow near empty");
        u_desc_source.gap_percent = 0;
        workload_on = 0;

        // Second descriptor at each offset behind the first, into an empty queue
        wait_cycles(200);
        for (int k = 0; k < 32 && cycle < crossing(base + 1000) - 200; k++) begin
            void'(send_desc(flow, 64));
            wait_cycles(k);
            void'(send_desc(flow, 64));
            wait_cycles(80);
        end
        wait_tick(base + 1002);
        drain(2000, "single_flow fronthaul");

        // A residential flow of short descriptors at full rate
        flow = flow_of(6, 2);
        workload_reset();
        residential_flows.push_back(flow);
        residential_cap        = 64;
        residential_length_min = 8;
        residential_length_max = 8;
        workload_on = 1;
        wait_cycles(400);
        first   = cycle;
        granted = model.total_granted;
        for (int n = 0; n < 12; n++)
            read_queue_state(flow, 64 + 4, "single_flow residential");
        $display("single_flow: residential flow granted %0.1f M descriptors/s",
                 real'(model.total_granted - granted) * 1000.0 / (real'(cycle - first) * period_ns));

        // Bucket writes among the flow's own checks
        for (int n = 0; n < 4; n++)
            shaper_write_in_traffic(6, n);
        workload_on = 0;
        drain(4000, "single_flow residential");
        check_counters("single_flow");
        check_status("single_flow");
    endtask

    // ----------------------------------------------------------------------
    // protection: 768 backlogged residential flows over repeated protection
    // ----------------------------------------------------------------------

    // A full stretch chains 16 windows of 8,191 ticks, 2.28 ms in all, then 10 us of gap;
    // the short form, one window of 2,000 ticks, keeps the run inside the bench's time budget
    localparam int PROTECT_STEP    = 8000;
    localparam int PROTECT_LENGTH  = 8191;
    localparam int PROTECT_SHORT   = 2000;
    localparam int PROTECT_GAP     = 562;

    task automatic test_protection();
        int     periods;
        int     windows;
        int     length;
        int     start;
        int     gap_first [$];
        int     gap_last [$];

        if (!$value$plusargs("periods=%d", periods))
            periods = 2;
        windows = 1;
        length  = PROTECT_SHORT;
        if ($test$plusargs("full")) begin
            windows = 16;
            length  = PROTECT_LENGTH;
        end
        power_up();
        configure_windows(16'h8000, 0, 0);
        shape_open(0, 255);
        workload_flows(0, 255, 2, 64, 64);
        workload_on = 1;
        wait_cycles(3000);

        // Periods in alternate tables; each waits for a free table
        start = ftc_now() + 40;
        for (int p = 0; p < periods; p++) begin
            for (int i = 0; i < windows; i++)
                send_window(240 + i, start + PROTECT_STEP * i, start + PROTECT_STEP * i + length, i == windows - 1);
            start = start + PROTECT_STEP * (windows - 1) + length;
            gap_first.push_back(start);
            gap_last.push_back(start + PROTECT_GAP);
            start = start + PROTECT_GAP;
        end

        // In each gap every backlogged flow, keyed before the period, goes once before any goes twice
        for (int p = 0; p < periods; p++) begin
            bit     seen [int];
            int     distinct;
            int     repeated_at;
            longint gap_start;
            wait_until(crossing(gap_first[p]) - 64);
            model.clear_log();
            gap_start = crossing(gap_first[p]);
            wait_until(crossing(gap_last[p]));
            distinct    = 0;
            repeated_at = -1;
            foreach (model.grant_log[i]) begin
                int flow;
                flow = model.grant_log[i].flow;
                if (model.grant_log[i].cycle < gap_start || (flow & 3) == 0 || model.grant_log[i].dropped)
                    continue;
                if (seen.exists(flow)) begin
                    repeated_at = distinct;
                    break;
                end
                seen[flow] = 1;
                distinct++;
            end
            note($sformatf("protection: gap %0d served %0d distinct residential flows before the first repeat",
                           p, distinct));
            if (repeated_at >= 0 && distinct < 768)
                fail($sformatf("protection: in gap %0d a flow was granted twice after only %0d of 768 waiting flows",
                               p, distinct));
            if (repeated_at < 0 && distinct < 768)
                fail($sformatf("protection: gap %0d served only %0d of 768 waiting flows", p, distinct));
        end

        workload_on = 0;
        drain(60000, "protection");
        check_counters("protection");
    endtask

    // ----------------------------------------------------------------------
    // reset_traffic: each reset alone in mid-traffic with open windows
    // ----------------------------------------------------------------------

    task automatic reset_traffic_profile(int count);
        int start;
        start = ftc_now() + 16;
        for (int i = 0; i < count; i++)
            workload_window(i, start + 40 * i, start + 40 * i + random_range(30, 60), i == count - 1);
        wait_messages(1000);
    endtask

    task automatic test_reset_traffic();
        logic [31:0] value;

        power_up();
        configure_windows(16'h024E, 8, 2);
        shape_open(16, 47);
        workload_flows(16, 47, 4, 64, 256);
        workload_on = 1;

        // Buckets far below zero, no reciprocal and past the clamp
        shape_onu(60, -100000, 8, 0, 1);
        shape_onu(61, -100000, 8, 4095, 1);
        void'(send_desc(flow_of(60, 1), 64));
        void'(send_desc(flow_of(61, 2), 64));
        reset_traffic_profile(24);

        // Core reset alone, with two windows open and traffic in flight
        while (model.open_count < 2)
            @(negedge clk);
        wait_cycles(30);
        workload_on = 0;
        fork
            core_reset(RESET_CYCLES);
            begin
                wait_cycles(8);
                u_tmsg_source.push(window_message(3, 40, 52, 1));
                reg_access(0, REG_GUARD, 32'h0);
                if (!apb_error)
                    fail("reset_traffic: a core register was read while the core was in reset");
            end
        join
        reg_access(0, REG_ID, 32'h0);
        if (!apb_error)
            fail("reset_traffic: a core register answered in the first APB cycle after the core reset");
        wait_init();
        wait_cycles(200);
        check_status("reset_traffic after the core reset");
        reg_expect(REG_GUARD, 32'h0, 32'hFFFF_FFFF, "GUARD after the core reset");
        reg_expect(REG_CPB, 32'h024E, 32'hFFFF_FFFF, "CPB after the core reset");
        check_counters("reset_traffic after the core reset");

        // Traffic again after the core reset
        configure_windows(16'h024E, 8, 2);
        shape_open(16, 47);
        workload_reset();
        workload_flows(16, 47, 4, 64, 256);
        workload_on = 1;
        reset_traffic_profile(12);
        while (model.open_count < 1)
            @(negedge clk);

        // APB reset alone in mid-traffic, cutting off a write
        fork
            reg_access(1, REG_GUARD, 32'd5);
            begin
                repeat (2)
                    @(posedge pclk);
                apb_reset(APB_RESET);
            end
        join
        reg_read(REG_GUARD, value);
        if (value != 32'd8 && value != 32'd5)
            fail($sformatf("reset_traffic: GUARD reads %0d after an APB reset, expected 8 or 5", value));
        model.guard = int'(value);
        reg_expect(REG_OFFSET, 32'd2, 32'hFFFF_FFFF, "OFFSET kept over an APB reset");
        wait_cycles(2000);

        // Core reset with an APB write in flight across the bridge
        fork
            begin
                reg_access(1, REG_OFFSET, 32'd7);
            end
            begin
                wait_cycles(20);
                core_reset(RESET_CYCLES);
            end
        join
        wait_init();
        reg_expect(REG_OFFSET, 32'h0, 32'hFFFF_FFFF, "OFFSET after a core reset");

        // Drain with fresh settings
        workload_on = 0;
        wait_descriptors(500);
        configure_windows(16'h024E, 8, 2);
        shape_open(16, 47);
        drain_fronthaul(8, 120);
        drain(40000, "reset_traffic");
        check_counters("reset_traffic");
        check_status("reset_traffic");
    endtask

    // ----------------------------------------------------------------------
    // reset_sweep: resets at minimum length in each cycle of an APB transfer
    // ----------------------------------------------------------------------

    task automatic check_after_reset(longint handle, string what);
        longint offered;
        if (u_desc_source.depth() != 0 || u_tmsg_source.depth() != 0)
            fail($sformatf("%s: a port did not take its held transfer after the initialization pass", what));
        wait_until(crossing(INIT_CYCLES / TICK_CYCLES + 22));
        if (model.outcome_of(handle, offered) != 1)
            fail($sformatf("%s: the descriptor offered across the reset was not granted in its window", what));
    endtask

    // Shaper words left by the initialization pass: a full bucket at the
    // highest rate. The first and last ONUs and a spread between them are
    // read, since a pass that does not start from ONU 0 leaves the lowest
    // words as the start state left them.
    localparam int SHAPER_READ_ONUS [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 31, 64, 127, 128, 191, 200, 254, 255};

    task automatic check_shaper_defaults(string what);
        logic [63:0] expected;
        logic [63:0] word;
        expected = shaper_word(127 * 1024, 8191, 1, 127, 0);
        foreach (SHAPER_READ_ONUS[i]) begin
            ind_read(TARGET_SHAPER, SHAPER_READ_ONUS[i], word);
            if (word !== expected) begin
                fail($sformatf("%s: shaper word of ONU %0d reads 0x%016h, expected the full bucket 0x%016h",
                               what, SHAPER_READ_ONUS[i], word, expected));
                break;
            end
        end
    endtask

    task automatic test_reset_sweep();
        longint span;
        longint start;
        longint handle;
        logic [31:0] value;
        int     last_guard;

        power_up();
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after power-up");
        check_status("after power-up");
        check_shaper_defaults("reset_sweep after power-up");
        reg_read(REG_ID, value);
        span = apb_last - apb_first;

        // Core reset starting in each core cycle of a transfer
        for (int k = 0; k <= span + 8; k++) begin
            bit write;
            write = (k % 2) == 1;
            reg_write(REG_GUARD, 32'(k + 1));
            start = cycle;
            fork
                reg_access(write, write ? REG_GUARD : REG_ID, 32'(k + 100));
                begin
                    wait_until(start + k);
                    core_reset_offering(RESET_CYCLES, handle);
                end
            join
            if (apb_aborted)
                fail($sformatf("reset_sweep %0d: the access across a core reset never completed", k));
            else if (!write && !apb_error && apb_data != ID_VALUE)
                fail($sformatf("reset_sweep %0d: a read across a core reset returned 0x%08h", k, apb_data));
            while (rst_n !== 1'b1)
                @(negedge clk);
            reg_access(0, REG_ID, 32'h0);
            if (!apb_error && apb_last < model.release_cycle + INIT_CYCLES)
                fail($sformatf("reset_sweep %0d: ID answered during the initialization pass", k));
            wait_init();
            reg_expect(REG_GUARD, 32'h0, 32'hFFFF_FFFF, "GUARD after a core reset");
            check_after_reset(handle, $sformatf("reset_sweep %0d", k));
        end

        // APB reset starting in each APB cycle of a transfer
        last_guard = 0;
        for (int k = 0; k < 10; k++) begin
            fork
                reg_access(1, REG_GUARD, 32'(200 + k));
                begin
                    repeat (k)
                        @(posedge pclk);
                    apb_reset(APB_RESET);
                end
            join
            reg_access(0, REG_ID, 32'h0);
            if (apb_error || apb_aborted || apb_data != ID_VALUE)
                fail($sformatf("reset_sweep apb %0d: the first access after an APB reset returned 0x%08h, slverr %0d",
                               k, apb_data, apb_error));
            reg_read(REG_GUARD, value);
            if (value != 32'(last_guard) && value != 32'(200 + k))
                fail($sformatf("reset_sweep apb %0d: GUARD reads %0d, expected %0d or %0d",
                               k, value, last_guard, 200 + k));
            last_guard  = int'(value);
            model.guard = last_guard;
        end

        // Both resets together, at minimum length, from within a transfer
        for (int k = 0; k < 8; k++) begin
            fork
                reg_access(0, REG_STATUS, 32'h0);
                begin
                    repeat (k)
                        @(posedge pclk);
                    fork
                        core_reset_offering(RESET_CYCLES, handle);
                        apb_reset(APB_RESET);
                    join
                end
            join
            while (rst_n !== 1'b1 || apb_rst_n !== 1'b1)
                @(negedge clk);
            reg_access(0, REG_ID, 32'h0);
            if (!apb_error && apb_last < model.release_cycle + INIT_CYCLES)
                fail($sformatf("reset_sweep both %0d: ID answered during the initialization pass", k));
            wait_init();
            reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after both resets");
            check_after_reset(handle, $sformatf("reset_sweep both %0d", k));
        end

        // An access held through an APB reset is not completed by it
        @(negedge pclk);
        apb_rst_n = 1'b0;
        u_apb.hold(REG_ID);
        repeat (APB_RESET)
            @(negedge pclk);
        u_apb.unhold();
        apb_rst_n = 1'b1;
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a held access");

        drain(4000, "reset_sweep");
        check_counters("reset_sweep");
        check_status("reset_sweep");
    endtask

    // ----------------------------------------------------------------------
    // random: random slots, flows, lengths, ready patterns and APB reads
    // ----------------------------------------------------------------------

    task automatic test_random();
        int          start;
        logic [63:0] word;
        logic [31:0] value;
        longint      end_cycle;
        int          guard_ticks;
        int          offset_ticks;
        int          nested;
        int          onu_count;
        int          length_max;
        int          hold;

        // Six ONUs and windows up to 150 ticks, so that windows of one ONU nest
        if (!$value$plusargs("nested=%d", nested))
            nested = 0;
        onu_count  = nested ? 6 : 32;
        length_max = nested ? 150 : 60;

        // The held form: 64 ONUs, and the grant port held low for 3 to 40
        // ticks at a time, so that windows open and close behind a held grant
        if (!$value$plusargs("hold=%d", hold))
            hold = 0;
        if (hold)
            onu_count = 64;

        power_up();
        guard_ticks  = random_range(0, 8);
        offset_ticks = random_range(0, 4);
        configure_windows(16'h024E, guard_ticks, offset_ticks);
        shape_open(64, 87);
        for (int onu = 88; onu <= 95; onu++) begin
            int rate8;
            rate8 = random_range(800, 4000);
            shape_onu(onu, 0, rate8, (8192 + rate8 / 2) / rate8, random_range(2, 16));
        end
        workload_flows(64, 95, random_range(1, 6), 64, 1518);
        u_gnt_sink.mode           = MODE_RANDOM;
        u_gnt_sink.ready_percent  = 75;
        u_desc_source.gap_percent = 15;
        fronthaul_target          = 4;
        workload_on               = 1;

        // Three slots of twenty windows with random starts, lengths and ONUs
        start     = ftc_now() + 16;
        end_cycle = cycle + 40000;
        for (int s = 0; s < 3; s++) begin
            int same;
            same = 0;
            for (int i = 0; i < 20; i++) begin
                int step;
                int length;
                step = random_range(0, 20);
                if (step == 0)
                    same++;
                else
                    same = 0;
                if (same >= SAME_LIMIT) begin
                    step = 1;
                    same = 0;
                end
                start = start + step;

                // A window needs at least one tick of work beyond the guard
                length = random_range(5, length_max);
                if (length + offset_ticks - guard_ticks < 1)
                    length = guard_ticks - offset_ticks + 1;
                workload_window(random_below(onu_count), start, start + length, i == 19);
            end
            start = start + 30;
        end

        if (hold) begin
            fork
                while (workload_on) begin
                    wait_cycles(random_range(100, 1200));
                    if (!workload_on)
                        break;
                    u_gnt_sink.mode = MODE_STALL;
                    wait_cycles(16 * random_range(3, 40) + random_below(16));
                    u_gnt_sink.mode = workload_on ? MODE_RANDOM : MODE_READY;
                end
            join_none
        end

        while (cycle < end_cycle) begin
            case (random_below(4))
                0: begin
                    reg_read(REG_STATUS, value);
                    if (!value[0])
                        fail("random: STATUS shows init_done clear");
                end
                1: check_timebase("random");
                2: ind_read(TARGET_QUEUE, random_below(FLOWS), word);
                default: reg_read(REG_CNT_GRANT, value);
            endcase
            wait_cycles(random_range(20, 400));
        end

        workload_on = 0;
        u_gnt_sink.mode = MODE_READY;
        u_desc_source.gap_percent = 0;
        wait_descriptors(500);
        shape_open(88, 95);
        drain_fronthaul(8, 120);
        drain(40000, "random");
        check_counters("random");
        check_status("random");
    endtask

    // ----------------------------------------------------------------------
    // stale_key: an earlier window of a flow's ONU opens while its entry
    // stands below the heap root
    // ----------------------------------------------------------------------

    localparam int STALE_ONU     = 140;
    localparam int STALE_HELD    = 141;
    localparam int STALE_ROOT    = 142;
    localparam int STALE_OTHERS  = 3;
    localparam int STALE_AHEAD   = 146;
    localparam int STALE_FIRST   = 147;
    localparam int STALE_EMPTY   = 153;
    localparam int STALE_OPENING = 154;

    // Form 4 of heap_order moves every ONU of the case up by this much, so
    // that the re-key of ONU 229 is seen as well as that of ONU 140. Each
    // ONU has its own bit of a flow in the tree, which the re-key tests.
    localparam int STALE_SHIFT   = 89;

    // Place of W1 among the windows at its edge
    localparam int STALE_BELOW   = 0;
    localparam int STALE_LAST    = 1;
    localparam int STALE_NESTED  = 2;
    localparam int STALE_SPREAD  = 3;
    localparam int STALE_SEVENTH = 4;
    localparam int STALE_SECOND  = 5;
    localparam int STALE_HEAD    = 6;
    localparam int STALE_THIRD   = 7;

    task automatic test_stale_key(int form = STALE_BELOW, int release_cycle = 20, int shift = 0);
        int     base;
        int     stale_end;
        int     fresh;
        int     lineup [$];
        string  what;
        longint edge_cycle;
        longint stale_first;
        longint rival_first;
        int     stale_onu;
        int     held_onu;
        int     root_onu;
        int     ahead_onu;
        int     empty_onu;
        int     opening_onu;
        longint opening_first;

        what        = $sformatf("stale_key form %0d", form);
        stale_onu   = STALE_ONU + shift;
        held_onu    = STALE_HELD + shift;
        root_onu    = STALE_ROOT + shift;
        ahead_onu   = STALE_AHEAD + shift;
        empty_onu   = STALE_EMPTY + shift;
        opening_onu = STALE_OPENING + shift;
        power_up();
        configure_windows(16'h8000, 0, 0);

        // Long window W2 of ONU 140, then W1 with an earlier end inside it.
        // ONU 142 ends between the two ends, ONUs 143 to 145 after ONU 142.
        // In the nested form ONU 140 ends before ONU 143, so it stands at
        // the root.
        base      = ftc_now() + 12;
        stale_end = (form == STALE_NESTED) ? 155 : 200;
        send_window(stale_onu, base, base + stale_end, 0);
        send_window(held_onu, base, base + 190, 0);
        send_window(root_onu, base, base + 150, 0);
        for (int i = 0; i < STALE_OTHERS; i++)
            send_window(root_onu + 1 + i, base, base + 160 + 10 * i, 0);
        if (form == STALE_NESTED || form == STALE_SPREAD || form == STALE_SECOND)
            send_window(ahead_onu, base, base + 210, 0);
        if (form == STALE_LAST)
            send_window(empty_onu, base, base + 210, 0);

        // A middle window of ONU 140 re-keys its entry to an end after those
        // of ONUs 142 to 145, and its surplus entry still stands in the tree
        // at the edge of W1
        if (form == STALE_THIRD)
            send_window(stale_onu, base + 20, base + 185, 0);

        // Windows at the edge of W1 in staging order. ONU 146 opens a window
        // nested in its own with its flow in the tree, ONU 153 one nested in
        // its own with an empty queue, ONU 154 a fresh window with its flow
        // queued, and ONUs from 147 on fresh windows.
        case (form)
            STALE_LAST:    lineup = '{0, 0, 0, 0, 0, 0, STALE_EMPTY, STALE_ONU};
            STALE_NESTED:  lineup = '{STALE_AHEAD, STALE_ONU};
            STALE_SPREAD:  lineup = '{0, 0, STALE_ONU, 0, 0, STALE_AHEAD, 0, 0};
            STALE_SEVENTH: lineup = '{0, 0, 0, 0, 0, 0, STALE_ONU};
            STALE_SECOND:  lineup = '{STALE_AHEAD, STALE_ONU};
            STALE_HEAD:    lineup = '{STALE_OPENING, STALE_ONU};
            default:       lineup = '{STALE_ONU};
        endcase
        fresh = STALE_FIRST + shift;
        foreach (lineup[i]) begin
            if (lineup[i] == STALE_ONU) begin
                send_window(stale_onu, base + 40, base + 120, i == lineup.size() - 1);
            end else if (lineup[i] == STALE_OPENING) begin
                send_window(opening_onu, base + 40, base + 130, i == lineup.size() - 1);
            end else if (lineup[i] != 0) begin
                send_window(lineup[i] + shift, base + 40, base + 205, i == lineup.size() - 1);
            end else begin
                send_window(fresh, base + 40, base + 205, i == lineup.size() - 1);
                fresh++;
            end
        end
        wait_messages(1000);
        wait_tick(base + 2);

        // ONU 141 takes the held output, ONU 142 the root lane
        u_gnt_sink.mode = MODE_STALL;
        void'(send_desc(flow_of(held_onu, 0), 128));
        wait_cycles(40);
        for (int n = 0; n < 2; n++)
            void'(send_desc(flow_of(root_onu, 0), 128));
        wait_cycles(40);

        // Entries that keep ONU 140 below the root, then ONU 140 keyed by the end of W2
        for (int i = 0; i < STALE_OTHERS; i++)
            for (int n = 0; n < 2; n++)
                void'(send_desc(flow_of(root_onu + 1 + i, 0), 128));
        for (int n = 0; n < 4; n++)
            void'(send_desc(flow_of(stale_onu, 0), 128));
        if (form == STALE_NESTED || form == STALE_SPREAD || form == STALE_SECOND)
            for (int n = 0; n < 2; n++)
                void'(send_desc(flow_of(ahead_onu, 0), 128));

        // The opening buffer's head, an end after that of W1
        if (form == STALE_HEAD)
            for (int n = 0; n < 2; n++)
                void'(send_desc(flow_of(opening_onu, 0), 128));
        wait_descriptors(200);

        // W1 opens under the held port. The first re-key of an edge reaches
        // the root by cycle 3, and a root is ranked by its lookup, so once
        // the port is released after cycle 4 ONU 140 goes before ONUs 142
        // to 145.
        edge_cycle = crossing(base + 40);
        wait_until(edge_cycle + release_cycle);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(base + 60);

        stale_first = model.first_grant_of(flow_of(stale_onu, 0), edge_cycle);
        for (int i = 0; i <= STALE_OTHERS; i++) begin
            rival_first = model.first_grant_of(flow_of(root_onu + i, 0), edge_cycle);
            if (stale_first < 0 || (rival_first >= 0 && rival_first < stale_first))
                fail($sformatf("%s: ONU %0d granted at %0d cycles from the edge of W1, ONU %0d with the earlier end of W1 at %0d",
                               what, root_onu + i, rival_first - edge_cycle, stale_onu, stale_first - edge_cycle));
        end

        // The head's ONU had no window before the edge, so its grant is chosen
        // under the windows after it, in which W1 ends first
        if (form == STALE_HEAD) begin
            opening_first = model.first_grant_of(flow_of(opening_onu, 0), edge_cycle);
            if (stale_first < 0 || (opening_first >= 0 && opening_first < stale_first))
                fail($sformatf("%s: opening head ONU %0d granted at %0d cycles from the edge of W1, ONU %0d with the earlier end of W1 at %0d",
                               what, opening_onu, opening_first - edge_cycle, stale_onu, stale_first - edge_cycle));
        end

        wait_tick(base + ((form == STALE_BELOW) ? 202 : 212));
        drain_fronthaul(8, 60);
        drain(20000, what);
        check_counters(what);
        check_status(what);
    endtask

    // ----------------------------------------------------------------------
    // rekey_pair: two nested windows of heap flows open at one edge
    // ----------------------------------------------------------------------

    localparam int PAIR_FIRST   = 160;
    localparam int PAIR_ROOT    = 161;
    localparam int PAIR_HELD    = 162;
    localparam int PAIR_LANE    = 163;
    localparam int PAIR_OPENING = 164;
    localparam int PAIR_FILLER  = 232;

    // ONUs 160 and 161 sit in the heap keyed by long windows, ONU 161 at
    // the root, and ONU 163 in the lane, ending between ONU 161's nested
    // end and its heap key. At one edge each of ONUs 160 and 161 opens a
    // window nested in its own. Only ONU 160, which ends first, is
    // re-keyed at the edge. Eight empty windows of the next edge take the
    // peek slots of the tick, so that ONU 161's late re-key comes only in
    // the tick after, and until then its lookup alone ranks it ahead of
    // the lane. With opening set, ONU 164 also opens a fresh window with
    // its flow queued, ending before ONU 163, which the design grants
    // ahead of ONU 161.
    task automatic test_rekey_pair(bit opening);
        int     base;
        string  what;
        longint edge_cycle;
        longint first_offer;
        longint root_offer;
        longint opening_offer;
        longint lane_offer;

        what = opening ? "rekey_pair with an opening" : "rekey_pair";
        power_up();
        configure_windows(16'h8000, 0, 0);

        base = ftc_now() + 12;
        send_window(PAIR_FIRST, base, base + 200, 0);
        send_window(PAIR_ROOT, base, base + 184, 0);
        send_window(PAIR_HELD, base, base + 190, 0);
        send_window(PAIR_LANE, base, base + 150, 0);
        send_window(PAIR_FIRST, base + 40, base + 120, 0);
        send_window(PAIR_ROOT, base + 40, base + 128, 0);
        if (opening)
            send_window(PAIR_OPENING, base + 40, base + 136, 0);
        for (int i = 0; i < 8; i++)
            send_window(PAIR_FILLER + i, base + 41, base + 150, i == 7);
        wait_messages(1000);
        if (opening)
            for (int n = 0; n < 2; n++)
                void'(send_desc(flow_of(PAIR_OPENING, 0), 128));
        wait_tick(base + 2);

        // ONU 162 takes the held output, ONU 163 the lane
        u_gnt_sink.mode = MODE_STALL;
        void'(send_desc(flow_of(PAIR_HELD, 0), 128));
        wait_cycles(40);
        for (int n = 0; n < 2; n++)
            void'(send_desc(flow_of(PAIR_LANE, 0), 128));
        wait_cycles(40);
        for (int n = 0; n < 2; n++)
            void'(send_desc(flow_of(PAIR_ROOT, 0), 128));
        for (int n = 0; n < 2; n++)
            void'(send_desc(flow_of(PAIR_FIRST, 0), 128));
        wait_descriptors(200);

        edge_cycle = crossing(base + 40);
        wait_until(edge_cycle + 4);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(base + 60);

        // Both nested ends count from cycle 4 on, ahead of ONUs 163 and 164
        opening_offer = -1;
        first_offer   = model.first_grant_of(flow_of(PAIR_FIRST, 0), edge_cycle);
        root_offer    = model.first_grant_of(flow_of(PAIR_ROOT, 0), edge_cycle);
        if (opening)
            opening_offer = model.first_grant_of(flow_of(PAIR_OPENING, 0), edge_cycle);
        lane_offer    = model.first_grant_of(flow_of(PAIR_LANE, 0), edge_cycle);
        if (first_offer < 0 || root_offer < 0 || (opening_offer >= 0 && opening_offer < root_offer)
                || (lane_offer >= 0 && lane_offer < root_offer))
            fail($sformatf("%s: ONUs %0d and %0d granted at %0d and %0d cycles from the edge, ONUs %0d and %0d with earlier nested ends at %0d and %0d",
                           what, PAIR_LANE, PAIR_OPENING, lane_offer - edge_cycle, opening_offer - edge_cycle,
                           PAIR_FIRST, PAIR_ROOT, first_offer - edge_cycle, root_offer - edge_cycle));

        wait_tick(base + 202);
        drain_fronthaul(8, 60);
        drain(20000, what);
        check_counters(what);
        check_status(what);
    endtask

    // ----------------------------------------------------------------------
    // key_wrap: full stretches of protection with gaps too short to
    // drain the residential backlog
    // ----------------------------------------------------------------------

    localparam int WRAP_PERIODS = 3;
    localparam int WRAP_WINDOWS = 16;
    localparam int WRAP_GAP     = 45;
    localparam int WRAP_FRESH   = 4;

    task automatic test_key_wrap();
        int     periods;
        int     gap;
        int     start;
        int     gap_first [$];
        int     gap_last [$];
        bit     original [int];
        bit     granted [int];
        int     waiting;
        int     fresh_next;
        int     floor_grants;
        longint stretch_cycle;

        if (!$value$plusargs("periods=%d", periods))
            periods = WRAP_PERIODS;
        if (!$value$plusargs("gap=%d", gap))
            gap = WRAP_GAP;
        power_up();
        configure_windows(16'h8000, 0, 0);
        shape_open(0, 255);

        // 720 flows backlogged behind a held port, and fresh flows of ONUs 240 to 255 in the gaps
        workload_flows(0, 239, 2, 64, 64);
        u_gnt_sink.mode = MODE_STALL;
        workload_on     = 1;
        waiting         = 0;
        for (int tries = 0; tries < 200 && waiting < residential_flows.size(); tries++) begin
            wait_cycles(100);
            waiting = 0;
            foreach (residential_flows[i])
                if (backlog(residential_flows[i]) > 0)
                    waiting++;
        end

        // Stretches of 16 chained windows of 8,191 ticks, in alternate tables
        start         = ftc_now() + 40;
        stretch_cycle = crossing(start);
        for (int p = 0; p < periods; p++) begin
            for (int i = 0; i < WRAP_WINDOWS; i++)
                send_window(240 + i, start + PROTECT_STEP * i, start + PROTECT_STEP * i + PROTECT_LENGTH,
                            i == WRAP_WINDOWS - 1);
            start = start + PROTECT_STEP * (WRAP_WINDOWS - 1) + PROTECT_LENGTH;
            gap_first.push_back(start);
            gap_last.push_back(start + gap);
            start = start + gap;
        end

        // Every flow backlogged when protection begins was keyed before it
        wait_until(stretch_cycle + 8);
        u_gnt_sink.mode = MODE_READY;
        model.clear_log();
        waiting = 0;
        foreach (residential_flows[i]) begin
            if (backlog(residential_flows[i]) > 0) begin
                original[residential_flows[i]] = 1;
                waiting++;
            end
        end
        note($sformatf("key_wrap: %0d flows keyed before the first stretch", waiting));

        // Half the slowest rate of alternating residential grants, one in eight cycles
        floor_grants = gap * TICK_CYCLES / 16;
        fresh_next   = 0;
        for (int p = 0; p < periods; p++) begin
            longint gap_start;
            longint gap_end;
            int     count;
            bit     reported;

            // A few fresh flows, keyed in this gap
            gap_start = crossing(gap_first[p]);
            gap_end   = crossing(gap_last[p]) + BOUND_CYCLES;
            wait_until(gap_start + 100);
            for (int n = 0; n < WRAP_FRESH; n++) begin
                void'(send_desc(flow_of(240 + fresh_next / 3, 1 + fresh_next % 3), 64));
                fresh_next++;
            end
            wait_until(gap_end + 1);

            // No flow keyed after the first stretch began goes while an older one waits
            count    = 0;
            reported = 0;
            foreach (model.grant_log[i]) begin
                int flow;
                flow = model.grant_log[i].flow;
                if (model.grant_log[i].cycle < gap_start || model.grant_log[i].cycle > gap_end
                        || (flow & 3) == 0 || model.grant_log[i].dropped)
                    continue;
                count++;
                if (original.exists(flow) && !granted.exists(flow)) begin
                    granted[flow] = 1;
                    waiting--;
                end else if (waiting > 0 && !reported) begin
                    fail($sformatf("key_wrap: in gap %0d flow %0d, keyed %0s, granted at cycle %0d while %0d flows keyed before the first stretch wait",
                                   p, flow, original.exists(flow) ? "at its grant in an earlier gap" : "from empty in a gap",
                                   model.grant_log[i].cycle, waiting));
                    reported = 1;
                end
            end
            note($sformatf("key_wrap: gap %0d gave %0d residential grants, %0d flows keyed before the first stretch still wait",
                           p, count, waiting));
            if (count < floor_grants && waiting > 0)
                fail($sformatf("key_wrap: gap %0d of %0d ticks gave %0d residential grants, fewer than %0d, while %0d flows waited",
                               p, gap, count, floor_grants, waiting));
        end

        workload_on = 0;
        drain(60000, "key_wrap");
        check_counters("key_wrap");
    endtask

    // ----------------------------------------------------------------------
    // Bank turn past full banks, late inserts behind a held port
    // ----------------------------------------------------------------------

    // Two held flows take the first two slots of every turn round until both
    // banks are full, so the next slot must come from the bank after them.
    task automatic limits_adjacent_banks();
        logic [63:0] word;
        int          first_bank;
        int          second_bank;
        int          next_bank;

        drain(20000, "limits adjacent banks");
        for (int n = 0; n < 8 * 256; n++) begin
            case (n % 8)
                0:       void'(send_desc(flow_of(12, 0), 128));
                1:       void'(send_desc(flow_of(13, 0), 128));
                default: void'(send_desc(flow_of(100 + n % 64, 1 + n % 3), 64));
            endcase
            wait_cycles(4);
        end
        wait_descriptors(2000);
        wait_cycles(400);
        if (model.pending[flow_of(12, 0)] != 256 || model.pending[flow_of(13, 0)] != 256
                || model.total_pending != 512)
            fail($sformatf("limits adjacent banks: %0d descriptors wait, expected 256 for each held flow",
                           model.total_pending));

        // Each held flow fills one bank, the second the one after the first
        ind_read(TARGET_QUEUE, flow_of(12, 0), word);
        first_bank = int'(word[22:20]);
        if (word[33:31] != word[22:20])
            fail($sformatf("limits adjacent banks: a flow that took every eighth slot spans banks %0d and %0d",
                           word[22:20], word[33:31]));
        ind_read(TARGET_QUEUE, flow_of(13, 0), word);
        second_bank = int'(word[22:20]);
        if (second_bank != (first_bank + 1) % 8 || word[33:31] != word[22:20])
            fail($sformatf("limits adjacent banks: the second held flow spans banks %0d and %0d, expected %0d",
                           word[22:20], word[33:31], (first_bank + 1) % 8));

        // The turn skips both full banks
        void'(send_desc(flow_of(14, 0), 128));
        wait_descriptors(200);
        wait_cycles(40);
        ind_read(TARGET_QUEUE, flow_of(14, 0), word);
        next_bank = int'(word[22:20]);
        if (word[11:0] != 12'd1 || next_bank != (first_bank + 2) % 8)
            fail($sformatf("limits adjacent banks: after full banks %0d and %0d the next slot is in bank %0d, expected %0d",
                           first_bank, second_bank, next_bank, (first_bank + 2) % 8));

        drain_fronthaul(8, 120);
        drain(20000, "limits adjacent banks");
    endtask

    // Thirty-two windows on four edges in a row behind a held port, each edge
    // ending before the one ahead of it. The first edge fills the opening
    // buffer, and the step back and POP behind each new root delay the late
    // inserts of the others, so both banks of late entries insert some cycles
    // after their edge. After a counter load a key of 0 ranks after every end.
    // The first grant, held at the port, is the first edge's earliest end.
    task automatic heap_order_held_inserts(int lead, int hold, string what);
        int     onus [$];
        int     expected [$];
        int     base;
        longint mark;

        drain(20000, what);

        // Windows left by the drain keep their places until they end, and
        // the case needs all 32
        for (int t = 0; t < 100 && model.open_count > 0; t++)
            wait_tick(ftc_now() + 1);

        for (int i = 0; i < 32; i++)
            void'(send_desc(flow_of(200 + i, 0), 200));
        base = ftc_now() + 20;
        for (int i = 0; i < 32; i++)
            send_window(200 + i, base + lead + i / 8, base + lead + 60 + 4 * (31 - i), i == 31);
        wait_messages(1000);
        wait_descriptors(1000);

        // The stall starts two ticks or more ahead of the first edge, since
        // after a counter load the model knows the edges only to a few ticks
        wait_tick(base + 2);
        mark            = cycle;
        u_gnt_sink.mode = MODE_STALL;
        wait_tick(base + hold);
        u_gnt_sink.mode = MODE_READY;
        wait_tick(base + hold + 50);
        fronthaul_sequence(mark, onus);
        expected.delete();
        expected.push_back(207);
        for (int i = 31; i >= 8; i--)
            expected.push_back(200 + i);
        for (int i = 6; i >= 0; i--)
            expected.push_back(200 + i);
        if (onus != expected)
            fail($sformatf("%s: grant order %s, expected %s", what, list_text(onus), list_text(expected)));
        wait_tick(base + lead + 60 + 4 * 31 + 2);
        drain(20000, what);
    endtask

    // ----------------------------------------------------------------------
    // lookup_wait: returning flows and a burst of queue events keep both
    // fronthaul lookups busy while the lane takes a root at an opening edge
    // ----------------------------------------------------------------------

    localparam int LOOKUP_FIRST     = 10;
    localparam int LOOKUP_FLOWS     = 4;
    localparam int LOOKUP_OPENING   = 20;
    localparam int LOOKUP_RESIDENT  = 100;
    localparam int LOOKUP_BURST     = 24;
    localparam int LOOKUP_BACKLOG   = 6;
    localparam int LOOKUP_START     = 300;
    localparam int LOOKUP_LEADS [2] = '{40, 50};

    task automatic test_lookup_wait();
        int     base;
        int     round;
        longint edge_cycle;

        power_up();
        configure_windows(16'h8000, 0, 0);
        shape_open(LOOKUP_RESIDENT, LOOKUP_RESIDENT + LOOKUP_BURST / 3 - 1);

        // Four flows of one end alternate through the heap at one grant
        // every four cycles, which is one tick, so the phase of the lane's
        // POPs at the edge moves with the cycle in which they start
        for (int lead = 0; lead < 2; lead++) begin
            for (int phase = 0; phase < 16; phase++) begin
                round = 16 * lead + phase;
                base  = ftc_now() + 12;
                for (int j = 0; j < LOOKUP_FLOWS; j++)
                    send_window(LOOKUP_FIRST + j, base, base + 40, 0);
                wait_messages(500);
                send_window(LOOKUP_OPENING, base + 20, base + 60, 1);
                wait_messages(500);
                edge_cycle = crossing(base + 20);

                // The opening flow is queued well before its peek
                wait_until(edge_cycle - LOOKUP_START - phase);
                for (int n = 0; n < 2; n++)
                    void'(send_desc(flow_of(LOOKUP_OPENING, 0), 128));

                // The alternating flows are topped up until the burst
                while (cycle < edge_cycle - LOOKUP_LEADS[lead]) begin
                    if (u_desc_source.depth() < 2) begin
                        for (int j = 0; j < LOOKUP_FLOWS; j++)
                            if (backlog(flow_of(LOOKUP_FIRST + j, 0)) < LOOKUP_BACKLOG)
                                void'(send_desc(flow_of(LOOKUP_FIRST + j, 0), 128));
                    end
                    @(negedge clk);
                end

                // First descriptors of empty residential queues, whose events
                // and INSERTs take lkb and the slots that the returning flows wait for
                for (int i = 0; i < LOOKUP_BURST; i++)
                    void'(send_desc(flow_of(LOOKUP_RESIDENT + i / 3, 1 + i % 3), 64));

                wait_tick(base + 62);
                drain(20000, $sformatf("lookup_wait round %0d", round));
            end
        end
        check_counters("lookup_wait");
        check_status("lookup_wait");
    endtask
