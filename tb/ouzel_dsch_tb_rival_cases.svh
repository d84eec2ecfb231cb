// ==========================================================================
// ouzel_dsch_tb_rival_cases.svh    Rival window closing at an opening edge
// ==========================================================================

    // ----------------------------------------------------------------------
    // rival_close: a closing window's new flow at the opening edge
    // ----------------------------------------------------------------------

    localparam int RIVAL_CLOSE_ROUNDS = 80;
    localparam int RIVAL_CLOSE_ONU    = 248;
    localparam int RIVAL_OPEN_ONU     = 250;

    // ONU 250 is backlogged and its window W opens at edge E with an empty
    // heap. ONU 248's window closes at E, and five of its descriptors reach
    // its empty queue from cycle -9 to -12 of E, in half of the rounds after
    // three earlier ones. A grant of either ONU by cycle 4 of E meets the
    // opening bound.
    task automatic rival_close_arrivals(int start, int lead, bit early);
        int late [5] = '{0, 1, 2, 4, 7};
        if (early) begin
            wait_until(crossing(start) - 1);
            void'(send_desc(flow_of(RIVAL_CLOSE_ONU, 0), 8));
            wait_until(crossing(start));
            void'(send_desc(flow_of(RIVAL_CLOSE_ONU, 0), 8));
            wait_until(crossing(start + 1));
            void'(send_desc(flow_of(RIVAL_CLOSE_ONU, 0), 8));
        end
        foreach (late[i]) begin
            wait_until(crossing(start + 3) - lead + late[i]);
            void'(send_desc(flow_of(RIVAL_CLOSE_ONU, 0), 8));
        end
    endtask

    task automatic rival_close_stall(longint at);
        wait_until(at - 1);
        u_gnt_sink.mode = MODE_STALL;
        @(negedge clk);
        u_gnt_sink.mode = MODE_READY;
    endtask

    task automatic test_rival_close();
        int missed;
        power_up();
        configure_windows(596, 8, 0);
        missed = 0;
        for (int round = 0; round < RIVAL_CLOSE_ROUNDS; round++) begin
            int     start;
            int     lead;
            int     stalls;
            int     phase;
            bit     early;
            longint edge_cycle;
            longint open_at;
            longint close_at;

            // Four leads, none to three stalls, early descriptors or not
            lead   = 9 + round % 4;
            stalls = (round / 4) % 4;
            early  = (round / 16) % 2;
            phase  = (round / 32) * 4;
            start  = ftc_now() + 24;
            send_window(RIVAL_CLOSE_ONU, start - 10, start + 3, 0);
            send_window(RIVAL_OPEN_ONU, start + 3, start + 15, 1);
            wait_messages(500);
            while (backlog(flow_of(RIVAL_OPEN_ONU, 0)) < 80)
                void'(send_desc(flow_of(RIVAL_OPEN_ONU, 0), 100));

            fork
                begin
                    for (int n = 0; n < stalls; n++)
                        rival_close_stall(crossing(start) + 3 + phase + 9 * n);
                end
                rival_close_arrivals(start, lead, early);
            join
            wait_tick(start + 16);

            edge_cycle = crossing(start + 3);
            open_at    = model.first_grant_of(flow_of(RIVAL_OPEN_ONU, 0), edge_cycle);
            close_at   = model.first_grant_of(flow_of(RIVAL_CLOSE_ONU, 0), edge_cycle);
            if ((close_at < 0 || close_at > edge_cycle + BOUND_CYCLES)
                    && (open_at < 0 || open_at > edge_cycle + BOUND_CYCLES)) begin
                fail($sformatf("rival_close, round %0d, lead %0d: no fronthaul grant by cycle %0d of W's edge, ONU %0d first in cycle %0d",
                               round, lead, BOUND_CYCLES, RIVAL_OPEN_ONU, open_at < 0 ? -1 : open_at - edge_cycle));
                missed++;
            end
        end
        note($sformatf("rival_close: %0d of %0d rounds missed the bound", missed, RIVAL_CLOSE_ROUNDS));
        configure_windows(16'h0010, 0, 0);
        drain_case("rival_close");
    endtask

    // ----------------------------------------------------------------------
    // rival_edge: the closing ONU's INSERT just before the opening edge
    // ----------------------------------------------------------------------

    localparam int RIVAL_EDGE_CLOSE_ONU = 244;
    localparam int RIVAL_EDGE_OPEN_ONU  = 246;
    localparam int RIVAL_EDGE_LEAD_LOW  = 6;
    localparam int RIVAL_EDGE_LEAD_HIGH = 19;

    // ONU 246 has six descriptors of 300 bytes queued and nothing else
    // waits. In one slot ONU 244 has [s, s+6) and ONU 246 [s+6, s+14), and
    // five descriptors of ONU 244, 200 bytes each, are offered one every two
    // cycles from `lead` cycles before the edge at s+6. Each lead runs with
    // the backlog sent with the slot and sent four ticks before the edge.
    task automatic rival_edge_round(int lead, bit late_backlog, ref int missed);
        int     start;
        string  backlog_form;
        longint edge_cycle;
        longint open_at;

        start = ftc_now() + 24;
        send_window(RIVAL_EDGE_CLOSE_ONU, start, start + 6, 0);
        send_window(RIVAL_EDGE_OPEN_ONU, start + 6, start + 14, 1);
        wait_messages(500);
        edge_cycle = crossing(start + 6);

        if (late_backlog)
            wait_until(edge_cycle - 4 * TICK_CYCLES);
        for (int n = 0; n < 6; n++)
            void'(send_desc(flow_of(RIVAL_EDGE_OPEN_ONU, 0), 300));

        for (int n = 0; n < 5; n++) begin
            wait_until(edge_cycle - lead + 2 * n);
            void'(send_desc(flow_of(RIVAL_EDGE_CLOSE_ONU, 0), 200));
        end
        wait_tick(start + 16);

        backlog_form = late_backlog ? "late" : "early";
        open_at = model.first_grant_of(flow_of(RIVAL_EDGE_OPEN_ONU, 0), edge_cycle);
        if (open_at < 0 || open_at > edge_cycle + BOUND_CYCLES) begin
            fail($sformatf("rival_edge, lead %0d, backlog %s: ONU %0d first offered in cycle %0d of its edge, bound %0d",
                           lead, backlog_form, RIVAL_EDGE_OPEN_ONU,
                           open_at < 0 ? -1 : open_at - edge_cycle, BOUND_CYCLES));
            missed++;
        end
    endtask

    task automatic test_rival_edge();
        int missed;
        int rounds;
        power_up();
        configure_windows(596, 0, 0);
        missed = 0;
        rounds = 0;
        for (int lead = RIVAL_EDGE_LEAD_LOW; lead <= RIVAL_EDGE_LEAD_HIGH; lead++) begin
            for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
                rival_edge_round(lead, 1'b0, missed);
                rival_edge_round(lead, 1'b1, missed);
                rounds += 2;
            end
        end
        note($sformatf("rival_edge: %0d of %0d rounds missed the bound", missed, rounds));
        configure_windows(16'h0010, 0, 0);
        drain_case("rival_edge");
    endtask
