// ==========================================================================
// ouzel_dsch_tb_lane_pop_cases.svh    Root lane POP behind a closed root
// ==========================================================================

    // ----------------------------------------------------------------------
    // lane_pop_taken: the lane chooses a root in cycle 1 of the edge at
    // which that root's window closes, and the holding flow's surplus
    // entry stands right below it
    // ----------------------------------------------------------------------

    localparam int POP_HELD     = 120;
    localparam int POP_HOLD     = 89;
    localparam int POP_LANE     = 234;
    localparam int POP_ROOT     = 50;
    localparam int POP_QUEUED   = 30;

    // Window ticks from the round's base. The lane and root flows end at
    // the edge E in the key unit after that of the nested window, and the
    // outer window's end keys the surplus entry.
    localparam int POP_NESTED_START = 16;
    localparam int POP_NESTED_END   = 32;
    localparam int POP_EDGE         = 40;
    localparam int POP_OUTER_END    = 60;
    localparam int POP_RUN_START    = 20;
    localparam int POP_RUN_CYCLES   = 30;

    // Release of the port from the edge E, and the cycle after it in
    // which gnt_ready falls once (none for 0)
    localparam int POP_RELEASE_LOW  = -8;
    localparam int POP_RELEASE_HIGH = 6;
    localparam int POP_PAUSE_LAST   = 2;

    task automatic test_lane_pop_taken();
        for (int pause = 0; pause <= POP_PAUSE_LAST; pause++)
            for (int release_cycle = POP_RELEASE_LOW; release_cycle <= POP_RELEASE_HIGH; release_cycle++)
                lane_pop_round(release_cycle, pause);
    endtask

    task automatic lane_pop_round(int release_cycle, int pause);
        int     base;
        string  what;
        longint edge_cycle;
        longint handles [$];
        longint offered;
        int     outcome;
        int     seen [longint];

        what = $sformatf("lane_pop_taken release %0d pause %0d", release_cycle, pause);
        power_up();
        configure_windows(WIDE_CPB, 0, 0);

        // Ends on whole key units, so that the two flows closing at E share a key
        base = (ftc_now() + 12) & ~3;
        send_window(POP_HELD, base, base + POP_OUTER_END, 0);
        send_window(POP_LANE, base, base + POP_EDGE, 0);
        send_window(POP_ROOT, base, base + POP_EDGE, 0);
        send_window(POP_HOLD, base, base + POP_OUTER_END, 0);
        send_window(POP_HOLD, base + POP_NESTED_START, base + POP_NESTED_END, 1);
        wait_messages(1000);
        edge_cycle = crossing(base + POP_EDGE);
        wait_tick(base + 2);
        port_transfers.delete();
        port_logging = 1;

        // A held grant at the port, one of the two flows closing at E in
        // the lane, the other behind it in the tree, then ONU 89 keyed by
        // its outer window
        u_gnt_sink.mode = MODE_STALL;
        handles.push_back(send_desc(flow_of(POP_HELD, 0), 128));
        wait_cycles(40);
        void'(send_desc(flow_of(POP_LANE, 0), 128));
        wait_cycles(40);
        void'(send_desc(flow_of(POP_ROOT, 0), 128));
        for (int n = 0; n < POP_QUEUED; n++)
            handles.push_back(send_desc(flow_of(POP_HOLD, 0), 128));
        wait_descriptors(400);

        // The nested window re-keys ONU 89 ahead of the lane and leaves its
        // old entry as a surplus one. A short run moves ONU 89 to the
        // holding register, granted in a row, and the lane takes one of the
        // flows closing at E.
        wait_tick(base + POP_RUN_START);
        u_gnt_sink.mode = MODE_READY;
        wait_cycles(POP_RUN_CYCLES);
        u_gnt_sink.mode = MODE_STALL;

        // The nested window closes under the held port, and the lane's
        // flow ends first from then on
        wait_until(edge_cycle + release_cycle);
        u_gnt_sink.mode = MODE_READY;
        if (pause > 0) begin
            wait_cycles(pause);
            u_gnt_sink.mode = MODE_STALL;
            wait_cycles(1);
            u_gnt_sink.mode = MODE_READY;
        end
        wait_tick(base + POP_OUTER_END + 2);
        port_logging = 0;

        // Each descriptor returned once, and those of ONUs 120 and 89 granted
        foreach (port_transfers[i]) begin
            grant_t entry;
            entry = port_transfers[i];
            if (seen.exists(entry.handle))
                fail($sformatf("%s: each descriptor is returned once, but handle %0d of ONU %0d is transferred again in cycle %0d of E, first in cycle %0d",
                               what, entry.handle, entry.flow >> 2, entry.cycle - edge_cycle,
                               port_transfers[seen[entry.handle]].cycle - edge_cycle));
            else
                seen[entry.handle] = i;
        end
        foreach (handles[i]) begin
            outcome = model.outcome_of(handles[i], offered);
            if (outcome != 1) begin
                fail($sformatf("%s: handle %0d of ONU %0d or %0d not granted in its window", what, handles[i], POP_HELD, POP_HOLD));
                break;
            end
        end

        drain_case(what);
        check_counters(what);
        check_status(what);
    endtask
