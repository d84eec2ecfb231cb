// ==========================================================================
// ouzel_dsch_tb_drop_cases.svh    Drops at an opening edge
// ==========================================================================

    // ----------------------------------------------------------------------
    // drop_edge: a waiting drop beside the first opening grant
    // ----------------------------------------------------------------------

    localparam int DROP_EDGE_ONU      = 11;
    localparam int DROP_EDGE_RESIDENT = 131;
    localparam int DROP_EDGE_DROPPED  = 193;
    localparam int DROP_EDGE_QUEUED   = 4;
    localparam int DROP_EDGE_BURST    = 24;
    localparam int DROP_EDGE_DROPS    = 20;
    localparam int DROP_EDGE_PHASES   = 16;

    // A residential flow granted in a row until the edge, and class-1
    // descriptors that come back as drops, one every three cycles
    task automatic drop_edge_traffic(longint edge_cycle, int phase, bit held);
        fork
            begin
                for (int n = 0; n < DROP_EDGE_BURST; n++) begin
                    wait_until(edge_cycle - 60 + 2 * n);
                    void'(send_desc(flow_of(DROP_EDGE_RESIDENT, 2), 16));
                end
            end
            begin
                for (int n = 0; n < DROP_EDGE_DROPS; n++) begin
                    wait_until(edge_cycle - 25 - phase + 3 * n);
                    void'(send_desc(flow_of(DROP_EDGE_DROPPED, 1), 16));
                end
            end
            begin
                if (held) begin
                    wait_until(edge_cycle - 7);
                    u_gnt_sink.mode = MODE_STALL;
                    wait_until(edge_cycle - 1);
                    u_gnt_sink.mode = MODE_READY;
                end
            end
        join
    endtask

    task automatic test_drop_edge();
        int     base;
        int     missed;
        longint edge_cycle;
        longint first_grant;
        string  what;

        power_up();
        configure_windows(16'h0010, 0, 0);
        shape_open(DROP_EDGE_RESIDENT, DROP_EDGE_RESIDENT);
        reg_write(REG_LIMIT0 + 12'h4, 32'd0);
        missed = 0;

        for (int held = 0; held < 2; held++) begin
            for (int phase = 0; phase < DROP_EDGE_PHASES; phase++) begin
                if (held)
                    what = $sformatf("drop_edge, port held in cycles -6 to -1, drop phase %0d", phase);
                else
                    what = $sformatf("drop_edge, port free, drop phase %0d", phase);
                base = ftc_now() + 8;
                send_window(DROP_EDGE_ONU, base, base + 3, 1);
                wait_messages(500);
                for (int n = 0; n < DROP_EDGE_QUEUED; n++)
                    void'(send_desc(flow_of(DROP_EDGE_ONU, 0), 500));
                edge_cycle = crossing(base);

                drop_edge_traffic(edge_cycle, phase, held);
                wait_tick(base + 4);

                first_grant = model.first_grant_of(flow_of(DROP_EDGE_ONU, 0), edge_cycle);
                if (first_grant < 0 || first_grant > edge_cycle + BOUND_CYCLES) begin
                    fail($sformatf("%s: ONU %0d first granted in cycle %0d of its opening edge, where a backlogged opening window is granted by cycle %0d",
                                   what, DROP_EDGE_ONU, first_grant < 0 ? -1 : first_grant - edge_cycle, BOUND_CYCLES));
                    missed++;
                end
                drain_case(what);
            end
        end

        note($sformatf("drop_edge: %0d of %0d edges missed the bound", missed, 2 * DROP_EDGE_PHASES));
        reg_write(REG_LIMIT0 + 12'h4, 32'h800);
        check_counters("drop_edge");
        check_status("drop_edge");
    endtask
