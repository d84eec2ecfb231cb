// ==========================================================================
// tb_heap.sv    Unit testbench of the deadline heap and arbiter
// ==========================================================================

module tb_heap;

    parameter int FLOP_LEVELS = 6;
    parameter int SEED        = 1;

    localparam int NODES = 1023;
    localparam int FLOWS = 1024;

    localparam int CYCLE_LIMIT = 1_000_000;

    // Clock and reset
    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = !clk;

    // Requesters
    logic        gs_valid         = 1'b0;
    logic        gs_pop           = 1'b0;
    logic [9:0]  gs_flow          = '0;
    logic [12:0] gs_key           = '0;
    logic        gs_ready;
    logic        gs_first         = 1'b0;
    logic        bd_valid         = 1'b0;
    logic [9:0]  bd_flow          = '0;
    logic [12:0] bd_key           = '0;
    logic        bd_ready;
    logic        bd_dup;
    logic        eq_valid         = 1'b0;
    logic [9:0]  eq_flow          = '0;
    logic [12:0] eq_key           = '0;
    logic        eq_ready;
    logic        eq_dup;
    logic        sched_claim      = 1'b0;
    logic [9:0]  sched_claim_flow = '0;
    logic        sched_claim_ok;
    logic        sched_clear      = 1'b0;
    logic [9:0]  sched_clear_flow = '0;

    // Heap
    logic        heap_ready;
    logic        heap_full;
    logic        op_valid;
    logic        op_pop;
    logic [9:0]  op_flow;
    logic [12:0] op_key;
    logic        root_valid;
    logic [9:0]  root_flow;
    logic [12:0] root_key;

    dsch_heap_issue u_issue (
        .clk              (clk),
        .rst_n            (rst_n),
        .gs_valid         (gs_valid),
        .gs_pop           (gs_pop),
        .gs_flow          (gs_flow),
        .gs_key           (gs_key),
        .gs_ready         (gs_ready),
        .gs_first         (gs_first),
        .bd_valid         (bd_valid),
        .bd_flow          (bd_flow),
        .bd_key           (bd_key),
        .bd_rekey         (1'b0),
        .bd_ready         (bd_ready),
        .bd_dup           (bd_dup),
        .eq_valid         (eq_valid),
        .eq_flow          (eq_flow),
        .eq_key           (eq_key),
        .eq_ready         (eq_ready),
        .eq_dup           (eq_dup),
        .sched_claim      (sched_claim),
        .sched_claim_flow (sched_claim_flow),
        .sched_claim_ok   (sched_claim_ok),
        .sched_clear      (sched_clear),
        .sched_clear_flow (sched_clear_flow),
        .bd_sched_clear      (1'b0),
        .bd_sched_clear_flow (10'd0),
        .heap_ready       (heap_ready),
        .heap_full        (heap_full),
        .root_valid       (root_valid),
        .root_flow        (root_flow),
        .root_closed      (1'b0),
        .root_surplus     (),
        .root_expired     (),
        .op_valid         (op_valid),
        .op_pop           (op_pop),
        .op_flow          (op_flow),
        .op_key           (op_key)
    );

    dsch_heap #(
        .HEAP_FLOP_LEVELS (FLOP_LEVELS)
    ) u_heap (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .op_valid   (op_valid),
        .op_pop     (op_pop),
        .op_flow    (op_flow),
        .op_key     (op_key),
        .heap_ready (heap_ready),
        .root_valid (root_valid),
        .root_flow  (root_flow),
        .root_key   (root_key),
        .heap_full  (heap_full)
    );

    // ======================================================================
    // View of the stored tree
    // ======================================================================

    // Node h has children 2h+1 and 2h+2, and level L starts at node 2^L - 1
    logic [22:0] view_entry [NODES];
    int          view_free  [NODES];

    for (genvar L = 0; L < 10; L++) begin : g_view
        for (genvar i = 0; i < (1 << L); i++) begin : g_node
            localparam int H    = (1 << L) - 1 + i;
            localparam int PAIR = i / 2;
            localparam int SIDE = i % 2;

            if (L < FLOP_LEVELS) begin : g_flop
                assign view_entry[H] = u_heap.g_level[L].g_flops.u_level.entry[i];
                assign view_free[H]  = int'(u_heap.g_level[L].g_flops.u_level.count[i]);
            end else if (L == 5) begin : g_level5
                assign view_entry[H] = u_heap.g_level5_macro.u_level5.g_32x46.u_macro.mem[PAIR][SIDE*23 +: 23];
                assign view_free[H]  = int'(u_heap.g_level[5].g_ram.u_level.g_count_flops.count[i]);
            end else if (L == 6) begin : g_level6
                assign view_entry[H] = u_heap.u_level6.g_32x46.u_macro.mem[PAIR][SIDE*23 +: 23];
                assign view_free[H]  = int'(u_heap.g_level[6].g_ram.u_level.g_count_flops.count[i]);
            end else if (L == 7) begin : g_level7
                assign view_entry[H] = u_heap.u_level7.g_64x64.u_macro.mem[PAIR][SIDE*23 +: 23];
                assign view_free[H]  = int'(u_heap.u_level7.g_64x64.u_macro.mem[PAIR][46 + SIDE*3 +: 3]);
            end else if (L == 8) begin : g_level8
                assign view_entry[H] = u_heap.u_level8.g_128x64.u_macro.mem[PAIR][SIDE*23 +: 23];
                assign view_free[H]  = int'(u_heap.u_level8.g_128x64.u_macro.mem[PAIR][46 + SIDE*2 +: 2]);
            end else if (PAIR < 128) begin : g_level9a
                assign view_entry[H] = u_heap.u_level9a.g_128x64.u_macro.mem[PAIR][SIDE*23 +: 23];
                assign view_free[H]  = int'(!u_heap.u_level9a.g_128x64.u_macro.mem[PAIR][46 + SIDE]);
            end else begin : g_level9b
                assign view_entry[H] = u_heap.u_level9b.g_128x64.u_macro.mem[PAIR - 128][SIDE*23 +: 23];
                assign view_free[H]  = int'(!u_heap.u_level9b.g_128x64.u_macro.mem[PAIR - 128][46 + SIDE]);
            end
        end
    end

    int node_size [NODES];

    initial begin
        for (int L = 0; L < 10; L++) begin
            for (int i = 0; i < (1 << L); i++) begin
                node_size[(1 << L) - 1 + i] = (1 << (10 - L)) - 1;
            end
        end
    end

    function automatic int subtree_size(int h);
        return node_size[h];
    endfunction

    function automatic bit view_valid(int h);
        return view_free[h] != node_size[h];
    endfunction

    function automatic int view_flow(int h);
        return int'(view_entry[h][22:13]);
    endfunction

    function automatic int view_key(int h);
        return int'(view_entry[h][12:0]);
    endfunction

    // ======================================================================
    // Reference model
    // ======================================================================

    int errors         = 0;
    int passed         = 0;
    int failed         = 0;
    int cycle_count    = 0;
    int last_issue     = -100;
    int last_pop_issue = -100;
    int insert_waited  = 0;
    int checks_root    = 0;
    int checks_tree    = 0;
    int checks_counts  = 0;
    int pops_checked   = 0;
    bit checking       = 1'b0;

    bit ref_live     [FLOWS];
    int ref_vkey     [FLOWS];
    int pending_vkey [FLOWS];
    int ref_size     = 0;
    int popped_flow  [$];
    int popped_key   [$];

    task automatic fail(input string message);
        errors++;
        if (errors <= 25) begin
            $display("ERROR cycle %0d: %s", cycle_count, message);
        end
        if (errors == 1000) begin
            $display("%0d passed, %0d failed", passed, failed + 1);
            $fatal(1, "stopped after 1000 errors");
        end
    endtask

    function automatic bit fronthaul(int flow);
        return (flow & 3) == 0;
    endfunction

    // Reference order on virtual keys, which never wrap
    function automatic bit ref_before(int a, int b);
        if (fronthaul(a) != fronthaul(b)) begin
            return fronthaul(a);
        end
        return ref_vkey[a] < ref_vkey[b];
    endfunction

    // Order of stored keys, modulo 2^13 within a class
    function automatic bit key_before(int flow_a, int key_a, int flow_b, int key_b);
        if (fronthaul(flow_a) != fronthaul(flow_b)) begin
            return fronthaul(flow_a);
        end
        return ((key_a - key_b) & 8191) >= 4096;
    endfunction

    function automatic int ref_min_flow();
        int best = -1;
        for (int flow = 0; flow < FLOWS; flow++) begin
            if (ref_live[flow] && (best < 0 || ref_before(flow, best))) begin
                best = flow;
            end
        end
        return best;
    endfunction

    function automatic int ref_min_vkey();
        int lowest = 32'h7fffffff;
        for (int flow = 0; flow < FLOWS; flow++) begin
            if (ref_live[flow] && ref_vkey[flow] < lowest) begin
                lowest = ref_vkey[flow];
            end
        end
        return lowest;
    endfunction

    task automatic ref_clear();
        for (int flow = 0; flow < FLOWS; flow++) begin
            ref_live[flow] = 1'b0;
        end
        ref_size = 0;
    endtask

    // ======================================================================
    // Checks
    // ======================================================================

    // Root against the reference, in every cycle in which an operation may issue
    task automatic check_root();
        int best;
        checks_root++;
        if (heap_full != (ref_size == NODES)) begin
            fail($sformatf("heap_full %0d with %0d entries", heap_full, ref_size));
        end
        if (ref_size == 0) begin
            if (root_valid) begin
                fail("root valid in an empty heap");
            end
            return;
        end
        best = ref_min_flow();
        if (!root_valid) begin
            fail($sformatf("root empty with %0d entries", ref_size));
        end else if (!ref_live[root_flow]) begin
            fail($sformatf("root flow %0d is not held", root_flow));
        end else if ((ref_vkey[root_flow] & 8191) != int'(root_key)) begin
            fail($sformatf("root flow %0d key %0d, expected %0d", root_flow, root_key, ref_vkey[root_flow] & 8191));
        end else if (fronthaul(int'(root_flow)) != fronthaul(best) || ref_vkey[root_flow] != ref_vkey[best]) begin
            fail($sformatf("root flow %0d key %0d is not the earliest (flow %0d key %0d)",
                           root_flow, root_key, best, ref_vkey[best] & 8191));
        end
    endtask

    // Entries held, order and flow uniqueness, every cycle
    // The tree plus the INSERT entries in flight, less the nodes that a POP
    // in flight has copied upward, must equal the reference set.
    task automatic check_tree();
        int  seen [FLOWS];
        bit  hole [NODES];
        int  parent;
        int  node;
        int  flow;
        checks_tree++;

        for (int f = 0; f < FLOWS; f++) begin
            seen[f] = 0;
        end
        for (int h = 0; h < NODES; h++) begin
            hole[h] = 1'b0;
        end

        for (int L = 0; L < 10; L++) begin
            if (u_heap.compare_phase[L] || (L > 0 && u_heap.read_phase[L])) begin
                node = (1 << L) - 1 + int'(u_heap.stage_index[L]);
                if (u_heap.stage_pop[L]) begin
                    hole[node] = 1'b1;
                end else begin
                    flow = int'(u_heap.stage_carry[L].flow);
                    seen[flow]++;
                    if (!ref_live[flow] || (ref_vkey[flow] & 8191) != int'(u_heap.stage_carry[L].key)) begin
                        fail($sformatf("carried entry flow %0d key %0d at level %0d not in the reference",
                                       flow, u_heap.stage_carry[L].key, L));
                    end
                end
            end
        end

        for (int h = 0; h < NODES; h++) begin
            if (view_free[h] > subtree_size(h)) begin
                fail($sformatf("node %0d free count %0d over its size", h, view_free[h]));
            end
            if (view_valid(h)) begin
                if (h > 0) begin
                    parent = (h - 1) / 2;
                    if (!view_valid(parent)) begin
                        fail($sformatf("node %0d held under empty node %0d", h, parent));
                    end else if (key_before(view_flow(h), view_key(h), view_flow(parent), view_key(parent))) begin
                        fail($sformatf("heap order: node %0d (flow %0d key %0d) ahead of parent %0d (flow %0d key %0d)",
                                       h, view_flow(h), view_key(h), parent, view_flow(parent), view_key(parent)));
                    end
                end
                if (!hole[h]) begin
                    flow = view_flow(h);
                    seen[flow]++;
                    if (!ref_live[flow] || (ref_vkey[flow] & 8191) != view_key(h)) begin
                        fail($sformatf("node %0d flow %0d key %0d not in the reference", h, flow, view_key(h)));
                    end
                end
            end
        end

        for (int f = 0; f < FLOWS; f++) begin
            if (seen[f] > 1) begin
                fail($sformatf("flow %0d has %0d entries", f, seen[f]));
            end else if (seen[f] != int'(ref_live[f])) begin
                fail($sformatf("flow %0d held %0d times, reference %0d", f, seen[f], ref_live[f]));
            end
        end
    endtask

    // Free counts, whenever no operation is in flight
    task automatic check_counts();
        int occupied [NODES];
        int left;
        int right;
        checks_counts++;
        for (int h = NODES - 1; h >= 0; h--) begin
            left        = 2 * h + 1 < NODES ? occupied[2 * h + 1] : 0;
            right       = 2 * h + 2 < NODES ? occupied[2 * h + 2] : 0;
            occupied[h] = int'(view_valid(h)) + left + right;
            if (view_free[h] != subtree_size(h) - occupied[h]) begin
                fail($sformatf("node %0d free count %0d, %0d held below a size of %0d",
                               h, view_free[h], occupied[h], subtree_size(h)));
            end
        end
    endtask

    function automatic bit pipeline_idle();
        for (int L = 0; L < 10; L++) begin
            if (u_heap.read_phase[L] || u_heap.compare_phase[L]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic check_state();
        if (!checking || !rst_n || !heap_ready) begin
            return;
        end
        if (last_issue != cycle_count - 1) begin
            check_root();
        end
        check_tree();
        if (pipeline_idle()) begin
            check_counts();
        end
    endtask

    // ======================================================================
    // Cycle driver
    // ======================================================================

    // Inputs are set after a falling edge, the transfer is read at the
    // rising edge, and the state is checked at the next falling edge.
    always @(posedge clk) begin
        observe();
        cycle_count++;
        if (cycle_count == CYCLE_LIMIT) begin
            $display("%0d passed, %0d failed", passed, failed + 1);
            $fatal(1, "no progress after %0d cycles", CYCLE_LIMIT);
        end
    end

    always @(negedge clk) begin
        check_state();
    end

    task automatic observe();
        bit expected;
        if (gs_valid && rst_n) begin
            expected = heap_ready && last_issue != cycle_count - 1
                       && (gs_pop ? last_pop_issue != cycle_count - 2 : (ref_size < NODES && (insert_waited < 2 || !(bd_valid || eq_valid) || gs_first)));
            if (gs_ready !== expected) begin
                fail($sformatf("gs_ready %0d, expected %0d", gs_ready, expected));
            end
        end

        // A boundary or enqueue INSERT that has waited two cycles goes ahead
        // of a grant-stage INSERT
        if (!rst_n || !(bd_valid || eq_valid) || bd_ready || eq_ready) begin
            insert_waited = 0;
        end else begin
            insert_waited++;
        end
        if (op_valid && rst_n) begin
            if (!heap_ready) begin
                fail("operation issued during initialization");
            end
            if (cycle_count - last_issue < 2) begin
                fail("operations issued one cycle apart");
            end
            if (op_pop && cycle_count - last_pop_issue == 2) begin
                fail("POP issued two cycles after a POP");
            end
            last_issue = cycle_count;
            if (op_pop) begin
                last_pop_issue = cycle_count;
                if (ref_size > 0) begin
                    pops_checked++;
                    popped_flow.push_back(int'(root_flow));
                    popped_key.push_back(int'(root_key));
                    ref_live[root_flow] = 1'b0;
                    ref_size--;
                end
            end else if (ref_live[op_flow]) begin
                fail($sformatf("INSERT of flow %0d, which is already held", op_flow));
            end else if (ref_size >= NODES) begin
                fail("INSERT into a full heap");
            end else begin
                ref_live[op_flow] = 1'b1;
                ref_vkey[op_flow] = pending_vkey[op_flow];
                ref_size++;
                if ((pending_vkey[op_flow] & 8191) != int'(op_key)) begin
                    fail($sformatf("INSERT of flow %0d with key %0d, requested %0d",
                                   op_flow, op_key, pending_vkey[op_flow] & 8191));
                end
            end
        end
    endtask

    task automatic cycle();
        @(negedge clk);
    endtask

    task automatic clear_requests();
        gs_valid    = 1'b0;
        bd_valid    = 1'b0;
        eq_valid    = 1'b0;
        sched_claim = 1'b0;
        sched_clear = 1'b0;
    endtask

    task automatic idle(input int cycles);
        clear_requests();
        repeat (cycles) begin
            cycle();
        end
    endtask

    // Wait until the pipeline is empty
    task automatic drain();
        idle(22);
    endtask

    task automatic wait_until(input int target);
        clear_requests();
        while (cycle_count < target) begin
            cycle();
        end
    endtask

    // One operation on the grant stage port, which must take it
    task automatic grant_op(input bit pop, input int flow, input int vkey);
        gs_valid = 1'b1;
        gs_pop   = pop;
        gs_flow  = 10'(flow);
        gs_key   = 13'(vkey & 8191);
        if (!pop) begin
            pending_vkey[flow] = vkey;
        end
        cycle();
        gs_valid = 1'b0;
    endtask

    task automatic insert_at(input int target, input int flow, input int vkey);
        wait_until(target);
        grant_op(1'b0, flow, vkey);
    endtask

    task automatic pop_at(input int target);
        wait_until(target);
        grant_op(1'b1, 0, 0);
    endtask

    task automatic expect_pops(input string name, input int keys [$]);
        if (popped_key.size() != keys.size()) begin
            fail($sformatf("%s: %0d POPs returned, expected %0d", name, popped_key.size(), keys.size()));
            return;
        end
        foreach (keys[i]) begin
            if (popped_key[i] != (keys[i] & 8191)) begin
                fail($sformatf("%s: POP %0d returned key %0d, expected %0d", name, i, popped_key[i], keys[i] & 8191));
            end
        end
    endtask

    // ======================================================================
    // Random stimulus
    // ======================================================================

    int unsigned random_state = 32'h1234_5678 ^ SEED;
    int          key_base     = 0;

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_next() % limit);
    endfunction

    function automatic int free_flow();
        int flow;
        do begin
            flow = random_below(FLOWS);
        end while (ref_live[flow]);
        return flow;
    endfunction

    // New keys lie within 2^11 after the base, and the base moves only while
    // every held key stays within 2^11 before it, so held keys of a class
    // always span less than half the key range.
    function automatic int random_vkey();
        int step;
        if (random_below(2) == 0) begin
            step = 1 + random_below(48);
            if (ref_size == 0 || ref_min_vkey() >= key_base + step - 2048) begin
                key_base += step;
            end
        end
        return key_base + random_below(2048);
    endfunction

    function automatic int random_gap();
        int choice;
        choice = random_below(8);
        if (choice < 4) begin
            return 2;
        end else if (choice < 6) begin
            return 3;
        end
        return 4 + random_below(5);
    endfunction

    task automatic random_ops(input int count, input int insert_percent);
        bit pop;
        int gap;
        int draw;
        int flow;
        int vkey;
        repeat (count) begin
            // Each random draw is a statement of its own, so that every
            // simulator takes the same sequence
            gap = random_gap();
            draw = random_below(100);
            if (ref_size == NODES) begin
                pop = 1'b1;
            end else if (ref_size == 0) begin
                pop = draw < 6;
            end else begin
                pop = draw >= insert_percent;
            end
            if (pop && last_pop_issue == last_issue && gap == 2) begin
                gap = 3;
            end
            wait_until(last_issue + gap);
            if (pop) begin
                grant_op(1'b1, 0, 0);
            end else begin
                flow = free_flow();
                vkey = random_vkey();
                grant_op(1'b0, flow, vkey);
            end
        end
    endtask

    // ======================================================================
    // Hazard coverage
    // ======================================================================

    int cover_insert_pop  [10];
    int cover_pop_insert  [10];
    int cover_insert_pair [10];
    int cover_bypass      [10];

    initial begin
        for (int L = 0; L < 10; L++) begin
            cover_insert_pop[L]  = 0;
            cover_pop_insert[L]  = 0;
            cover_insert_pair[L] = 0;
            cover_bypass[L]      = 0;
        end
    end

    // Forwarding, where the operation one stage ahead writes the pair compared
    for (genvar L = 0; L < 9; L++) begin : g_cover
        always @(posedge clk) begin
            if (rst_n && u_heap.compare_phase[L] && u_heap.g_level[L].forward_hit) begin
                if (u_heap.stage_pop[L] && !u_heap.stage_pop[L+1]) begin
                    cover_insert_pop[L]++;
                end else if (!u_heap.stage_pop[L] && u_heap.stage_pop[L+1]) begin
                    cover_pop_insert[L]++;
                end else if (!u_heap.stage_pop[L] && !u_heap.stage_pop[L+1]) begin
                    cover_insert_pair[L]++;
                end
            end
        end
    end

    // Bypass, where a pair is read in the cycle in which its own stage writes it
    for (genvar L = 1; L < 10; L++) begin : g_cover_bypass
        always @(posedge clk) begin
            if (rst_n && u_heap.read_phase[L-1] && u_heap.compare_phase[L]
                && (u_heap.stage_index[L] >> 1) == u_heap.stage_index[L-1]) begin
                cover_bypass[L]++;
            end
        end
    end

    // ======================================================================
    // Sections
    // ======================================================================

    task automatic section(input string name, input int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors - errors_before);
        end
    endtask

    task automatic reset_heap(input int cycles);
        clear_requests();
        checking = 1'b0;
        rst_n    = 1'b0;
        repeat (cycles) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        ref_clear();
        popped_flow.delete();
        popped_key.delete();
        last_issue     = -100;
        last_pop_issue = -100;
        // Nothing is taken during the initialization pass
        gs_valid = 1'b1;
        gs_pop   = 1'b0;
        gs_flow  = 10'd7;
        eq_valid = 1'b1;
        eq_flow  = 10'd9;
        while (!heap_ready) begin
            #1;
            if (gs_ready || eq_ready || op_valid) begin
                fail("request taken during initialization");
            end
            @(negedge clk);
        end
        clear_requests();
        checking = 1'b1;
    endtask

    // Residential flows of class 1, one per ONU
    function automatic int spine_flow(int n);
        return 4 * n + 1;
    endfunction

    task automatic build_spine(input int keys [$]);
        foreach (keys[i]) begin
            insert_at(last_issue + 2, spine_flow(i), keys[i]);
        end
        drain();
        foreach (keys[i]) begin
            if (view_key((1 << i) - 1) != keys[i] || view_flow((1 << i) - 1) != spine_flow(i)) begin
                fail($sformatf("spine level %0d holds key %0d", i, view_key((1 << i) - 1)));
            end
        end
        popped_key.delete();
        popped_flow.delete();
    endtask

    task automatic empty_heap();
        while (ref_size > 0) begin
            pop_at(last_issue + 3);
        end
        drain();
    endtask

    task automatic fill_heap();
        int flow;
        int vkey;
        while (ref_size < NODES) begin
            flow = free_flow();
            vkey = random_vkey();
            insert_at(last_issue + 2, flow, vkey);
        end
        drain();
    endtask

    // Fill leaving one known flow free
    task automatic fill_heap_except(input int spare);
        int flow;
        int vkey;
        while (ref_size < NODES) begin
            do begin
                flow = free_flow();
            end while (flow == spare);
            vkey = random_vkey();
            insert_at(last_issue + 2, flow, vkey);
        end
        drain();
    endtask

    // A key ahead of every held key of its class, within the live range
    function automatic int earliest_vkey();
        int lowest;
        lowest = ref_min_vkey() - 1;
        return lowest < key_base - 2048 ? key_base - 2048 : lowest;
    endfunction

    int start_errors;
    int start_cycle;

    initial begin
        $display("heap with %0d flop levels, seed %0d", FLOP_LEVELS, SEED);
        @(negedge clk);
        reset_heap(64);

        // POP, idle, POP, idle, POP down the left spine
        start_errors = errors;
        build_spine('{1, 2, 3, 4, 5});
        pop_at(last_issue + 2);
        pop_at(last_issue + 4);
        pop_at(last_issue + 4);
        drain();
        expect_pops("spine pops with one idle slot", '{1, 2, 3});
        empty_heap();
        section("POP-POP-POP with one idle slot, keys 1..5 on the left spine", start_errors);

        // POP every three cycles, the closest spacing allowed
        start_errors = errors;
        build_spine('{1, 2, 3, 4, 5});
        pop_at(last_issue + 2);
        pop_at(last_issue + 3);
        pop_at(last_issue + 3);
        pop_at(last_issue + 3);
        drain();
        expect_pops("spine pops three cycles apart", '{1, 2, 3, 4});
        empty_heap();
        section("POP-POP-POP three cycles apart on the left spine", start_errors);

        // INSERT, POP, POP on one path
        start_errors = errors;
        build_spine('{10, 20, 30, 40, 50});
        insert_at(last_issue + 2, spine_flow(5), 35);
        pop_at(last_issue + 2);
        pop_at(last_issue + 3);
        drain();
        expect_pops("insert-pop-pop", '{10, 20});
        empty_heap();
        expect_pops("insert-pop-pop remainder", '{10, 20, 30, 35, 40, 50});

        build_spine('{10, 20, 30, 40, 50});
        insert_at(last_issue + 2, spine_flow(5), 5);
        pop_at(last_issue + 2);
        pop_at(last_issue + 3);
        drain();
        expect_pops("insert-pop-pop new root", '{5, 10});
        empty_heap();

        build_spine('{10, 20, 30, 40, 50});
        insert_at(last_issue + 2, spine_flow(5), 60);
        pop_at(last_issue + 2);
        insert_at(last_issue + 2, spine_flow(6), 15);
        pop_at(last_issue + 2);
        insert_at(last_issue + 2, spine_flow(7), 25);
        pop_at(last_issue + 2);
        drain();
        expect_pops("insert-pop alternating", '{10, 15, 20});
        empty_heap();
        section("INSERT-POP-POP and INSERT-POP pairs on one path", start_errors);

        // Fronthaul ahead of residential, and keys across the wrap
        start_errors = errors;
        popped_key.delete();
        popped_flow.delete();
        key_base = 8192 - 600;
        insert_at(last_issue + 2, 5, 8192 - 10);
        insert_at(last_issue + 2, 8, 8192 + 300);
        insert_at(last_issue + 2, 9, 8192 + 5);
        insert_at(last_issue + 2, 12, 8192 - 500);
        insert_at(last_issue + 2, 13, 8192 - 1);
        pop_at(last_issue + 2);
        pop_at(last_issue + 3);
        pop_at(last_issue + 3);
        pop_at(last_issue + 3);
        pop_at(last_issue + 3);
        drain();
        expect_pops("wrap", '{8192 - 500, 8192 + 300, 8192 - 10, 8192 - 1, 8192 + 5});
        random_ops(3000, 55);
        empty_heap();
        section("class order and keys that wrap modulo 2^13", start_errors);

        // Fill to 1,023 and drain
        start_errors = errors;
        fill_heap();
        if (!heap_full) begin
            fail("heap_full low with 1,023 entries");
        end
        // An INSERT is held while the heap is full
        gs_valid = 1'b1;
        gs_pop   = 1'b0;
        gs_flow  = 10'(free_flow());
        gs_key   = 13'(key_base);
        repeat (6) begin
            cycle();
        end
        gs_valid = 1'b0;
        empty_heap();
        check_counts();
        section("fill to 1,023, INSERT held while full, drain", start_errors);

        // Same-word read and write at every level
        // From a full heap, a POP leaves its hole at the end of its own path
        // and the next INSERT follows that path down to the free slot, three
        // cycles behind for the bypass and two behind for the capture. An
        // INSERT of the earliest key leaves the path holding the minima, so a
        // POP behind it takes the same path.
        start_errors = errors;
        key_base = 100;
        fill_heap();
        for (int round = 0; round < 40; round++) begin
            pop_at(last_issue + 3);
            insert_at(last_issue + 3, popped_flow[$], key_base + 2047);
            drain();
            pop_at(last_issue + 3);
            insert_at(last_issue + 2, popped_flow[$], key_base + 2047);
            drain();
            pop_at(last_issue + 3);
            insert_at(last_issue + 3, popped_flow[$], earliest_vkey());
            pop_at(last_issue + 2);
            drain();
            insert_at(last_issue + 3, popped_flow[$], earliest_vkey());
            pop_at(last_issue + 3);
            drain();
            insert_at(last_issue + 3, popped_flow[$], key_base + 2047);
            drain();
        end
        empty_heap();
        section("same-cycle read and write of a word, full heap", start_errors);

        // Random mixes at every fill level
        start_errors = errors;
        start_cycle  = cycle_count;
        random_ops(4000, 80);
        random_ops(20000, 50);
        fill_heap();
        random_ops(20000, 50);
        random_ops(6000, 20);
        random_ops(6000, 65);
        random_ops(20000, 50);
        empty_heap();
        $display("random mix: %0d cycles, %0d POPs checked so far", cycle_count - start_cycle, pops_checked);
        section("random INSERT/POP mixes, spacing 2, 3 and 4 to 8", start_errors);

        // Reset in the middle of traffic clears the heap
        start_errors = errors;
        fill_heap();
        random_ops(50, 50);
        reset_heap(64);
        if (root_valid || heap_full) begin
            fail("heap not empty after reset");
        end
        check_counts();
        random_ops(3000, 60);
        empty_heap();
        section("reset in mid-traffic and the initialization pass", start_errors);

        // Arbiter and scheduled bits
        start_errors = errors;
        arbiter_tests();
        section("issue arbiter: priority, scheduled bits, dup, claim, clear, full", start_errors);

        // Hazard coverage
        start_errors = errors;
        report_coverage();
        section("every forwarding and bypass case reached at every level", start_errors);

        $display("checks: %0d root, %0d tree, %0d free-count; %0d POP results compared; %0d cycles",
                 checks_root, checks_tree, checks_counts, pops_checked, cycle_count);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "heap unit test failed");
        end
        $finish;
    end

    task automatic report_coverage();
        $display("level  insert>pop  pop>insert  insert>insert  bypass");
        for (int L = 0; L < 10; L++) begin
            $display("%5d  %10d  %10d  %13d  %6d", L, cover_insert_pop[L], cover_pop_insert[L],
                     cover_insert_pair[L], cover_bypass[L]);
            if (L < 9 && (cover_insert_pop[L] == 0 || cover_pop_insert[L] == 0 || cover_insert_pair[L] == 0)) begin
                fail($sformatf("forwarding at stage %0d not reached", L));
            end
            if (L > 0 && cover_bypass[L] == 0) begin
                fail($sformatf("bypass at level %0d not reached", L));
            end
        end
    endtask

    // ======================================================================
    // Arbiter
    // ======================================================================

    task automatic expect_handshake(input string name, input bit gs, input bit bd, input bit bd_d,
                                    input bit eq, input bit eq_d);
        #1;
        if (gs_ready !== gs || bd_ready !== bd || bd_dup !== bd_d || eq_ready !== eq || eq_dup !== eq_d) begin
            fail($sformatf("%s: gs_ready %0d bd_ready %0d bd_dup %0d eq_ready %0d eq_dup %0d",
                           name, gs_ready, bd_ready, bd_dup, eq_ready, eq_dup));
        end
    endtask

    task automatic arbiter_tests();
        int flow_a = 100;
        int flow_b = 104;
        int flow_c = 109;
        int flow_d = 113;

        drain();

        // Enqueue INSERT sets the bit, a second one is a dup
        eq_valid = 1'b1;
        eq_flow  = 10'(flow_a);
        eq_key   = 13'(key_base);
        pending_vkey[flow_a] = key_base;
        expect_handshake("first enqueue", 0, 0, 0, 1, 0);
        cycle();
        expect_handshake("second enqueue", 0, 0, 0, 1, 1);
        if (op_valid) begin
            fail("dup issued");
        end
        cycle();
        clear_requests();

        // Boundary INSERT of the same flow is a dup too
        bd_valid = 1'b1;
        bd_flow  = 10'(flow_a);
        bd_key   = 13'(key_base);
        expect_handshake("boundary dup", 0, 1, 1, 0, 0);
        cycle();
        clear_requests();

        // Grant stage first, boundary next, enqueue last
        idle(2);
        gs_valid = 1'b1;
        gs_pop   = 1'b0;
        gs_flow  = 10'(flow_b);
        gs_key   = 13'(key_base + 1);
        pending_vkey[flow_b] = key_base + 1;
        bd_valid = 1'b1;
        bd_flow  = 10'(flow_c);
        bd_key   = 13'(key_base + 2);
        pending_vkey[flow_c] = key_base + 2;
        eq_valid = 1'b1;
        eq_flow  = 10'(flow_d);
        eq_key   = 13'(key_base + 3);
        pending_vkey[flow_d] = key_base + 3;
        expect_handshake("three requests", 1, 0, 0, 0, 0);
        cycle();
        gs_valid = 1'b0;
        expect_handshake("slot closed", 0, 0, 0, 0, 0);
        cycle();
        expect_handshake("boundary next", 0, 1, 0, 0, 0);
        cycle();
        bd_valid = 1'b0;
        expect_handshake("slot closed again", 0, 0, 0, 0, 0);
        cycle();
        expect_handshake("enqueue last", 0, 0, 0, 1, 0);
        cycle();
        clear_requests();
        idle(2);

        // An enqueue INSERT that has waited two cycles goes ahead of a
        // grant-stage INSERT, but not of a POP
        gs_valid = 1'b1;
        gs_pop   = 1'b0;
        gs_flow  = 10'(flow_b + 48);
        gs_key   = 13'(key_base + 6);
        pending_vkey[flow_b + 48] = key_base + 6;
        eq_valid = 1'b1;
        eq_flow  = 10'(flow_d + 48);
        eq_key   = 13'(key_base + 7);
        pending_vkey[flow_d + 48] = key_base + 7;
        expect_handshake("grant-stage INSERT first", 1, 0, 0, 0, 0);
        cycle();
        gs_flow  = 10'(flow_b + 80);
        gs_key   = 13'(key_base + 8);
        pending_vkey[flow_b + 80] = key_base + 8;
        expect_handshake("slot closed for both", 0, 0, 0, 0, 0);
        cycle();
        expect_handshake("waited enqueue ahead", 0, 0, 0, 1, 0);
        cycle();
        eq_valid = 1'b0;
        expect_handshake("slot closed after it", 0, 0, 0, 0, 0);
        cycle();
        expect_handshake("grant-stage INSERT after it", 1, 0, 0, 0, 0);
        cycle();
        idle(2);

        // With gs_first high the waited enqueue INSERT stays behind
        gs_first = 1'b1;
        gs_valid = 1'b1;
        gs_pop   = 1'b0;
        gs_flow  = 10'(flow_b + 144);
        gs_key   = 13'(key_base + 11);
        pending_vkey[flow_b + 144] = key_base + 11;
        eq_valid = 1'b1;
        eq_flow  = 10'(flow_d + 112);
        eq_key   = 13'(key_base + 12);
        pending_vkey[flow_d + 112] = key_base + 12;
        expect_handshake("grant-stage INSERT first, gs_first high", 1, 0, 0, 0, 0);
        cycle();
        gs_flow  = 10'(flow_b + 176);
        gs_key   = 13'(key_base + 13);
        pending_vkey[flow_b + 176] = key_base + 13;
        expect_handshake("slot closed, gs_first high", 0, 0, 0, 0, 0);
        cycle();
        expect_handshake("grant-stage INSERT ahead of the waited enqueue", 1, 0, 0, 0, 0);
        cycle();
        gs_valid = 1'b0;
        expect_handshake("slot closed after the grant-stage INSERT", 0, 0, 0, 0, 0);
        cycle();
        expect_handshake("waited enqueue after the grant-stage INSERTs", 0, 0, 0, 1, 0);
        cycle();
        clear_requests();
        gs_first = 1'b0;
        idle(2);

        gs_valid = 1'b1;
        gs_pop   = 1'b0;
        gs_flow  = 10'(flow_b + 112);
        gs_key   = 13'(key_base + 9);
        pending_vkey[flow_b + 112] = key_base + 9;
        eq_valid = 1'b1;
        eq_flow  = 10'(flow_d + 80);
        eq_key   = 13'(key_base + 10);
        pending_vkey[flow_d + 80] = key_base + 10;
        expect_handshake("grant-stage INSERT before the wait", 1, 0, 0, 0, 0);
        cycle();
        gs_pop = 1'b1;
        expect_handshake("slot closed with a POP shown", 0, 0, 0, 0, 0);
        cycle();
        expect_handshake("POP ahead of a waited enqueue", 1, 0, 0, 0, 0);
        cycle();
        gs_valid = 1'b0;
        expect_handshake("slot closed after the POP", 0, 0, 0, 0, 0);
        cycle();
        expect_handshake("waited enqueue after the POP", 0, 0, 0, 1, 0);
        cycle();
        clear_requests();
        drain();

        // A POP blocked two cycles after a POP leaves the slot to an INSERT
        grant_op(1'b1, 0, 0);
        cycle();
        gs_valid = 1'b1;
        gs_pop   = 1'b1;
        eq_valid = 1'b1;
        eq_flow  = 10'(flow_b + 16);
        eq_key   = 13'(key_base + 4);
        pending_vkey[flow_b + 16] = key_base + 4;
        expect_handshake("POP blocked, INSERT taken", 0, 0, 0, 1, 0);
        cycle();
        eq_valid = 1'b0;
        cycle();
        expect_handshake("POP after the INSERT", 1, 0, 0, 0, 0);
        cycle();
        clear_requests();
        drain();

        // The scheduled bit stays set after a POP until the grant stage clears it
        eq_valid = 1'b1;
        eq_flow  = 10'(flow_a);
        expect_handshake("still scheduled", 0, 0, 0, 1, 1);
        cycle();

        // A clear in the same cycle lets the INSERT issue
        if (ref_live[flow_a]) begin
            wait_until(last_issue + 3);
            while (ref_live[flow_a]) begin
                pop_at(last_issue + 3);
            end
            drain();
        end
        eq_valid         = 1'b1;
        eq_flow          = 10'(flow_a);
        eq_key           = 13'(key_base + 5);
        pending_vkey[flow_a] = key_base + 5;
        sched_clear      = 1'b1;
        sched_clear_flow = 10'(flow_a);
        expect_handshake("clear and INSERT together", 0, 0, 0, 1, 0);
        cycle();
        clear_requests();
        idle(2);

        // A claim is granted once, then refused, and turns an INSERT into a dup
        sched_claim      = 1'b1;
        sched_claim_flow = 10'(flow_c + 32);
        #1;
        if (!sched_claim_ok) begin
            fail("claim of a free flow refused");
        end
        cycle();
        #1;
        if (sched_claim_ok) begin
            fail("second claim granted");
        end
        cycle();
        clear_requests();
        eq_valid = 1'b1;
        eq_flow  = 10'(flow_c + 32);
        expect_handshake("INSERT of a claimed flow", 0, 0, 0, 1, 1);
        cycle();
        clear_requests();

        // Claim and INSERT of one flow in one cycle, the claim wins
        sched_claim      = 1'b1;
        sched_claim_flow = 10'(flow_c + 64);
        eq_valid         = 1'b1;
        eq_flow          = 10'(flow_c + 64);
        #1;
        if (!sched_claim_ok) begin
            fail("claim beside an INSERT refused");
        end
        expect_handshake("INSERT beside a claim", 0, 0, 0, 1, 1);
        cycle();
        clear_requests();

        // Claim and clear of one flow in one cycle, the claim sees it clear
        sched_claim      = 1'b1;
        sched_claim_flow = 10'(flow_c + 32);
        sched_clear      = 1'b1;
        sched_clear_flow = 10'(flow_c + 32);
        #1;
        if (!sched_claim_ok) begin
            fail("claim beside a clear refused");
        end
        cycle();
        clear_requests();
        eq_valid = 1'b1;
        eq_flow  = 10'(flow_c + 32);
        expect_handshake("set wins over clear", 0, 0, 0, 1, 1);
        cycle();
        clear_requests();

        // While full, a new INSERT waits and a dup is still taken
        empty_heap();
        fill_heap_except(1023);
        eq_valid = 1'b1;
        eq_flow  = 10'd1023;
        eq_key   = 13'(key_base);
        pending_vkey[1023] = key_base;
        repeat (4) begin
            expect_handshake("INSERT waits while full", 0, 0, 0, 0, 0);
            cycle();
        end
        bd_valid = 1'b1;
        bd_flow  = 10'(flow_c + 32);
        expect_handshake("dup taken while full", 0, 1, 1, 0, 0);
        cycle();
        bd_valid = 1'b0;
        gs_valid = 1'b1;
        gs_pop   = 1'b1;
        expect_handshake("POP while full", 1, 0, 0, 0, 0);
        cycle();
        gs_valid = 1'b0;
        cycle();
        expect_handshake("INSERT after the POP", 0, 0, 0, 1, 0);
        cycle();
        clear_requests();
        empty_heap();
    endtask

endmodule
