// ==========================================================================
// tb_queue.sv    Unit testbench of the queue manager
// ==========================================================================

module tb_queue;

    parameter int SEED = 1;

    localparam int FLOWS = 1024;
    localparam int SLOTS = 2048;

    localparam int OP_PEEK     = 1;
    localparam int OP_DEQUEUE  = 2;
    localparam int OP_BOUNDARY = 3;

    // Clock and reset
    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = !clk;

    // Unit ports
    logic        desc_valid   = 1'b0;
    logic [63:0] desc_data    = '0;
    logic        desc_ready;
    logic        init_done;
    logic        ne_valid;
    logic [9:0]  ne_flow;
    logic        ne_ready     = 1'b1;
    logic        pk_req       = 1'b0;
    logic [9:0]  pk_flow      = '0;
    logic        pk_rsp_valid;
    logic        pk_rsp_empty;
    logic [63:0] pk_rsp_word;
    logic        dq_req       = 1'b0;
    logic [9:0]  dq_flow      = '0;
    logic        dq_rsp_valid;
    logic        dq_rsp_empty;
    logic [63:0] dq_rsp_word;
    logic        bpk_req      = 1'b0;
    logic [9:0]  bpk_flow     = '0;
    logic        bpk_ready;
    logic        bpk_rsp_valid;
    logic        bpk_rsp_empty;
    logic [63:0] bpk_rsp_word;
    logic        drop_valid;
    logic [63:0] drop_data;
    logic        drop_ready   = 1'b1;
    logic        qs_ind_req   = 1'b0;
    logic [9:0]  qs_ind_index = '0;
    logic        qs_ind_ack;
    logic [63:0] qs_ind_rdata;
    logic [11:0] cfg_limit [4];
    logic [11:0] cfg_reserve  = '0;
    logic [11:0] free_count;
    logic        ev_desc;
    logic        ev_drop;

    dsch_queue u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_ready    (desc_ready),
        .init_done     (init_done),
        .ne_valid      (ne_valid),
        .ne_flow       (ne_flow),
        .ne_ready      (ne_ready),
        .pk_req        (pk_req),
        .pk_flow       (pk_flow),
        .pk_rsp_valid  (pk_rsp_valid),
        .pk_rsp_empty  (pk_rsp_empty),
        .pk_rsp_word   (pk_rsp_word),
        .dq_req        (dq_req),
        .dq_flow       (dq_flow),
        .dq_rsp_valid  (dq_rsp_valid),
        .dq_rsp_empty  (dq_rsp_empty),
        .dq_rsp_word   (dq_rsp_word),
        .bpk_req       (bpk_req),
        .bpk_flow      (bpk_flow),
        .bpk_ready     (bpk_ready),
        .bpk_rsp_valid (bpk_rsp_valid),
        .bpk_rsp_empty (bpk_rsp_empty),
        .bpk_rsp_word  (bpk_rsp_word),
        .drop_valid    (drop_valid),
        .drop_data     (drop_data),
        .drop_ready    (drop_ready),
        .qs_ind_req    (qs_ind_req),
        .qs_ind_index  (qs_ind_index),
        .qs_ind_ack    (qs_ind_ack),
        .qs_ind_rdata  (qs_ind_rdata),
        .cfg_limit0    (cfg_limit[0]),
        .cfg_limit1    (cfg_limit[1]),
        .cfg_limit2    (cfg_limit[2]),
        .cfg_limit3    (cfg_limit[3]),
        .cfg_reserve   (cfg_reserve),
        .free_count    (free_count),
        .ev_desc       (ev_desc),
        .ev_drop       (ev_drop)
    );

    // ----------------------------------------------------------------------
    // Reference model
    // ----------------------------------------------------------------------

    typedef struct packed {
        logic [10:0] slot;
        logic [52:0] body;
    } entry_t;

    typedef struct {
        bit          valid;
        int          op;
        int          flow;
        int          count;
        bit          empty;
        logic [63:0] word;
    } request_t;

    typedef struct {
        int          count;
        int          head;
        int          tail;
    } view_t;

    entry_t      model_queue [FLOWS][$];
    int          model_free;
    int          slot_owner [SLOTS];
    logic [63:0] accepted [$];
    logic [63:0] commit_expect [$];
    logic [63:0] drop_expect [$];
    int          ne_expect [$];
    request_t    stage [2];
    int          inflight [FLOWS];
    int          errors;
    int          cycle;
    int          reserve_seen;
    int          limit_seen [4];
    int          stall_cycles;

    // Counters of the run
    int          taken;
    int          dropped;
    int          committed;
    int          dequeued;
    int          responses;
    int          indirect_reads;
    int          indirect_worst;

    // Boundary peeks in flight, answered five cycles after the take, with
    // every head word seen from the take to the answer
    localparam int PEEK_LATENCY = 5;

    int          peek_flow [8];
    int          peek_due [8];
    bit          peek_empty_ok [8];
    logic [63:0] peek_seen [8][PEEK_LATENCY];
    bit          peek_dequeued [8];
    logic [63:0] peek_dequeue_word [8];
    int          peek_head;
    int          peek_count;
    int          peeks_taken;
    int          peeks_bounced;

    // Duty of the state macros
    bit          measure;
    int          measure_cycles;
    int          state_busy [4];
    int          state_service [4];
    int          measure_commits;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    task automatic model_reset();
        for (int f = 0; f < FLOWS; f++) begin
            model_queue[f].delete();
            inflight[f] = 0;
        end
        for (int s = 0; s < SLOTS; s++) begin
            slot_owner[s] = -1;
        end
        model_free = SLOTS;
        accepted.delete();
        commit_expect.delete();
        drop_expect.delete();
        ne_expect.delete();
        for (int i = 0; i < 2; i++) begin
            stage[i].valid = 1'b0;
        end
        peek_head    = 0;
        peek_count   = 0;
        stall_cycles = 0;
    endtask

    // Word of a peek at the model state, or empty
    function automatic bit peek_view(input int flow, output logic [63:0] word);
        int count;
        count = model_queue[flow].size();
        word  = '0;
        if (count != 0) begin
            word = {(count >= 2) ? model_queue[flow][1].slot : 11'd0,
                    model_queue[flow][0].body};
        end
        return (count == 0);
    endfunction

    // A dequeue of the flow answered in this cycle
    function automatic bit dequeue_now(input int flow);
        return stage[1].valid && (stage[1].op == OP_DEQUEUE) && (stage[1].flow == flow);
    endfunction

    function automatic view_t model_view(input int flow);
        view_t view;
        view.count = model_queue[flow].size();
        view.head  = view.count ? int'(model_queue[flow][0].slot) : 0;
        view.tail  = view.count ? int'(model_queue[flow][view.count-1].slot) : 0;
        return view;
    endfunction

    function automatic int queued_total();
        return SLOTS - model_free;
    endfunction

    // ----------------------------------------------------------------------
    // Monitors, in the order the unit applies its operations in one cycle
    // ----------------------------------------------------------------------

    int          indirect_flow;
    int          indirect_start;
    bit          indirect_busy;
    view_t       indirect_seen [$];

    always @(posedge clk) begin
        cycle++;

        if (!rst_n) begin
            if (desc_ready || bpk_ready) begin
                fail("port ready during reset");
            end
        end else begin

            if (!init_done && (desc_ready || bpk_ready)) begin
                fail("port ready during the initialization pass");
            end

            // Responses of the request in its answer cycle
            if (stage[1].valid) begin
                logic        valid;
                logic        empty;
                logic [63:0] word;

                if (stage[1].op == OP_PEEK) begin
                    valid = pk_rsp_valid;
                    empty = pk_rsp_empty;
                    word  = pk_rsp_word;
                end else begin
                    valid = dq_rsp_valid;
                    empty = dq_rsp_empty;
                    word  = dq_rsp_word;
                end

                if (!valid) begin
                    fail($sformatf("no response for op %0d flow %0d", stage[1].op, stage[1].flow));
                end else if (empty != stage[1].empty) begin
                    fail($sformatf("op %0d flow %0d empty %0d, expected %0d (count %0d)",
                                   stage[1].op, stage[1].flow, empty, stage[1].empty,
                                   stage[1].count));
                end else if (!empty && word != stage[1].word) begin
                    fail($sformatf("op %0d flow %0d word %h, expected %h",
                                   stage[1].op, stage[1].flow, word, stage[1].word));
                end
                responses++;

                if (stage[1].op == OP_DEQUEUE) begin
                    inflight[stage[1].flow]--;
                end
            end

            if ((pk_rsp_valid || dq_rsp_valid) && !stage[1].valid) begin
                fail("response without request");
            end

            // Boundary peek due in this cycle. It may be refused, and after a
            // dequeue of its flow it may answer with that dequeue's result.
            if (peek_count != 0 && peek_due[peek_head] == cycle) begin
                int  index;
                bit  found;
                index = peek_head;
                found = 1'b0;
                if (!bpk_rsp_valid) begin
                    peeks_bounced++;
                end else if (bpk_rsp_empty) begin
                    if (!peek_empty_ok[index] && !dequeue_now(peek_flow[index])) begin
                        fail($sformatf("boundary peek of flow %0d empty", peek_flow[index]));
                    end
                end else begin
                    for (int k = 0; k < PEEK_LATENCY; k++) begin
                        if (peek_seen[index][k] == bpk_rsp_word) begin
                            found = 1'b1;
                        end
                    end
                    if (peek_dequeued[index] && peek_dequeue_word[index] == bpk_rsp_word) begin
                        found = 1'b1;
                    end
                    if (!found) begin
                        fail($sformatf("boundary peek of flow %0d word %h, expected %h",
                                       peek_flow[index], bpk_rsp_word, peek_seen[index][0]));
                    end
                end
                peek_head  = (peek_head + 1) % 8;
                peek_count = peek_count - 1;
            end else if (bpk_rsp_valid) begin
                fail("boundary answer without a peek");
            end

            // Peeks in flight see the state of this cycle
            for (int i = 0; i < peek_count; i++) begin
                int          index;
                int          age;
                logic [63:0] word;
                index = (peek_head + i) % 8;
                age   = PEEK_LATENCY - (peek_due[index] - cycle);
                if (peek_view(peek_flow[index], word) || dequeue_now(peek_flow[index])) begin
                    peek_empty_ok[index] = 1'b1;
                end
                if (dequeue_now(peek_flow[index]) && !stage[1].empty) begin
                    peek_dequeued[index]     = 1'b1;
                    peek_dequeue_word[index] = stage[1].word;
                end
                peek_seen[index][age] = word;
            end

            if (bpk_req && bpk_ready) begin
                int          index;
                logic [63:0] word;
                index                = (peek_head + peek_count) % 8;
                peek_flow[index]     = int'(bpk_flow);
                peek_due[index]      = cycle + PEEK_LATENCY;
                peek_empty_ok[index] = peek_view(int'(bpk_flow), word) || dequeue_now(int'(bpk_flow));
                peek_dequeued[index] = dequeue_now(int'(bpk_flow)) && !stage[1].empty;
                peek_dequeue_word[index] = stage[1].word;
                for (int k = 0; k < PEEK_LATENCY; k++) begin
                    peek_seen[index][k] = word;
                end
                peek_count  = peek_count + 1;
                peeks_taken = peeks_taken + 1;
            end

            // Free slot count
            if (init_done && free_count != 12'(model_free)) begin
                fail($sformatf("free_count %0d, model %0d", free_count, model_free));
            end

            // Limit and pool decision
            if (u_queue.check_go) begin
                logic [63:0] data;
                int          flow;
                int          count;
                bit          expect_drop;

                data = u_queue.check_data;
                flow = int'(data[63:54]);

                if (accepted.size() == 0) begin
                    fail("decision without an accepted descriptor");
                end else begin
                    logic [63:0] oldest;
                    oldest = accepted.pop_front();
                    if (oldest != data) begin
                        fail($sformatf("decision on %h, oldest accepted %h", data, oldest));
                    end
                end

                // Descriptors of the flow decided earlier count, committed or not
                count = model_queue[flow].size();
                foreach (commit_expect[i]) begin
                    if (int'(commit_expect[i][63:54]) == flow) begin
                        count++;
                    end
                end
                expect_drop = (count >= limit_seen[data[55:54]])
                              || (model_free == 0)
                              || ((data[55:54] != 2'd0) && (model_free <= reserve_seen));

                if (expect_drop != u_queue.check_drop) begin
                    fail($sformatf("flow %0d drop %0d, expected %0d (count %0d, free %0d)",
                                   flow, u_queue.check_drop, expect_drop, count, model_free));
                end

                if (u_queue.check_drop) begin
                    drop_expect.push_back({data[63:40], 1'b1, data[38:0]});
                end else begin
                    commit_expect.push_back(data);
                    model_free--;
                end
            end

            // Dequeue applied in the answer stage
            if (stage[1].valid && stage[1].op == OP_DEQUEUE && stage[1].count > 0) begin
                entry_t head;
                int     flow;

                flow = stage[1].flow;
                head = model_queue[flow].pop_front();

                if (!u_queue.answer_dequeue || u_queue.answer_head != head.slot) begin
                    fail($sformatf("dequeue of flow %0d frees %0d, expected %0d",
                                   flow, u_queue.answer_head, head.slot));
                end
                if (slot_owner[head.slot] != flow) begin
                    fail($sformatf("freed slot %0d not owned by flow %0d", head.slot, flow));
                end
                slot_owner[head.slot] = -1;
                model_free++;
                dequeued++;
            end else if (u_queue.answer_dequeue) begin
                fail("dequeue applied without a request");
            end

            // Snapshot of the request in its state-read cycle
            stage[1] = stage[0];
            if (stage[1].valid) begin
                int count;
                count          = model_queue[stage[1].flow].size();
                stage[1].count = count;
                if (stage[1].op == OP_DEQUEUE) begin
                    stage[1].empty = (count <= 1);
                    if (count >= 2) begin
                        stage[1].word = {(count >= 3) ? model_queue[stage[1].flow][2].slot : 11'd0,
                                         model_queue[stage[1].flow][1].body};
                    end
                end else begin
                    stage[1].empty = (count == 0);
                    if (count >= 1) begin
                        stage[1].word = {(count >= 2) ? model_queue[stage[1].flow][1].slot : 11'd0,
                                         model_queue[stage[1].flow][0].body};
                    end
                end
            end

            // Commit into the queue
            if (u_queue.commit_fire) begin
                logic [63:0] data;
                logic [10:0] slot;
                int          flow;
                entry_t      entry;

                data = u_queue.commit_data;
                slot = u_queue.commit_slot;
                flow = int'(data[63:54]);

                if (commit_expect.size() == 0) begin
                    fail("commit without a decision");
                end else begin
                    logic [63:0] oldest;
                    oldest = commit_expect.pop_front();
                    if (oldest != data) begin
                        fail($sformatf("commit of %h, expected %h", data, oldest));
                    end
                end

                if (slot_owner[slot] != -1) begin
                    fail($sformatf("slot %0d given to flow %0d while held by flow %0d",
                                   slot, flow, slot_owner[slot]));
                end
                slot_owner[slot] = flow;

                if (model_queue[flow].size() == 0) begin
                    ne_expect.push_back(flow);
                end
                entry.slot = slot;
                entry.body = {data[53:40], data[38:0]};
                model_queue[flow].push_back(entry);
                committed++;
                if (measure) begin
                    measure_commits++;
                end
            end

            // Events toward the scheduler
            if (ne_valid && ne_ready) begin
                if (ne_expect.size() == 0) begin
                    fail($sformatf("ne for flow %0d not expected", ne_flow));
                end else begin
                    int flow;
                    flow = ne_expect.pop_front();
                    if (flow != int'(ne_flow)) begin
                        fail($sformatf("ne for flow %0d, expected %0d", ne_flow, flow));
                    end
                end
            end

            if (drop_valid && drop_ready) begin
                if (drop_expect.size() == 0) begin
                    fail($sformatf("drop %h not expected", drop_data));
                end else begin
                    logic [63:0] data;
                    data = drop_expect.pop_front();
                    if (data != drop_data) begin
                        fail($sformatf("drop %h, expected %h", drop_data, data));
                    end
                end
                dropped++;
            end

            if (desc_valid && desc_ready) begin
                accepted.push_back(desc_data);
                taken++;
            end

            // Requests taken in this cycle
            stage[0].valid = pk_req || dq_req;
            stage[0].op    = dq_req ? OP_DEQUEUE : OP_PEEK;
            stage[0].flow  = dq_req ? int'(dq_flow) : int'(pk_flow);
            if (dq_req) begin
                inflight[dq_flow]++;
            end

            // Indirect read, compared with every state seen while it waits
            if (qs_ind_req) begin
                indirect_busy  = 1'b1;
                indirect_flow  = int'(qs_ind_index);
                indirect_start = cycle;
                indirect_seen.delete();
            end
            if (indirect_busy) begin
                indirect_seen.push_back(model_view(indirect_flow));
            end
            if (qs_ind_ack) begin
                bit    match;
                view_t got;
                match     = 1'b0;
                got.count = int'(qs_ind_rdata[11:0]);
                got.head  = int'(qs_ind_rdata[22:12]);
                got.tail  = int'(qs_ind_rdata[33:23]);
                foreach (indirect_seen[i]) begin
                    if (indirect_seen[i].count == got.count && indirect_seen[i].head == got.head
                        && indirect_seen[i].tail == got.tail) begin
                        match = 1'b1;
                    end
                end
                if (!indirect_busy) begin
                    fail("indirect ack without request");
                end else if (!match || qs_ind_rdata[63:34] != '0) begin
                    fail($sformatf("indirect flow %0d read count %0d head %0d tail %0d",
                                   indirect_flow, got.count, got.head, got.tail));
                end
                if (cycle - indirect_start > indirect_worst) begin
                    indirect_worst = cycle - indirect_start;
                end
                indirect_busy = 1'b0;
                indirect_reads++;
            end

            // Progress of accepted descriptors
            if (u_queue.check_go || u_queue.commit_fire) begin
                stall_cycles = 0;
            end else if (accepted.size() != 0 || commit_expect.size() != 0) begin
                stall_cycles++;
                if (stall_cycles == 400) begin
                    fail("accepted descriptors make no progress");
                end
            end else begin
                stall_cycles = 0;
            end

            // Limit and reserve writes reach the decision one cycle later
            reserve_seen = int'(cfg_reserve);
            for (int c = 0; c < 4; c++) begin
                limit_seen[c] = int'(cfg_limit[c]);
            end

            // Duty of the state macros
            if (measure) begin
                logic [1:0] service;

                // Peek and indirect reads, which the slot's misses go ahead of
                service = u_queue.peek_state_read;
                if (u_queue.indirect_grant) begin
                    service[u_queue.indirect_pair[1]] = 1'b1;
                end
                if (u_queue.look_miss) begin
                    service[u_queue.look_couple] = 1'b0;
                end

                measure_cycles++;
                for (int j = 0; j < 4; j++) begin
                    if (u_queue.state_ce[j]) begin
                        state_busy[j]++;
                        if (service[j / 2]) begin
                            state_service[j]++;
                        end
                    end
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Descriptor source
    // ----------------------------------------------------------------------

    logic [63:0] send_queue [$];
    logic        desc_ready_seen;
    int          send_gap;
    int          send_chance;
    int          send_wait;
    int          handle;

    function automatic logic [63:0] descriptor(input int flow);
        logic [13:0] length;
        handle++;
        length = 14'($urandom_range(64, 9000));
        return {10'(flow), length, 1'b0, 7'($urandom()), 32'(handle)};
    endfunction

    task automatic send(input int flow);
        send_queue.push_back(descriptor(flow));
    endtask

    // Ready as sampled at the last edge
    always @(posedge clk) begin
        desc_ready_seen <= desc_ready;
    end

    always @(negedge clk) begin
        if (!rst_n) begin
            desc_valid = 1'b0;
            send_wait  = 0;
        end else begin
            if (desc_valid && desc_ready_seen) begin
                desc_valid = 1'b0;
                send_wait  = send_gap;
            end
            if (send_wait > 0) begin
                send_wait--;
            end
            if (!desc_valid && send_wait == 0 && send_queue.size() != 0
                && $urandom_range(0, 99) < send_chance) begin
                desc_valid = 1'b1;
                desc_data  = send_queue.pop_front();
            end
        end
    end


    // ----------------------------------------------------------------------
    // Scheduler
    // ----------------------------------------------------------------------

    localparam int MODE_NONE   = 0;
    localparam int MODE_RANDOM = 1;
    localparam int MODE_HOLD   = 2;
    localparam int MODE_ROUND  = 3;
    localparam int MODE_EMPTY  = 4;

    int mode;
    int request_chance;
    int burst_limit;
    int burst_length;
    int idle_after_burst;
    int idle_wait;
    int last_dequeue;
    int active_flows [$];
    int round_index;
    int phase;
    int hold_flow;
    int hold_period;
    int empty_work [$];
    int empty_current;
    int indirect_period;
    int indirect_timer;
    bit ne_stall;
    bit drop_stall;
    bit drop_hold;
    bit bpk_ready_seen;
    int manual_op [$];
    int manual_flow [$];
    int dequeue_phase;
    bit peek_bursts;
    int peek_timer;
    int peek_next;
    int peek_flows [$];
    bit edge_peeks;
    int edge_every;
    int edge_timer;
    int edge_next;
    int edge_flows [$];

    // Requests of the test thread, one a cycle in order
    task automatic ask(input int op, input int flow);
        manual_op.push_back(op);
        manual_flow.push_back(flow);
    endtask

    function automatic int pick_flow();
        int flow;
        flow = active_flows[$urandom_range(0, active_flows.size() - 1)];
        return flow;
    endfunction

    function automatic int estimate(input int flow);
        return model_queue[flow].size() - inflight[flow];
    endfunction

    task automatic request(input int op, input int flow);
        case (op)
            OP_PEEK: begin
                pk_req  = 1'b1;
                pk_flow = 10'(flow);
            end
            OP_DEQUEUE: begin
                dq_req       = 1'b1;
                dq_flow      = 10'(flow);
                last_dequeue = flow;
            end
            default: begin
                bpk_req  = 1'b1;
                bpk_flow = 10'(flow);
            end
        endcase
    endtask

    always @(negedge clk) begin
        int previous_dequeue;

        previous_dequeue = last_dequeue;
        last_dequeue     = -1;
        pk_req           = 1'b0;
        dq_req           = 1'b0;
        qs_ind_req       = 1'b0;

        // A boundary peek is held until taken
        if (bpk_req && bpk_ready_seen) begin
            bpk_req = 1'b0;
        end

        if (rst_n && init_done) begin
            case (mode)
                MODE_RANDOM: begin
                    if (idle_wait > 0) begin
                        idle_wait--;
                        burst_length = 0;
                    end else if ($urandom_range(0, 99) < request_chance) begin
                        int flow;
                        int op;
                        int roll;
                        flow = pick_flow();
                        roll = $urandom_range(0, 99);
                        if (roll < 55) begin
                            op = OP_DEQUEUE;
                            if (estimate(flow) <= 0 && $urandom_range(0, 9) != 0) begin
                                op = OP_PEEK;
                            end
                        end else if (roll < 85) begin
                            op = OP_PEEK;
                        end else begin
                            op = OP_BOUNDARY;
                        end
                        if (op == OP_DEQUEUE && flow == previous_dequeue) begin
                            op = OP_PEEK;
                        end
                        if (op != OP_BOUNDARY || !bpk_req) begin
                            request(op, flow);
                        end
                        burst_length++;
                        if (burst_length >= burst_limit) begin
                            idle_wait = idle_after_burst;
                        end
                    end else begin
                        burst_length = 0;
                    end
                end

                MODE_HOLD: begin
                    if (phase == 0 && estimate(hold_flow) > 0) begin
                        request(OP_DEQUEUE, hold_flow);
                    end
                    phase = (phase + 1) % hold_period;
                end

                MODE_ROUND: begin
                    if (phase == 0) begin
                        request(OP_PEEK, active_flows[round_index]);
                    end else if (phase == dequeue_phase) begin
                        request(OP_DEQUEUE, active_flows[round_index]);
                        round_index = (round_index + 1) % active_flows.size();
                    end
                    phase = (phase + 1) % 4;
                end

                MODE_EMPTY: begin
                    if (phase == 0 && empty_work.size() != 0) begin
                        empty_current = empty_work.pop_front();
                        request(OP_PEEK, empty_current);
                        phase = 1;
                    end else if (phase == 2) begin
                        request(OP_DEQUEUE, empty_current);
                        phase = 3;
                    end else if (phase != 0) begin
                        phase = (phase + 1) % 4;
                    end
                end

                default: begin
                    if (manual_op.size() != 0) begin
                        int op;
                        int flow;
                        op   = manual_op.pop_front();
                        flow = manual_flow.pop_front();
                        if (op != OP_BOUNDARY || !bpk_req) begin
                            request(op, flow);
                        end
                    end
                end
            endcase

            // Boundary peeks beside the request slot, ten cycles of each
            // tick as the boundary engine asks them, in ONU order
            if (peek_bursts) begin
                peek_timer = (peek_timer + 1) % 16;
                if (peek_timer < 10 && !bpk_req) begin
                    bpk_req   = 1'b1;
                    bpk_flow  = 10'(peek_flows[peek_next]);
                    peek_next = (peek_next + 1) % peek_flows.size();
                end
            end

            // Peeks of a window edge, eight in tick phases 2 to 9 of every
            // edge_every-th tick, as the boundary engine asks them
            if (edge_peeks) begin
                int tick_phase;
                edge_timer = edge_timer + 1;
                tick_phase = edge_timer % 16;
                if ((edge_timer / 16) % edge_every == 0 && tick_phase >= 2 && tick_phase <= 9
                    && !bpk_req) begin
                    bpk_req   = 1'b1;
                    bpk_flow  = 10'(edge_flows[edge_next]);
                    edge_next = (edge_next + 1) % edge_flows.size();
                end
            end

            // Indirect reads at a fixed period
            if (indirect_period != 0 && !indirect_busy) begin
                indirect_timer++;
                if (indirect_timer >= indirect_period) begin
                    indirect_timer = 0;
                    qs_ind_req     = 1'b1;
                    qs_ind_index   = 10'((mode == MODE_HOLD) ? hold_flow : pick_flow());
                end
            end

            // Back-pressure on the event and drop outputs
            ne_ready   = ne_stall ? ($urandom_range(0, 3) == 0) : 1'b1;
            drop_ready = drop_hold ? 1'b0
                                   : (drop_stall ? ($urandom_range(0, 3) == 0) : 1'b1);
        end
    end

    always @(posedge clk) begin
        bpk_ready_seen <= bpk_ready;
        if (rst_n && mode == MODE_EMPTY && ne_valid && ne_ready) begin
            empty_work.push_back(int'(ne_flow));
        end
    end

    // ----------------------------------------------------------------------
    // Test steps
    // ----------------------------------------------------------------------

    // The test thread acts just after each rising edge and the drivers at
    // the falling edge, so their order within a cycle is fixed.
    task automatic wait_cycles(input int count);
        repeat (count) begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic reset_unit(input int length);
        wait_cycles(1);
        rst_n = 1'b0;
        wait_cycles(length);
        model_reset();
        rst_n = 1'b1;
        while (!init_done) begin
            wait_cycles(1);
        end
    endtask

    task automatic quiet(input int limit);
        int waited;
        waited = 0;
        while ((send_queue.size() != 0 || desc_valid || accepted.size() != 0
                || commit_expect.size() != 0 || drop_expect.size() != 0
                || manual_op.size() != 0 || bpk_req || peek_count != 0
                || stage[0].valid || stage[1].valid)
               && waited < limit) begin
            wait_cycles(1);
            waited++;
        end
        wait_cycles(8);
        if (waited >= limit) begin
            fail($sformatf("unit did not go quiet: %0d to send, %0d accepted, %0d to commit, %0d peeks",
                           send_queue.size(), accepted.size(), commit_expect.size(), peek_count));
        end
    endtask

    // Dequeue every flow to empty, two cycles between requests
    task automatic drain();
        int saved;
        saved = mode;
        mode  = MODE_NONE;
        quiet(20000);
        for (int f = 0; f < FLOWS; f++) begin
            while (estimate(f) > 0) begin
                ask(OP_DEQUEUE, f);
                wait_cycles(3);
            end
        end
        quiet(2000);
        mode = saved;
    endtask

    task automatic check_empty();
        if (free_count != 12'(SLOTS) || model_free != SLOTS) begin
            fail($sformatf("free_count %0d after drain", free_count));
        end
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_owner[s] != -1) begin
                fail($sformatf("slot %0d still held by flow %0d", s, slot_owner[s]));
                break;
            end
        end
        for (int f = 0; f < FLOWS; f++) begin
            if (model_queue[f].size() != 0) begin
                fail($sformatf("flow %0d not empty", f));
                break;
            end
        end
    endtask

    task automatic start_measure();
        measure         = 1'b1;
        measure_cycles  = 0;
        measure_commits = 0;
        for (int j = 0; j < 4; j++) begin
            state_busy[j]    = 0;
            state_service[j] = 0;
        end
    endtask

    // The bound is in tenths of a percent of the measured cycles, and holds
    // for the traffic, that is every access but the peek and indirect reads
    task automatic report_measure(input string name, input int bound = 750);
        int busiest;
        int traffic [4];
        int service;
        measure = 1'b0;
        if (measure_commits < measure_cycles / 4 - 4) begin
            fail($sformatf("%0d descriptors in %0d cycles, below the full rate",
                           measure_commits, measure_cycles));
        end
        service = 0;
        for (int j = 0; j < 4; j++) begin
            traffic[j] = state_busy[j] - state_service[j];
            service    = service + state_service[j];
        end
        busiest = 0;
        for (int j = 1; j < 4; j++) begin
            if (traffic[j] > traffic[busiest]) begin
                busiest = j;
            end
        end
        $display("DUTY %s busiest u_qstate_ram%0d %5.1f %%  (%5.1f %5.1f %5.1f %5.1f)  %0d descriptors in %0d cycles",
                 name, busiest,
                 100.0 * traffic[busiest] / measure_cycles,
                 100.0 * traffic[0] / measure_cycles,
                 100.0 * traffic[1] / measure_cycles,
                 100.0 * traffic[2] / measure_cycles,
                 100.0 * traffic[3] / measure_cycles,
                 measure_commits, measure_cycles);
        if (service != 0) begin
            $display("DUTY %s with peek and indirect reads u_qstate_ram%0d %5.1f %%", name, busiest,
                     100.0 * state_busy[busiest] / measure_cycles);
        end
        if (1000 * traffic[busiest] > bound * measure_cycles) begin
            fail($sformatf("%s: a state macro is busy in more than %0d.%0d %% of the cycles",
                           name, bound / 10, bound % 10));
        end
    endtask

    // Full rate of one descriptor every four cycles
    task automatic paced_round(input int cycles, input int first = 0);
        int index;
        index = first;
        for (int i = 0; i < cycles / 4; i++) begin
            send(active_flows[index]);
            index = (index + 1) % active_flows.size();
            wait_cycles(4);
        end
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    // Rounds alternate between many flows with short queues and a few
    // flows with long ones, under light and heavy request loads.
    task automatic test_random();
        indirect_period = 37;
        ne_stall        = 1'b1;
        drop_stall      = 1'b1;

        for (int round = 0; round < 8; round++) begin
            active_flows.delete();
            for (int i = 0; i < ((round % 2) ? 12 : 160); i++) begin
                active_flows.push_back($urandom_range(0, FLOWS - 1));
            end
            active_flows.push_back(4 * (round % 4));
            send_chance    = (round % 4 < 2) ? 90 : 50;
            request_chance = (round % 3 == 0) ? 70 : 45;
            burst_limit    = (round % 3 == 0) ? 3 : 2;
            mode           = MODE_RANDOM;
            cfg_limit[1]   = (round == 5) ? 12'd6 : 12'h800;
            cfg_reserve    = (round == 6) ? 12'd1900 : 12'd0;
            for (int i = 0; i < 5000; i++) begin
                if (send_queue.size() < 8 && queued_total() < 1900) begin
                    send(pick_flow());
                end
                wait_cycles(1);
            end
        end

        mode            = MODE_NONE;
        indirect_period = 0;
        drain();
        check_empty();
    endtask

    task automatic test_single_flow();
        hold_flow   = 5;
        hold_period = 4;
        active_flows.push_back(hold_flow);
        indirect_period = 20;
        send_chance     = 100;

        // A short backlog, then one descriptor in and one out every four cycles
        for (int i = 0; i < 6; i++) begin
            send(hold_flow);
        end
        quiet(500);
        mode  = MODE_HOLD;
        phase = 0;
        paced_round(400);
        start_measure();
        paced_round(8000);
        report_measure("single_flow");
        if (indirect_reads < 300 || indirect_worst > 16) begin
            fail($sformatf("%0d indirect reads, worst %0d cycles", indirect_reads, indirect_worst));
        end
        $display("INDIRECT %0d reads, worst %0d cycles", indirect_reads, indirect_worst);
        mode            = MODE_NONE;
        indirect_period = 0;
        drain();
        check_empty();
    endtask

    // A flow granted in a row: one dequeue every three cycles, each answered
    // two cycles after its request, and one arrival for each
    task automatic test_in_a_row();
        int first_dequeue;
        hold_flow   = 6;
        hold_period = 3;
        active_flows.push_back(hold_flow);
        send_chance = 100;
        for (int i = 0; i < 6; i++) begin
            send(hold_flow);
        end
        quiet(500);
        mode  = MODE_HOLD;
        phase = 0;
        for (int i = 0; i < 100; i++) begin
            send(hold_flow);
            wait_cycles(3);
        end
        start_measure();
        first_dequeue = dequeued;
        for (int i = 0; i < 2000; i++) begin
            send(hold_flow);
            wait_cycles(3);
        end
        report_measure("in_a_row");
        if (dequeued - first_dequeue < 2000 - 4) begin
            fail($sformatf("%0d dequeues in 6000 cycles, below one in three cycles",
                           dequeued - first_dequeue));
        end
        $display("RATE in_a_row %0d dequeues in 6000 cycles", dequeued - first_dequeue);
        mode = MODE_NONE;
        drain();
        check_empty();
    endtask

    task automatic run_round(input string name);
        send_chance = 100;
        foreach (active_flows[i]) begin
            send(active_flows[i]);
            send(active_flows[i]);
        end
        quiet(5000);
        // Arrivals run half a round ahead of service, so that the enqueue
        // and the dequeue of one flow never share a cache visit.
        mode        = MODE_ROUND;
        phase       = 0;
        round_index = 0;
        paced_round(2000, active_flows.size() / 2);
        start_measure();
        paced_round(8000, active_flows.size() / 2);
        report_measure(name);
        mode = MODE_NONE;
        drain();
        check_empty();
    endtask

    task automatic test_class1();
        for (int onu = 0; onu < 256; onu++) begin
            active_flows.push_back(onu * 4 + 1);
        end
        run_round("class1");
    endtask

    // The flows of one macro couple, the worst set for the state macros
    task automatic test_couple();
        for (int onu = 0; onu < 256; onu += 2) begin
            active_flows.push_back(onu * 4 + 1);
        end
        run_round("couple");
    endtask

    // Worst case for the dequeue-half macro: each flow of the set grows
    // from empty to the run length with a cache visit per arrival, while
    // the other half of the set is served back to empty. Measured from the
    // third pass.
    task automatic grow_and_serve(input int flows [$], input int run);
        int group [2][$];
        foreach (flows[i]) begin
            group[i % 2].push_back(flows[i]);
            active_flows.push_back(flows[i]);
        end
        send_chance = 100;
        for (int i = 0; i < group[1].size(); i++) begin
            for (int k = 0; k < run; k++) begin
                send(group[1][i]);
            end
        end
        quiet(5000);

        for (int pass = 0; pass < 8; pass++) begin
            int grow;
            grow = pass % 2;
            if (pass == 2) begin
                start_measure();
            end
            for (int k = 0; k < run; k++) begin
                for (int i = 0; i < group[grow].size(); i++) begin
                    send(group[grow][i]);
                    ask(OP_PEEK, group[1 - grow][i]);
                    wait_cycles(2);
                    ask(OP_DEQUEUE, group[1 - grow][i]);
                    wait_cycles(2);
                end
            end
        end
    endtask

    // Class-1 flows of one couple, whose dequeue halves share u_qstate_ram0
    task automatic test_growth(input string name, input int run);
        int flows [$];
        for (int onu = 0; onu < 256; onu += 2) begin
            flows.push_back(onu * 4 + 1);
        end
        grow_and_serve(flows, run);
        report_measure(name);
        drain();
        check_empty();
    endtask

    // Each state macro in turn carries the pattern that keeps it busiest,
    // first one arrival and its departure for each flow, then growth by two,
    // beside indirect reads of its couple as often as APB can ask them and
    // the eight peeks of a window edge in every sixteenth tick. The peeked
    // fronthaul flows share the couple and hold two descriptors each, so
    // every peek also reads a head.
    task automatic test_bank_load();
        for (int bank = 0; bank < 4; bank++) begin
            for (int run = 1; run <= 2; run++) begin
                int    flows [$];
                int    first_taken;
                int    first_refused;
                int    first_reads;
                int    refused;
                int    couple;
                int    member_class;
                string name;

                couple       = bank / 2;
                member_class = (bank % 2) ? 2 : 1;
                name         = $sformatf("bank_load ram%0d run %0d", bank, run);
                active_flows.delete();
                edge_flows.delete();
                for (int onu = couple; onu < 256; onu += 2) begin
                    flows.push_back(onu * 4 + member_class);
                    edge_flows.push_back(onu * 4);
                end
                send_chance = 100;
                foreach (edge_flows[i]) begin
                    send(edge_flows[i]);
                    send(edge_flows[i]);
                end
                quiet(5000);

                // An indirect read is asked by an APB write of 72 cycles or more
                first_taken     = peeks_taken;
                first_refused   = peeks_bounced;
                first_reads     = indirect_reads;
                indirect_worst  = 0;
                indirect_timer  = 0;
                indirect_period = 72;
                edge_every      = 16;
                edge_timer      = 0;
                edge_next       = 0;
                edge_peeks      = 1'b1;
                grow_and_serve(flows, run);
                report_measure(name);
                edge_peeks      = 1'b0;
                indirect_period = 0;
                quiet(2000);

                refused = peeks_bounced - first_refused;
                $display("INDIRECT %s: %0d reads, worst %0d cycles", name,
                         indirect_reads - first_reads, indirect_worst);
                $display("PEEKS %s: %0d edge peeks, %0d refused", name,
                         peeks_taken - first_taken, refused);
                if (indirect_worst > 16) begin
                    fail($sformatf("%s: an indirect read waited %0d cycles", name, indirect_worst));
                end
                if (refused != 0) begin
                    fail($sformatf("%s: %0d edge peeks refused", name, refused));
                end
                drain();
                check_empty();
            end
        end
    endtask

    // Boundary peeks in bursts of ten cycles a tick beside a request slot
    // in use every second cycle, then in pairs of cycles as the grant stage
    // uses it. A peek is refused only when the slot reads its couple in both
    // of its state cycles or its bank in both of its head cycles.
    task automatic test_peek_rate();
        int refused;
        for (int onu = 0; onu < 256; onu++) begin
            active_flows.push_back(onu * 4 + 1 + (onu % 3));
            peek_flows.push_back(onu * 4);
        end
        send_chance = 100;
        for (int onu = 0; onu < 256; onu += 3) begin
            send(onu * 4);
            send(onu * 4);
        end
        foreach (active_flows[i]) begin
            send(active_flows[i]);
            send(active_flows[i]);
        end
        quiet(5000);

        mode          = MODE_ROUND;
        phase         = 0;
        round_index   = 0;
        dequeue_phase = 2;
        peek_bursts   = 1'b1;
        paced_round(8000, active_flows.size() / 2);
        peek_bursts = 1'b0;
        mode        = MODE_NONE;
        quiet(2000);
        refused = peeks_bounced;
        if (peeks_taken < 4900 || 200 * refused > peeks_taken) begin
            fail($sformatf("%0d boundary peeks, %0d refused, with the slot used every second cycle",
                           peeks_taken, refused));
        end

        mode          = MODE_ROUND;
        phase         = 0;
        dequeue_phase = 1;
        peek_bursts   = 1'b1;
        paced_round(8000, active_flows.size() / 2);
        peek_bursts = 1'b0;
        mode        = MODE_NONE;
        quiet(2000);
        $display("PEEKS peek_rate: %0d refused with the slot every second cycle, %0d with requests in pairs",
                 refused, peeks_bounced - refused);
        drain();
        check_empty();
    endtask

    task automatic test_empty_flows();
        for (int onu = 0; onu < 256; onu++) begin
            active_flows.push_back(onu * 4 + (onu % 4));
        end
        send_chance = 100;
        mode        = MODE_EMPTY;
        phase       = 0;
        paced_round(2000);
        start_measure();
        paced_round(8000);
        report_measure("empty_flows");
        mode = MODE_NONE;
        drain();
        check_empty();
    endtask

    // Descriptors offered in every cycle. The cycles between the first and
    // the last one taken are given in hundredths per descriptor.
    task automatic offer_burst(input string name, input int flows [$], input int count,
                               input int bound);
        int first;
        int start;
        int spacing;
        send_chance = 100;
        send_gap    = 0;
        start       = taken;
        for (int i = 0; i < count; i++) begin
            send(flows[i % flows.size()]);
        end
        while (taken == start) begin
            wait_cycles(1);
        end
        first = cycle;
        while (taken - start < count) begin
            wait_cycles(1);
        end
        spacing = 100 * (cycle - first) / (count - 1);
        $display("RATE %s %0d.%02d cycles per descriptor over %0d", name,
                 spacing / 100, spacing % 100, count);
        if (spacing > bound) begin
            fail($sformatf("%s takes a descriptor every %0d.%02d cycles, bound %0d.%02d",
                           name, spacing / 100, spacing % 100, bound / 100, bound % 100));
        end
    endtask

    // Intake rate with every pair missing the cache, first with an idle
    // slot and then beside a slot used every second cycle, and for one
    // flow whose descriptors follow each other through the check.
    task automatic test_intake_rate();
        int fresh [$];
        int busy [$];
        int single [$];

        for (int onu = 0; onu < 256; onu++) begin
            fresh.push_back(onu * 4 + 2);
            busy.push_back(onu * 4 + 1);
        end
        single.push_back(7);

        offer_burst("idle_slot", fresh, 256, 210);
        quiet(2000);
        drain();

        active_flows = busy;
        send_chance  = 100;
        foreach (busy[i]) begin
            send(busy[i]);
            send(busy[i]);
        end
        quiet(5000);
        mode          = MODE_ROUND;
        phase         = 0;
        round_index   = 0;
        dequeue_phase = 2;
        offer_burst("busy_slot", fresh, 256, 405);
        mode = MODE_NONE;
        quiet(2000);
        drain();

        offer_burst("one_flow", single, 64, 300);
        quiet(2000);
        drain();
        check_empty();
    endtask

    task automatic test_limits();
        int earlier;
        send_chance = 100;

        // Limit of class 1
        cfg_limit[1] = 12'd3;
        for (int i = 0; i < 5; i++) begin
            send(9);
        end
        quiet(500);
        if (dropped != 2 || model_queue[9].size() != 3) begin
            fail($sformatf("limit 3: %0d dropped, %0d queued", dropped, model_queue[9].size()));
        end

        // Limit of zero drops every descriptor of its class
        cfg_limit[2] = 12'd0;
        send(10);
        send(14);
        quiet(500);
        if (dropped != 4) begin
            fail($sformatf("limit 0: %0d dropped", dropped));
        end
        cfg_limit[1] = 12'h800;
        cfg_limit[2] = 12'h800;

        // Reserve for fronthaul
        cfg_reserve = 12'd100;
        earlier      = dropped;
        for (int i = 0; i < SLOTS; i++) begin
            send(1 + 4 * (i % 200));
        end
        quiet(40000);
        if (model_free != 100 || dropped - earlier != SLOTS - (SLOTS - 3 - 100)) begin
            fail($sformatf("reserve: free %0d, %0d dropped", model_free, dropped - earlier));
        end

        // Fronthaul takes the reserved share, then is dropped too
        earlier = dropped;
        for (int i = 0; i < 110; i++) begin
            send(4 * (i % 50));
        end
        quiet(5000);
        if (model_free != 0 || dropped - earlier != 10) begin
            fail($sformatf("fronthaul: free %0d, %0d dropped", model_free, dropped - earlier));
        end
        earlier = dropped;

        // A stalled drop output holds the descriptor port
        // Three descriptors fill the pipeline behind the stalled drop
        drop_hold  = 1'b1;
        drop_stall = 1'b0;
        for (int i = 0; i < 4; i++) begin
            send(3 + 4 * i);
        end
        wait_cycles(40);
        if (desc_ready || !drop_valid || !desc_valid) begin
            fail("descriptor port open while the drop output is stalled");
        end
        drop_hold = 1'b0;
        quiet(2000);

        if (dropped - earlier != 4) begin
            fail($sformatf("stalled drops: %0d dropped", dropped - earlier));
        end
        drain();
        cfg_reserve = 12'd0;
        check_empty();
    endtask

    // Every eighth descriptor goes to one flow, which then holds bank 0
    task automatic test_full_pool();
        bit bank0_used;
        send_chance = 100;
        for (int i = 0; i < SLOTS; i++) begin
            send((i % 8 == 0) ? 0 : (1 + 4 * (i % 97)));
        end
        quiet(40000);
        if (model_free != 0 || free_count != 12'd0 || dropped != 0) begin
            fail($sformatf("full pool: free %0d, %0d dropped", model_free, dropped));
        end
        for (int i = 0; i < model_queue[0].size(); i++) begin
            if (model_queue[0][i].slot[10:8] != 3'd0) begin
                fail("flow 0 holds a slot outside bank 0");
                break;
            end
        end

        // No slot at all drops fronthaul and residential alike
        send(4);
        send(5);
        quiet(500);
        if (dropped != 2) begin
            fail($sformatf("%0d dropped with the pool full", dropped));
        end

        // Others drain and refill while bank 0 stays held
        for (int f = 1; f < FLOWS; f++) begin
            while (estimate(f) > 0) begin
                ask(OP_DEQUEUE, f);
                wait_cycles(3);
            end
        end
        quiet(2000);
        bank0_used = 1'b0;
        for (int i = 0; i < SLOTS - 256; i++) begin
            send(2 + 4 * (i % 50));
        end
        fork
            begin
                quiet(40000);
            end
            begin
                while (send_queue.size() != 0 || accepted.size() != 0
                       || commit_expect.size() != 0) begin
                    @(posedge clk);
                    if (u_queue.commit_fire && u_queue.commit_slot[10:8] == 3'd0) begin
                        bank0_used = 1'b1;
                    end
                end
            end
        join
        if (bank0_used || dropped != 2 || model_free != 0) begin
            fail($sformatf("bank 0 held: used %0d, %0d dropped, free %0d",
                           bank0_used, dropped, model_free));
        end

        drain();
        check_empty();
    endtask

    // Enqueue and dequeue of one flow at every offset between the two
    task automatic test_same_cycle();
        send_chance = 100;
        for (int depth = 1; depth <= 3; depth++) begin
            for (int offset = -6; offset <= 8; offset++) begin
                int flow;
                flow = 40 + depth;
                for (int i = 0; i < depth; i++) begin
                    send(flow);
                end
                quiet(500);

                // Descriptor and request at the given offset in cycles
                fork
                    begin
                        if (offset < 0) begin
                            wait_cycles(-offset);
                        end
                        send(flow);
                    end
                    begin
                        if (offset > 0) begin
                            wait_cycles(offset);
                        end

                        // Peek right after the dequeue and again a cycle later
                        ask(OP_DEQUEUE, flow);
                        ask(OP_PEEK, flow);
                        ask(OP_PEEK, flow);
                    end
                join
                quiet(500);
                drain();
            end
        end

        // Peeks and dequeues around the link of a new tail
        for (int offset = 0; offset <= 8; offset++) begin
            send(60);
            send(60);
            quiet(500);
            fork
                begin
                    send(60);
                    send(60);
                end
                begin
                    wait_cycles(offset);
                    for (int i = 0; i < 6; i++) begin
                        ask((i % 2) ? OP_PEEK : OP_DEQUEUE, 60);
                    end
                end
            join
            quiet(500);
            drain();
        end
        check_empty();
    endtask

    // Reset in mid-traffic, then a descriptor in the first ready cycle
    task automatic test_reset();
        int earlier;
        for (int i = 0; i < 64; i++) begin
            active_flows.push_back($urandom_range(0, FLOWS - 1));
        end
        send_chance    = 80;
        request_chance = 45;
        burst_limit    = 2;
        mode           = MODE_RANDOM;
        for (int i = 0; i < 3000; i++) begin
            if (send_queue.size() < 8) begin
                send(pick_flow());
            end
            wait_cycles(1);
        end

        send_queue.delete();
        mode = MODE_NONE;
        reset_unit(64);

        // First cycle with init_done high
        if (!desc_ready) begin
            fail("desc_ready low in the first cycle after init_done");
        end
        earlier     = taken;
        desc_valid = 1'b1;
        desc_data  = descriptor(77);
        wait_cycles(1);
        if (taken != earlier + 1) begin
            fail("descriptor not taken in the first cycle after init_done");
        end
        quiet(500);
        mode = MODE_RANDOM;
        if (model_queue[77].size() != 1) begin
            fail("first descriptor after reset not queued");
        end

        for (int i = 0; i < 3000; i++) begin
            if (send_queue.size() < 8) begin
                send(pick_flow());
            end
            wait_cycles(1);
        end
        mode = MODE_NONE;
        drain();
        check_empty();
    endtask

    // ----------------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------------

    initial begin
        string name;
        void'($urandom(SEED));

        for (int c = 0; c < 4; c++) begin
            cfg_limit[c] = 12'h800;
        end
        mode             = MODE_NONE;
        send_gap         = 0;
        send_chance      = 100;
        request_chance   = 0;
        burst_limit      = 2;
        idle_after_burst = 1;
        dequeue_phase    = 2;
        peek_bursts      = 1'b0;
        peek_timer       = 0;
        peek_next        = 0;
        edge_peeks       = 1'b0;
        edge_every       = 16;
        peeks_taken      = 0;
        peeks_bounced    = 0;
        last_dequeue     = -1;
        indirect_period  = 0;
        drop_hold        = 1'b0;
        errors           = 0;
        model_reset();

        if (!$value$plusargs("test=%s", name)) begin
            name = "random";
        end

        wait_cycles(70);
        rst_n = 1'b1;
        while (!init_done) begin
            wait_cycles(1);
        end

        // The initialization pass takes its 256 cycles
        if (cycle < 70 + 256 || cycle > 70 + 258) begin
            fail($sformatf("init_done after %0d cycles", cycle - 70));
        end

        case (name)
            "random":      test_random();
            "single_flow": test_single_flow();
            "in_a_row":    test_in_a_row();
            "class1":      test_class1();
            "couple":      test_couple();
            "empty_flows": test_empty_flows();
            "growth":      test_growth("growth", 3);
            "growth_two":  test_growth("growth_two", 2);
            "bank_load":   test_bank_load();
            "peek_rate":   test_peek_rate();
            "limits":      test_limits();
            "full_pool":   test_full_pool();
            "same_cycle":  test_same_cycle();
            "reset":       test_reset();
            "intake_rate": test_intake_rate();
            default:       fail({"unknown test ", name});
        endcase

        $display("COUNT %s: %0d taken, %0d committed, %0d dropped, %0d dequeued, %0d responses, %0d indirect",
                 name, taken, committed, dropped, dequeued, responses, indirect_reads);
        $display("PEEKS %s: %0d boundary peeks, %0d refused", name, peeks_taken, peeks_bounced);
        if (errors == 0) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s with %0d errors", name, errors);
        end
        $finish;
    end

endmodule
