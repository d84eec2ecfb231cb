// ==========================================================================
// tb_grant.sv    Grant stage and shaper with stubbed neighbours
// ==========================================================================

`timescale 1ns / 1ps

module tb_grant;

    // Flows that can stand outside a full tree: the holding flow and one for
    // each surplus entry that the issue arbiter allows (block specification,
    // section 5.3)
    localparam int MOST_OUTSIDE = 4;

    import tb_shaper_ref::*;

    // ----------------------------------------------------------------------
    // Device ports
    // ----------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         init_done;
    logic         gnt_valid;
    logic [63:0]  gnt_data;
    logic         gnt_ready;
    logic         drop_valid;
    logic [63:0]  drop_data;
    logic         drop_ready;
    logic         ne_valid;
    logic [9:0]   ne_flow;
    logic         ne_ready;
    logic         pk_req;
    logic [9:0]   pk_flow;
    logic         pk_rsp_valid;
    logic         pk_rsp_empty;
    logic [63:0]  pk_rsp_word;
    logic         dq_req;
    logic [9:0]   dq_flow;
    logic         dq_rsp_valid;
    logic         dq_rsp_empty;
    logic [63:0]  dq_rsp_word;
    logic         ob_valid;
    logic [9:0]   ob_flow;
    logic [12:0]  ob_key;
    logic [63:0]  ob_word;
    logic         ob_take;
    logic [255:0] fh_open;
    logic         any_open;
    logic [12:0]  rtime;
    logic [7:0]   lka_onu;
    logic         lka_open;
    logic [12:0]  lka_key;
    logic [7:0]   lkb_onu;
    logic         lkb_open;
    logic [12:0]  lkb_key;
    logic         gs_valid;
    logic         gs_pop;
    logic [9:0]   gs_flow;
    logic [12:0]  gs_key;
    logic         gs_ready;
    logic         gs_first;
    logic         eq_valid;
    logic [9:0]   eq_flow;
    logic [12:0]  eq_key;
    logic         eq_ready;
    logic         bd_valid;
    logic [9:0]   bd_flow;
    logic [12:0]  bd_key;
    logic         bd_ready;
    logic         sched_clear;
    logic [9:0]   sched_clear_flow;
    logic         root_valid;
    logic [9:0]   root_flow;
    logic [12:0]  root_key;
    logic         root_closed;
    logic         root_expired;
    logic         discarded_last;
    logic         heap_full;
    logic         insert_root;
    logic [9:0]   insert_root_flow;
    logic [12:0]  insert_root_key;
    logic         sh_req;
    logic [7:0]   sh_onu;
    logic         sh_commit;
    logic [13:0]  sh_len;
    logic         sh_done;
    logic         sh_allow;
    logic [12:0]  sh_key;
    logic         sh_ind_req;
    logic         sh_ind_write;
    logic [7:0]   sh_ind_index;
    logic [63:0]  sh_ind_wdata;
    logic         sh_ind_ack;
    logic [63:0]  sh_ind_rdata;
    logic         ev_grant;
    logic         ev_expired;

    dsch_grant u_grant (
        .clk              (clk),
        .rst_n            (rst_n),
        .init_done        (init_done),
        .gnt_valid        (gnt_valid),
        .gnt_data         (gnt_data),
        .gnt_ready        (gnt_ready),
        .drop_valid       (drop_valid),
        .drop_data        (drop_data),
        .drop_ready       (drop_ready),
        .ne_valid         (ne_valid),
        .ne_flow          (ne_flow),
        .ne_ready         (ne_ready),
        .pk_req           (pk_req),
        .pk_flow          (pk_flow),
        .pk_rsp_valid     (pk_rsp_valid),
        .pk_rsp_empty     (pk_rsp_empty),
        .pk_rsp_word      (pk_rsp_word),
        .dq_req           (dq_req),
        .dq_flow          (dq_flow),
        .dq_rsp_valid     (dq_rsp_valid),
        .dq_rsp_empty     (dq_rsp_empty),
        .dq_rsp_word      (dq_rsp_word),
        .ob_valid         (ob_valid),
        .ob_flow          (ob_flow),
        .ob_key           (ob_key),
        .ob_word          (ob_word),
        .ob_take          (ob_take),
        .ob_stale         (1'b0),
        .ob_next_valid    (1'b0),
        .ob_next_key      (13'd0),
        .ob_check_valid   (1'b0),
        .ob_check_onu     (8'd0),
        .fh_open          (fh_open),
        .tick_phase       (4'd8),
        .any_open         (any_open),
        // No open-window list here: the earliest-end rule of cycles 2 and 3
        // is left to the top-level bench
        .first_valid      (1'b0),
        .first_key        (13'd0),
        .rtime            (rtime),
        .lka_onu          (lka_onu),
        .lka_open         (lka_open),
        .lka_key          (lka_key),
        .lkb_onu          (lkb_onu),
        .lkb_open         (lkb_open),
        .lkb_key          (lkb_key),
        .gs_valid         (gs_valid),
        .gs_pop           (gs_pop),
        .gs_flow          (gs_flow),
        .gs_key           (gs_key),
        .gs_ready         (gs_ready),
        .gs_first         (gs_first),
        .eq_valid         (eq_valid),
        .eq_flow          (eq_flow),
        .eq_key           (eq_key),
        .eq_ready         (eq_ready),
        .bd_valid         (bd_valid),
        .bd_rekey         (1'b0),
        .bd_flow          (bd_flow),
        .bd_key           (bd_key),
        .sched_clear      (sched_clear),
        .sched_clear_flow (sched_clear_flow),
        .root_valid       (root_valid),
        .root_flow        (root_flow),
        .root_key         (root_key),
        .root_surplus     (discarded_last),
        .root_closed      (root_closed),
        .root_expired     (root_expired),
        .heap_full        (heap_full),
        .insert_root      (insert_root),
        .insert_root_flow (insert_root_flow),
        .insert_root_key  (insert_root_key),
        .sh_req           (sh_req),
        .sh_onu           (sh_onu),
        .sh_commit        (sh_commit),
        .sh_len           (sh_len),
        .sh_done          (sh_done),
        .sh_allow         (sh_allow),
        .sh_key           (sh_key),
        .resident_behind  (),
        .ev_grant         (ev_grant),
        .ev_expired       (ev_expired)
    );

    dsch_shaper u_shaper (
        .clk          (clk),
        .rst_n        (rst_n),
        .rtime        (rtime),
        .rkey         (rtime),
        .sh_req       (sh_req),
        .sh_onu       (sh_onu),
        .sh_commit    (sh_commit),
        .sh_len       (sh_len),
        .sh_done      (sh_done),
        .sh_allow     (sh_allow),
        .sh_key       (sh_key),
        .check_behind (),
        .sh_ind_req   (sh_ind_req),
        .sh_ind_write (sh_ind_write),
        .sh_ind_index (sh_ind_index),
        .sh_ind_wdata (sh_ind_wdata),
        .sh_ind_ack   (sh_ind_ack),
        .sh_ind_rdata (sh_ind_rdata)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // ----------------------------------------------------------------------
    // Test state
    // ----------------------------------------------------------------------

    string       test_name;
    int          cycle;
    int          errors;
    int          trace_flow;
    int          rt_period;
    int          ready_mode;
    int          ready_percent;

    task automatic fail(input string what);
        errors++;
        if (errors <= 25) begin
            $display("ERROR cycle %0d: %s", cycle, what);
        end
    endtask

    function automatic bit is_fronthaul(input int flow);
        is_fronthaul = ((flow & 3) == 0);
    endfunction

    function automatic bit key_earlier(input int a, input int b);
        key_earlier = (((a - b) & 8191) >= 4096);
    endfunction

    // Queue stub
    logic [63:0] fifo [1024][$];
    int          ne_queue [$];
    logic [63:0] drop_queue [$];
    logic [63:0] drop_sent [$];
    int          backlog [1024];
    int          backlog_list [$];
    int          backlog_length [1024];
    int          handle_next;
    logic [63:0] peek_answer [8];
    bit          peek_answer_valid [8];
    bit          peek_answer_empty [8];
    logic [63:0] deq_answer [8];
    bit          deq_answer_valid [8];
    bit          deq_answer_empty [8];
    bit          offered [1024];
    logic [63:0] offered_word [1024];
    int          drop_waits;
    int          drop_wait_worst;

    // Heap stub
    int          heap_flow [$];
    int          heap_key [$];
    logic [1023:0] sched;
    int          last_issue;
    bit          last_issue_pop;
    bit          slot_open;
    bit          pop_blocked;
    int          eq_wait;
    bit          eq_urgent;
    bit          root_next_valid;
    int          root_next_flow;
    int          root_next_key;
    bit          inserted;
    int          inserted_flow;
    int          inserted_key;
    int          pops;
    int          gs_inserts;
    int          eq_inserts;
    int          eq_dups;
    int          pops_closed;
    int          insert_log_flow [$];
    int          insert_log_key [$];
    int          insert_log_cycle [$];
    int          eq_log_flow [$];
    int          eq_log_key [$];
    int          heap_peak;
    int          bd_queue_flow [$];
    int          bd_queue_key [$];
    int          bd_log_cycle [$];

    // Boundary stub
    int          window_onu [$];
    int          window_key [$];
    int          event_cycle [$];
    int          event_onu [$];
    int          event_key [$];
    bit          event_open [$];
    int          ob_queue_flow [$];
    int          ob_queue_key [$];
    logic [63:0] ob_queue_word [$];
    logic [255:0] model_open;
    int          model_key [256];
    bit          history_any [16];
    logic [255:0] history_open [16];

    // Edges under measurement
    int          edge_cycle [$];
    int          edge_first [$];
    int          edge_flows [$];
    int          edge_order_ok [$];
    int          edge_last_key [$];
    int          edge_seen [$];
    int          transfer_after_edge [$];
    int          last_transfer;

    // Grant monitor
    bit          previous_valid;
    bit          previous_ready;
    logic [63:0] previous_data;
    int          grants;
    int          grants_flow [1024];
    longint      bytes_onu [256];
    int          last_grant_flow;
    int          switches;
    int          expired;
    int          residential_after_open;
    int          first_grant_cycle [1024];

    // Shaper reference
    logic [63:0] ref_word [256];
    bit          open_valid;
    int          open_onu;
    int          open_time;
    int          open_start;
    bit          open_allow;
    longint      open_refill;
    logic [63:0] open_word;
    int          key_due;
    int          key_expect;
    int          clamped_keys [256];
    int          denied_checks;

    // Internal events seen
    int          seen_bypass;
    int          seen_orphan;
    int          seen_lane_rekey;
    int          seen_hold_rekey;
    int          seen_left_out;
    int          seen_ob_expired;
    int          seen_lane_gone;
    int          seen_repeek;
    int          seen_preempt;
    int          seen_lane_back;
    int          seen_in_a_row;

    // ----------------------------------------------------------------------
    // Heap stub: readiness of the current cycle
    // ----------------------------------------------------------------------

    // An enqueue INSERT that has waited two cycles goes ahead of a
    // grant-stage INSERT while gs_first is low, as in the issue arbiter
    assign eq_urgent = (bd_valid || eq_valid) && (eq_wait == 2) && !gs_first;
    assign gs_ready  = slot_open && (gs_pop ? !pop_blocked : (!heap_full && !eq_urgent));

    // A closed fronthaul root is POPped by the arbiter after the grant
    // stage's operations and ahead of the enqueue INSERT
    assign root_expired = root_closed && slot_open && !pop_blocked && !(gs_valid && gs_ready);
    assign bd_ready     = bd_valid && (sched[bd_flow] || (slot_open && !(gs_valid && gs_ready) && !root_expired && !heap_full));
    assign eq_ready     = eq_valid && !bd_valid && (sched[eq_flow] || (slot_open && !(gs_valid && gs_ready) && !root_expired && !heap_full));

    function automatic int heap_minimum();
        int best;
        best = -1;
        for (int index = 0; index < heap_flow.size(); index++) begin
            if (best < 0) begin
                best = index;
            end else if (is_fronthaul(heap_flow[index]) && !is_fronthaul(heap_flow[best])) begin
                best = index;
            end else if ((is_fronthaul(heap_flow[index]) == is_fronthaul(heap_flow[best])) && key_earlier(heap_key[index], heap_key[best])) begin
                best = index;
            end
        end
        heap_minimum = best;
    endfunction

    function automatic int heap_find(input int flow);
        heap_find = -1;
        for (int index = 0; index < heap_flow.size(); index++) begin
            if (heap_flow[index] == flow) begin
                heap_find = index;
            end
        end
    endfunction

    function automatic int open_key(input int onu);
        int best;
        best = -1;
        for (int index = 0; index < window_onu.size(); index++) begin
            if (window_onu[index] == onu) begin
                if ((best < 0) || key_earlier(window_key[index], best)) begin
                    best = window_key[index];
                end
            end
        end
        open_key = best;
    endfunction

    // ----------------------------------------------------------------------
    // Stubs and monitors, one cycle per clock edge
    // ----------------------------------------------------------------------

    always @(posedge clk) begin
        int          slot;
        int          flow;
        int          index;
        int          minimum;
        logic [63:0] word;
        logic [63:0] next_word;
        int          key;
        bit          offer;
        bit          taken;
        int          onu;
        bit          opened_any;
        bit          windows_changed;

        if (!rst_n) begin
            cycle++;
        end else begin

            // ------------------------------------------------------------
            // Grant port
            // ------------------------------------------------------------

            if (previous_valid && !previous_ready) begin
                if (!gnt_valid || (gnt_data !== previous_data)) begin
                    fail("offered grant changed before it was taken");
                end
            end
            offer = gnt_valid && (!previous_valid || previous_ready);
            if (gnt_valid && !init_done) begin
                fail("grant offered before init_done");
            end
            if (offer) begin
                if (gnt_data[39]) begin
                    if (drop_sent.size() == 0) begin
                        fail("drop offered that was never taken from the queue");
                    end else begin
                        if (gnt_data !== drop_sent[0]) begin
                            fail($sformatf("drop %h out of order, expected %h", gnt_data, drop_sent[0]));
                        end
                        void'(drop_sent.pop_front());
                    end
                end else begin
                    flow = int'(gnt_data[63:54]);
                    onu  = flow >> 2;
                    if (fifo[flow].size() == 0) begin
                        fail($sformatf("grant of flow %0d with an empty queue", flow));
                    end else if ({fifo[flow][0][52:39], fifo[flow][0][38:0]} !== {gnt_data[53:40], gnt_data[38:0]}) begin
                        fail($sformatf("grant of flow %0d is not its head", flow));
                    end
                    if (offered[flow]) begin
                        fail($sformatf("flow %0d granted again before its dequeue", flow));
                    end
                    offered[flow]      = 1'b1;
                    offered_word[flow] = fifo[flow].size() ? fifo[flow][0] : '0;

                    // The choice in the cycle before the offer uses window state
                    // one cycle older, which keeps it inside the five-cycle bound
                    if (is_fronthaul(flow)) begin
                        if (!history_open[(cycle - 2) & 15][onu]) begin
                            fail($sformatf("fronthaul flow %0d granted while its ONU was closed", flow));
                        end
                    end else begin
                        if (history_any[(cycle - 2) & 15]) begin
                            fail($sformatf("residential flow %0d granted while a window was open", flow));
                            residential_after_open++;
                        end
                        if (!sh_commit || (sh_len != gnt_data[53:40])) begin
                            fail($sformatf("residential grant of flow %0d without its shaper commit", flow));
                        end else if (!open_valid || !open_allow) begin
                            fail($sformatf("residential grant of flow %0d that the bucket does not allow", flow));
                        end
                    end

                    grants++;
                    grants_flow[flow]++;
                    bytes_onu[onu] += longint'(gnt_data[53:40]);
                    if (flow != last_grant_flow) begin
                        switches++;
                    end
                    last_grant_flow = flow;
                    if (first_grant_cycle[flow] < 0) begin
                        first_grant_cycle[flow] = cycle;
                    end

                    // Opening grants after each measured edge
                    for (int edge_index = 0; edge_index < edge_cycle.size(); edge_index++) begin
                        if (is_fronthaul(flow) && ((edge_flows[edge_index] >> (onu & 31)) & 1)
                            && ((edge_seen[edge_index] >> (onu & 31) & 1) == 0) && (cycle > edge_cycle[edge_index])) begin
                            if (edge_first[edge_index] < 0) begin
                                edge_first[edge_index] = cycle;
                            end
                            if ((edge_seen[edge_index] != 0) && key_earlier(model_key[onu], edge_last_key[edge_index])) begin
                                edge_order_ok[edge_index] = 0;
                            end
                            edge_last_key[edge_index] = model_key[onu];
                            edge_seen[edge_index] = edge_seen[edge_index] | (1 << (onu & 31));
                        end
                    end
                end
            end
            taken = gnt_valid && gnt_ready;
            if (taken) begin
                last_transfer = cycle;
            end
            for (int edge_index = 0; edge_index < edge_cycle.size(); edge_index++) begin
                if (taken && (cycle >= edge_cycle[edge_index]) && (transfer_after_edge[edge_index] < 0)) begin
                    transfer_after_edge[edge_index] = cycle;
                end
            end
            previous_valid = gnt_valid;
            previous_ready = gnt_ready;
            previous_data  = gnt_data;

            // Drops wait behind at most one grant
            if (drop_valid && offer && !gnt_data[39]) begin
                drop_waits++;
                if (drop_waits > drop_wait_worst) begin
                    drop_wait_worst = drop_waits;
                end
            end
            if (drop_valid && drop_ready) begin
                drop_sent.push_back(drop_queue.pop_front());
                drop_waits = 0;
            end

            if (ev_expired) begin
                expired++;
            end
            if (u_grant.bypass) seen_bypass++;
            if (u_grant.check_drop && !u_grant.check_result && !u_grant.check_end) seen_orphan++;
            if (u_grant.lane_denied && u_grant.own_lane) seen_lane_rekey++;
            if (u_grant.hold_rekey && u_grant.own_hold) seen_hold_rekey++;
            if (u_grant.clear_return) seen_left_out++;
            if (u_grant.expire_ob) seen_ob_expired++;
            if (u_grant.lane_gone) seen_lane_gone++;
            if (u_grant.pop_issue && (root_flow != u_grant.lane_flow)) seen_repeek++;
            if (u_grant.preempt) seen_preempt++;
            if (u_grant.lane_back_push) seen_lane_back++;
            if (u_grant.commit && u_grant.pick_hold) seen_in_a_row++;

            // ------------------------------------------------------------
            // Shaper reference
            // ------------------------------------------------------------

            if (key_due == cycle) begin
                if (int'(sh_key) != key_expect) begin
                    fail($sformatf("shaper key %0d, expected %0d", sh_key, key_expect));
                end
            end
            if (open_valid && (sh_done !== (cycle >= open_start + ((word_tokens(open_word) >= 0) ? 3 : 4)))) begin
                fail("shaper answer not in its cycle");
            end else if (open_valid && sh_done && (sh_allow !== open_allow)) begin
                fail($sformatf("shaper allow %b for ONU %0d, expected %b", sh_allow, open_onu, open_allow));
            end
            if (sh_commit) begin
                if (!open_valid) begin
                    fail("shaper commit without a check");
                end else begin
                    if (cycle < open_start + 4) begin
                        fail("shaper commit too early");
                    end
                    commit(open_word, open_time, open_allow, open_refill, int'(sh_len), next_word, key);
                    ref_word[open_onu] = next_word;
                    if ((word_tokens(next_word) < 0) && (((key - open_time) & 8191) == 2048)) begin
                        clamped_keys[open_onu]++;
                    end
                    if (!open_allow) begin
                        denied_checks++;
                    end
                    key_due    = cycle + 3;
                    key_expect = key;
                end
                open_valid = 1'b0;
            end
            if (sh_req) begin
                if (open_valid) begin
                    fail("shaper check started while one is open");
                end
                open_valid = 1'b1;
                open_onu   = int'(sh_onu);
                open_time  = int'(rtime);
                open_start = cycle;
                open_word  = ref_word[open_onu];
                tb_shaper_ref::check(open_word, open_time, open_allow, open_refill);
            end

            // ------------------------------------------------------------
            // Queue stub
            // ------------------------------------------------------------

            if (pk_req && dq_req) begin
                fail("peek and dequeue in one cycle");
            end
            if (trace_flow >= 0) begin
                if (offer && !gnt_data[39] && (int'(gnt_data[63:54]) == trace_flow)) $display("TRACE %0d offer queued %0d", cycle, fifo[trace_flow].size());
                if (pk_req && (int'(pk_flow) == trace_flow)) $display("TRACE %0d peek queued %0d", cycle, fifo[trace_flow].size());
                if (dq_req && (int'(dq_flow) == trace_flow)) $display("TRACE %0d dequeue queued %0d", cycle, fifo[trace_flow].size());
                if (gs_valid && gs_ready && gs_pop && (int'(root_flow) == trace_flow)) $display("TRACE %0d pop", cycle);
                if (gs_valid && gs_ready && !gs_pop && (int'(gs_flow) == trace_flow)) $display("TRACE %0d grant-stage insert key %0d", cycle, gs_key);
                if (!(gs_valid && gs_ready) && eq_valid && eq_ready && (int'(eq_flow) == trace_flow)) $display("TRACE %0d enqueue insert sched %b", cycle, sched[trace_flow]);
                if (sched_clear && (int'(sched_clear_flow) == trace_flow)) $display("TRACE %0d clear", cycle);
                if (ob_take && ob_queue_flow.size() && (ob_queue_flow[0] == trace_flow)) $display("TRACE %0d ob take", cycle);
                if (ne_valid && ne_ready && (int'(ne_flow) == trace_flow)) $display("TRACE %0d ne", cycle);
                if (ev_expired) $display("TRACE %0d expired (any flow)", cycle);
                if (u_grant.commit) $display("TRACE %0d commit flow %0d key %0d ob %b lane %b hold %b", cycle, u_grant.commit_flow, u_grant.commit_key, u_grant.pick_ob, u_grant.pick_lane, u_grant.pick_hold);
                if (u_grant.lane_go) $display("TRACE %0d lane go hint %0d", cycle, root_flow);
                if (sh_req) $display("TRACE %0d sh_req onu %0d", cycle, sh_onu);
                if (sh_commit) $display("TRACE %0d sh_commit len %0d", cycle, sh_len);
                if (gs_valid && gs_ready) $display("TRACE %0d gs %s flow %0d", cycle, gs_pop ? "POP" : "INSERT", gs_pop ? root_flow : gs_flow);
                if (dq_rsp_valid) $display("TRACE %0d dq rsp empty %b", cycle, dq_rsp_empty);
            end
            // Answers two cycles after the request
            slot = (cycle + 2) & 7;
            if (pk_req) begin
                flow = int'(pk_flow);
                peek_answer_valid[slot] = 1'b1;
                peek_answer_empty[slot] = (fifo[flow].size() == 0);
                peek_answer[slot]       = fifo[flow].size() ? fifo[flow][0] : 64'd0;
            end
            if (dq_req) begin
                flow = int'(dq_flow);
                if (fifo[flow].size() == 0) begin
                    fail($sformatf("dequeue of empty flow %0d", flow));
                end else begin
                    word = fifo[flow].pop_front();
                    if (!offered[flow] || (word !== offered_word[flow])) begin
                        fail($sformatf("dequeue of flow %0d removed a descriptor that was not granted", flow));
                    end
                end
                offered[flow] = 1'b0;
                deq_answer_valid[slot] = 1'b1;
                deq_answer_empty[slot] = (fifo[flow].size() == 0);
                deq_answer[slot]       = fifo[flow].size() ? fifo[flow][0] : 64'd0;
            end
            slot = (cycle + 1) & 7;
            pk_rsp_valid <= peek_answer_valid[slot];
            pk_rsp_empty <= peek_answer_empty[slot];
            pk_rsp_word  <= peek_answer[slot];
            dq_rsp_valid <= deq_answer_valid[slot];
            dq_rsp_empty <= deq_answer_empty[slot];
            dq_rsp_word  <= deq_answer[slot];
            peek_answer_valid[slot] = 1'b0;
            deq_answer_valid[slot]  = 1'b0;

            // Backlogged flows are topped up after the dequeues
            foreach (backlog_list[list_index]) begin
                flow = backlog_list[list_index];
                if (fifo[flow].size() < backlog[flow]) begin
                    enqueue(flow, backlog_length[flow]);
                end
            end

            if (ne_valid && ne_ready) begin
                void'(ne_queue.pop_front());
            end
            ne_valid <= (ne_queue.size() != 0);
            ne_flow  <= ne_queue.size() ? 10'(ne_queue[0]) : 10'd0;
            drop_valid <= (drop_queue.size() != 0);
            drop_data  <= drop_queue.size() ? drop_queue[0] : 64'd0;

            // ------------------------------------------------------------
            // Heap stub
            // ------------------------------------------------------------

            inserted = 1'b0;
            if (gs_valid && gs_ready) begin
                last_issue     = cycle;
                last_issue_pop = gs_pop;
                if (gs_pop) begin
                    minimum = heap_minimum();
                    index   = heap_find(int'(root_flow));
                    if (!root_valid || (index < 0)) begin
                        fail("POP issued with no root");
                    end else if (is_fronthaul(heap_flow[minimum]) != is_fronthaul(heap_flow[index]) || (heap_key[minimum] != heap_key[index])) begin
                        fail("shown root is not the minimum when a POP issues");
                    end else begin
                        if (is_fronthaul(heap_flow[index]) && !model_open[heap_flow[index] >> 2]) begin
                            pops_closed++;
                        end
                        heap_flow.delete(index);
                        heap_key.delete(index);
                    end
                    pops++;
                end else begin
                    flow = int'(gs_flow);
                    if (!sched[flow]) begin
                        fail($sformatf("grant-stage INSERT of unscheduled flow %0d", flow));
                    end
                    if (heap_find(flow) >= 0) begin
                        fail($sformatf("flow %0d inserted twice", flow));
                    end
                    if (fifo[flow].size() == 0) begin
                        fail($sformatf("grant-stage INSERT of empty flow %0d", flow));
                    end
                    heap_flow.push_back(flow);
                    heap_key.push_back(int'(gs_key));
                    inserted      = 1'b1;
                    inserted_flow = flow;
                    inserted_key  = int'(gs_key);
                    insert_log_flow.push_back(flow);
                    insert_log_key.push_back(int'(gs_key));
                    insert_log_cycle.push_back(cycle);
                    gs_inserts++;
                end
            end else if (root_expired) begin
                last_issue     = cycle;
                last_issue_pop = 1'b1;
                minimum = heap_minimum();
                index   = heap_find(int'(root_flow));
                if (!root_valid || (index < 0)) begin
                    fail("closed-root POP issued with no root");
                end else if (is_fronthaul(heap_flow[minimum]) != is_fronthaul(heap_flow[index]) || (heap_key[minimum] != heap_key[index])) begin
                    fail("shown root is not the minimum when a closed-root POP issues");
                end else begin
                    pops_closed++;
                    heap_flow.delete(index);
                    heap_key.delete(index);
                end
                pops++;
            end else if (bd_valid && bd_ready) begin
                flow = int'(bd_flow);
                void'(bd_queue_flow.pop_front());
                void'(bd_queue_key.pop_front());
                if (!sched[flow]) begin
                    sched[flow]    = 1'b1;
                    last_issue     = cycle;
                    last_issue_pop = 1'b0;
                    heap_flow.push_back(flow);
                    heap_key.push_back(int'(bd_key));
                    inserted      = 1'b1;
                    inserted_flow = flow;
                    inserted_key  = int'(bd_key);
                    bd_log_cycle.push_back(cycle);
                end
            end else if (eq_valid && eq_ready) begin
                flow = int'(eq_flow);
                eq_log_flow.push_back(flow);
                eq_log_key.push_back(int'(eq_key));
                if (sched[flow]) begin
                    eq_dups++;
                end else begin
                    sched[flow]    = 1'b1;
                    last_issue     = cycle;
                    last_issue_pop = 1'b0;
                    heap_flow.push_back(flow);
                    heap_key.push_back(int'(eq_key));
                    inserted      = 1'b1;
                    inserted_flow = flow;
                    inserted_key  = int'(eq_key);
                    eq_inserts++;
                end
            end
            if (heap_flow.size() > 1023) begin
                fail("heap holds more than 1,023 entries");
            end
            if (heap_flow.size() > heap_peak) begin
                heap_peak = heap_flow.size();
            end

            if (sched_clear) begin
                flow = int'(sched_clear_flow);
                if (!sched[flow]) begin
                    fail($sformatf("scheduled bit of flow %0d cleared twice", flow));
                end
                if (heap_find(flow) >= 0) begin
                    fail($sformatf("scheduled bit of flow %0d cleared while it is in the heap", flow));
                end
                sched[flow] = 1'b0;
            end

            // Root shown two cycles after the operation that changed it, and
            // an INSERT that takes it flagged in the cycle between
            minimum = heap_minimum();
            insert_root      <= inserted && (minimum >= 0) && (heap_flow[minimum] == inserted_flow)
                             && (heap_key[minimum] == inserted_key)
                             && !(root_next_valid && (root_next_flow == inserted_flow));
            insert_root_flow <= 10'(inserted_flow);
            insert_root_key  <= 13'(inserted_key);
            root_valid <= root_next_valid;
            discarded_last <= root_expired;
            root_flow  <= 10'(root_next_flow);
            root_key   <= 13'(root_next_key);
            root_next_valid = (minimum >= 0);
            root_next_flow  = (minimum >= 0) ? heap_flow[minimum] : 0;
            root_next_key   = (minimum >= 0) ? heap_key[minimum] : 0;
            heap_full <= (heap_flow.size() >= 1023);
            bd_valid <= (bd_queue_flow.size() != 0);
            bd_flow  <= bd_queue_flow.size() ? 10'(bd_queue_flow[0]) : 10'd0;
            bd_key   <= bd_queue_key.size() ? 13'(bd_queue_key[0]) : 13'd0;
            if (!(bd_valid || eq_valid) || (bd_valid ? bd_ready : eq_ready)) begin
                eq_wait <= 0;
            end else if (eq_wait < 2) begin
                eq_wait <= eq_wait + 1;
            end
            slot_open   <= ((cycle + 1) - last_issue) >= 2;
            pop_blocked <= last_issue_pop && (((cycle + 1) - last_issue) == 2);

            // ------------------------------------------------------------
            // Boundary stub
            // ------------------------------------------------------------

            history_any[cycle & 15]  = any_open;
            history_open[cycle & 15] = fh_open;

            if (ob_take) begin
                if (ob_queue_flow.size() == 0) begin
                    fail("opening buffer taken while empty");
                end else begin
                    void'(ob_queue_flow.pop_front());
                    void'(ob_queue_key.pop_front());
                    void'(ob_queue_word.pop_front());
                end
            end

            // Closes free their places before opens
            opened_any      = 1'b0;
            windows_changed = 1'b0;
            for (int pass = 0; pass < 2; pass++) begin
                for (int event_index = 0; event_index < event_cycle.size(); event_index++) begin
                    if ((event_cycle[event_index] == cycle) && (event_open[event_index] == (pass == 1))) begin
                        onu = event_onu[event_index];
                        windows_changed = 1'b1;
                        if (event_open[event_index]) begin
                            window_onu.push_back(onu);
                            window_key.push_back(event_key[event_index]);
                            opened_any = 1'b1;
                        end else begin
                            for (int window_index = window_onu.size() - 1; window_index >= 0; window_index--) begin
                                if ((window_onu[window_index] == onu) && (window_key[window_index] == event_key[event_index])) begin
                                    window_onu.delete(window_index);
                                    window_key.delete(window_index);
                                    break;
                                end
                            end
                        end
                    end
                end
            end
            if (windows_changed) begin
                for (int onu_index = 0; onu_index < 256; onu_index++) begin
                    model_key[onu_index]  = open_key(onu_index);
                    model_open[onu_index] = (model_key[onu_index] >= 0);
                end
            end

            // Opening flows with a queued head enter the opening buffer
            if (opened_any) begin
                for (int event_index = 0; event_index < event_cycle.size(); event_index++) begin
                    if ((event_cycle[event_index] == cycle) && event_open[event_index]) begin
                        flow = event_onu[event_index] << 2;
                        if ((fifo[flow].size() != 0) && !sched[flow] && (ob_queue_flow.size() < 8)) begin
                            sched[flow] = 1'b1;
                            if (flow == trace_flow) $display("TRACE %0d ob claim", cycle);
                            index = 0;
                            while ((index < ob_queue_flow.size()) && !key_earlier(event_key[event_index], ob_queue_key[index])) begin
                                index++;
                            end
                            ob_queue_flow.insert(index, flow);
                            ob_queue_key.insert(index, event_key[event_index]);
                            ob_queue_word.insert(index, fifo[flow][0]);
                        end
                    end
                end
            end
            for (int event_index = event_cycle.size() - 1; event_index >= 0; event_index--) begin
                if (event_cycle[event_index] <= cycle) begin
                    event_cycle.delete(event_index);
                    event_onu.delete(event_index);
                    event_key.delete(event_index);
                    event_open.delete(event_index);
                end
            end

            fh_open <= model_open;
            any_open <= (window_onu.size() != 0);
            lka_open <= model_open[lka_onu];
            lka_key  <= 13'(model_key[lka_onu]);
            lkb_open <= model_open[lkb_onu];
            lkb_key  <= 13'(model_key[lkb_onu]);
            ob_valid <= (ob_queue_flow.size() != 0);
            ob_flow  <= ob_queue_flow.size() ? 10'(ob_queue_flow[0]) : 10'd0;
            ob_key   <= ob_queue_key.size() ? 13'(ob_queue_key[0]) : 13'd0;
            ob_word  <= ob_queue_word.size() ? ob_queue_word[0] : 64'd0;
            if ((rt_period > 0) && (((cycle + 1) % rt_period) == 0)) begin
                rtime <= rtime + 13'd1;
            end

            // ------------------------------------------------------------
            // Framer
            // ------------------------------------------------------------

            case (ready_mode)
                0: gnt_ready <= 1'b1;
                1: gnt_ready <= 1'b0;
                default: gnt_ready <= ($urandom_range(0, 99) < ready_percent);
            endcase

            // A test that stops making progress fails instead of hanging
            if (cycle >= 2000000) begin
                fail("watchdog: the test did not finish");
                $display("FAIL %s: %0d errors", test_name, errors);
                $finish;
            end

            cycle++;
        end
    end

    // Longest wait of a ready fronthaul lane entry for its own lookup
    int lane_wait_run;
    int lane_wait_worst;

    always @(posedge clk) begin
        if ((trace_flow >= 0) && rst_n && u_grant.lane_key_unsure && (u_grant.lane_state != 3'd0)) begin
            $display("TRACE %0d lane %0d waits for its lookup, lka %0d (return stage %b), lkb %0d (event %b, ne %b), toggle %b",
                     cycle, u_grant.lane_flow, lka_onu, u_grant.u_return.stage_valid, lkb_onu,
                     u_grant.u_enqueue.event_valid, ne_valid, u_grant.idle_toggle);
        end
        if (rst_n && u_grant.lane_ok && u_grant.lane_key_unsure) begin
            lane_wait_run++;
            if (lane_wait_run > lane_wait_worst) begin
                lane_wait_worst = lane_wait_run;
            end
        end else begin
            lane_wait_run = 0;
        end
    end

    // ----------------------------------------------------------------------
    // Stimulus helpers
    // ----------------------------------------------------------------------

    task automatic step(input int count);
        repeat (count) @(posedge clk);
        #0.1;
    endtask

    function automatic void enqueue(input int flow, input int length);
        logic [63:0] word;
        word = {11'(handle_next & 2047), 14'(length), 39'(handle_next)};
        handle_next++;
        if (fifo[flow].size() == 0) begin
            ne_queue.push_back(flow);
        end
        fifo[flow].push_back(word);
    endfunction

    // Queued with no queue event, for a flow that the boundary stub inserts
    function automatic void preload(input int flow, input int length);
        logic [63:0] word;
        word = {11'(handle_next & 2047), 14'(length), 39'(handle_next)};
        handle_next++;
        fifo[flow].push_back(word);
    endfunction

    function automatic void boundary_insert(input int flow, input int key);
        bd_queue_flow.push_back(flow);
        bd_queue_key.push_back(key);
    endfunction

    function automatic void set_backlog(input int flow, input int depth);
        backlog[flow] = depth;
        for (int index = backlog_list.size() - 1; index >= 0; index--) begin
            if (backlog_list[index] == flow) begin
                backlog_list.delete(index);
            end
        end
        if (depth > 0) begin
            backlog_list.push_back(flow);
        end
    endfunction

    function automatic void add_drop(input int flow);
        drop_queue.push_back({10'(flow), 14'd64, 1'b1, 39'(handle_next)});
        handle_next++;
    endfunction

    // Window open at the edge of cycle start, closed at start + length
    function automatic void window(input int onu, input int key, input int start, input int length);
        event_cycle.push_back(start);
        event_onu.push_back(onu);
        event_key.push_back(key);
        event_open.push_back(1'b1);
        if (length > 0) begin
            event_cycle.push_back(start + length);
            event_onu.push_back(onu);
            event_key.push_back(key);
            event_open.push_back(1'b0);
        end
    endfunction

    function automatic void measure_edge(input int at, input int onu_mask);
        edge_cycle.push_back(at);
        edge_first.push_back(-1);
        edge_flows.push_back(onu_mask);
        edge_order_ok.push_back(1);
        edge_last_key.push_back(-4096);
        edge_seen.push_back(0);
        transfer_after_edge.push_back(-1);
    endfunction

    task automatic shaper_write(input int onu, input logic [63:0] word);
        sh_ind_req   = 1'b1;
        sh_ind_write = 1'b1;
        sh_ind_index = onu[7:0];
        sh_ind_wdata = word;
        step(1);
        sh_ind_req = 1'b0;
        while (!sh_ind_ack) step(1);
        ref_word[onu] = word;
        step(1);
    endtask

    task automatic shaper_read_check(input int onu);
        sh_ind_req   = 1'b1;
        sh_ind_write = 1'b0;
        sh_ind_index = onu[7:0];
        step(1);
        sh_ind_req = 1'b0;
        while (!sh_ind_ack) step(1);
        if (sh_ind_rdata !== ref_word[onu]) begin
            fail($sformatf("shaper word of ONU %0d is %h, reference %h", onu, sh_ind_rdata, ref_word[onu]));
        end
        step(1);
    endtask

    function automatic logic [63:0] generous_word();
        generous_word = pack_word(130048, 8191, 1, 127, int'(rtime));
    endfunction

    task automatic start(input int period);
        rst_n      = 1'b0;
        init_done  = 1'b0;
        rt_period  = period;
        ready_mode = 0;
        for (int flow = 0; flow < 1024; flow++) begin
            fifo[flow].delete();
            set_backlog(flow, 0);
            backlog_length[flow]    = 64;
            offered[flow]           = 1'b0;
            grants_flow[flow]       = 0;
            first_grant_cycle[flow] = -1;
        end
        for (int onu = 0; onu < 256; onu++) begin
            bytes_onu[onu]    = 0;
            clamped_keys[onu] = 0;
        end
        backlog_list.delete();
        ne_queue.delete();
        drop_queue.delete();
        drop_sent.delete();
        heap_flow.delete();
        heap_key.delete();
        window_onu.delete();
        window_key.delete();
        event_cycle.delete();
        event_onu.delete();
        event_key.delete();
        event_open.delete();
        ob_queue_flow.delete();
        ob_queue_key.delete();
        ob_queue_word.delete();
        model_open = '0;
        for (int onu = 0; onu < 256; onu++) begin
            model_key[onu] = -1;
        end
        for (int slot = 0; slot < 8; slot++) begin
            peek_answer_valid[slot] = 1'b0;
            deq_answer_valid[slot]  = 1'b0;
        end
        sched           = '0;
        last_issue      = -10;
        last_issue_pop  = 1'b0;
        open_valid      = 1'b0;
        key_due         = -1;
        previous_valid  = 1'b0;
        previous_ready  = 1'b0;
        last_grant_flow = -1;
        last_transfer   = -1;
        root_next_valid = 1'b0;
        insert_root     = 1'b0;
        sh_ind_req      = 1'b0;
        sh_ind_write    = 1'b0;
        sh_ind_index    = '0;
        sh_ind_wdata    = '0;
        rtime           = 13'd5000;
        gnt_ready       = 1'b1;
        fh_open         = '0;
        any_open        = 1'b0;
        ob_valid        = 1'b0;
        root_valid      = 1'b0;
        discarded_last  = 1'b0;
        heap_full       = 1'b0;
        slot_open       = 1'b1;
        pop_blocked     = 1'b0;
        eq_wait         = 0;
        bd_valid        = 1'b0;
        bd_queue_flow.delete();
        bd_queue_key.delete();
        ne_valid        = 1'b0;
        drop_valid      = 1'b0;
        pk_rsp_valid    = 1'b0;
        dq_rsp_valid    = 1'b0;
        lka_open        = 1'b0;
        lkb_open        = 1'b0;
        step(64);
        rst_n = 1'b1;
        step(258);

        // Every bucket is written after the initialization pass
        for (int onu = 0; onu < 256; onu++) begin
            shaper_write(onu, generous_word());
        end
        step(8);
        init_done = 1'b1;
        step(4);
    endtask

    function automatic void reset_counts();
        grants        = 0;
        switches      = 0;
        pops          = 0;
        gs_inserts    = 0;
        eq_inserts    = 0;
        eq_dups       = 0;
        pops_closed   = 0;
        expired       = 0;
        denied_checks = 0;
        insert_log_flow.delete();
        insert_log_key.delete();
        insert_log_cycle.delete();
        eq_log_flow.delete();
        eq_log_key.delete();
    endfunction

    // Everything queued leaves, then nothing is left scheduled
    task automatic drain(input int limit);
        int waited;
        int remaining;
        for (int flow = 0; flow < 1024; flow++) begin
            set_backlog(flow, 0);
        end
        ready_mode = 0;
        waited = 0;
        do begin
            if (waited % 64 == 0) begin
                remaining = 0;
                for (int flow = 0; flow < 1024; flow++) begin
                    remaining += fifo[flow].size();
                    if (is_fronthaul(flow) && (fifo[flow].size() != 0) && !model_open[flow >> 2]) begin
                        window(flow >> 2, (int'(rtime) + 100) & 8191, cycle + 2, 60);
                    end
                end
            end
            step(1);
            waited++;
        end while (((remaining != 0) || (drop_queue.size() != 0) || gnt_valid) && (waited < limit));
        remaining = 0;
        for (int flow = 0; flow < 1024; flow++) begin
            remaining += fifo[flow].size();
        end
        step(40);
        if (remaining != 0) begin
            fail($sformatf("%0d descriptors still queued after the drain", remaining));
        end
        if (sched != '0) begin
            for (int flow = 0; flow < 1024; flow++) begin
                if (sched[flow]) begin
                    fail($sformatf("flow %0d still scheduled after the drain", flow));
                end
            end
        end
        if (heap_flow.size() != 0) begin
            fail($sformatf("%0d entries left in the heap", heap_flow.size()));
        end
        if (u_grant.hold_valid || (u_grant.lane_state != 3'd0) || (u_grant.return_count != 5'd0)) begin
            fail("grant stage not idle after the drain");
        end
        if (drop_sent.size() != 0) begin
            fail("drops taken but not sent");
        end
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    // Full rate with descriptors alternating between flows
    task automatic test_alternate();
        int   window_start;
        real  rate;
        real  heap_per_grant;

        // Eight residential flows
        for (int index = 0; index < 8; index++) begin
            set_backlog(((1 + index) << 2) | 1, 4);
        end
        step(2000);
        reset_counts();
        step(8000);
        rate = real'(grants) / 8000.0;
        $display("FIGURE residential_alternating_grants_per_cycle %0.4f (switches %0d of %0d, heap operations %0d)", rate, switches, grants, pops + gs_inserts + eq_inserts);
        if (rate < 0.2495) fail($sformatf("alternating residential rate %0.4f below 0.25", rate));
        if (switches < grants * 9 / 10) fail("residential grants did not alternate");

        // Eight fronthaul flows with one window end
        for (int index = 0; index < 8; index++) begin
            set_backlog(((1 + index) << 2) | 1, 0);
        end
        for (int index = 0; index < 8; index++) begin
            set_backlog((20 + index) << 2, 4);
            window(20 + index, 700, cycle + 2, 12000);
        end
        step(2000);
        reset_counts();
        step(8000);
        rate = real'(grants) / 8000.0;
        $display("FIGURE fronthaul_alternating_grants_per_cycle %0.4f (switches %0d of %0d)", rate, switches, grants);
        if (rate < 0.2495) fail($sformatf("alternating fronthaul rate %0.4f below 0.25", rate));
        if (switches < grants * 9 / 10) fail("fronthaul grants did not alternate");
        for (int index = 0; index < 8; index++) begin
            set_backlog((20 + index) << 2, 0);
        end
        step(3000);

        // Two residential flows, then one granted in a row
        set_backlog((40 << 2) | 1, 4);
        set_backlog((41 << 2) | 1, 4);
        step(1000);
        reset_counts();
        step(4000);
        rate = real'(grants) / 4000.0;
        $display("FIGURE two_flow_alternating_grants_per_cycle %0.4f (switches %0d of %0d, heap operations %0d)", rate, switches, grants, pops + gs_inserts + eq_inserts);
        if (rate < 0.2495) fail($sformatf("two-flow alternating rate %0.4f below 0.25", rate));
        if (switches < grants * 9 / 10) fail("two flows did not alternate");
        set_backlog((41 << 2) | 1, 0);
        step(1000);
        reset_counts();
        step(4000);
        rate = real'(grants) / 4000.0;
        heap_per_grant = real'(pops + gs_inserts + eq_inserts) / real'(grants);
        $display("FIGURE single_residential_grants_per_cycle %0.4f (heap operations %0d)", rate, pops + gs_inserts + eq_inserts);
        if (rate < 0.2495) fail($sformatf("single residential flow rate %0.4f below 0.25", rate));
        if (pops + gs_inserts + eq_inserts != 0) fail("a flow granted in a row used heap operations");
        set_backlog((40 << 2) | 1, 0);

        // One fronthaul flow in a row
        set_backlog(50 << 2, 4);
        window(50, 900, cycle + 2, 8000);
        step(1000);
        reset_counts();
        step(4000);
        rate = real'(grants) / 4000.0;
        $display("FIGURE single_fronthaul_grants_per_cycle %0.4f (heap operations %0d)", rate, pops + gs_inserts + eq_inserts);
        if (rate < 0.3330) fail($sformatf("single fronthaul flow rate %0.4f below one grant in three cycles", rate));
        if (pops + gs_inserts + eq_inserts != 0) fail("a fronthaul flow granted in a row used heap operations");
    endtask

    // Commit spacing of one flow granted in a row with the port always
    // ready: three cycles for a fronthaul flow, four for a residential one,
    // whose next check is ready no sooner
    task automatic measure_in_a_row(input string name, input int flow, input int spacing);
        int last_commit;
        int commits;
        int wrong;
        last_commit = -1;
        commits     = 0;
        wrong       = 0;
        reset_counts();
        repeat (600) begin
            if (u_grant.commit) begin
                if (int'(u_grant.commit_flow) != flow) begin
                    fail($sformatf("%s: commit of flow %0d, expected %0d", name, u_grant.commit_flow, flow));
                end
                if (last_commit >= 0 && (cycle - last_commit) != spacing) begin
                    wrong++;
                    if (wrong <= 4) begin
                        fail($sformatf("%s: commits %0d cycles apart, expected %0d", name, cycle - last_commit, spacing));
                    end
                end
                last_commit = cycle;
                commits++;
            end
            step(1);
        end
        $display("FIGURE %s_commits %0d in 600 cycles (%0d not %0d apart, heap operations %0d)", name, commits, wrong, spacing, pops + gs_inserts + eq_inserts);
        if (commits < 600 / spacing - 1) fail($sformatf("%s: %0d commits in 600 cycles", name, commits));
        if (pops + gs_inserts + eq_inserts != 0) fail($sformatf("%s: a flow granted in a row used heap operations", name));
    endtask

    task automatic test_inarow();
        set_backlog(60 << 2, 4);
        window(60, 900, cycle + 2, 1100);
        step(400);
        measure_in_a_row("fronthaul_in_a_row", 60 << 2, 3);
        set_backlog(60 << 2, 0);
        step(600);

        set_backlog((61 << 2) | 2, 4);
        step(400);
        measure_in_a_row("residential_in_a_row", (61 << 2) | 2, 4);
        set_backlog((61 << 2) | 2, 0);
    endtask

    // Eight windows at one edge, repeated at every phase of the pipeline
    task automatic test_boundary();
        int keys [8];
        int edge_at;
        int mask;
        int worst;
        int order_bad;
        int swap;
        int pick;
        for (int index = 0; index < 8; index++) begin
            set_backlog(((1 + index) << 2) | 1, 4);
        end
        step(1500);
        worst     = 0;
        order_bad = 0;
        for (int round = 0; round < 32; round++) begin

            // Descriptors wait before the edge
            for (int index = 0; index < 8; index++) begin
                for (int count = 0; count < 3; count++) begin
                    enqueue((100 + index) << 2, 200);
                end
                keys[index] = 1000 + 37 * index;
            end
            for (int index = 7; index > 0; index--) begin
                pick        = $urandom_range(0, index);
                swap        = keys[index];
                keys[index] = keys[pick];
                keys[pick]  = swap;
            end
            step($urandom_range(0, 7));
            // The windows hold the 24 grants at one every four cycles, since
            // the flows are served in end order
            edge_at = cycle + 4;
            mask = 0;
            for (int index = 0; index < 8; index++) begin
                window(100 + index, keys[index], edge_at, 120);
                mask = mask | (1 << ((100 + index) & 31));
            end
            measure_edge(edge_at, mask);
            step(400);
            if (edge_first[round] < 0) begin
                fail("no opening grant after an edge");
            end else begin
                if (edge_first[round] - edge_at > worst) begin
                    worst = edge_first[round] - edge_at;
                end
                if (edge_first[round] - edge_at > 4) begin
                    fail($sformatf("first opening grant in cycle %0d after the edge", edge_first[round] - edge_at));
                end
            end
            if (!edge_order_ok[round]) begin
                order_bad++;
                fail("opening flows not granted first in window-end order");
            end
        end
        $display("FIGURE boundary_first_grant_worst_cycle %0d", worst);
        $display("FIGURE boundary_residential_after_open %0d", residential_after_open);
    endtask

    // A boundary passes while gnt_ready holds a residential grant
    task automatic test_stall();
        int edge_at;
        int release_at;
        int worst;
        for (int index = 0; index < 8; index++) begin
            set_backlog(((1 + index) << 2) | 1, 4);
        end
        step(1500);
        worst = 0;
        for (int round = 0; round < 8; round++) begin
            for (int index = 0; index < 4; index++) begin
                enqueue((120 + index) << 2, 300);
                enqueue((120 + index) << 2, 300);
            end
            ready_mode = 1;
            step(2);
            while (!gnt_valid) step(1);
            if (gnt_data[39] || is_fronthaul(int'(gnt_data[63:54]))) begin
                fail("stall began on a grant that is not residential");
            end
            edge_at = cycle + 3 + round;
            for (int index = 0; index < 4; index++) begin
                window(120 + index, 2000 + 11 * index, edge_at, 120);
            end
            measure_edge(edge_at, 32'hf << (120 & 31));
            step(30);
            if (!gnt_valid || is_fronthaul(int'(gnt_data[63:54]))) begin
                fail("held residential grant withdrawn at the boundary");
            end
            ready_mode = 0;
            step(300);
            if ((edge_first[round] < 0) || (transfer_after_edge[round] < 0)) begin
                fail("no opening grant after the held grant was taken");
            end else begin
                if (edge_first[round] - transfer_after_edge[round] > worst) begin
                    worst = edge_first[round] - transfer_after_edge[round];
                end
                if (edge_first[round] - transfer_after_edge[round] > 4) begin
                    fail($sformatf("opening grant %0d cycles after the held grant was taken", edge_first[round] - transfer_after_edge[round]));
                end
            end
        end
        $display("FIGURE stall_first_grant_after_transfer_worst_cycle %0d", worst);
    endtask

    // Arrivals against key order while gnt_ready holds the first one
    task automatic test_stallorder();
        int flow;
        int previous;
        for (int round = 0; round < 4; round++) begin
            for (int index = 0; index < 8; index++) begin
                window(130 + index, 3000 + 40 * round + 4 * index, cycle + 2, 900);
            end
            step(20);
            ready_mode = 1;
            step(4);
            for (int index = 7; index >= 0; index--) begin
                enqueue((130 + index) << 2, 256);
                step(40);
            end
            step(60);
            for (int index = 0; index < 8; index++) begin
                first_grant_cycle[(130 + index) << 2] = -1;
            end
            ready_mode = 0;
            step(200);

            // The held first arrival leaves first, the rest in key order
            previous = -1;
            for (int index = 0; index < 7; index++) begin
                flow = (130 + index) << 2;
                if (first_grant_cycle[flow] < 0) begin
                    fail($sformatf("stallorder round %0d: flow %0d not granted", round, flow));
                end else if (first_grant_cycle[flow] <= previous) begin
                    fail($sformatf("stallorder round %0d: flow %0d granted before an earlier key", round, flow));
                end
                previous = first_grant_cycle[flow];
            end
            step(900);
        end
    endtask

    // The root moves twice while gnt_ready holds a grant, so the lane's
    // entry steps back twice in one hold, and the earliest flow is still
    // offered two cycles after the transfer. The release comes two cycles
    // or more after the second arrival reaches the root, which leaves the
    // rank compare and the POP their cycles.
    task automatic test_stallmove();
        int held;
        int lane;
        int first;
        int second;
        int moved_at;
        int release_at;
        int transfer_at;
        int delay;
        int worst;
        int round;
        held   = 180 << 2;
        lane   = 181 << 2;
        first  = 182 << 2;
        second = 183 << 2;
        worst  = 0;
        round  = 0;
        for (int gap = 5; gap <= 8; gap++) begin
            for (int lead = 2; lead <= 16; lead++) begin
                window(180, 3000 + 40 * round, cycle + 2, 600);
                window(181, 3030 + 40 * round, cycle + 2, 600);
                window(182, 3020 + 40 * round, cycle + 2, 600);
                window(183, 3010 + 40 * round, cycle + 2, 600);
                step(10);
                ready_mode = 1;
                enqueue(held, 256);
                step(20);
                enqueue(lane, 256);
                enqueue(lane, 256);
                step(40);
                if (!gnt_valid || (int'(gnt_data[63:54]) != held)) begin
                    fail($sformatf("stallmove round %0d: the held grant is not the first flow's", round));
                end

                // Two earlier arrivals gap cycles apart, then the release
                first_grant_cycle[lane]   = -1;
                first_grant_cycle[first]  = -1;
                first_grant_cycle[second] = -1;
                enqueue(first, 256);
                step(gap);
                enqueue(second, 256);
                moved_at = cycle + 40;
                while (!(root_valid && (int'(root_flow) == second)) && (cycle < moved_at)) step(1);
                moved_at = cycle;
                while (cycle < moved_at + lead) step(1);
                release_at = cycle;
                ready_mode = 0;
                while (last_transfer < release_at) step(1);
                transfer_at = last_transfer;
                step(200);

                if (first_grant_cycle[second] < 0) begin
                    fail($sformatf("stallmove round %0d: the earliest arrival was not granted after the release", round));
                end else begin
                    delay = first_grant_cycle[second] - transfer_at;
                    if (delay > worst) begin
                        worst = delay;
                    end
                    if (delay != 2) begin
                        fail($sformatf("stallmove round %0d (gap %0d, release %0d cycles after the second arrival reached the root): earliest flow offered %0d cycles after the transfer",
                                       round, gap, lead, delay));
                    end
                    if (((first_grant_cycle[lane] >= 0) && (first_grant_cycle[lane] < first_grant_cycle[second]))
                        || ((first_grant_cycle[first] >= 0) && (first_grant_cycle[first] < first_grant_cycle[second]))) begin
                        fail($sformatf("stallmove round %0d (gap %0d, release %0d cycles after the second arrival reached the root): a later flow granted first",
                                       round, gap, lead));
                    end
                end
                round++;
                step(700);
            end
        end
        $display("FIGURE stallmove_first_grant_after_transfer_worst_cycle %0d", worst);
    endtask

    // Eight boundary INSERTs, each earlier than the last, reach the heap
    // while gnt_ready holds a grant. They go in at one every two cycles,
    // and after the release the earliest is offered two cycles after the
    // transfer and the others follow in end order.
    task automatic test_stallinserts();
        int held;
        int lane;
        int stream [8];
        int release_at;
        int transfer_at;
        int span;
        int worst_span;
        int delay;
        int previous;
        int base;
        held       = 185 << 2;
        lane       = 186 << 2;
        worst_span = 0;
        for (int lead = 2; lead <= 10; lead++) begin
            base = 3000 + 100 * lead;
            window(185, base, cycle + 2, 600);
            window(186, base + 60, cycle + 2, 600);
            for (int index = 0; index < 8; index++) begin
                stream[index] = (187 + index) << 2;
                window(187 + index, base + 50 - 2 * index, cycle + 2, 600);
            end
            step(10);
            ready_mode = 1;
            enqueue(held, 256);
            step(20);
            enqueue(lane, 256);
            enqueue(lane, 256);
            step(40);
            if (!gnt_valid || (int'(gnt_data[63:54]) != held)) begin
                fail($sformatf("stallinserts lead %0d: the held grant is not the first flow's", lead));
            end

            first_grant_cycle[lane] = -1;
            bd_log_cycle.delete();
            for (int index = 0; index < 8; index++) begin
                preload(stream[index], 256);
                first_grant_cycle[stream[index]] = -1;
                boundary_insert(stream[index], base + 50 - 2 * index);
            end
            while ((bd_log_cycle.size() < 8) && (cycle < 200000)) step(1);
            span = bd_log_cycle[7] - bd_log_cycle[0];
            if (span > worst_span) begin
                worst_span = span;
            end
            if (span > 16) begin
                fail($sformatf("stallinserts lead %0d: eight boundary INSERTs took %0d cycles", lead, span));
            end

            // Released from two cycles after the last INSERT reaches the root
            while (!(root_valid && (int'(root_flow) == stream[7]))) step(1);
            while (cycle < bd_log_cycle[7] + 2 + lead) step(1);
            release_at = cycle;
            ready_mode = 0;
            while (last_transfer < release_at) step(1);
            transfer_at = last_transfer;
            step(200);

            delay = first_grant_cycle[stream[7]] - transfer_at;
            if ((first_grant_cycle[stream[7]] < 0) || (delay != 2)) begin
                fail($sformatf("stallinserts lead %0d: earliest flow offered %0d cycles after the transfer", lead, delay));
            end
            previous = -1;
            for (int index = 7; index >= 0; index--) begin
                if (first_grant_cycle[stream[index]] <= previous) begin
                    fail($sformatf("stallinserts lead %0d: flow %0d not granted in end order", lead, stream[index]));
                end
                previous = first_grant_cycle[stream[index]];
            end
            if ((first_grant_cycle[lane] >= 0) && (first_grant_cycle[lane] < previous)) begin
                fail($sformatf("stallinserts lead %0d: the lane's later flow granted before the inserted ones", lead));
            end
            step(700);
        end
        $display("FIGURE stallinserts_boundary_span_worst_cycles %0d", worst_span);
    endtask

    // A heap root of an open window goes before a later opening
    task automatic test_rootob();
        int edge_at;
        for (int round = 0; round < 8; round++) begin
            for (int index = 0; index < 3; index++) begin
                set_backlog((140 + index) << 2, 4);
                window(140 + index, 2000 + 100 * round, cycle + 2, 1200);
            end
            step(300 + round);
            for (int count = 0; count < 2; count++) begin
                enqueue(150 << 2, 200);
            end
            first_grant_cycle[150 << 2] = -1;
            step(20);
            edge_at = cycle + 3;
            window(150, 2040 + 100 * round, edge_at, 800);
            step(300);
            if (first_grant_cycle[150 << 2] >= 0) begin
                fail($sformatf("rootob round %0d: later opening granted %0d cycles after its edge while earlier flows waited",
                               round, first_grant_cycle[150 << 2] - edge_at));
            end
            for (int index = 0; index < 3; index++) begin
                set_backlog((140 + index) << 2, 0);
            end
            step(300);
            if (first_grant_cycle[150 << 2] < 0) begin
                fail($sformatf("rootob round %0d: opening flow not granted after the earlier flows drained", round));
            end
            step(1000);
        end
    endtask

    // Flows on their way back to the heap, and keys that move on when an
    // ONU's earliest window closes
    task automatic test_returning();
        int held;
        int early;
        int late;
        int close_at;
        int waited;
        int granted_before;
        held  = 160 << 2;
        early = 161 << 2;
        late  = 162 << 2;
        for (int round = 0; round < 8; round++) begin

            // A holding flow loses to an earlier root with one descriptor
            // while a later window opens, and goes first again after it
            window(160, 3000 + 200 * round, cycle + 2, 400);
            window(161, 2900 + 200 * round, cycle + 2, 400);
            set_backlog(held, 4);
            step(60);
            enqueue(late, 256);
            enqueue(early, 256);
            window(162, 3100 + 200 * round, cycle + 4 + round, 300);
            step(20);
            set_backlog(held, 0);
            waited = 0;
            while ((grants_flow[late] == 0) && (waited < 200)) begin
                step(1);
                waited++;
                if ((grants_flow[late] != 0) && (fifo[held].size() != 0)) begin
                    fail($sformatf("returning round %0d: later opening granted while the earlier holding flow waits", round));
                end
            end
            if (grants_flow[early] == 0) fail($sformatf("returning round %0d: earlier root not granted", round));
            if (grants_flow[late] == 0) fail($sformatf("returning round %0d: later opening not granted", round));
            step(400);
        end

        // The holding flow's key follows its ONU's next window
        for (int round = 0; round < 4; round++) begin
            close_at = cycle + 100 + 3 * round;
            window(170, 4000 + 300 * round, cycle + 2, close_at - cycle - 2);
            window(170, 4200 + 300 * round, cycle + 2, 600);
            window(171, 4100 + 300 * round, cycle + 2, 600);
            set_backlog(170 << 2, 4);
            step(40);
            set_backlog(171 << 2, 4);
            while (cycle < close_at + 8) step(1);
            granted_before = grants_flow[170 << 2];
            step(200);
            if (grants_flow[170 << 2] != granted_before) begin
                fail($sformatf("stale key round %0d: flow granted with the key of its closed window", round));
            end
            set_backlog(170 << 2, 0);
            set_backlog(171 << 2, 0);
            step(700);
        end
    endtask

    // An opening head held back by the last granted flow, whose queue turns
    // out empty, still goes before a later flow that waits ready in the lane
    task automatic test_headgate();
        int first;
        int last;
        int head;
        int edge_at;
        int late_grants;
        first = 210 << 2;
        last  = 211 << 2;
        head  = 212 << 2;
        for (int round = 0; round < 16; round++) begin
            window(210, 5000 + 20 * round, cycle + 2, 700);
            window(211, 5002 + 20 * round, cycle + 2, 700);
            set_backlog(last, 3);
            enqueue(head, 300);
            enqueue(head, 300);
            step(100);
            enqueue(first, 300);
            while (!(u_grant.commit && (int'(u_grant.commit_flow) == first))) step(1);
            edge_at = cycle + (round % 8);
            window(212, 5001 + 20 * round, edge_at, 300);
            first_grant_cycle[head] = -1;

            // Offers from cycle 3 on are chosen with the head in view
            while (cycle < edge_at + 3) step(1);
            late_grants = grants_flow[last];
            while ((first_grant_cycle[head] < 0) && (cycle < edge_at + 200)) step(1);
            if (first_grant_cycle[head] < 0) begin
                fail($sformatf("headgate round %0d: opening head never granted", round));
            end else if (grants_flow[last] != late_grants) begin
                fail($sformatf("headgate round %0d: later flow granted %0d times ahead of the opening head",
                               round, grants_flow[last] - late_grants));
            end
            set_backlog(last, 0);
            step(900);
        end
    endtask

    // An open root behind the last granted flow, whose queue runs out at a
    // tick edge, is granted first and within the bound of that edge
    task automatic test_edgeroot();
        int last;
        int root;
        int head;
        int edge_at;
        int worst;
        int base;
        last  = 190 << 2;
        root  = 191 << 2;
        head  = 192 << 2;
        worst = 0;
        for (int round = 0; round < 16; round++) begin
            base = 6000 + 30 * round;
            window(190, base, cycle + 2, 600);
            window(191, base + 1, cycle + 2, 600);

            // Queued after the opening, so that both enter the heap
            step(10);
            for (int count = 0; count < 6; count++) begin
                enqueue(last, 400);
            end
            for (int count = 0; count < 4; count++) begin
                enqueue(root, 400);
            end
            enqueue(head, 400);
            enqueue(head, 400);
            while (!(u_grant.commit && (int'(u_grant.commit_flow) == last) && (fifo[last].size() == 1))) step(1);
            edge_at = cycle + (round % 8);
            window(192, base + 5, edge_at, 300);
            measure_edge(edge_at, (1 << (190 & 31)) | (1 << (191 & 31)) | (1 << (192 & 31)));
            step(300);
            if (edge_first[round] < 0) begin
                fail($sformatf("edgeroot round %0d: no grant after the edge", round));
            end else begin
                if (edge_first[round] - edge_at > worst) begin
                    worst = edge_first[round] - edge_at;
                end
                if (edge_first[round] - edge_at > 4) begin
                    fail($sformatf("edgeroot round %0d: first grant in cycle %0d after the edge", round, edge_first[round] - edge_at));
                end
            end
            if (!edge_order_ok[round]) begin
                fail($sformatf("edgeroot round %0d: opening head granted before the earlier root", round));
            end
            step(600);
        end
        $display("FIGURE edgeroot_first_grant_worst_cycle %0d", worst);
    endtask

    // A heap entry inserted just before its ONU's earliest window closes
    // keeps that window's end as its key, and its lane key moves on to the
    // next window once looked up. It must then wait for a flow that ranks
    // between the two.
    task automatic test_movedkey();
        int moved;
        int other;
        int close_at;
        int granted_at;
        moved = 200 << 2;
        other = 201 << 2;
        for (int round = 0; round < 16; round++) begin
            close_at = cycle + 120;
            window(200, 7000 + 40 * round, cycle + 2, close_at - cycle - 2);
            window(200, 7010 + 40 * round, cycle + 2, 700);
            window(201, 7005 + 40 * round, cycle + 2, 700);
            set_backlog(other, 3);
            while (cycle < close_at - 1 - (round % 8)) step(1);
            for (int count = 0; count < 3; count++) begin
                enqueue(moved, 300);
            end
            while (cycle < close_at + 6) step(1);
            granted_at = grants_flow[moved];
            step(60);
            if (grants_flow[moved] != granted_at) begin
                fail($sformatf("movedkey round %0d: flow granted with the key of its closed window", round));
            end
            set_backlog(other, 0);
            step(900);
        end
    endtask

    // A flow in the heap keeps its insert key when a window of its ONU with
    // an earlier end opens. Two flows that alternate in the holding register
    // and the lane rank between the two keys and must wait for it.
    task automatic test_rootkey();
        int first;
        int second;
        int stale;
        int base;
        int edge_at;
        int late_grants;
        int in_heap;
        first   = 230 << 2;
        second  = 231 << 2;
        stale   = 232 << 2;
        in_heap = 0;
        for (int round = 0; round < 16; round++) begin
            base = 8000 + 40 * round;
            window(230, base + 6, cycle + 2, 700);
            window(231, base + 6, cycle + 2, 700);
            window(232, base + 10, cycle + 2, 700);
            set_backlog(first, 3);
            set_backlog(second, 3);
            step(60);
            for (int count = 0; count < 3; count++) begin
                enqueue(stale, 300);
            end
            step(40 + (round % 8));
            edge_at = cycle + 2;
            window(232, base + 2, edge_at, 300);
            first_grant_cycle[stale] = -1;
            while (cycle < edge_at) step(1);
            if ((heap_find(stale) >= 0) && (u_grant.lane_flow != 10'(stale))) begin
                in_heap++;
            end

            // Offers from cycle 5 on follow the earlier end
            while (cycle < edge_at + 5) step(1);
            late_grants = grants_flow[first] + grants_flow[second];
            while ((first_grant_cycle[stale] < 0) && (cycle < edge_at + 300)) step(1);
            if (first_grant_cycle[stale] < 0) begin
                fail($sformatf("rootkey round %0d: flow never granted after its earlier window opened", round));
            end else if (grants_flow[first] + grants_flow[second] != late_grants) begin
                fail($sformatf("rootkey round %0d: later flows granted %0d times ahead of the flow whose key moved earlier",
                               round, grants_flow[first] + grants_flow[second] - late_grants));
            end
            set_backlog(first, 0);
            set_backlog(second, 0);
            step(900);
        end
        $display("FIGURE rootkey_rounds_in_heap %0d", in_heap);
        if (in_heap == 0) begin
            fail("rootkey: the flow was never in the heap at the edge");
        end
    endtask

    // Three flows whose windows end at an edge alternate ahead of an open
    // flow in the heap. The lane can POP one of them as open just before
    // the edge and find it closed, and the opening head, which ends later
    // than the heap flow, must still wait for it.
    task automatic test_closedroot();
        int rotating [3];
        int waiting;
        int head;
        int base;
        int close_at;
        waiting = 223 << 2;
        head    = 224 << 2;
        for (int round = 0; round < 16; round++) begin
            base     = 9000 + 40 * round;
            close_at = cycle + 160 + (round % 8);
            for (int index = 0; index < 3; index++) begin
                rotating[index] = (220 + index) << 2;
                window(220 + index, base, cycle + 2, close_at - cycle - 2);
                set_backlog(rotating[index], 3);
            end
            window(223, base + 2, cycle + 2, 700);
            window(224, base + 10, close_at, 300);
            step(40);
            for (int count = 0; count < 4; count++) begin
                enqueue(waiting, 300);
            end
            enqueue(head, 300);
            enqueue(head, 300);
            while (cycle < close_at) step(1);
            first_grant_cycle[waiting] = -1;
            first_grant_cycle[head]    = -1;
            for (int index = 0; index < 3; index++) begin
                set_backlog(rotating[index], 0);
            end
            while (((first_grant_cycle[waiting] < 0) || (first_grant_cycle[head] < 0)) && (cycle < close_at + 300)) step(1);
            if ((first_grant_cycle[waiting] < 0) || (first_grant_cycle[head] < 0)) begin
                fail($sformatf("closedroot round %0d: a flow never granted after the edge", round));
            end else if (first_grant_cycle[head] < first_grant_cycle[waiting]) begin
                fail($sformatf("closedroot round %0d: opening head granted in cycle %0d ahead of the earlier flow in cycle %0d",
                               round, first_grant_cycle[head] - close_at, first_grant_cycle[waiting] - close_at));
            end
            step(900);
        end
    endtask

    // The last granted flow loses after an edge at which a window of its
    // ONU opens with an earlier end, and its key on the way back to the
    // heap must be that end, so flows of the old end wait for it
    task automatic test_transitkey();
        int moved;
        int others [2];
        int base;
        int edge_at;
        int late_grants;
        moved     = 225 << 2;
        others[0] = 226 << 2;
        others[1] = 227 << 2;
        for (int round = 0; round < 16; round++) begin
            base = 10000 + 40 * round;
            window(225, base + 4, cycle + 2, 700);
            window(226, base + 4, cycle + 2, 700);
            window(227, base + 4, cycle + 2, 700);
            set_backlog(moved, 3);
            set_backlog(others[0], 3);
            set_backlog(others[1], 3);
            step(60 + (round % 4));
            while (!(u_grant.commit && (int'(u_grant.commit_flow) == moved))) step(1);
            edge_at = cycle + 1 + (round / 4);
            window(225, base, edge_at, 300);

            // Offers from cycle 5 on follow the earlier end
            while (cycle < edge_at + 5) step(1);
            late_grants = grants_flow[others[0]] + grants_flow[others[1]];
            step(60);
            if (grants_flow[others[0]] + grants_flow[others[1]] != late_grants) begin
                fail($sformatf("transitkey round %0d: later flows granted %0d times ahead of the flow whose key moved earlier",
                               round, grants_flow[others[0]] + grants_flow[others[1]] - late_grants));
            end
            set_backlog(moved, 0);
            set_backlog(others[0], 0);
            set_backlog(others[1], 0);
            step(900);
        end
    endtask

    // Residential flows in the holding register lose to openings
    task automatic test_case2();
        int flow;
        int edge_at;
        bit inserted;
        int start_grants;

        // A residential flow granted in a row sits in the holding register
        flow = (60 << 2) | 2;
        set_backlog(flow, 3);
        step(500);
        if (!sched[flow] || (heap_find(flow) >= 0)) begin
            fail("residential flow granted in a row is not outside the heap");
        end
        reset_counts();
        for (int count = 0; count < 4; count++) begin
            enqueue(61 << 2, 400);
        end
        edge_at = cycle + 3;
        window(61, 3000, edge_at, 200);
        step(150);
        inserted = 1'b0;
        foreach (insert_log_flow[index]) begin
            if (insert_log_flow[index] == flow) begin
                inserted = 1'b1;
            end
        end
        if (!inserted) fail("residential flow of the holding register was not INSERTed when the window opened");
        if (grants_flow[61 << 2] < 4) fail("fronthaul descriptors not granted in their window");
        start_grants = grants_flow[flow];
        step(300);
        if (grants_flow[flow] == start_grants) fail("residential flow did not resume after the window");

        // A shaped flow whose next key is later than rtime still returns
        set_backlog(flow, 0);
        step(200);
        reset_counts();
        shaper_write(70, pack_word(3000, 16, 512, 4, int'(rtime)));
        set_backlog((70 << 2) | 1, 3);
        backlog_length[(70 << 2) | 1] = 4000;
        step(300);
        set_backlog((71 << 2) | 1, 3);
        step(2000);
        inserted = 1'b0;
        foreach (insert_log_flow[index]) begin
            if ((insert_log_flow[index] == ((70 << 2) | 1)) && key_earlier(int'(rtime), insert_log_key[index])) begin
                inserted = 1'b1;
            end
        end
        if (!inserted) fail("shaped flow with a later key was not INSERTed when it lost");
        set_backlog((70 << 2) | 1, 0);
        shaper_write(70, generous_word());
    endtask

    // Fronthaul entries of closed windows leave during a gnt_ready stall
    task automatic test_expire();
        int close_at;
        int granted_before;
        int left;
        // A window's key is its end, so the two long windows rank later
        for (int index = 0; index < 8; index++) begin
            set_backlog((130 + index) << 2, 3);
            window(130 + index, (index < 6) ? 4000 : 4100, cycle + 2, (index < 6) ? 600 : 3000);
        end
        step(300);
        ready_mode = 1;
        step(20);
        reset_counts();
        close_at = cycle + 280;
        step(330);
        left = 0;
        foreach (heap_flow[index]) begin
            if (((heap_flow[index] >> 2) >= 130) && ((heap_flow[index] >> 2) < 136)) begin
                left++;
            end
        end
        if (left != 0) fail($sformatf("%0d closed-window entries still in the heap during the stall", left));
        if (expired == 0) fail("no fronthaul entry expired during the stall");
        if ((expired < pops_closed) || (expired > pops_closed + 1)) fail($sformatf("%0d expiries for %0d closed-window POPs", expired, pops_closed));
        if (grants != 0) fail("grant offered during the stall");
        $display("FIGURE expired_during_stall %0d", expired);
        for (int index = 0; index < 6; index++) begin
            set_backlog((130 + index) << 2, 0);
        end
        granted_before = grants_flow[130 << 2];
        ready_mode = 0;
        step(200);
        if (grants_flow[130 << 2] != granted_before) fail("flow of a closed window granted");

        // Their next windows pick them up again. They end after the two
        // windows still open, so those flows stop their top-ups first.
        set_backlog(136 << 2, 0);
        set_backlog(137 << 2, 0);
        for (int index = 0; index < 6; index++) begin
            window(130 + index, 5000, cycle + 2, 400);
        end
        step(400);
        if (grants_flow[130 << 2] == granted_before) fail("flow not granted in its next window");
        set_backlog(136 << 2, 3);
        set_backlog(137 << 2, 3);

        // An opening-buffer entry whose window closes before its first grant
        // leaves, so that it does not hold back a later opening
        enqueue(140 << 2, 300);
        enqueue(141 << 2, 300);
        ready_mode = 1;
        while (!gnt_valid) step(1);
        reset_counts();
        window(140, 100, cycle + 2, 6);
        step(20);
        window(141, 200, cycle + 2, 100);
        measure_edge(cycle + 2, 1 << (141 & 31));
        step(20);
        ready_mode = 0;
        step(40);
        if (grants_flow[140 << 2] != 0) fail("opening flow granted after its window closed");
        if (sched[140 << 2]) fail("opening flow of a closed window still scheduled");
        if (expired == 0) fail("opening-buffer entry of a closed window not counted as expired");
        if ((edge_first[edge_first.size() - 1] < 0) || (edge_first[edge_first.size() - 1] - transfer_after_edge[edge_first.size() - 1] > 4)) begin
            fail("later opening held back by an entry of a closed window");
        end
    endtask

    // A slowly shaped ONU with 16 kB descriptors keeps its rate
    task automatic test_slow();
        int   flow;
        int   first_cycle;
        longint first_bytes;
        real  units;
        real  measured;
        flow = (80 << 2) | 1;
        shaper_write(80, pack_word(0, 20, 410, 16, int'(rtime)));
        set_backlog(flow, 3);
        backlog_length[flow] = 16000;
        set_backlog((81 << 2) | 2, 3);
        while (grants_flow[flow] == 0) step(1);
        first_cycle = cycle;
        first_bytes = bytes_onu[80];
        step(400000);
        units    = real'(cycle - first_cycle) / 4.0;
        measured = real'(bytes_onu[80] - first_bytes) / units;
        $display("FIGURE slow_onu_bytes_per_unit %0.4f (set 2.5, %0d grants, %0d clamped keys, %0d denied checks)", measured, grants_flow[flow], clamped_keys[80], denied_checks);
        if ((measured < 2.5 * 0.95) || (measured > 2.5 * 1.05)) fail($sformatf("slow ONU rate %0.4f bytes a unit", measured));
        if (clamped_keys[80] == 0) fail("no key of the slow ONU reached the clamp");
        if (grants_flow[(81 << 2) | 2] < 1000) fail("other ONU held back by the slow one");

        // A reciprocal rounded down leaves the bucket short at its key, so
        // the flow in the holding register is checked again with a new key
        set_backlog(flow, 0);
        set_backlog((81 << 2) | 2, 0);
        step(20);
        flow = (82 << 2) | 3;
        shaper_write(82, pack_word(0, 6000, 1, 8, int'(rtime)));
        set_backlog(flow, 3);
        backlog_length[flow] = 1600;
        while (grants_flow[flow] < 4) step(1);
        first_cycle     = cycle;
        first_bytes     = bytes_onu[82];
        seen_hold_rekey = 0;
        step(40000);
        units    = real'(cycle - first_cycle) / 4.0;
        measured = real'(bytes_onu[82] - first_bytes) / units;
        $display("FIGURE rounded_onu_bytes_per_unit %0.2f (set 750, %0d rekeys in the holding register)", measured, seen_hold_rekey);
        if ((measured < 750.0 * 0.95) || (measured > 750.0 * 1.05)) fail($sformatf("rounded ONU rate %0.2f bytes a unit", measured));
        if (seen_hold_rekey == 0) fail("no rekey in the holding register");
        set_backlog(flow, 0);
        for (int flow_index = 0; flow_index < 1024; flow_index++) begin
            set_backlog(flow_index, 0);
        end
        set_backlog(flow, 0);
        step(200);
    endtask

    // Enqueue INSERTs and dropped events
    task automatic test_enqueue();
        int expect_key;
        bit seen;
        ready_mode = 1;
        reset_counts();

        // Residential key is rtime
        expect_key = int'(rtime);
        enqueue((90 << 2) | 3, 100);
        step(20);
        if ((eq_log_flow.size() != 1) || (eq_log_key[0] != expect_key)) fail("residential enqueue INSERT without the rtime key");

        // Fronthaul with an open window takes the earliest end
        window(91, 3333, cycle + 2, 5000);
        window(91, 3200, cycle + 2, 5000);
        step(10);
        enqueue(91 << 2, 100);
        step(20);
        seen = 1'b0;
        foreach (eq_log_flow[index]) begin
            if ((eq_log_flow[index] == (91 << 2)) && (eq_log_key[index] == 3200)) seen = 1'b1;
        end
        if (!seen) fail("fronthaul enqueue INSERT without the lookup key");

        // A descriptor that arrives while the dequeue that emptied its queue
        // is still answering must not find the flow scheduled
        ready_mode = 0;
        for (int delay = 0; delay < 8; delay++) begin
            int granted;
            granted = grants_flow[(93 << 2) | 1];
            enqueue((93 << 2) | 1, 100);
            while (!(dq_req && (int'(dq_flow) == ((93 << 2) | 1)))) step(1);
            step(delay);
            enqueue((93 << 2) | 1, 100);
            step(60);
            if (grants_flow[(93 << 2) | 1] != granted + 2) begin
                fail($sformatf("descriptor enqueued %0d cycles after the last dequeue was not granted", delay));
            end
        end
        if (eq_dups != 0) fail($sformatf("%0d enqueue INSERTs taken as duplicates", eq_dups));
        ready_mode = 1;

        // Fronthaul of a closed ONU is dropped, then its window picks it up
        enqueue(92 << 2, 100);
        step(20);
        foreach (eq_log_flow[index]) begin
            if (eq_log_flow[index] == (92 << 2)) fail("fronthaul flow of a closed ONU inserted");
        end
        if (sched[92 << 2]) fail("fronthaul flow of a closed ONU scheduled");
        ready_mode = 0;
        window(92, 3400, cycle + 2, 300);
        step(100);
        if (grants_flow[92 << 2] != 1) fail("fronthaul flow not granted in its window");
    endtask

    // A full tree with seven flows outside it keeps granting, since only
    // the lane's POPs free a place for the flows on their way back. The
    // filler entries stand for surplus entries, which never reach the root
    // here, and the flows that join at the edge come through the opening
    // buffer, which needs no place in the tree.
    task automatic test_fulltree();
        int most_outside;
        int filler;
        int outside;
        int joined;
        int edge_at;
        int quiet;
        int worst_quiet;
        int worst_returning;
        int granted;
        int start_grants;
        filler = (255 << 2) | 3;
        for (int index = 0; index < 8; index++) begin
            window(40 + index, 5200, cycle + 2, 20000);
            set_backlog((40 + index) << 2, 4);
        end
        step(300);

        // The tree is filled while the port holds the state still
        ready_mode = 1;
        step(40);
        sched[filler] = 1'b1;
        while (heap_flow.size() < 1023) begin
            heap_flow.push_back(filler);
            heap_key.push_back((int'(rtime) + 3000) & 8191);
        end
        outside = 8;
        foreach (heap_flow[index]) begin
            if ((heap_flow[index] >= (40 << 2)) && (heap_flow[index] < (48 << 2))) begin
                outside--;
            end
        end

        // Queued heads of closed ONUs join through the opening buffer
        if (!$value$plusargs("outside=%d", most_outside))
            most_outside = MOST_OUTSIDE;
        joined = most_outside - outside;
        for (int index = 0; index < joined; index++) begin
            set_backlog((48 + index) << 2, 4);
        end
        step(40);
        edge_at = cycle + 8;
        for (int index = 0; index < joined; index++) begin
            window(48 + index, 5200, edge_at, 20000);
        end
        while (cycle < edge_at + 4) step(1);
        ready_mode = 0;

        start_grants    = grants;
        granted         = grants;
        quiet           = 0;
        worst_quiet     = 0;
        worst_returning = 0;
        for (int count = 0; count < 4000; count++) begin
            step(1);
            if (grants != granted) begin
                granted = grants;
                quiet   = 0;
            end else begin
                quiet++;
            end
            if (quiet > worst_quiet) begin
                worst_quiet = quiet;
            end
            if (int'(u_grant.returning) > worst_returning) begin
                worst_returning = int'(u_grant.returning);
            end
            if (quiet == 200) begin
                fail($sformatf("fulltree: no grant for 200 cycles, %0d flows outside the tree, returning %0d, lane state %0d, heap %0d entries",
                               outside + joined, u_grant.returning, u_grant.lane_state, heap_flow.size()));
            end
        end
        $display("FIGURE fulltree_flows_outside %0d", outside + joined);
        $display("FIGURE fulltree_grants %0d", grants - start_grants);
        $display("FIGURE fulltree_worst_quiet_cycles %0d", worst_quiet);
        $display("FIGURE fulltree_worst_returning %0d", worst_returning);
        for (int index = 0; index < 8 + joined; index++) begin
            set_backlog((40 + index) << 2, 0);
        end

        // The filler leaves while the flows' entries still rank ahead of it
        for (int index = heap_flow.size() - 1; index >= 0; index--) begin
            if (heap_flow[index] == filler) begin
                heap_flow.delete(index);
                heap_key.delete(index);
            end
        end
        sched[filler] = 1'b0;
        step(400);
    endtask

    // Drops share the port and never wait behind more than one grant
    task automatic test_drops();
        for (int index = 0; index < 8; index++) begin
            set_backlog(((1 + index) << 2) | 1, 4);
        end
        ready_mode    = 2;
        ready_percent = 70;
        drop_wait_worst = 0;
        for (int round = 0; round < 3000; round++) begin
            if ($urandom_range(0, 2) == 0) begin
                add_drop($urandom_range(0, 1023));
            end
            step($urandom_range(1, 4));
        end
        $display("FIGURE drop_waits_behind_grants_worst %0d", drop_wait_worst);
        if (drop_wait_worst > 1) fail($sformatf("a drop waited behind %0d grants", drop_wait_worst));
    endtask

    // Mixed random traffic, then everything drains
    task automatic test_random();
        int flow;
        int onu;
        int edge_at;
        int rate;
        for (int onu_index = 0; onu_index < 32; onu_index++) begin
            rate = (onu_index < 4) ? $urandom_range(300, 800) : $urandom_range(2000, 8191);
            shaper_write(150 + onu_index, pack_word(2000, rate, (8192 + rate / 2) / rate, $urandom_range(2, 60), int'(rtime)));
        end
        ready_mode    = 2;
        ready_percent = 80;
        for (int round = 0; round < 6000; round++) begin

            // Descriptors, with the three residential flows of a slow ONU together
            onu  = 150 + $urandom_range(0, 31);
            flow = (onu << 2) | $urandom_range(0, 3);
            if ($urandom_range(0, 1) == 0) begin
                enqueue(flow, $urandom_range(64, 3000));
            end
            if ($urandom_range(0, 5) == 0) begin
                onu = 150 + $urandom_range(0, 3);
                for (int class_index = 1; class_index < 4; class_index++) begin
                    enqueue((onu << 2) | class_index, $urandom_range(64, 1500));
                end
            end
            if ($urandom_range(0, 9) == 0) begin
                add_drop(flow);
            end

            // Windows, some shorter than the time to grant them
            if ($urandom_range(0, 9) == 0) begin
                edge_at = cycle + $urandom_range(2, 6);
                for (int count = $urandom_range(1, 8); count > 0; count--) begin
                    window(150 + $urandom_range(0, 31), (int'(rtime) + $urandom_range(20, 400)) & 8191, edge_at,
                           ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : $urandom_range(5, 200));
                end
            end

            // Stalls of the framer
            if ($urandom_range(0, 150) == 0) begin
                ready_mode = 1;
                step($urandom_range(10, 120));
                ready_mode = 2;
            end
            step($urandom_range(1, 8));
        end
        $display("FIGURE random_grants %0d expired %0d heap_peak %0d", grants, expired, heap_peak);
        $display("FIGURE random_events bypass %0d orphan %0d lane_rekey %0d hold_rekey %0d left_out %0d ob_expired %0d lane_gone %0d root_changed %0d preempt %0d lane_back %0d hold_grants %0d",
                 seen_bypass, seen_orphan, seen_lane_rekey, seen_hold_rekey, seen_left_out, seen_ob_expired, seen_lane_gone, seen_repeek, seen_preempt, seen_lane_back, seen_in_a_row);
    endtask

    // A fronthaul lane entry taken near an edge gets a lookup of its own
    // ONU in time while the return queue's issue stage holds lka and a
    // queue event every four cycles holds lkb, since it holds back the
    // holding flow and the opening head, which rank after it
    task automatic test_lookupwait();
        int alternate;
        int head;
        int resident;
        int edge_at;
        int events_at;
        int base;
        int worst;
        int first;
        int waited;
        alternate = 150;
        head      = 160 << 2;
        resident  = 0;
        worst     = 0;
        waited    = 0;
        for (int round = 0; round < 32; round++) begin
            base = 7000 + 40 * round;
            for (int index = 0; index < 4; index++) begin
                window(alternate + index, base, cycle + 2, 400);
            end
            step(10);
            for (int index = 0; index < 4; index++) begin
                set_backlog((alternate + index) << 2, 3);
            end
            enqueue(head, 400);
            enqueue(head, 400);
            step(60);
            edge_at   = cycle + 40 + (round % 8);
            events_at = edge_at - 20 + (round / 8);
            window(160, base + 5, edge_at, 300);
            measure_edge(edge_at, (15 << (alternate & 31)) | (1 << (160 & 31)));

            // One residential queue turns non-empty every four cycles
            while (cycle < events_at) step(1);
            lane_wait_worst = 0;
            for (int count = 0; count < 10; count++) begin
                enqueue(((100 + resident % 30) << 2) | (1 + (resident / 30) % 3), 64);
                resident++;
                step(4);
            end
            while (cycle < edge_at + 40) step(1);
            if (lane_wait_worst > waited) begin
                waited = lane_wait_worst;
            end
            if (lane_wait_worst > 2) begin
                fail($sformatf("lookupwait round %0d: a ready lane entry waited %0d cycles for its lookup", round, lane_wait_worst));
            end
            first = edge_first[edge_first.size() - 1];
            if (first < 0) begin
                fail($sformatf("lookupwait round %0d: no fronthaul grant after the edge", round));
            end else begin
                if (first - edge_at > worst) begin
                    worst = first - edge_at;
                end
                if (first - edge_at > 4) begin
                    fail($sformatf("lookupwait round %0d: first fronthaul grant in cycle %0d after the edge", round, first - edge_at));
                end
            end
            for (int index = 0; index < 4; index++) begin
                set_backlog((alternate + index) << 2, 0);
            end
            step(900);
        end
        $display("FIGURE lookupwait_first_grant_worst_cycle %0d", worst);
        $display("FIGURE lookupwait_lane_lookup_worst_cycles %0d", waited);
    endtask

    // One process a test, each started after the common reset
    bit started;
    bit finished;

    initial begin
        wait (started);
        if (test_name == "alternate") begin
            test_alternate();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "inarow") begin
            test_inarow();
            finished = 1'b1;
        end
        if (test_name == "boundary") begin
            test_boundary();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "stall") begin
            test_stall();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "stallorder") begin
            test_stallorder();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "stallmove") begin
            test_stallmove();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "stallinserts") begin
            test_stallinserts();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "rootob") begin
            test_rootob();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "returning") begin
            test_returning();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "case2") begin
            test_case2();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "expire") begin
            test_expire();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "slow") begin
            test_slow();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "enqueue") begin
            test_enqueue();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "drops") begin
            test_drops();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "headgate") begin
            test_headgate();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "edgeroot") begin
            test_edgeroot();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "movedkey") begin
            test_movedkey();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "rootkey") begin
            test_rootkey();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "closedroot") begin
            test_closedroot();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "transitkey") begin
            test_transitkey();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "fulltree") begin
            test_fulltree();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "lookupwait") begin
            test_lookupwait();
            finished = 1'b1;
        end
    end

    initial begin
        wait (started);
        if (test_name == "random") begin
            test_random();
            finished = 1'b1;
        end
    end

    initial begin
        int period;
        cycle         = 0;
        errors        = 0;
        handle_next   = 1;
        residential_after_open = 0;
        heap_peak     = 0;
        ready_percent = 100;
        rst_n         = 1'b0;
        init_done     = 1'b0;
        if (!$value$plusargs("trace=%d", trace_flow)) begin
            trace_flow = -1;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "alternate";
        end
        if (test_name == "shaper") begin
            wait (1'b0);
        end
        begin
            int seed;
            if (!$value$plusargs("seed=%d", seed)) begin
                seed = 1;
            end
            void'($urandom(seed));
        end
        started  = 1'b0;
        finished = 1'b0;
        reset_counts();
        case (test_name)
            "alternate": period = 1024;
            "inarow":    period = 1024;
            "boundary":  period = 1024;
            "stall":     period = 1024;
            "case2":     period = 16;
            "stallorder": period = 1024;
            "stallmove": period = 1024;
            "stallinserts": period = 1024;
            "rootob":    period = 1024;
            "returning": period = 1024;
            "headgate":  period = 1024;
            "edgeroot":  period = 1024;
            "movedkey":  period = 1024;
            "rootkey":   period = 1024;
            "closedroot": period = 1024;
            "transitkey": period = 1024;
            "expire":    period = 1024;
            "slow":      period = 4;
            "enqueue":   period = 1024;
            "drops":     period = 1024;
            "fulltree":  period = 1024;
            "random":    period = 16;
            "lookupwait": period = 1024;
            default: begin
                period   = 1024;
                finished = 1'b1;
                fail({"unknown test ", test_name});
            end
        endcase
        start(period);
        started = 1'b1;
        wait (finished);

        // The slow ONU's queue takes too long to empty
        if (test_name != "slow") begin
            drain((test_name == "random") ? 400000 : 60000);
        end

        // Buckets read back once the traffic has stopped
        for (int onu = 0; onu < 256; onu++) begin
            if ((test_name != "slow") || ((onu != 80) && (onu != 82))) begin
                shaper_read_check(onu);
            end
        end
        if (errors == 0) begin
            $display("PASS %s", test_name);
        end else begin
            $display("FAIL %s: %0d errors", test_name, errors);
        end
        $finish;
    end

endmodule
