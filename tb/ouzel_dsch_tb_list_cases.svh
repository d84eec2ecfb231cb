// ==========================================================================
// ouzel_dsch_tb_list_cases.svh    Open-window list cases of the testbench
// ==========================================================================

    // ----------------------------------------------------------------------
    // late_heir: a nested window inherits the latest flag deep in the list
    // ----------------------------------------------------------------------

    localparam int HEIR_ONU     = 120;
    localparam int HEIR_FILLER  = 128;
    localparam int HEIR_BYTES   = 200;
    localparam int HEIR_OUTER   = 40;
    localparam int HEIR_AHEAD   = 30;
    localparam int HEIR_NESTED  = 10;
    localparam int HEIR_OPENING = 10;

    // Window of the GUARD's length. CPB must be 1, so that the byte count adds no work.
    task automatic heir_window(int onu, int start, int duration, int bytes, bit last);
        if (model.guard != duration) begin
            wait_messages(4000);
            reg_write(REG_GUARD, 32'(duration));
        end
        u_tmsg_source.push(raw_message(onu, bytes, start + duration, last));
    endtask

    // W1 of ONU 120 opens with the latest end and a count of 200 bytes, ahead
    // of fillers that end after W2. W2 of the same ONU is nested in W1 and
    // opens 10 ticks later, so it is listed behind all of them. A grant of
    // 200 bytes reaches W1 around the tick before W2's edge, and W1 hands
    // its latest flag to W2 wherever the grant falls. The ONU must then stay
    // open through W2, so a descriptor sent in W2 is granted there.
    task automatic test_late_heir();
        power_up();
        for (int fillers = 15; fillers <= 22; fillers += 7)
            for (int lead = 12; lead <= 32; lead += 4)
                late_heir_round(fillers, lead);
        check_counters("late_heir");
        check_status("late_heir");
    endtask

    task automatic late_heir_round(int fillers, int lead);
        int     start;
        int     opening;
        longint reach;
        longint late;
        longint late_at;
        string  what;

        what    = $sformatf("late_heir, W2 behind %0d fillers, reaching descriptor %0d cycles before its edge",
                            fillers, lead);
        configure_windows(1, 0, 0);
        start   = ftc_now() + 30;
        opening = start + HEIR_OPENING;

        // Eight windows an edge at most
        heir_window(HEIR_ONU, start, HEIR_OUTER, HEIR_BYTES, 0);
        for (int i = 0; i < fillers; i++)
            heir_window(HEIR_FILLER + i, start + (i + 1) / 8, HEIR_AHEAD, 60000, 0);
        heir_window(HEIR_ONU, opening, HEIR_NESTED, 60000, 1);
        wait_messages(500);

        wait_until(crossing(opening) - lead);
        reach = send_desc(flow_of(HEIR_ONU, 0), HEIR_BYTES);

        wait_tick(opening + 2);
        late = send_desc(flow_of(HEIR_ONU, 0), 64);
        wait_tick(opening + HEIR_NESTED + 1);
        late_at = grant_cycle_of(late);
        if (grant_cycle_of(reach) < 0)
            fail($sformatf("%s: the reaching descriptor of ONU %0d was not granted", what, HEIR_ONU));
        else if (late_at < 0 || late_at >= crossing(opening + HEIR_NESTED))
            fail($sformatf("%s: descriptor of ONU %0d sent in cycle %0d not granted in W2 (cycles %0d to %0d), offered in cycle %0d",
                           what, HEIR_ONU, crossing(opening + 2), crossing(opening), crossing(opening + HEIR_NESTED),
                           late_at));

        wait_tick(start + HEIR_OUTER + 1);
        configure_windows(16'h0010, 0, 0);
        drain_case(what);
    endtask

    // ----------------------------------------------------------------------
    // last_place: a grant counted in the fortieth place of the list
    // ----------------------------------------------------------------------

    localparam int PLACE_ONU     = 100;
    localparam int PLACE_CLOSING = 101;
    localparam int PLACE_LONG    = 108;
    localparam int PLACE_OPENING = 132;
    localparam int PLACE_BYTES   = 300;

    // 32 windows are open in the tick before edge E, eight of them closing
    // at E, and eight more open at E, so all 40 places are in use. W1 of
    // ONU 100 opens last of those closing, so it holds the last place, and
    // W2 of the ONU, open past E, has only 300 bytes. A grant of 512 bytes
    // before E counts against W1, which closes at its end, so W2 is never
    // released and a descriptor sent after E is granted in it.
    task automatic test_last_place();
        power_up();
        for (int lead = 19; lead <= 40; lead += 3)
            last_place_round(lead);
        check_status("last_place");
    endtask

    task automatic last_place_round(int lead);
        int     start;
        int     closing;
        int     finish;
        longint reach;
        longint reach_at;
        longint late;
        longint late_at;
        string  what;

        what    = $sformatf("last_place, descriptor sent %0d cycles before the edge", lead);
        configure_windows(1, 0, 0);
        start   = ftc_now() + 60;
        closing = start + 4;
        finish  = start + 30;

        for (int i = 0; i < 7; i++)
            heir_window(PLACE_CLOSING + i, start, closing - start, 60000, 0);
        heir_window(PLACE_ONU, start, finish - start, PLACE_BYTES, 0);
        for (int i = 0; i < 23; i++)
            heir_window(PLACE_LONG + i, start + 1 + i / 8, finish - (start + 1 + i / 8), 60000, 0);
        heir_window(PLACE_ONU, start + 3, 1, 60000, 0);
        for (int i = 0; i < 8; i++)
            heir_window(PLACE_OPENING + i, closing, finish - closing, 60000, i == 7);
        wait_messages(1000);

        wait_until(crossing(closing) - lead);
        reach = send_desc(flow_of(PLACE_ONU, 0), 512);
        wait_tick(closing + 2);
        late = send_desc(flow_of(PLACE_ONU, 0), 64);
        wait_tick(finish + 1);

        reach_at = grant_cycle_of(reach);
        late_at  = grant_cycle_of(late);
        // Only a grant offered while W1 is open counts against W1; one
        // offered before W1's edge counts against W2 alone and may release
        // it (block specification, section 12.1)
        if (reach_at >= crossing(closing - 1) + 2 && reach_at < crossing(closing) - 2
                && (late_at < 0 || late_at >= crossing(finish)))
            fail($sformatf("%s: ONU %0d granted 512 bytes in cycle %0d in the last tick of W1, then not in W2 (offered in cycle %0d, W2 ends in cycle %0d)",
                           what, PLACE_ONU, reach_at, late_at, crossing(finish)));
        check_counters(what);
        configure_windows(16'h0010, 0, 0);
        drain_case(what);
    endtask
