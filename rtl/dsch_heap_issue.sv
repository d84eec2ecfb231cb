// ==========================================================================
// dsch_heap_issue.sv    Heap issue arbiter and scheduled bits
// ==========================================================================

module dsch_heap_issue (
    input  logic        clk,
    input  logic        rst_n,

    // Grant stage
    input  logic        gs_valid,
    input  logic        gs_pop,
    input  logic [9:0]  gs_flow,
    input  logic [12:0] gs_key,
    output logic        gs_ready,
    input  logic        gs_first,

    // Boundary engine
    input  logic        bd_valid,
    input  logic [9:0]  bd_flow,
    input  logic [12:0] bd_key,
    input  logic        bd_rekey,
    output logic        bd_ready,
    output logic        bd_dup,

    // Enqueue
    input  logic        eq_valid,
    input  logic [9:0]  eq_flow,
    input  logic [12:0] eq_key,
    output logic        eq_ready,
    output logic        eq_dup,

    // Scheduled bits
    input  logic        sched_claim,
    input  logic [9:0]  sched_claim_flow,
    output logic        sched_claim_ok,
    input  logic        sched_clear,
    input  logic [9:0]  sched_clear_flow,
    input  logic        bd_sched_clear,
    input  logic [9:0]  bd_sched_clear_flow,

    // Heap
    input  logic        heap_ready,
    input  logic        heap_full,
    input  logic        root_valid,
    input  logic [9:0]  root_flow,
    input  logic        root_closed,
    output logic        root_surplus,
    output logic        root_expired,
    output logic        op_valid,
    output logic        op_pop,
    output logic [9:0]  op_flow,
    output logic [12:0] op_key
);

    // Issue spacing
    logic issued_last;
    logic popped_last;
    logic pop_blocked;
    logic slot_open;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued_last <= 1'b0;
            popped_last <= 1'b0;
            pop_blocked <= 1'b0;
        end else begin
            issued_last <= op_valid;
            popped_last <= op_valid && op_pop;
            pop_blocked <= popped_last;
        end
    end

    assign slot_open = heap_ready && !issued_last;

    // Grant stage first
    // A grant-stage INSERT gives way to a boundary or enqueue INSERT that has
    // waited two cycles. Otherwise the grant stage's INSERT and POP pairs can
    // take every slot at full load, and the starved enqueue INSERT stalls the
    // queue manager's commits into empty queues, which hides a fronthaul
    // descriptor from the boundary peeks. Each such INSERT leaves one more
    // flow on its way back to the heap, so none goes ahead while the grant
    // stage shows gs_first, and the return queue keeps room for a tick edge.
    localparam logic [1:0] INSERT_WAIT = 2'd2;

    logic       grant_issue;
    logic [1:0] insert_wait;
    logic       insert_urgent;
    logic       discard_issue;

    assign insert_urgent = (bd_valid || eq_valid) && insert_wait == INSERT_WAIT && !gs_first;
    assign grant_issue   = gs_valid && slot_open && (gs_pop ? !pop_blocked : (!heap_full && !insert_urgent));

    // A surplus entry at the root, and a fronthaul root that the grant stage
    // shows closed, are POPped here, after the grant stage's own operations
    // and ahead of the other INSERTs. The grant stage never fetches either,
    // and it clears the closed flow's scheduled bit and counts its expiry.
    assign discard_issue = (root_surplus || root_closed) && slot_open && !pop_blocked && !grant_issue;
    assign root_expired  = discard_issue && !root_surplus;

    // Boundary before enqueue
    logic        insert_valid;
    logic [9:0]  insert_flow;
    logic [12:0] insert_key;

    assign insert_valid = bd_valid || eq_valid;
    assign insert_flow  = bd_valid ? bd_flow : eq_flow;
    assign insert_key   = bd_valid ? bd_key : eq_key;

    // Scheduled bit tests
    // A set is written one cycle late, from a register, so that no test drives
    // the 1,024 bit enables in its own cycle. A test sees the pending set, and
    // a clear in its own cycle, which is later than either.
    logic [1023:0] scheduled;
    logic          insert_set_q;
    logic [9:0]    insert_set_flow_q;
    logic          claim_set_q;
    logic [9:0]    claim_set_flow_q;
    logic          insert_scheduled;
    logic          claim_scheduled;
    logic          insert_dup;
    logic          insert_issue;
    logic          insert_take;
    logic          insert_rekey;
    logic          pending_hit;
    logic [12:0]   pending_key;
    logic          insert_cleared;
    logic          claim_cleared;

    // Clears from the grant stage and from the opening buffer
    assign insert_cleared = (sched_clear && sched_clear_flow == insert_flow)
                            || (bd_sched_clear && bd_sched_clear_flow == insert_flow);
    assign claim_cleared  = (sched_clear && sched_clear_flow == sched_claim_flow)
                            || (bd_sched_clear && bd_sched_clear_flow == sched_claim_flow);

    assign insert_scheduled = (scheduled[insert_flow]
                               || (insert_set_q && insert_set_flow_q == insert_flow)
                               || (claim_set_q && claim_set_flow_q == insert_flow))
                              && !insert_cleared;
    assign claim_scheduled  = (scheduled[sched_claim_flow]
                               || (insert_set_q && insert_set_flow_q == sched_claim_flow)
                               || (claim_set_q && claim_set_flow_q == sched_claim_flow))
                              && !claim_cleared;

    // A claim of the same flow in the same cycle wins, and the INSERT leaves
    // as a dup.
    assign sched_claim_ok = sched_claim && !claim_scheduled;
    assign insert_dup     = (insert_scheduled && !insert_rekey) || (sched_claim_ok && sched_claim_flow == insert_flow);
    assign insert_issue   = insert_valid && !insert_dup && slot_open && !grant_issue && !discard_issue && !heap_full;
    assign insert_take    = insert_valid && heap_ready && (insert_dup || insert_issue);

    // Insert wait
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            insert_wait <= '0;
        end else if (!insert_valid || insert_take) begin
            insert_wait <= '0;
        end else if (insert_wait != INSERT_WAIT) begin
            insert_wait <= insert_wait + 2'd1;
        end
    end

    // Handshakes
    assign gs_ready = grant_issue;
    assign bd_ready = bd_valid && insert_take;
    assign eq_ready = eq_valid && !bd_valid && insert_take;
    assign bd_dup   = bd_ready && insert_dup;
    assign eq_dup   = eq_ready && insert_dup;

    // Operation to the heap
    assign op_valid = grant_issue || insert_issue || discard_issue;
    assign op_pop   = (grant_issue && gs_pop) || discard_issue;
    assign op_flow  = grant_issue ? gs_flow : insert_flow;
    assign op_key   = grant_issue ? (pending_hit ? pending_key : gs_key) : insert_key;

    // Scheduled bit update
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            insert_set_q <= 1'b0;
            claim_set_q  <= 1'b0;
        end else begin
            insert_set_q <= insert_issue;
            claim_set_q  <= sched_claim_ok;
        end
        insert_set_flow_q <= insert_flow;
        claim_set_flow_q  <= sched_claim_flow;
    end

    for (genvar flow = 0; flow < 1024; flow++) begin : g_scheduled
        logic set;
        logic clear;

        assign set   = (insert_set_q && insert_set_flow_q == 10'(flow)) || (claim_set_q && claim_set_flow_q == 10'(flow));
        assign clear = (sched_clear && sched_clear_flow == 10'(flow))
                       || (bd_sched_clear && bd_sched_clear_flow == 10'(flow));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                scheduled[flow] <= 1'b0;
            end else begin
                scheduled[flow] <= (scheduled[flow] || set) && !clear;
            end
        end
    end

    // Surplus fronthaul entries
    // A fronthaul flow whose ONU opens a window with an earlier end while
    // its entry sits in the tree is INSERTed again with that end, and its
    // old entry stays as a surplus one. Each ONU keeps an own bit, set while
    // the flow's scheduled entry is in the tree. The surplus entries are
    // counted in a table of three ONUs only, since few ONUs have them at
    // once. A POP of the flow takes the own entry while there is one,
    // whichever of its entries reaches the root first, since all name the
    // same queue. A surplus entry with no own entry left is POPped here when
    // it reaches the root. The state is written a cycle after the
    // operation, and the tests see that update.
    // Three surplus entries at most, from up to three ONUs. Each surplus
    // entry keeps one more flow outside a full tree, and with six outside
    // the grant stage's transit entries fill and no POP can free a place.
    // Four outside still grant at the full rate, five do not.
    localparam int         SPARE_ONUS = 3;
    localparam logic [2:0] SPARE_MOST = 3'd3;

    logic [255:0]          tree_own;
    logic [7:0]            spare_onu        [SPARE_ONUS];
    logic [1:0]            spare_count      [SPARE_ONUS];
    logic [SPARE_ONUS-1:0] spare_own;
    logic [7:0]            spare_onu_next   [SPARE_ONUS];
    logic [1:0]            spare_count_next [SPARE_ONUS];
    logic [SPARE_ONUS-1:0] spare_own_next;
    logic [SPARE_ONUS-1:0] spare_free;
    logic [SPARE_ONUS-1:0] spare_first_free;
    logic [SPARE_ONUS-1:0] update_match;
    logic [SPARE_ONUS-1:0] update_new;
    logic                  update_valid;
    logic                  update_pop;
    logic                  update_rekey;
    logic [7:0]            update_onu;
    logic                  insert_own;
    logic [2:0]            spare_total;
    logic                  insert_room;
    logic [SPARE_ONUS-1:0] spare_ready;
    logic [SPARE_ONUS-1:0] root_match;

    function automatic logic [1:0] spare_next(
        input logic       own,
        input logic [1:0] spare,
        input logic       pop,
        input logic       rekey
    );
        if (pop) begin
            spare_next = own ? spare : spare - {1'b0, spare != 2'd0};
        end else begin
            spare_next = spare + {1'b0, rekey};
        end
    endfunction

    // Table after the pending update
    // A re-key of an ONU that is not in the table takes the first free
    // place, and a place is free again when its count falls to zero.
    always_comb begin
        for (int i = 0; i < SPARE_ONUS; i++) begin
            update_match[i] = spare_count[i] != 2'd0 && spare_onu[i] == update_onu;
        end

        for (int i = 0; i < SPARE_ONUS; i++) begin
            spare_free[i]       = spare_count[i] == 2'd0;
            spare_first_free[i] = spare_free[i];
            for (int j = 0; j < i; j++) begin
                spare_first_free[i] = spare_first_free[i] && !spare_free[j];
            end
        end

        update_new = (update_valid && update_rekey && update_match == '0) ? spare_first_free : '0;

        for (int i = 0; i < SPARE_ONUS; i++) begin
            spare_onu_next[i]   = spare_onu[i];
            spare_count_next[i] = spare_count[i];
            spare_own_next[i]   = spare_own[i];
            if (update_new[i]) begin
                spare_onu_next[i]   = update_onu;
                spare_count_next[i] = 2'd1;
                spare_own_next[i]   = 1'b1;
            end else if (update_valid && update_match[i]) begin
                spare_count_next[i] = spare_next(spare_own[i], spare_count[i], update_pop, update_rekey);
                spare_own_next[i]   = !update_pop;
            end
        end
    end

    // Test at the INSERT
    // Under three entries in all, the ONU's own place or a free one has room
    always_comb begin
        insert_own  = tree_own[insert_flow[9:2]];
        spare_total = '0;
        if (update_valid && update_onu == insert_flow[9:2]) begin
            insert_own = !update_pop;
        end
        for (int i = 0; i < SPARE_ONUS; i++) begin
            spare_total = spare_total + {1'b0, spare_count_next[i]};
        end
        insert_room = spare_total < SPARE_MOST;
    end

    // Test at the root
    // The root is compared with the registered ONU of each place, so that
    // only one compare follows the heap's root register. A place that is
    // taken in this cycle has its own entry, so its old ONU matches nothing.
    always_comb begin
        for (int i = 0; i < SPARE_ONUS; i++) begin
            spare_ready[i] = spare_count_next[i] != 2'd0 && !spare_own_next[i];
            root_match[i]  = spare_ready[i] && spare_onu[i] == root_flow[9:2];
        end
    end

    // Only the boundary engine's INSERT of an opening nested window
    // re-keys, and only a flow with an own entry, while the table holds
    // fewer than three surplus entries. A grant-stage
    // INSERT of the flow in the same cycle counts as its own entry, so the
    // re-key follows it in the next slot.
    logic grant_insert_same;

    assign grant_insert_same = grant_issue && !gs_pop && gs_flow == insert_flow;
    assign insert_rekey      = bd_valid && bd_rekey && (insert_own || grant_insert_same) && insert_room;

    // A re-key that finds the flow outside the tree is kept for one tick.
    // The flow can be on its way back with an INSERT whose key was looked
    // up before the edge, and that INSERT then takes the earlier key.
    logic        pending_valid;
    logic [9:0]  pending_flow;
    logic [3:0]  pending_age;
    logic [12:0] pending_lead;
    logic        pending_load;

    assign pending_lead = pending_key - gs_key;
    assign pending_hit  = pending_valid && !gs_pop && gs_flow == pending_flow && pending_lead[12];
    assign pending_load = bd_ready && bd_rekey && insert_scheduled && !insert_rekey;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (pending_load) begin
            pending_valid <= 1'b1;
        end else if ((grant_issue && pending_hit) || pending_age == 4'd15) begin
            pending_valid <= 1'b0;
        end
        if (pending_load) begin
            pending_flow <= bd_flow;
            pending_key  <= bd_key;
            pending_age  <= '0;
        end else begin
            pending_age <= pending_age + 4'd1;
        end
    end

    // The heap still shows a POPped root in the next cycle
    logic discarded_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discarded_last <= 1'b0;
        end else begin
            discarded_last <= discard_issue;
        end
    end

    assign root_surplus = root_valid && (discarded_last || (root_flow[1:0] == 2'd0 && root_match != '0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= op_valid && (op_pop ? (root_valid && root_flow[1:0] == 2'd0) : op_flow[1:0] == 2'd0);
        end
        update_pop   <= op_pop;
        update_rekey <= insert_issue && insert_rekey && insert_scheduled;
        update_onu   <= op_pop ? root_flow[9:2] : op_flow[9:2];
    end

    for (genvar onu = 0; onu < 256; onu++) begin : g_tree
        logic hit;

        assign hit = update_valid && update_onu == 8'(onu);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                tree_own[onu] <= 1'b0;
            end else if (hit) begin
                tree_own[onu] <= !update_pop;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < SPARE_ONUS; i++) begin
            if (!rst_n) begin
                spare_count[i] <= '0;
                spare_own[i]   <= 1'b0;
            end else begin
                spare_count[i] <= spare_count_next[i];
                spare_own[i]   <= spare_own_next[i];
            end
            spare_onu[i] <= spare_onu_next[i];
        end
    end

    // Table checks
    always_ff @(posedge clk) begin
        if (rst_n && update_valid && update_rekey) begin
            assert (update_match != '0 || spare_free != '0);
        end
    end

    // Issue rules
    always_ff @(posedge clk) begin
        if (rst_n && op_valid) begin
            assert (!issued_last);
            assert (!op_pop || !pop_blocked);
            assert (op_pop || !heap_full);
        end
        if (rst_n && insert_issue && insert_flow[1:0] == 2'd0) begin
            assert ((insert_rekey && insert_scheduled) || !insert_own);
        end
        if (rst_n && grant_issue && gs_pop && root_valid && root_flow[1:0] == 2'd0) begin
            assert (tree_own[root_flow[9:2]]);
        end
    end

endmodule
