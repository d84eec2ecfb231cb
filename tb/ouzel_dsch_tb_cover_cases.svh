// ==========================================================================
// ouzel_dsch_tb_cover_cases.svh    Covered root beside tied heap keys
// ==========================================================================

    // ----------------------------------------------------------------------
    // cover_tie: an INSERT ties a covered root's looked-up key
    // ----------------------------------------------------------------------

    localparam int COVER_ONUS   = 24;
    localparam int COVER_NESTED = 8;
    localparam int COVER_DEPTH  = 2;
    localparam int COVER_LENGTH = 100;
    localparam int COVER_WAIT   = 96;

    // Eight windows open at each of the ticks s, s+1 and s+2, all ending in
    // one key unit, and ONUs 0 to 7 open a nested window from s+3 that ends
    // in an earlier one. The flows below the root then share one heap key
    // while half of them rank by the nested windows.
    task automatic test_cover_tie();
        int     start;
        int     finish [COVER_ONUS];
        longint opened [COVER_ONUS];
        longint handles [COVER_ONUS][COVER_DEPTH];
        int     onus [$];
        longint offered;
        longint ready_at;
        longint last_at;

        power_up();
        configure_windows(16'h0100, 0, 300);

        for (int onu = 0; onu < COVER_ONUS; onu++)
            for (int n = 0; n < COVER_DEPTH; n++)
                handles[onu][n] = send_desc(flow_of(onu, 0), COVER_LENGTH);
        wait_descriptors(1000);

        // Nested ends in one key unit of four ticks
        start = ftc_now() + 20;
        start = start + ((3 - start % 4) + 4) % 4;
        for (int onu = 0; onu < COVER_ONUS; onu++) begin
            finish[onu] = start + 40 - (onu % 8) % 3;
            opened[onu] = crossing(start + onu / 8);
            send_window(onu, start + onu / 8, finish[onu], 0);
            onus.push_back(onu);
        end
        for (int onu = 0; onu < COVER_NESTED; onu++)
            send_window(onu, start + 3, start + 9 + onu % 4, onu == COVER_NESTED - 1);
        wait_messages(1000);

        watch_free_port(crossing(start), crossing(start + 41), onus, "cover_tie");

        // Each flow within the bound once its window has been open for it,
        // and every descriptor inside its ONU's windows
        for (int onu = 0; onu < COVER_ONUS; onu++) begin
            ready_at = opened[onu] + COVER_WAIT;
            last_at  = ready_at;
            for (int n = 0; n < COVER_DEPTH; n++) begin
                offered = grant_cycle_of(handles[onu][n]);
                if (offered < 0 || offered >= crossing(finish[onu])) begin
                    fail($sformatf("cover_tie: descriptor %0d of ONU %0d %s, its last window closing in cycle %0d",
                                   n, onu, offered < 0 ? "not granted" : $sformatf("offered in cycle %0d", offered),
                                   crossing(finish[onu])));
                    break;
                end
                if (offered > last_at + COVER_WAIT)
                    fail($sformatf("cover_tie: descriptor %0d of ONU %0d offered in cycle %0d, %0d cycles after its flow was due in cycle %0d",
                                   n, onu, offered, offered - last_at, last_at));
                if (offered > last_at)
                    last_at = offered;
            end
        end

        configure_windows(WIDE_CPB, 0, 0);
        drain_round("cover_tie");
        check_counters("cover_tie");
    endtask
