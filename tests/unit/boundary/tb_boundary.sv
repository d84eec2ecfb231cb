// ==========================================================================
// tb_boundary.sv    Unit testbench of window intake and boundary engine
// ==========================================================================

module tb_boundary;

    // ======================================================================
    // Clock and wiring
    // ======================================================================

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic         rst_n;
    logic         init_done;
    logic         scan_en;

    logic         tmsg_valid;
    logic [63:0]  tmsg_data;
    logic         tmsg_ready;
    logic [15:0]  cfg_cpb;
    logic [15:0]  cfg_guard;
    logic [15:0]  cfg_offset;
    logic         ftc_load;
    logic [23:0]  ftc_load_value;

    logic [1:0]   win_rd_req;
    logic [7:0]   win_rd_index_0;
    logic [7:0]   win_rd_index_1;
    logic [1:0]   win_rd_valid;
    logic [63:0]  win_rd_word_0;
    logic [63:0]  win_rd_word_1;
    logic [8:0]   win_count_0;
    logic [8:0]   win_count_1;
    logic [1:0]   win_closed;
    logic [1:0]   win_release;

    logic         win_ind_req;
    logic         win_ind_table;
    logic [7:0]   win_ind_index;
    logic         win_ind_ack;
    logic [63:0]  win_ind_rdata;

    logic [1:0]   table_state0;
    logic [1:0]   table_state1;
    logic         ev_win;
    logic         ev_rej_late;
    logic         ev_rej_length;
    logic         ev_rej_order;
    logic         ev_rej_same;
    logic         ev_rej_full;

    logic         bpk_req;
    logic [9:0]   bpk_flow;
    logic         bpk_ready;
    logic         bpk_rsp_valid;
    logic         bpk_rsp_empty;
    logic [63:0]  bpk_rsp_word;

    logic         ne_valid;
    logic [9:0]   ne_flow;

    logic         sched_claim;
    logic [9:0]   sched_claim_flow;
    logic         sched_claim_ok;
    logic         bd_sched_clear;
    logic [9:0]   bd_sched_clear_flow;

    logic         bd_valid;
    logic [9:0]   bd_flow;
    logic [12:0]  bd_key;
    logic         bd_ready;

    logic         ob_valid;
    logic [9:0]   ob_flow;
    logic [12:0]  ob_key;
    logic [63:0]  ob_word;
    logic         ob_take;

    logic [255:0] fh_open;
    logic         any_open;
    logic [7:0]   lka_onu;
    logic         lka_open;
    logic [12:0]  lka_key;
    logic [7:0]   lkb_onu;
    logic         lkb_open;
    logic [12:0]  lkb_key;

    logic [23:0]  ftc;
    logic [23:0]  timebase;
    logic [3:0]   tick_phase;
    logic [12:0]  rtime;
    logic [5:0]   open_count;
    logic         ev_rej_open;

    dsch_tmsg u_tmsg (
        .clk            (clk),
        .rst_n          (rst_n),
        .init_done      (init_done),
        .tmsg_valid     (tmsg_valid),
        .tmsg_data      (tmsg_data),
        .tmsg_ready     (tmsg_ready),
        .ftc            (ftc),
        .ftc_load       (ftc_load),
        .cfg_cpb        (cfg_cpb),
        .cfg_guard      (cfg_guard),
        .cfg_offset     (cfg_offset),
        .win_rd_req     (win_rd_req),
        .win_rd_index_0 (win_rd_index_0),
        .win_rd_index_1 (win_rd_index_1),
        .win_rd_valid   (win_rd_valid),
        .win_rd_word_0  (win_rd_word_0),
        .win_rd_word_1  (win_rd_word_1),
        .win_count_0    (win_count_0),
        .win_count_1    (win_count_1),
        .win_closed     (win_closed),
        .win_release    (win_release),
        .win_ind_req    (win_ind_req),
        .win_ind_table  (win_ind_table),
        .win_ind_index  (win_ind_index),
        .win_ind_ack    (win_ind_ack),
        .win_ind_rdata  (win_ind_rdata),
        .table_state0   (table_state0),
        .table_state1   (table_state1),
        .ev_win         (ev_win),
        .ev_rej_late    (ev_rej_late),
        .ev_rej_length  (ev_rej_length),
        .ev_rej_order   (ev_rej_order),
        .ev_rej_same    (ev_rej_same),
        .ev_rej_full    (ev_rej_full)
    );

    dsch_boundary u_boundary (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .ftc_load            (ftc_load),
        .ftc_load_value      (ftc_load_value),
        .win_rd_req          (win_rd_req),
        .win_rd_index_0      (win_rd_index_0),
        .win_rd_index_1      (win_rd_index_1),
        .win_rd_valid        (win_rd_valid),
        .win_rd_word_0       (win_rd_word_0),
        .win_rd_word_1       (win_rd_word_1),
        .win_count_0         (win_count_0),
        .win_count_1         (win_count_1),
        .win_closed          (win_closed),
        .win_release         (win_release),
        .bpk_req             (bpk_req),
        .bpk_flow            (bpk_flow),
        .bpk_ready           (bpk_ready),
        .bpk_rsp_valid       (bpk_rsp_valid),
        .bpk_rsp_empty       (bpk_rsp_empty),
        .bpk_rsp_word        (bpk_rsp_word),
        .bpk_rsp_dq          (1'b0),
        .ne_valid            (ne_valid),
        .ne_flow             (ne_flow),
        .sched_claim         (sched_claim),
        .sched_claim_flow    (sched_claim_flow),
        .sched_claim_ok      (sched_claim_ok),
        .bd_sched_clear      (bd_sched_clear),
        .bd_sched_clear_flow (bd_sched_clear_flow),
        .bd_valid            (bd_valid),
        .bd_flow             (bd_flow),
        .bd_key              (bd_key),
        .bd_ready            (bd_ready),
        .bd_rekey            (),
        .ob_valid            (ob_valid),
        .ob_flow             (ob_flow),
        .ob_key              (ob_key),
        .ob_word             (ob_word),
        .ob_take             (ob_take),
        .ob_stale            (),
        .ob_next_valid       (),
        .ob_next_key         (),
        .ob_check_valid      (),
        .ob_check_onu        (),
        .fh_open             (fh_open),
        .any_open            (any_open),
        .first_valid         (),
        .first_key           (),
        .lka_onu             (lka_onu),
        .lka_open            (lka_open),
        .lka_key             (lka_key),
        .lkb_onu             (lkb_onu),
        .lkb_open            (lkb_open),
        .lkb_key             (lkb_key),
        .ftc                 (ftc),
        .timebase            (timebase),
        .tick_phase          (tick_phase),
        .rtime               (rtime),
        .open_count          (open_count),
        .ev_rej_open         (ev_rej_open)
    );

    // ======================================================================
    // Bench state
    // ======================================================================

    localparam int FREE    = 0;
    localparam int FILLING = 1;
    localparam int CLOSED  = 2;

    localparam int IN_TABLE = 0;
    localparam int IS_OPEN  = 1;
    localparam int IS_SHUT  = 2;
    localparam int NOT_OPEN = 3;

    localparam int MAXW = 16384;

    int cycle;
    int errors;
    int test_errors;
    int passed;
    int failed;

    // Knobs
    int         ready_peek_percent;
    int         ready_insert_percent;
    int         take_percent;
    int         serve_percent;
    bit         check_live;
    bit         lookup_random;
    logic [7:0] lookup_fixed;
    int         onu_pool;

    // Queue model: stored words per flow
    logic [63:0] fifo [1024][$];

    // Scheduled bits and who holds them
    logic [1023:0] sched_now;
    bit            in_buffer [1024];
    bit            hold      [1024];
    int            served    [$];

    // A flow leaves four cycles after its last dequeue, as a dequeue
    // answers three cycles after it is asked
    int leave_flow [$];
    int leave_at   [$];

    // Peek answers in flight, some of them refused
    bit          peek_valid [5];
    bit          peek_empty [5];
    logic [63:0] peek_word  [5];
    int          peek_of    [5];
    int          ne_pending [$];
    int          refuse_peek_percent;
    int          random_refuse;
    int          refuse_count;
    int          total_refused;

    // Descriptor arrivals from the program
    int          arrive_flow [$];
    logic [63:0] arrive_word [$];

    // Messages to send
    logic [63:0] send_queue [$];
    int          accepted;

    // Statistics
    int total_claims;
    int total_takes;
    int total_inserts;
    int total_duplicates;
    int total_clears;
    int total_empty_pops;
    int total_opened;
    int total_late;

    // Records for directed checks
    int          take_flow   [$];
    logic [12:0] take_key    [$];
    int          claim_flow  [$];
    int          insert_flow [$];
    logic [12:0] insert_key  [$];
    bit          insert_dup  [$];
    int          clear_flow  [$];
    int          peek_flow   [$];
    int          peek_cycle  [$];

    // ======================================================================
    // Reference model state
    // ======================================================================

    logic [7:0]  window_onu   [MAXW];
    logic [23:0] window_start [MAXW];
    logic [23:0] window_end   [MAXW];
    int          window_table [MAXW];
    int          window_state [MAXW];
    logic [23:0] window_edge  [MAXW];
    int          window_total;

    int table_state      [2];
    int table_list       [2][$];
    int table_next       [2];
    int table_seen       [2];
    int table_count_seen [2];

    int open_ids [$];

    // Keys of the last windows opened per ONU
    logic [12:0] recent_key  [256][16];
    int          recent_next [256];

    logic [23:0] model_ftc;
    logic [23:0] model_timebase;
    logic [3:0]  model_phase;

    bit          model_pending;
    logic [63:0] model_pending_data;
    logic [23:0] model_pending_ftc;

    // Expected pulses: win, late, length, order, same, full
    bit [5:0]    expected_events;

    // Counters, model and DUT
    int model_count [7];
    int seen_count  [7];
    int seen_rejects_tick;

    // Offers of the last cycle, held until taken
    bit          last_insert_waiting;
    logic [22:0] last_insert;
    bit          last_peek_waiting;
    logic [9:0]  last_peek;

    // Lookups one cycle behind
    bit          expected_a_open;
    logic [12:0] expected_a_key;
    bit          expected_b_open;
    logic [12:0] expected_b_key;
    bit          lookups_armed;

    // ======================================================================
    // Helpers
    // ======================================================================

    function automatic bit earlier24(logic [23:0] a, logic [23:0] b);
        logic [23:0] step;
        step = a - b;
        return step[23];
    endfunction

    function automatic bit not_after24(logic [23:0] a, logic [23:0] b);
        logic [23:0] step;
        step = b - a;
        return ~step[23];
    endfunction

    function automatic int percent();
        return $urandom_range(99, 0);
    endfunction

    task automatic fail(string text);
        errors++;
        test_errors++;
        if (test_errors <= 12) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    function automatic logic [63:0] message(bit last, bit empty, int onu, int bytes, logic [23:0] arrival);
        logic [63:0] data;
        data        = '0;
        data[63]    = last;
        data[62]    = empty;
        data[61:54] = onu[7:0];
        data[53:35] = bytes[18:0];
        data[23:0]  = arrival;
        return data;
    endfunction

    // Window from first to after, CPB 1/16 tick per byte, no guard or offset
    function automatic logic [63:0] window(int onu, logic [23:0] first, logic [23:0] after, bit last);
        logic [23:0] span;
        span = after - first;
        return message(last, 1'b0, onu, int'(span) * 16, after);
    endfunction

    function automatic logic [63:0] word_for(int flow, int serial);
        logic [63:0] w;
        w        = '0;
        w[63:53] = 11'(serial);
        w[52:39] = 14'(64 + flow);
        w[38:0]  = {5'(serial), 10'(flow), 24'(serial * 7919)};
        return w;
    endfunction

    // Earliest end among the open windows of an ONU
    task automatic model_lookup(logic [7:0] onu, output bit open, output logic [12:0] key);
        logic [23:0] best;
        open = 1'b0;
        best = '0;
        foreach (open_ids[k]) begin
            int id;
            id = open_ids[k];
            if (window_onu[id] == onu) begin
                if (!open || earlier24(window_end[id], best)) begin
                    best = window_end[id];
                end
                open = 1'b1;
            end
        end
        key = best[14:2];
    endtask

    function automatic bit onu_had_key(logic [7:0] onu, logic [12:0] key);
        for (int k = 0; k < 16; k++) begin
            if (k < recent_next[onu] && recent_key[onu][k] == key) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit onu_has_key(logic [7:0] onu, logic [12:0] key);
        foreach (open_ids[k]) begin
            if (window_onu[open_ids[k]] == onu && window_end[open_ids[k]][14:2] == key) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ======================================================================
    // Model: window compile
    // ======================================================================

    task automatic model_decide();
        bit          last;
        bit          empty;
        logic [7:0]  onu;
        logic [18:0] bytes;
        logic [23:0] arrival;
        logic [34:0] product;
        logic [23:0] start_tick;
        logic [23:0] end_tick;
        logic [23:0] lead;
        logic [23:0] span;
        int          t;
        int          same;
        int          reason;

        if (!model_pending) begin
            fail("compile finished with no message taken");
            return;
        end
        model_pending = 1'b0;

        last    = model_pending_data[63];
        empty   = model_pending_data[62];
        onu     = model_pending_data[61:54];
        bytes   = model_pending_data[53:35];
        arrival = model_pending_data[23:0];

        if (table_state[0] == FILLING) begin
            t = 0;
        end else if (table_state[1] == FILLING) begin
            t = 1;
        end else if (table_state[0] == FREE) begin
            t = 0;
        end else if (table_state[1] == FREE) begin
            t = 1;
        end else begin
            fail("message taken while both tables were closed");
            return;
        end

        reason = -1;
        if (!empty) begin
            product    = 35'(bytes) * 35'(cfg_cpb);
            start_tick = arrival - 24'(product[34:16]) - 24'(cfg_guard);
            end_tick   = arrival - 24'(cfg_offset);
            lead       = start_tick - model_pending_ftc;
            span       = end_tick - start_tick;
            same       = 0;
            for (int k = 0; k < table_list[t].size(); k++) begin
                if (window_start[table_list[t][k]] == start_tick) begin
                    same++;
                end
            end
            if (lead[23] || lead < 24'd2) begin
                reason = 1;
            end else if (span[23] || span == 24'd0 || span > 24'd8191) begin
                reason = 2;
            end else if (table_list[t].size() > 0 && earlier24(start_tick, window_start[table_list[t][table_list[t].size() - 1]])) begin
                reason = 3;
            end else if (same >= 8) begin
                reason = 4;
            end else if (table_list[t].size() >= 256) begin
                reason = 5;
            end else begin
                reason = 0;
            end

            if (reason == 0) begin
                window_onu[window_total]   = onu;
                window_start[window_total] = start_tick;
                window_end[window_total]   = end_tick;
                window_table[window_total] = t;
                window_state[window_total] = IN_TABLE;
                table_list[t].push_back(window_total);
                window_total++;
            end
            expected_events[reason] = 1'b1;
            model_count[reason]++;
        end

        if (!last) begin
            table_state[t] = FILLING;
        end else if (table_list[t].size() == 0) begin
            table_state[t] = FREE;
        end else begin
            table_state[t] = CLOSED;
        end
    endtask

    // Late work of the boundary engine still pending for an ONU
    function automatic bit late_pending(logic [7:0] onu);
        for (int i = 0; i < 16; i++) begin
            if (u_boundary.u_stage.late_state[i] != 2'd0 && u_boundary.u_stage.late_onu[i] == onu) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Backlogged flows of ONUs open for a whole tick are scheduled, or
    // still in the late work of the boundary engine
    task automatic check_live_flows(logic [23:0] edge_value);
        foreach (open_ids[k]) begin
            int id;
            int flow;
            id   = open_ids[k];
            flow = int'({window_onu[id], 2'b00});
            if (earlier24(window_edge[id] + 24'd1, edge_value) && fifo[flow].size() != 0 && !sched_now[flow]
                && !(bd_valid && bd_flow == 10'(flow)) && !late_pending(window_onu[id])) begin
                fail($sformatf("flow %0d of open ONU %0d is backlogged and not scheduled", flow, window_onu[id]));
            end
        end
    endtask

    // ======================================================================
    // Model: one edge
    // ======================================================================

    task automatic model_edge(logic [23:0] edge_value);
        int candidates [2][$];
        int order [$];
        int index [2];
        bit stop [2];
        int kept [$];
        int opened;
        int rejects;

        // Windows that end at this edge
        foreach (open_ids[k]) begin
            if (not_after24(window_end[open_ids[k]], edge_value)) begin
                window_state[open_ids[k]] = IS_SHUT;
            end else begin
                kept.push_back(open_ids[k]);
            end
        end
        open_ids = kept;

        // Windows that start at or before the edge, per table
        for (int t = 0; t < 2; t++) begin
            for (int k = table_next[t]; k < table_list[t].size(); k++) begin
                if (!not_after24(window_start[table_list[t][k]], edge_value)) begin
                    break;
                end
                candidates[t].push_back(table_list[t][k]);
            end
            index[t] = 0;
            stop[t]  = 1'b0;
        end

        // Both tables answer in step, earlier start first, eight at most
        while (order.size() < 8) begin
            bit more_zero;
            bit more_one;
            more_zero = !stop[0] && index[0] < candidates[0].size();
            more_one  = !stop[1] && index[1] < candidates[1].size();
            if (!more_zero && !more_one) begin
                break;
            end
            if (more_zero && more_one) begin
                int from_zero;
                int from_one;
                bit second_first;
                from_zero    = candidates[0][index[0]];
                from_one     = candidates[1][index[1]];
                second_first = earlier24(window_start[from_one], window_start[from_zero]);
                if (order.size() <= 6) begin
                    if (second_first) begin
                        order.push_back(from_one);
                        order.push_back(from_zero);
                    end else begin
                        order.push_back(from_zero);
                        order.push_back(from_one);
                    end
                    index[0]++;
                    index[1]++;
                end else begin
                    order.push_back(second_first ? from_one : from_zero);
                    break;
                end
            end else if (more_zero) begin
                order.push_back(candidates[0][index[0]]);
                index[0]++;
            end else begin
                order.push_back(candidates[1][index[1]]);
                index[1]++;
            end
        end

        // Admission in that order
        opened  = 0;
        rejects = 0;
        foreach (order[k]) begin
            int id;
            id = order[k];
            table_next[window_table[id]]++;
            if (not_after24(window_end[id], edge_value)) begin
                window_state[id] = NOT_OPEN;
                rejects++;
            end else if (open_ids.size() < 32) begin
                window_state[id] = IS_OPEN;
                window_edge[id]  = edge_value;
                open_ids.push_back(id);
                opened++;
                total_late += int'(window_start[id] != edge_value);
                recent_key[window_onu[id]][recent_next[window_onu[id]] % 16] = window_end[id][14:2];
                recent_next[window_onu[id]]++;
            end else begin
                window_state[id] = NOT_OPEN;
                rejects++;
            end
        end
        total_opened   += opened;
        model_count[6] += rejects;

        if (seen_rejects_tick != rejects) begin
            fail($sformatf("edge %0d: %0d open rejects seen, %0d expected", edge_value, seen_rejects_tick, rejects));
        end
        seen_rejects_tick = 0;

        // Tables whose last window has been taken
        for (int t = 0; t < 2; t++) begin
            if (table_state[t] == CLOSED && table_next[t] == table_list[t].size()) begin
                table_state[t] = FREE;
                table_list[t].delete();
                table_next[t] = 0;
            end
        end
    endtask

    task automatic model_flush();
        foreach (open_ids[k]) begin
            window_state[open_ids[k]] = IS_SHUT;
        end
        open_ids.delete();
        for (int t = 0; t < 2; t++) begin
            for (int k = 0; k < table_list[t].size(); k++) begin
                if (window_state[table_list[t][k]] == IN_TABLE) begin
                    window_state[table_list[t][k]] = NOT_OPEN;
                end
            end
            table_list[t].delete();
            table_next[t]  = 0;
            table_state[t] = FREE;
        end
        // Rejects decided in a tick that the load cuts off are counted
        model_pending     = 1'b0;
        model_count[6]    += seen_rejects_tick;
        seen_rejects_tick = 0;
    endtask

    task automatic model_reset();
        open_ids.delete();
        for (int t = 0; t < 2; t++) begin
            table_list[t].delete();
            table_next[t]       = 0;
            table_state[t]      = FREE;
            table_seen[t]       = FREE;
            table_count_seen[t] = 0;
        end
        for (int u = 0; u < 256; u++) begin
            recent_next[u] = 0;
        end
        model_ftc           = '0;
        model_timebase      = '0;
        model_phase         = '0;
        model_pending       = 1'b0;
        expected_events     = '0;
        seen_rejects_tick   = 0;
        lookups_armed       = 1'b0;
        last_insert_waiting = 1'b0;
        last_peek_waiting   = 1'b0;
        for (int k = 0; k < 7; k++) begin
            model_count[k] = 0;
            seen_count[k]  = 0;
        end
    endtask

    // ======================================================================
    // Checks of the outputs of one cycle
    // ======================================================================

    task automatic check_cycle();
        logic [255:0] expected;
        bit           open;
        logic [12:0]  key;
        bit [5:0]     seen_ev;

        // Time
        if (tick_phase !== model_phase || ftc !== model_ftc || timebase !== model_timebase || rtime !== model_timebase[18:6]) begin
            fail($sformatf("time: phase %0d ftc %0d timebase %0d, expected %0d %0d %0d",
                           tick_phase, ftc, timebase, model_phase, model_ftc, model_timebase));
        end

        // Eligibility and counts
        expected = '0;
        foreach (open_ids[k]) begin
            expected[window_onu[open_ids[k]]] = 1'b1;
        end
        if (fh_open !== expected) begin
            fail($sformatf("fh_open %h, expected %h", fh_open, expected));
        end
        if (any_open !== (open_ids.size() != 0) || open_count !== 6'(open_ids.size())) begin
            fail($sformatf("any_open %0d open_count %0d, expected %0d", any_open, open_count, open_ids.size()));
        end

        // Lookups asked in the cycle before
        if (lookups_armed) begin
            if (lka_open !== expected_a_open || (expected_a_open && lka_key !== expected_a_key)) begin
                fail($sformatf("lookup a: %0d/%h, expected %0d/%h", lka_open, lka_key, expected_a_open, expected_a_key));
            end
            if (lkb_open !== expected_b_open || (expected_b_open && lkb_key !== expected_b_key)) begin
                fail($sformatf("lookup b: %0d/%h, expected %0d/%h", lkb_open, lkb_key, expected_b_open, expected_b_key));
            end
        end
        model_lookup(lka_onu, open, key);
        expected_a_open = open;
        expected_a_key  = key;
        model_lookup(lkb_onu, open, key);
        expected_b_open = open;
        expected_b_key  = key;
        lookups_armed   = 1'b1;

        // Offered head is of an open ONU, with the key of one of its
        // windows; an entry offered again keeps the key of a closed one
        if (ob_valid) begin
            if (ob_flow[1:0] != 2'b00 || !expected[ob_flow[9:2]] || !onu_had_key(ob_flow[9:2], ob_key)) begin
                fail($sformatf("opening buffer offers flow %0d key %h with no such open window", ob_flow, ob_key));
            end
            // A window still in the late work renews the key when answered
            model_lookup(ob_flow[9:2], open, key);
            if (onu_has_key(ob_flow[9:2], ob_key) && ob_key !== key && !late_pending(ob_flow[9:2])) begin
                fail($sformatf("opening buffer offers flow %0d with key %h, earliest open end %h", ob_flow, ob_key, key));
            end
            if (!sched_now[ob_flow] || !in_buffer[ob_flow]) begin
                fail($sformatf("opening buffer offers flow %0d that it did not claim", ob_flow));
            end
        end

        // Tables as the model left them a cycle ago
        if (table_state0 !== 2'(table_seen[0]) || table_state1 !== 2'(table_seen[1])) begin
            fail($sformatf("table states %0d %0d, expected %0d %0d", table_state0, table_state1, table_seen[0], table_seen[1]));
        end
        if (win_count_0 !== 9'(table_count_seen[0]) || win_count_1 !== 9'(table_count_seen[1])) begin
            fail($sformatf("window counts %0d %0d, expected %0d %0d", win_count_0, win_count_1,
                           table_count_seen[0], table_count_seen[1]));
        end

        // Compile events
        seen_ev = {ev_rej_full, ev_rej_same, ev_rej_order, ev_rej_length, ev_rej_late, ev_win};
        if (seen_ev !== expected_events) begin
            fail($sformatf("compile events %b, expected %b", seen_ev, expected_events));
        end
        for (int k = 0; k < 6; k++) begin
            seen_count[k] += int'(seen_ev[k]);
        end
        expected_events = '0;
        if (ev_rej_open) begin
            seen_count[6]++;
            seen_rejects_tick++;
        end

        if (check_live && model_phase == 4'd0) begin
            check_live_flows(model_ftc);
        end

        // Valid and ready: an offer stays until it is taken
        if (last_insert_waiting && (!bd_valid || {bd_flow, bd_key} !== last_insert)) begin
            fail("boundary insert withdrawn or changed before it was taken");
        end
        if (last_peek_waiting && (!bpk_req || bpk_flow !== last_peek)) begin
            fail("peek request withdrawn or changed before it was taken");
        end
        last_insert_waiting = bd_valid && !bd_ready;
        last_insert         = {bd_flow, bd_key};
        last_peek_waiting   = bpk_req && !bpk_ready;
        last_peek           = bpk_flow;

        if (^{bpk_req, bd_valid, ob_valid, sched_claim, bd_sched_clear, tmsg_ready, win_rd_req} === 1'bx) begin
            fail("unknown control output");
        end
    endtask

    // ======================================================================
    // Stubs of the queue, the scheduled bits and the grant stage
    // ======================================================================

    // A dequeue while a peek of the flow is in flight refuses the peek, as
    // the queue does
    task automatic peeks_see_pop(input int flow);
        for (int s = 0; s < 5; s++) begin
            if (peek_valid[s] && peek_of[s] == flow) begin
                peek_valid[s] = 1'b0;
            end
        end
    endtask

    task automatic stub_cycle();
        logic [1023:0] work;
        int            flow;

        work = sched_now;

        // Timing message taken
        if (tmsg_valid && tmsg_ready) begin
            if (model_pending) begin
                fail("message taken while one is compiling");
            end
            model_pending      = 1'b1;
            model_pending_data = tmsg_data;
            model_pending_ftc  = ftc;
            accepted++;
        end

        // Peek answers five cycles later, of the queue as it is now
        for (int s = 4; s > 1; s--) begin
            peek_valid[s] = peek_valid[s-1];
            peek_empty[s] = peek_empty[s-1];
            peek_word[s]  = peek_word[s-1];
            peek_of[s]    = peek_of[s-1];
        end
        peek_valid[1] = peek_valid[0];
        peek_of[1]    = peek_of[0];
        peek_empty[1] = peek_empty[0];
        peek_word[1]  = peek_word[0];
        peek_valid[0] = bpk_req && bpk_ready && (percent() >= refuse_peek_percent)
                        && (refuse_count == 0);
        if (bpk_req && bpk_ready && refuse_count != 0) begin
            refuse_count--;
        end
        peek_empty[0] = 1'b1;
        peek_word[0]  = '0;
        if (bpk_req && bpk_ready && !peek_valid[0]) begin
            total_refused++;
        end
        peek_of[0] = int'(bpk_flow);
        if (bpk_req && bpk_ready) begin
            flow = int'(bpk_flow);
            if (bpk_flow[1:0] != 2'b00) begin
                fail($sformatf("peek of residential flow %0d", flow));
            end
            peek_empty[0] = (fifo[flow].size() == 0);
            if (fifo[flow].size() != 0) begin
                peek_word[0] = fifo[flow][0];
            end
            peek_flow.push_back(flow);
            peek_cycle.push_back(cycle);
        end

        // Claim for the opening buffer
        if (sched_claim) begin
            flow = int'(sched_claim_flow);
            if (!work[flow]) begin
                work[flow]      = 1'b1;
                in_buffer[flow] = 1'b1;
                total_claims++;
                claim_flow.push_back(flow);
            end
        end

        // Boundary insert
        if (bd_valid && bd_ready) begin
            flow = int'(bd_flow);
            insert_flow.push_back(flow);
            insert_key.push_back(bd_key);
            insert_dup.push_back(work[flow]);
            if (!onu_has_key(bd_flow[9:2], bd_key)) begin
                fail($sformatf("insert of flow %0d key %h with no such open window", flow, bd_key));
            end
            if (work[flow]) begin
                total_duplicates++;
            end else begin
                work[flow] = 1'b1;
                served.push_back(flow);
                total_inserts++;
            end
        end

        // Dropped entry of the opening buffer
        if (bd_sched_clear) begin
            flow = int'(bd_sched_clear_flow);
            clear_flow.push_back(flow);
            if (!work[flow] || !in_buffer[flow]) begin
                fail($sformatf("clear of flow %0d that the opening buffer does not hold", flow));
            end
            work[flow]      = 1'b0;
            in_buffer[flow] = 1'b0;
            total_clears++;
        end

        // Opening buffer head taken: its descriptor is granted at once
        if (ob_take && ob_valid) begin
            flow = int'(ob_flow);
            take_flow.push_back(flow);
            take_key.push_back(ob_key);
            total_takes++;
            if (!fh_open[ob_flow[9:2]]) begin
                fail($sformatf("taken flow %0d of a closed ONU", flow));
            end
            if (fifo[flow].size() == 0) begin
                fail($sformatf("taken flow %0d has an empty queue", flow));
            end else begin
                if (fifo[flow][0] !== ob_word) begin
                    fail($sformatf("taken flow %0d word %h, queue head %h", flow, ob_word, fifo[flow][0]));
                end
                void'(fifo[flow].pop_front());
                peeks_see_pop(flow);
            end
            in_buffer[flow] = 1'b0;
            if (fifo[flow].size() == 0 && !hold[flow]) begin
                leave_flow.push_back(flow);
                leave_at.push_back(cycle + 4);
            end else begin
                served.push_back(flow);
            end
        end

        // Flows whose last descriptor has gone; one that got a new one
        // meanwhile stays while its ONU is open
        while (leave_flow.size() != 0 && leave_at[0] <= cycle) begin
            flow = leave_flow.pop_front();
            void'(leave_at.pop_front());
            if (fifo[flow].size() != 0 && fh_open[flow / 4]) begin
                served.push_back(flow);
            end else begin
                work[flow] = 1'b0;
            end
        end

        // One scheduled flow is served, or popped when its ONU is closed
        if (served.size() != 0 && percent() < serve_percent) begin
            int pick;
            pick = $urandom_range(served.size() - 1, 0);
            flow = served[pick];
            if (!hold[flow]) begin
                if (fifo[flow].size() == 0) begin
                    total_empty_pops++;
                    work[flow] = 1'b0;
                    served.delete(pick);
                end else if (!fh_open[flow / 4]) begin
                    work[flow] = 1'b0;
                    served.delete(pick);
                end else begin
                    void'(fifo[flow].pop_front());
                    peeks_see_pop(flow);
                    if (fifo[flow].size() == 0) begin
                        served.delete(pick);
                        leave_flow.push_back(flow);
                        leave_at.push_back(cycle + 4);
                    end
                end
            end
        end

        // Arrivals; a fronthaul flow of an open ONU is inserted at once
        while (arrive_flow.size() != 0) begin
            flow = arrive_flow.pop_front();
            if (fifo[flow].size() == 0 && fh_open[flow / 4] && !work[flow]) begin
                work[flow] = 1'b1;
                served.push_back(flow);
            end
            if (fifo[flow].size() == 0) begin
                ne_pending.push_back(flow);
            end
            fifo[flow].push_back(arrive_word.pop_front());
        end

        sched_now <= work;
    endtask

    // ======================================================================
    // Cycle process
    // ======================================================================

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            model_reset();
            sched_now <= '0;
        end else begin
            check_cycle();
            stub_cycle();

            if (ftc_load) begin
                model_flush();
            end else begin
                if (u_tmsg.done) begin
                    model_decide();
                end
                if (model_phase == 4'd0) begin
                    model_edge(model_ftc);
                end
            end

            // Time of the next cycle
            if (ftc_load) begin
                model_ftc = ftc_load_value;
            end else if (model_phase == 4'd15) begin
                model_ftc = model_ftc + 24'd1;
            end
            if (model_phase == 4'd15) begin
                model_timebase = model_timebase + 24'd1;
            end
            model_phase = model_phase + 4'd1;

            for (int t = 0; t < 2; t++) begin
                table_seen[t]       = table_state[t];
                table_count_seen[t] = table_list[t].size();
            end
        end
    end

    // Inputs change in the middle of a cycle
    always @(negedge clk) begin
        bpk_ready     <= (percent() < ready_peek_percent);
        bd_ready      <= (percent() < ready_insert_percent);
        ob_take       <= ob_valid && (percent() < take_percent);
        bpk_rsp_valid <= peek_valid[4];
        bpk_rsp_empty <= peek_empty[4];
        bpk_rsp_word  <= peek_word[4];
        ne_valid      <= (ne_pending.size() != 0);
        if (ne_pending.size() != 0) begin
            ne_flow <= 10'(ne_pending.pop_front());
        end
        if (lookup_random) begin
            lka_onu <= 8'($urandom_range(onu_pool - 1, 0));
            lkb_onu <= 8'($urandom_range(255, 0));
        end else begin
            lka_onu <= lookup_fixed;
            lkb_onu <= lookup_fixed;
        end
        if (!tmsg_valid || tmsg_ready) begin
            if (send_queue.size() != 0 && rst_n) begin
                tmsg_valid <= 1'b1;
                tmsg_data  <= send_queue.pop_front();
            end else begin
                tmsg_valid <= 1'b0;
            end
        end
    end

    assign sched_claim_ok = sched_claim & ~sched_now[sched_claim_flow];

    // ======================================================================
    // Program helpers
    // ======================================================================

    task automatic clear_records();
        take_flow.delete();
        take_key.delete();
        claim_flow.delete();
        insert_flow.delete();
        insert_key.delete();
        insert_dup.delete();
        clear_flow.delete();
        peek_flow.delete();
        peek_cycle.delete();
    endtask

    task automatic start_test(string name);
        $display("---- %s", name);
        test_errors = 0;
        clear_records();
        total_claims     = 0;
        total_takes      = 0;
        total_inserts    = 0;
        total_duplicates = 0;
        total_clears     = 0;
        total_empty_pops = 0;
        total_opened     = 0;
        total_late       = 0;

        // Defaults
        ready_peek_percent   = 100;
        refuse_peek_percent  = 0;
        refuse_count         = 0;
        total_refused        = 0;
        ready_insert_percent = 100;
        take_percent         = 0;
        serve_percent        = 0;
        check_live           = 1'b0;
        lookup_random        = 1'b1;
        lookup_fixed         = '0;
        onu_pool             = 128;

        @(negedge clk);
        rst_n          = 1'b0;
        init_done      = 1'b0;
        scan_en        = 1'b0;
        ftc_load       = 1'b0;
        ftc_load_value = '0;
        win_ind_req    = 1'b0;
        win_ind_table  = 1'b0;
        win_ind_index  = '0;
        cfg_cpb        = 16'h1000;
        cfg_guard      = '0;
        cfg_offset     = '0;
        send_queue.delete();
        arrive_flow.delete();
        arrive_word.delete();
        ne_pending.delete();
        served.delete();
        leave_flow.delete();
        leave_at.delete();
        for (int f = 0; f < 1024; f++) begin
            fifo[f].delete();
            in_buffer[f] = 1'b0;
            hold[f]      = 1'b0;
        end
        for (int s = 0; s < 5; s++) begin
            peek_valid[s] = 1'b0;
        end
        window_total = 0;
        repeat (64) @(negedge clk);
        rst_n = 1'b1;

        // No message is taken before the initialization pass ends
        repeat (256) begin
            @(negedge clk);
            if (tmsg_ready !== 1'b0) begin
                fail("tmsg_ready high before init_done");
            end
        end
        init_done = 1'b1;
        @(negedge clk);
    endtask

    task automatic end_test(string name);
        repeat (4) @(negedge clk);
        if (test_errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, test_errors);
        end
    endtask

    task automatic load_counter(logic [23:0] value);
        @(negedge clk);
        ftc_load       = 1'b1;
        ftc_load_value = value;
        @(negedge clk);
        ftc_load       = 1'b0;
    endtask

    task automatic send(logic [63:0] data);
        int target;
        target = accepted + send_queue.size() + 1;
        send_queue.push_back(data);
        while (accepted < target) begin
            @(negedge clk);
        end
    endtask

    task automatic add_descriptor(int flow);
        @(negedge clk);
        arrive_flow.push_back(flow);
        arrive_word.push_back(word_for(flow, fifo[flow].size() + 100 * $urandom_range(99, 0)));
    endtask

    // Returns in the edge cycle at which the counter reaches value
    task automatic wait_edge(logic [23:0] value);
        do begin
            @(negedge clk);
        end while (!(ftc == value && tick_phase == 4'd0));
    endtask

    task automatic wait_cycles(int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic expect_counts(int win, int late, int length, int order, int same, int full, int open);
        int want [7];
        want = '{win, late, length, order, same, full, open};
        for (int k = 0; k < 7; k++) begin
            if (seen_count[k] != model_count[k]) begin
                fail($sformatf("counter %0d: DUT %0d, model %0d", k, seen_count[k], model_count[k]));
            end
            if (want[k] >= 0 && seen_count[k] != want[k]) begin
                fail($sformatf("counter %0d: %0d, expected %0d", k, seen_count[k], want[k]));
            end
        end
    endtask

    // Reads a table word over the indirect port
    task automatic read_table(bit t, logic [7:0] index, output logic [63:0] data);
        @(negedge clk);
        win_ind_req   = 1'b1;
        win_ind_table = t;
        win_ind_index = index;
        @(negedge clk);
        win_ind_req = 1'b0;
        while (!win_ind_ack) begin
            @(negedge clk);
        end
        data = win_ind_rdata;
    endtask

    // ======================================================================
    // Tests
    // ======================================================================

    // Several windows open and close at one edge
    task automatic test_one_edge();
        logic [23:0] base;
        logic [23:0] edge_at;
        int          want [5];

        start_test("several windows at one edge");
        load_counter(24'd1000);
        base       = 24'd1000;
        edge_at    = base + 24'd20;
        check_live = 1'b1;

        for (int onu = 1; onu <= 6; onu++) begin
            add_descriptor(onu * 4);
            add_descriptor(onu * 4);
        end

        send(window(1, edge_at - 10, edge_at,      1'b0));
        send(window(2, edge_at - 10, edge_at,      1'b0));
        send(window(3, edge_at - 5,  edge_at + 10, 1'b0));
        send(window(4, edge_at,      edge_at + 6,  1'b0));
        send(window(5, edge_at,      edge_at + 3,  1'b0));
        send(window(1, edge_at,      edge_at + 8,  1'b0));
        send(window(6, edge_at,      edge_at + 1,  1'b1));

        wait_edge(edge_at);
        if (fh_open[2:1] !== 2'b11) begin
            fail("ONUs 1 and 2 not open in the edge cycle");
        end
        wait_cycles(1);
        if (fh_open[6:1] !== 6'b111101) begin
            fail($sformatf("after the edge fh_open[6:1] = %b", fh_open[6:1]));
        end

        // Flow 8 leaves with its window, flow 4 is offered again
        wait_cycles(6);
        if (clear_flow.size() != 1 || clear_flow[0] != 8) begin
            fail($sformatf("%0d clears, first %0d, expected one of flow 8", clear_flow.size(),
                           (clear_flow.size() != 0) ? clear_flow[0] : -1));
        end

        // Offered in end order: ONU 1 (end T), 6, 5, 4, 3
        take_percent = 100;
        wait_cycles(8);
        take_percent = 0;
        want         = '{4, 24, 20, 16, 12};
        if (take_flow.size() != 5) begin
            fail($sformatf("%0d takes, expected 5", take_flow.size()));
        end else begin
            for (int k = 0; k < 5; k++) begin
                if (take_flow[k] != want[k]) begin
                    fail($sformatf("take %0d was flow %0d, expected %0d", k, take_flow[k], want[k]));
                end
            end
        end
        wait_edge(edge_at + 12);
        expect_counts(7, 0, 0, 0, 0, 0, 0);
        end_test("several windows at one edge");
    endtask

    // Eight windows at one edge are offered in end order
    task automatic test_eight();
        logic [23:0] edge_at;
        int          ends [8];
        int          order [8];

        start_test("eight windows at one edge in end order");
        load_counter(24'd2000);
        edge_at    = 24'd2020;
        check_live = 1'b1;
        ends       = '{30, 10, 50, 20, 70, 40, 60, 15};
        order      = '{11, 17, 13, 10, 15, 12, 16, 14};

        for (int k = 0; k < 8; k++) begin
            add_descriptor((10 + k) * 4);
        end
        for (int k = 0; k < 8; k++) begin
            send(window(10 + k, edge_at, edge_at + 24'(ends[k]), k == 7));
        end

        wait_edge(edge_at);
        if (ob_valid) begin
            fail("opening buffer offers before the edge");
        end
        wait_cycles(1);
        if (!ob_valid || fh_open[17:10] !== 8'hff) begin
            fail("opening buffer or eligibility not valid in the cycle after the edge");
        end
        take_percent = 100;
        wait_cycles(9);
        take_percent = 0;
        if (take_flow.size() != 8) begin
            fail($sformatf("%0d takes, expected 8", take_flow.size()));
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (take_flow[k] != order[k] * 4) begin
                    fail($sformatf("take %0d was flow %0d, expected %0d", k, take_flow[k], order[k] * 4));
                end
            end
        end
        expect_counts(8, 0, 0, 0, 0, 0, 0);
        end_test("eight windows at one edge in end order");
    endtask

    // Eight windows of one table whose ends fall in table order, so that
    // the earliest end is read last, with the first peek refused once. All
    // eight peeks are taken by phase 10 and claimed before the edge.
    task automatic test_eight_last();
        logic [23:0] edge_at;
        int          first_peek;
        int          edge_cycle;

        start_test("eight windows at one edge, earliest end read last");
        load_counter(24'd2100);
        edge_at      = 24'd2120;
        check_live   = 1'b1;
        refuse_count = 1;

        for (int k = 0; k < 8; k++) begin
            add_descriptor((40 + k) * 4);
        end
        first_peek = peek_flow.size();
        for (int k = 0; k < 8; k++) begin
            send(window(40 + k, edge_at, edge_at + 24'(80 - 8 * k), k == 7));
        end

        wait_edge(edge_at);
        edge_cycle = cycle;
        if (peek_flow.size() - first_peek != 9) begin
            fail($sformatf("%0d peeks before the edge, expected 9 with one asked again",
                           peek_flow.size() - first_peek));
        end
        // Taken by phase 10, which the record shows five cycles ahead
        for (int k = first_peek; k < peek_flow.size(); k++) begin
            if (edge_cycle - peek_cycle[k] < 5) begin
                fail($sformatf("peek of flow %0d taken %0d cycles before the edge",
                               peek_flow[k], edge_cycle - peek_cycle[k]));
            end
        end
        if (total_claims != 8 || total_refused != 1) begin
            fail($sformatf("%0d claims and %0d refused peeks, expected 8 and 1",
                           total_claims, total_refused));
        end
        wait_cycles(1);
        take_percent = 100;
        wait_cycles(9);
        take_percent = 0;
        if (take_flow.size() != 8) begin
            fail($sformatf("%0d takes, expected 8", take_flow.size()));
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (take_flow[k] != (47 - k) * 4) begin
                    fail($sformatf("take %0d was flow %0d, expected %0d", k, take_flow[k], (47 - k) * 4));
                end
            end
        end
        expect_counts(8, 0, 0, 0, 0, 0, 0);
        end_test("eight windows at one edge, earliest end read last");
    endtask

    // A window of the next slot starts before the last one of this slot
    task automatic test_next_slot();
        logic [23:0] base;
        logic [63:0] data;
        int          taken_at;
        int          first;

        start_test("next slot starts before the current slot ends");
        first = accepted;
        load_counter(24'd3000);
        base       = 24'd3000;
        check_live = 1'b1;

        send(window(20, base + 10, base + 20,  1'b0));
        send(window(21, base + 40, base + 60,  1'b1));
        send(window(22, base + 30, base + 200, 1'b0));
        send(window(24, base + 50, base + 70,  1'b1));
        wait_cycles(10);
        if (tmsg_ready !== 1'b0 || table_state0 !== 2'd2 || table_state1 !== 2'd2) begin
            fail("tmsg_ready not low with both tables closed");
        end

        // The third slot waits for table 0
        send_queue.push_back(window(23, base + 100, base + 110, 1'b1));
        wait_edge(base + 30);
        wait_cycles(1);
        if (!fh_open[22] || fh_open[21]) begin
            fail("window of the next slot did not open before the current slot's last one");
        end
        if (accepted != first + 4) begin
            fail("third slot taken while both tables were closed");
        end
        wait_edge(base + 40);
        taken_at = cycle;
        while (accepted < first + 5) begin
            @(negedge clk);
        end
        if (cycle - taken_at > 3 || table_state1 !== 2'd2) begin
            fail($sformatf("third slot taken %0d cycles after table 0 was released", cycle - taken_at));
        end
        if (!fh_open[21]) begin
            fail("last window of the current slot did not open");
        end

        // Window word of table 1
        read_table(1'b1, 8'd0, data);
        if (data !== {8'd22, base + 24'd30, 13'd170, 19'(170 * 16)}) begin
            fail($sformatf("table 1 word %h", data));
        end
        wait_edge(base + 112);
        expect_counts(5, 0, 0, 0, 0, 0, 0);
        end_test("next slot starts before the current slot ends");
    endtask

    // Every compile reject and its counter
    task automatic test_rejects();
        logic [23:0] base;
        logic [23:0] start_tick;

        start_test("compile rejects and counters");
        load_counter(24'd4000);
        base = 24'd4000;

        // Late: start one tick ahead
        start_tick = ftc + 24'd1;
        send(window(40, start_tick, start_tick + 5, 1'b0));

        // Length: zero and 8192 ticks
        send(window(41, base + 50, base + 50,   1'b0));
        send(window(42, base + 50, base + 8242, 1'b0));

        // Order
        send(window(43, base + 60, base + 70, 1'b0));
        send(window(44, base + 55, base + 70, 1'b0));

        // Same start: the ninth is rejected
        for (int k = 0; k < 9; k++) begin
            send(window(50 + k, base + 80, base + 90, 1'b0));
        end
        send(window(45, base + 8240, base + 8241, 1'b1));

        // Full: 257 windows in one slot
        for (int k = 0; k < 257; k++) begin
            send(window(k % 64, base + 400 + 24'(k / 8), base + 401 + 24'(k / 8), k == 256));
        end
        wait_edge(base + 440);
        expect_counts(1 + 8 + 1 + 256, 1, 2, 1, 1, 1, 0);
        end_test("compile rejects and counters");
    endtask

    // A 33rd open window is rejected
    task automatic test_33rd();
        logic [23:0] edge_at;

        start_test("33rd open window");
        load_counter(24'd5000);
        edge_at = 24'd5020;
        for (int k = 0; k < 34; k++) begin
            send(window(100 + k, edge_at + 24'(k / 8), edge_at + 100, k == 33));
        end
        wait_edge(edge_at + 4);
        wait_cycles(1);
        if (open_count != 6'd32 || fh_open[132] || fh_open[133]) begin
            fail($sformatf("open_count %0d", open_count));
        end
        wait_edge(edge_at + 6);
        expect_counts(34, 0, 0, 0, 0, 0, 2);
        end_test("33rd open window");
    endtask

    // Back-to-back windows of one ONU
    task automatic test_back_to_back(bit take_it);
        logic [23:0] edge_at;
        string       name;
        int          claims;

        name = take_it ? "back-to-back windows, flow held" : "back-to-back windows, entry not taken";
        start_test(name);
        load_counter(24'd6000);
        edge_at       = 24'd6020;
        lookup_random = 1'b0;
        lookup_fixed  = 8'd70;
        hold[280]     = take_it;
        for (int k = 0; k < 3; k++) begin
            add_descriptor(280);
        end
        send(window(70, edge_at - 5, edge_at,      1'b0));
        send(window(70, edge_at,     edge_at + 10, 1'b1));

        wait_edge(edge_at - 5);
        wait_cycles(2);
        take_percent = take_it ? 100 : 0;
        wait_cycles(4);
        take_percent = 0;
        wait_edge(edge_at);
        wait_cycles(1);
        if (!take_it && ob_valid) begin
            fail("entry of the closed window offered in the cycle after the edge");
        end
        wait_cycles(4);

        claims = 0;
        foreach (claim_flow[k]) begin
            claims += int'(claim_flow[k] == 280);
        end
        if (claims != 1) begin
            fail($sformatf("flow 280 claimed %0d times", claims));
        end
        if (clear_flow.size() != 0) begin
            fail("scheduled bit of flow 280 cleared while its ONU stays open");
        end
        foreach (insert_flow[k]) begin
            if (insert_flow[k] == 280 && !insert_dup[k]) begin
                fail("flow 280 inserted while scheduled");
            end
        end
        if (!take_it && (!ob_valid || ob_flow != 10'd280 || ob_key != edge_at[14:2])) begin
            fail("entry of flow 280 not offered again");
        end
        if (take_it && take_flow.size() != 1) begin
            fail($sformatf("%0d takes, expected 1", take_flow.size()));
        end
        wait_edge(edge_at + 11);
        expect_counts(2, 0, 0, 0, 0, 0, 0);
        end_test(name);
    endtask

    // Counter load with windows pending
    task automatic test_load();
        logic [23:0] edge_at;
        logic [23:0] time_before;
        int          clears;

        start_test("counter load with windows pending");
        load_counter(24'd7000);
        edge_at = 24'd7020;
        add_descriptor(320);
        add_descriptor(324);
        send(window(80, edge_at,      edge_at + 50, 1'b0));
        send(window(81, edge_at,      edge_at + 50, 1'b0));
        send(window(82, edge_at + 20, edge_at + 30, 1'b1));
        send(window(83, edge_at + 40, edge_at + 60, 1'b1));
        wait_edge(edge_at);
        wait_cycles(5);
        if (tmsg_ready !== 1'b0 || !ob_valid || open_count != 6'd2) begin
            fail("set-up: tables not closed or opening buffer empty");
        end
        time_before = timebase;

        @(negedge clk);
        ftc_load       = 1'b1;
        ftc_load_value = 24'd9000;
        @(negedge clk);
        ftc_load = 1'b0;
        #0.1;
        if (ftc !== 24'd9000 || fh_open !== '0 || any_open || open_count != 6'd0) begin
            fail("windows not closed in the cycle after the load");
        end
        if (table_state0 !== 2'd0 || table_state1 !== 2'd0 || tmsg_ready !== 1'b1) begin
            fail($sformatf("tables %0d %0d or tmsg_ready %0d after the load", table_state0, table_state1, tmsg_ready));
        end
        if (ob_valid) begin
            fail("opening buffer still offers after the load");
        end
        if (timebase != time_before && timebase != time_before + 24'd1) begin
            fail("timebase disturbed by the load");
        end
        wait_cycles(4);
        clears = 0;
        foreach (clear_flow[k]) begin
            clears += int'(clear_flow[k] == 320 || clear_flow[k] == 324);
        end
        if (clears != 2 || sched_now[320] || sched_now[324]) begin
            fail($sformatf("%0d clears of the claimed flows", clears));
        end

        // A new slot after the load opens as usual
        send(window(84, 24'd9010, 24'd9020, 1'b1));
        wait_edge(24'd9010);
        wait_cycles(1);
        if (!fh_open[84] || fh_open[82] || fh_open[83]) begin
            fail("wrong windows open after the load");
        end
        wait_edge(24'd9062);
        expect_counts(5, 0, 0, 0, 0, 0, 0);
        end_test("counter load with windows pending");
    endtask

    // A descriptor arrives after the prefetch found the queue empty
    task automatic test_race();
        logic [23:0] edge_at;
        int          found;
        int          inserted;

        start_test("descriptor after the prefetch found the queue empty");
        load_counter(24'd8000);
        edge_at = 24'd8020;
        send(window(90, edge_at, edge_at + 10, 1'b1));

        // Wait for the peek of flow 360 and for the recheck phases, which
        // skip a queue that no descriptor has reached since
        wait_edge(edge_at - 1);
        found = 0;
        while (tick_phase != 4'd11) begin
            @(negedge clk);
        end
        foreach (peek_flow[k]) begin
            found += int'(peek_flow[k] == 360);
        end
        if (found != 1) begin
            fail($sformatf("%0d peeks of flow 360 before the edge, expected 1", found));
        end
        if (ftc != edge_at - 1) begin
            fail("descriptor not placed before the edge");
        end
        add_descriptor(360);
        wait_edge(edge_at);
        if (sched_now[360]) begin
            fail("flow 360 scheduled before the edge");
        end
        wait_edge(edge_at + 1);
        inserted = 0;
        foreach (insert_flow[k]) begin
            if (insert_flow[k] == 360 && !insert_dup[k] && insert_key[k] == 13'((edge_at + 24'd10) >> 2)) begin
                inserted++;
            end
        end
        if (inserted != 1 || !sched_now[360]) begin
            fail($sformatf("flow 360 inserted %0d times", inserted));
        end
        end_test("descriptor after the prefetch found the queue empty");
    endtask

    // A descriptor that reaches the queue after the first peek and before
    // the one more late in the tick is claimed before the edge and offered
    // in the cycle after it
    task automatic test_recheck();
        logic [23:0] edge_at;

        start_test("descriptor between the two peeks of an empty queue");
        load_counter(24'd9000);
        edge_at = 24'd9020;
        send(window(91, edge_at, edge_at + 10, 1'b1));

        wait_edge(edge_at - 1);
        while (tick_phase != 4'd5) begin
            @(negedge clk);
        end
        add_descriptor(364);
        wait_edge(edge_at);
        if (!sched_now[364] || total_claims != 1) begin
            fail("flow 364 not claimed before the edge");
        end
        wait_cycles(1);
        if (!ob_valid || ob_flow != 10'd364) begin
            fail("flow 364 not offered in the cycle after the edge");
        end
        take_percent = 100;
        wait_cycles(2);
        take_percent = 0;
        expect_counts(1, 0, 0, 0, 0, 0, 0);
        end_test("descriptor between the two peeks of an empty queue");
    endtask

    // More than eight windows at one edge: the rest open a tick late
    task automatic test_crowded_edge();
        logic [23:0] edge_at;

        start_test("more than eight windows at one edge");
        load_counter(24'd10000);
        edge_at = 24'd10020;
        for (int k = 0; k < 8; k++) begin
            send(window(140 + k, edge_at, (k == 7) ? edge_at + 1 : edge_at + 10, k == 7));
        end
        for (int k = 0; k < 3; k++) begin
            send(window(150 + k, edge_at, edge_at + 10, k == 2));
        end
        wait_edge(edge_at);
        wait_cycles(1);
        if (open_count != 6'd8) begin
            fail($sformatf("%0d open after the edge, expected 8", open_count));
        end
        wait_edge(edge_at + 1);
        wait_cycles(1);
        if (open_count != 6'd10 || total_late != 2) begin
            fail($sformatf("%0d open and %0d opened late, expected 10 and 2", open_count, total_late));
        end
        wait_edge(edge_at + 11);
        expect_counts(11, 0, 0, 0, 0, 0, 1);
        end_test("more than eight windows at one edge");
    endtask

    // A full opening buffer leaves the rest to boundary inserts
    task automatic test_buffer_full();
        logic [23:0] edge_at;
        int          inserted;

        start_test("full opening buffer");
        load_counter(24'd11000);
        edge_at = 24'd11020;
        for (int k = 0; k < 10; k++) begin
            add_descriptor((160 + k) * 4);
        end
        for (int k = 0; k < 8; k++) begin
            send(window(160 + k, edge_at, edge_at + 20, 1'b0));
        end
        send(window(168, edge_at + 1, edge_at + 30, 1'b0));
        send(window(169, edge_at + 1, edge_at + 31, 1'b1));
        wait_edge(edge_at + 2);
        inserted = 0;
        foreach (insert_flow[k]) begin
            if (!insert_dup[k] && ((insert_flow[k] == 672 && insert_key[k] == 13'((edge_at + 24'd30) >> 2)) ||
                                   (insert_flow[k] == 676 && insert_key[k] == 13'((edge_at + 24'd31) >> 2)))) begin
                inserted++;
            end
        end
        if (inserted != 2 || total_claims != 8) begin
            fail($sformatf("%0d claims and %0d inserts, expected 8 and 2", total_claims, inserted));
        end
        expect_counts(10, 0, 0, 0, 0, 0, 0);
        end_test("full opening buffer");
    endtask

    // With two windows of one ONU open, the held flow takes the earlier end
    // at the edge of the second window and ranks ahead of a flow that ends
    // between the two
    task automatic test_two_windows();
        logic [23:0] edge_at;
        int          want [3];

        start_test("two windows of one ONU, earliest end");
        load_counter(24'd12000);
        edge_at    = 24'd12020;
        check_live = 1'b1;
        for (int k = 0; k < 3; k++) begin
            add_descriptor(284);
        end
        add_descriptor(288);
        add_descriptor(292);
        send(window(71, edge_at,      edge_at + 40, 1'b0));
        send(window(71, edge_at + 8,  edge_at + 20, 1'b0));
        send(window(72, edge_at + 8,  edge_at + 28, 1'b0));
        send(window(73, edge_at + 12, edge_at + 24, 1'b1));

        wait_edge(edge_at);
        wait_cycles(1);
        if (!ob_valid || ob_flow != 10'd284 || ob_key != 13'((edge_at + 24'd40) >> 2)) begin
            fail("flow 284 not offered with the end of its only window");
        end

        // The second window's end applies from its own edge, not before
        wait_edge(edge_at + 8);
        if (!ob_valid || ob_flow != 10'd284 || ob_key != 13'((edge_at + 24'd40) >> 2)) begin
            fail("key of flow 284 changed before the second window opened");
        end
        wait_cycles(1);
        if (!ob_valid || ob_flow != 10'd284 || ob_key != 13'((edge_at + 24'd20) >> 2)) begin
            fail($sformatf("after the second edge the head is flow %0d key %h, expected flow 284 key %h",
                           ob_flow, ob_key, 13'((edge_at + 24'd20) >> 2)));
        end

        // One entry each, in the order of their earliest ends
        wait_edge(edge_at + 12);
        wait_cycles(2);
        take_percent = 100;
        wait_cycles(6);
        take_percent = 0;
        want = '{284, 292, 288};
        if (take_flow.size() != 3) begin
            fail($sformatf("%0d takes, expected 3", take_flow.size()));
        end else begin
            for (int k = 0; k < 3; k++) begin
                if (take_flow[k] != want[k]) begin
                    fail($sformatf("take %0d was flow %0d, expected %0d", k, take_flow[k], want[k]));
                end
            end
        end
        if (claim_flow.size() != 3 || clear_flow.size() != 0) begin
            fail($sformatf("%0d claims and %0d clears, expected 3 and none", claim_flow.size(), clear_flow.size()));
        end
        wait_edge(edge_at + 41);
        expect_counts(4, 0, 0, 0, 0, 0, 0);
        end_test("two windows of one ONU, earliest end");
    endtask

    // Two windows of one ONU open at one edge, the one with the later end
    // claiming the flow; the flow is offered with the earlier end
    task automatic test_two_windows_one_edge();
        logic [23:0] edge_at;

        start_test("two windows of one ONU at one edge, earliest end");
        load_counter(24'd13000);
        edge_at    = 24'd13020;
        check_live = 1'b1;
        add_descriptor(300);
        add_descriptor(300);
        add_descriptor(304);
        send(window(75, edge_at, edge_at + 40, 1'b0));
        send(window(75, edge_at, edge_at + 16, 1'b0));
        send(window(76, edge_at, edge_at + 28, 1'b1));

        wait_edge(edge_at);
        if (ob_valid) begin
            fail("opening buffer offers before the edge");
        end
        wait_cycles(1);
        if (!ob_valid || ob_flow != 10'd300 || ob_key != 13'((edge_at + 24'd16) >> 2)) begin
            fail($sformatf("head is flow %0d key %h, expected flow 300 key %h", ob_flow, ob_key,
                           13'((edge_at + 24'd16) >> 2)));
        end
        wait_cycles(2);
        take_percent = 100;
        wait_cycles(6);
        take_percent = 0;
        if (take_flow.size() != 2 || take_flow[0] != 300 || take_flow[1] != 304) begin
            fail($sformatf("%0d takes, expected flow 300 then 304", take_flow.size()));
        end
        if (clear_flow.size() != 0) begin
            fail("scheduled bit cleared while both flows were held");
        end
        wait_edge(edge_at + 41);
        expect_counts(3, 0, 0, 0, 0, 0, 0);
        end_test("two windows of one ONU at one edge, earliest end");
    endtask

    // The held entry is taken between the second window's peek and its
    // edge, so the copy with the earlier end leaves with no offer or clear
    task automatic test_two_windows_taken();
        logic [23:0] edge_at;
        int          entries;

        start_test("two windows of one ONU, taken before the second edge");
        load_counter(24'd14000);
        edge_at       = 24'd14020;
        hold[308]     = 1'b1;
        lookup_random = 1'b0;
        lookup_fixed  = 8'd77;
        for (int k = 0; k < 3; k++) begin
            add_descriptor(308);
        end
        send(window(77, edge_at,     edge_at + 40, 1'b0));
        send(window(77, edge_at + 8, edge_at + 20, 1'b1));

        wait_edge(edge_at + 7);
        wait_cycles(13);
        entries = $countones(u_boundary.u_obuf.valid);
        if (entries != 2) begin
            fail($sformatf("%0d buffer entries before the take, expected the entry and its copy", entries));
        end
        take_percent = 100;
        wait_cycles(1);
        take_percent = 0;
        wait_edge(edge_at + 8);
        wait_cycles(1);
        for (int k = 0; k < 12; k++) begin
            if (ob_valid) begin
                fail($sformatf("flow %0d offered after its entry was taken", ob_flow));
            end
            wait_cycles(1);
        end
        if (take_flow.size() != 1 || claim_flow.size() != 1 || clear_flow.size() != 0) begin
            fail($sformatf("%0d takes, %0d claims, %0d clears, expected 1, 1 and none",
                           take_flow.size(), claim_flow.size(), clear_flow.size()));
        end
        if ($countones(u_boundary.u_obuf.valid) != 0 || u_boundary.u_obuf.busy != 8'd0) begin
            fail("buffer entries or words left after the copy was dropped");
        end
        wait_edge(edge_at + 41);
        expect_counts(2, 0, 0, 0, 0, 0, 0);
        end_test("two windows of one ONU, taken before the second edge");
    endtask

    // The second window's peek is held past its edge, so its late peek
    // renews the key of the held flow after the edge
    task automatic test_two_windows_late();
        logic [23:0] edge_at;
        bit          renewed;

        start_test("two windows of one ONU, late peek");
        load_counter(24'd15000);
        edge_at       = 24'd15020;
        lookup_random = 1'b0;
        lookup_fixed  = 8'd78;
        for (int k = 0; k < 3; k++) begin
            add_descriptor(312);
        end
        send(window(78, edge_at,     edge_at + 40, 1'b0));
        send(window(78, edge_at + 8, edge_at + 20, 1'b1));

        // No peek is taken in the tick before the second edge
        wait_edge(edge_at + 7);
        ready_peek_percent = 0;
        wait_edge(edge_at + 8);
        wait_cycles(1);
        ready_peek_percent = 100;
        if (!ob_valid || ob_flow != 10'd312 || ob_key != 13'((edge_at + 24'd40) >> 2)) begin
            fail("flow 312 not held with its first key while the late peek waits");
        end

        renewed = 1'b0;
        for (int k = 0; k < 15; k++) begin
            wait_cycles(1);
            if (ob_valid && ob_flow == 10'd312 && ob_key == 13'((edge_at + 24'd20) >> 2)) begin
                renewed = 1'b1;
            end
        end
        if (!renewed || $countones(u_boundary.u_obuf.valid) != 1) begin
            fail($sformatf("key of flow 312 not renewed by the late peek (%0d entries)",
                           $countones(u_boundary.u_obuf.valid)));
        end
        take_percent = 100;
        wait_cycles(4);
        take_percent = 0;
        if (take_flow.size() != 1 || claim_flow.size() != 1 || clear_flow.size() != 0) begin
            fail($sformatf("%0d takes, %0d claims, %0d clears, expected 1, 1 and none",
                           take_flow.size(), claim_flow.size(), clear_flow.size()));
        end
        wait_edge(edge_at + 41);
        expect_counts(2, 0, 0, 0, 0, 0, 0);
        end_test("two windows of one ONU, late peek");
    endtask

    // Random slots, descriptors, takes and counter loads
    task automatic test_random(string name, int cycles, int port_ready, int take, int longest,
                               int pool, int spread);
        logic [23:0] next_start;
        int          stop_at;

        start_test(name);
        cfg_cpb              = 16'h024e;
        cfg_guard            = 16'(3);
        cfg_offset           = 16'(1);
        ready_peek_percent   = port_ready;
        refuse_peek_percent  = random_refuse;
        ready_insert_percent = port_ready;
        take_percent         = take;
        serve_percent        = 30;
        check_live           = 1'b1;
        onu_pool             = pool;
        stop_at              = cycle + cycles;
        next_start           = ftc + 24'd4;

        while (cycle < stop_at) begin
            int          windows;
            logic [23:0] start_tick;

            // One slot of windows in start order
            windows = $urandom_range(10, 1);
            if (earlier24(next_start, ftc + 24'd3)) begin
                next_start = ftc + 24'd3;
            end
            start_tick = next_start + 24'($urandom_range(6, 2));
            for (int k = 0; k < windows; k++) begin
                int          onu;
                int          bytes;
                logic [34:0] product;
                logic [23:0] arrival;
                onu     = $urandom_range(pool - 1, 0);
                bytes   = $urandom_range(longest, 0);
                product = 35'(bytes) * 35'(cfg_cpb);
                arrival = start_tick + 24'(product[34:16]) + 24'(cfg_guard);
                if (percent() < 3) begin
                    arrival = arrival - 24'(product[34:16]) - 24'd3;
                end
                send_queue.push_back(message(k == windows - 1, 1'b0, onu, bytes, arrival));
                start_tick = start_tick + 24'($urandom_range(spread, 0));
            end
            if (percent() < 5) begin
                send_queue.push_back(message(1'b1, 1'b1, 0, 0, '0));
            end
            next_start = start_tick;

            // Traffic while the slot is taken
            while (send_queue.size() != 0 && cycle < stop_at) begin
                @(negedge clk);
                if (percent() < 6) begin
                    int flow;
                    flow = 4 * $urandom_range(pool - 1, 0);
                    arrive_flow.push_back(flow);
                    arrive_word.push_back(word_for(flow, $urandom_range(2047, 0)));
                end
                if (percent() == 0 && $urandom_range(199, 0) == 0) begin
                    ftc_load       = 1'b1;
                    ftc_load_value = 24'($urandom_range(16777215, 0));
                    next_start     = ftc_load_value + 24'd4;
                    @(negedge clk);
                    ftc_load = 1'b0;
                    send_queue.delete();
                end
            end
        end
        send_queue.delete();
        wait_cycles(400);
        expect_counts(-1, -1, -1, -1, -1, -1, -1);
        $display("     windows %0d opened %0d late %0d not opened %0d claims %0d takes %0d inserts %0d dups %0d",
                 model_count[0], total_opened, total_late, model_count[6], total_claims, total_takes, total_inserts, total_duplicates);
        $display("     clears %0d empty pops %0d rejects %0d %0d %0d %0d %0d",
                 total_clears, total_empty_pops, model_count[1], model_count[2], model_count[3], model_count[4], model_count[5]);
        end_test(name);
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    initial begin
        int seed;
        cycle      = 0;
        errors     = 0;
        passed     = 0;
        failed     = 0;
        accepted   = 0;
        random_refuse = 0;
        tmsg_valid = 1'b0;
        tmsg_data  = '0;
        rst_n      = 1'b0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        test_one_edge();
        test_eight();
        test_eight_last();
        test_next_slot();
        test_rejects();
        test_33rd();
        test_back_to_back(1'b1);
        test_back_to_back(1'b0);
        test_load();
        test_race();
        test_recheck();
        test_crowded_edge();
        test_buffer_full();
        test_two_windows();
        test_two_windows_one_edge();
        test_two_windows_taken();
        test_two_windows_late();
        test_random("random traffic", 14000, 90, 40, 12000, 48, 2);
        test_random("random traffic, slow ports and grants", 14000, 40, 8, 6000, 48, 2);
        random_refuse = 10;
        test_random("random traffic, refused peeks", 14000, 90, 40, 12000, 48, 2);
        random_refuse = 0;
        test_random("random traffic, crowded edges", 14000, 80, 5, 400, 12, 1);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "unit test of the boundary engine failed");
        end
        $finish;
    end

endmodule
