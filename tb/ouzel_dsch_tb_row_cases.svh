// ==========================================================================
// ouzel_dsch_tb_row_cases.svh    Grant rate of a flow granted in a row
// ==========================================================================

    // ----------------------------------------------------------------------
    // row_rate: grants in a row beside an open fronthaul root
    // ----------------------------------------------------------------------

    localparam int RATE_ONU      = 90;
    localparam int RATE_ROOT     = 91;
    localparam int RATE_RESIDENT = 120;
    localparam int RATE_QUEUED   = 32;
    localparam int RATE_ROW      = 3;
    localparam int RATE_CPB      = 16'h0100;
    localparam int RATE_FORMS    = 8;

    // A residential flow is granted in a row up to an edge at which the
    // windows of ONUs 90 and 91 open, ONU 91's with a later end and an
    // empty queue. Once ONU 90's flow is granted in a row, descriptors of
    // ONU 91 arrive, one form for each of eight arrival cycles, and its
    // flow waits at the heap root, open. ONU 90's flow keeps its grants
    // in a row with a ready port, one descriptor every three cycles.
    task automatic test_row_rate();
        int     start;
        int     finish;
        longint opening;
        longint previous;
        int     flow;
        int     grants;
        string  what;

        power_up();
        configure_windows(RATE_CPB, 0, 0);
        shape_open(RATE_RESIDENT, RATE_RESIDENT);
        u_gnt_sink.mode = 0;

        for (int form = 0; form < RATE_FORMS; form++) begin
            what   = $sformatf("row_rate, ONU %0d's descriptors from cycle %0d of the edge", RATE_ROOT, 12 + 5 * form);
            start  = ftc_now() + 24;
            finish = start + 100;
            for (int n = 0; n < RATE_QUEUED; n++)
                void'(send_desc(flow_of(RATE_ONU, 0), 128));
            send_window(RATE_ONU, start, finish - 20, 0);
            send_window(RATE_ROOT, start, finish, 1);
            wait_messages(500);
            wait_descriptors(1000);

            // Residential grants in a row up to the edge
            opening = crossing(start);
            wait_until(opening - 40 * 4);
            for (int n = 0; n < 44; n++)
                void'(send_desc(flow_of(RATE_RESIDENT, 2), 64));
            wait_until(opening + 12 + 5 * form);
            for (int n = 0; n < 4; n++)
                void'(send_desc(flow_of(RATE_ROOT, 0), 128));
            wait_until(opening + BOUND_CYCLES + RATE_QUEUED * RATE_ROW + 40);

            // From ONU 90's first grant, each grant is ONU 90's and follows
            // the one before by three cycles
            flow     = flow_of(RATE_ONU, 0);
            previous = -1;
            grants   = 0;
            foreach (model.grant_log[i]) begin
                if (model.grant_log[i].cycle < opening || model.grant_log[i].dropped)
                    continue;
                if (previous < 0 && model.grant_log[i].flow != flow)
                    continue;
                if (model.grant_log[i].flow != flow)
                    break;
                if (previous >= 0 && model.grant_log[i].cycle != previous + RATE_ROW) begin
                    fail($sformatf("%s: ONU %0d granted in cycle %0d of its opening edge, %0d cycles after its grant before, with the port ready",
                                   what, RATE_ONU, model.grant_log[i].cycle - opening,
                                   model.grant_log[i].cycle - previous));
                    break;
                end
                previous = model.grant_log[i].cycle;
                grants++;
            end
            if (grants != RATE_QUEUED)
                fail($sformatf("%s: %0d of ONU %0d's %0d descriptors granted in a row from its opening edge",
                               what, grants, RATE_ONU, RATE_QUEUED));

            wait_tick(finish + 4);
            drain_case(what);
        end

        configure_windows(WIDE_CPB, 0, 0);
        check_counters("row_rate");
        check_status("row_rate");
    endtask
