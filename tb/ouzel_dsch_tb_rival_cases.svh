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
