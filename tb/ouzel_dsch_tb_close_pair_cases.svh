// ==========================================================================
// ouzel_dsch_tb_close_pair_cases.svh    Two or three windows closing at an opening edge
// ==========================================================================

    // ----------------------------------------------------------------------
    // close_pair: closing ONUs' descriptors just before the opening edge
    // ----------------------------------------------------------------------

    localparam int PAIR_OPEN_ONU     = 20;
    localparam int PAIR_FIRST_ONU    = 140;
    localparam int PAIR_SECOND_ONU   = 200;
    localparam int PAIR_THIRD_ONU    = 170;
    localparam int PAIR_OPEN_BYTES   = 889;
    localparam int PAIR_FIRST_BYTES  = 667;
    localparam int PAIR_SECOND_BYTES = 445;
    localparam int PAIR_THIRD_BYTES  = 300;
    localparam int PAIR_SLOT_TICK    = 23;
    localparam int PAIR_SLOT_LEAD    = 58;
    localparam int PAIR_EDGE_TICK    = 29;
    localparam int PAIR_OPEN_END     = 37;
    localparam int PAIR_BACKLOG      = 6;
    localparam int PAIR_OPEN_LENGTH  = 300;
    localparam int PAIR_CLOSE_LENGTH = 200;
    localparam int PAIR_OFFER_SPAN   = 60;
    localparam int PAIR_IDLE_ONU     = 230;
    localparam int PAIR_IDLE_BYTES   = 667;
    localparam int PAIR_IDLE_END     = 33;
    localparam int PAIR_DRAWN        = 7;

    // Count, gap and lead of ONU 140, then of ONU 200
    localparam int PAIR_DRAWN_OFFERS [PAIR_DRAWN][6] = '{
        '{1, 2, 10,    4, 4,  8},
        '{5, 3, 10,    2, 5, 10},
        '{2, 2, 11,    2, 5, 10},
        '{5, 3, 11,    3, 5, 10},
        '{1, 5,  8,    1, 3, 10},
        '{4, 3, 12,    4, 2,  8},
        '{6, 2, 18,    3, 3, 24}
    };

    // Count, gap and lead of ONU 140, then of ONU 200, where the closing
    // ONUs' enqueue INSERTs issue before cycle 0 and one of them reaches the
    // root or the lane at the edge behind the other
    localparam int PAIR_BEHIND = 5;
    localparam int PAIR_BEHIND_OFFERS [PAIR_BEHIND][6] = '{
        '{1, 2, 11,    1, 2, 13},
        '{2, 5, 13,    3, 5, 13},
        '{5, 2,  9,    2, 3, 16},
        '{4, 5, 15,    4, 3, 12},
        '{6, 2, 18,    5, 5, 16}
    };

    typedef struct {
        int onu;
        int count;
        int gap;
        int lead;
    } pair_offers_t;

    // At the reset CPB the messages give [23, 29) to ONU 140, [25, 29) to
    // ONU 200, [27, 29) to ONU 170 when it takes part, and [29, 37) to ONU 20.
    // ONU 20 holds six descriptors from before the slot. Each closing ONU
    // gets `count` descriptors, one every `gap` cycles from cycle -`lead` of
    // the edge E at tick 29.
    // With +idle=1, ONU 230 also holds [27, 33) with no descriptor, an open
    // window that ends before ONU 20's
    task automatic close_pair_form(string form, pair_offers_t closing [$], ref int missed);
        string  what;
        longint edge_cycle;
        longint open_first;
        longint fronthaul_first;

        what = $sformatf("close_pair, form %s", form);

        // The slot's first message is due six cycles after power_up returns,
        // so ONU 20's backlog is sent inside the reset and waits out the
        // initialization pass at the port.
        fork
            power_up();
            begin
                wait_cycles(RESET_CYCLES + INIT_CYCLES + 16);
                for (int n = 0; n < PAIR_BACKLOG; n++)
                    void'(send_desc(flow_of(PAIR_OPEN_ONU, 0), PAIR_OPEN_LENGTH));
            end
        join
        wait_descriptors(100);

        // A word pushed in cycle c is first valid at its port in cycle c + 1,
        // so every message and descriptor is pushed one cycle before its offer.
        wait_until(crossing(PAIR_SLOT_TICK) - PAIR_SLOT_LEAD - 1);
        u_tmsg_source.push(raw_message(PAIR_FIRST_ONU, PAIR_FIRST_BYTES, PAIR_EDGE_TICK, 0));
        u_tmsg_source.push(raw_message(PAIR_SECOND_ONU, PAIR_SECOND_BYTES, PAIR_EDGE_TICK, 0));
        foreach (closing[i]) begin
            if (closing[i].onu == PAIR_THIRD_ONU)
                u_tmsg_source.push(raw_message(PAIR_THIRD_ONU, PAIR_THIRD_BYTES, PAIR_EDGE_TICK, 0));
        end
        if ($test$plusargs("idle=1"))
            u_tmsg_source.push(raw_message(PAIR_IDLE_ONU, PAIR_IDLE_BYTES, PAIR_IDLE_END, 0));
        u_tmsg_source.push(raw_message(PAIR_OPEN_ONU, PAIR_OPEN_BYTES, PAIR_OPEN_END, 1));
        edge_cycle = crossing(PAIR_EDGE_TICK);

        // Closing descriptors, in cycle order and then in list order
        for (longint at = edge_cycle - PAIR_OFFER_SPAN; at < edge_cycle + PAIR_OFFER_SPAN; at++) begin
            wait_until(at - 1);
            foreach (closing[i]) begin
                for (int n = 0; n < closing[i].count; n++) begin
                    if (edge_cycle - closing[i].lead + n * closing[i].gap == at)
                        void'(send_desc(flow_of(closing[i].onu, 0), PAIR_CLOSE_LENGTH));
                end
            end
        end
        wait_tick(PAIR_EDGE_TICK + 6);

        open_first      = model.first_grant_of(flow_of(PAIR_OPEN_ONU, 0), edge_cycle);
        fronthaul_first = -1;
        foreach (model.grant_log[i]) begin
            if (model.grant_log[i].cycle >= edge_cycle && (model.grant_log[i].flow & 3) == 0
                    && !model.grant_log[i].dropped) begin
                fronthaul_first = model.grant_log[i].cycle;
                break;
            end
        end
        note($sformatf("%s: ONU %0d first granted in cycle %0d of E, first fronthaul grant in cycle %0d",
                       what, PAIR_OPEN_ONU, open_first < 0 ? -1 : open_first - edge_cycle,
                       fronthaul_first < 0 ? -1 : fronthaul_first - edge_cycle));
        if (open_first < 0 || open_first > edge_cycle + BOUND_CYCLES) begin
            fail($sformatf("%s: ONU %0d first granted in cycle %0d of its opening edge E, where a window opening for a backlogged flow is granted by cycle %0d",
                           what, PAIR_OPEN_ONU, open_first < 0 ? -1 : open_first - edge_cycle, BOUND_CYCLES));
            missed++;
        end

        drain_case(what);
        check_counters(what);
        check_status(what);
    endtask

    function automatic pair_offers_t pair_offers(int onu, int count, int gap, int lead);
        pair_offers_t offers;
        offers.onu   = onu;
        offers.count = count;
        offers.gap   = gap;
        offers.lead  = lead;
        return offers;
    endfunction

    task automatic test_close_pair();
        int missed;
        int forms;
        int rounds;
        missed = 0;

        close_pair_form("given", '{pair_offers(PAIR_FIRST_ONU,  1, 2,  8),
                                   pair_offers(PAIR_SECOND_ONU, 2, 4, 11)}, missed);
        close_pair_form("three closing", '{pair_offers(PAIR_FIRST_ONU,  1, 2,  8),
                                           pair_offers(PAIR_SECOND_ONU, 2, 4, 11),
                                           pair_offers(PAIR_THIRD_ONU,  2, 3,  9)}, missed);
        forms = 2;

        for (int i = 0; i < PAIR_DRAWN; i++) begin
            int offers [6];
            offers = PAIR_DRAWN_OFFERS[i];
            close_pair_form($sformatf("drawn %0d", i + 1),
                            '{pair_offers(PAIR_FIRST_ONU, offers[0], offers[1], offers[2]),
                              pair_offers(PAIR_SECOND_ONU, offers[3], offers[4], offers[5])}, missed);
            forms++;
        end

        for (int i = 0; i < PAIR_BEHIND; i++) begin
            int offers [6];
            offers = PAIR_BEHIND_OFFERS[i];
            close_pair_form($sformatf("root behind %0d", i + 1),
                            '{pair_offers(PAIR_FIRST_ONU, offers[0], offers[1], offers[2]),
                              pair_offers(PAIR_SECOND_ONU, offers[3], offers[4], offers[5])}, missed);
            forms++;
        end

        // With +drawn=N, N more rounds draw 1 to 6 descriptors for each
        // closing ONU, one every 2 to 5 cycles, the first 1 to 30 cycles
        // before E
        if (!$value$plusargs("drawn=%d", rounds))
            rounds = 0;
        for (int round = 0; round < rounds; round++) begin
            pair_offers_t first;
            pair_offers_t second;
            first  = pair_offers(PAIR_FIRST_ONU, random_range(1, 6), random_range(2, 5), random_range(1, 30));
            second = pair_offers(PAIR_SECOND_ONU, random_range(1, 6), random_range(2, 5), random_range(1, 30));
            close_pair_form($sformatf("round %0d (%0d/%0d/%0d, %0d/%0d/%0d)", round + 1,
                                      first.count, first.gap, first.lead, second.count, second.gap, second.lead),
                            '{first, second}, missed);
            forms++;
        end

        note($sformatf("close_pair: %0d of %0d forms missed the bound", missed, forms));
    endtask
