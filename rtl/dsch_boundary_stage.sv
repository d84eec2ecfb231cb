// ==========================================================================
// dsch_boundary_stage.sv    Opening windows, head peeks and late inserts
// ==========================================================================

module dsch_boundary_stage (
    input  logic        clk,
    input  logic        rst_n,

    // Tick schedule
    input  logic        prep,
    input  logic        admit_open,
    input  logic        peek_open,
    input  logic        recheck_open,
    input  logic        late_open,
    input  logic        apply,
    input  logic        flush,
    input  logic [14:0] edge_low,

    // Windows from the fetch
    input  logic        put0_valid,
    input  logic        put0_table,
    input  logic [7:0]  put0_onu,
    input  logic [14:0] put0_end,
    input  logic        put1_valid,
    input  logic        put1_table,
    input  logic [7:0]  put1_onu,
    input  logic [14:0] put1_end,
    output logic [3:0]  stage_count,
    output logic [1:0]  consume,

    // Open-window list
    input  logic [5:0]  live,
    input  logic        scan_done,
    output logic        insert_valid,
    output logic [7:0]  insert_onu,
    output logic [14:0] insert_end,
    input  logic        insert_nested,
    output logic        ev_rej_open,

    // Queue peeks
    output logic        bpk_req,
    output logic [9:0]  bpk_flow,
    input  logic        bpk_ready,
    input  logic        bpk_rsp_valid,
    input  logic        bpk_rsp_empty,
    input  logic [63:0] bpk_rsp_word,
    input  logic        bpk_rsp_dq,

    // Queues that became non-empty
    input  logic        ne_valid,
    input  logic [9:0]  ne_flow,

    // Scheduled bits and opening buffer
    output logic        sched_claim,
    output logic [9:0]  sched_claim_flow,
    input  logic        sched_claim_ok,
    input  logic        ob_full,
    output logic        ob_put,
    output logic        ob_refused,
    output logic        ob_renew,
    output logic [7:0]  ob_put_onu,
    output logic [14:0] ob_put_end,
    output logic [63:0] ob_put_word,

    // Boundary inserts
    output logic        bd_valid,
    output logic [9:0]  bd_flow,
    output logic [12:0] bd_key,
    output logic        bd_rekey,
    input  logic        bd_ready
);

    // Admission of a staged window
    localparam logic [1:0] WAITING = 2'd0;
    localparam logic [1:0] OPENS   = 2'd1;
    localparam logic [1:0] DROPPED = 2'd2;

    // Head peek of a staged window
    localparam logic [2:0] UNASKED = 3'd0;
    localparam logic [2:0] ASKED   = 3'd1;
    localparam logic [2:0] EMPTY   = 3'd2;
    localparam logic [2:0] CLAIMED = 3'd3;
    localparam logic [2:0] SKIPPED = 3'd4;
    localparam logic [2:0] HELD    = 3'd5;
    localparam logic [2:0] RECHECK = 3'd6;
    localparam logic [2:0] REASKED = 3'd7;

    // Late entry states
    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] PEEK    = 2'd1;
    localparam logic [1:0] PEEKING = 2'd2;
    localparam logic [1:0] INSERT  = 2'd3;

    // ----------------------------------------------------------------------
    // Staging buffer
    // ----------------------------------------------------------------------

    logic [7:0]  stage_onu   [8];
    logic [14:0] stage_end   [8];
    logic        stage_table [8];
    logic [1:0]  stage_admit [8];
    logic [2:0]  stage_peek  [8];
    logic [7:0]  stage_nested;
    logic [7:0]  stage_arrived;
    logic [3:0]  admit_index;
    logic [2:0]  insert_index;

    // Late entries in two banks filled at alternate edges, so that late
    // work has two ticks to finish
    logic [7:0]  late_onu   [16];
    logic [14:0] late_end   [16];
    logic [1:0]  late_state [16];
    logic [15:0] late_nested;
    logic [15:0] late_wait;
    logic        late_bank;

    // ----------------------------------------------------------------------
    // Arrivals at empty fronthaul queues
    // ----------------------------------------------------------------------

    // A queue found empty is peeked again only after an arrival at it. The
    // event is registered ahead of its compares, which can only add a peek.
    logic        arrival_valid;
    logic [7:0]  arrival_onu;
    logic [1:0]  after_edge;
    logic [7:0]  stage_arrival;
    logic [15:0] late_arrival;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
            arrival_onu   <= '0;
            after_edge    <= '0;
        end else begin
            arrival_valid <= ne_valid & (ne_flow[1:0] == 2'b00);
            arrival_onu   <= ne_flow[9:2];
            after_edge    <= {after_edge[0], apply};
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_stage_arrival
        assign stage_arrival[i] = arrival_valid & (arrival_onu == stage_onu[i]);
    end

    // An event shown up to cycle 1 after the edge can have found the ONU
    // closed, so it still wakes an entry of the bank filled at that edge
    for (genvar j = 0; j < 16; j++) begin : g_late_arrival
        assign late_arrival[j] = arrival_valid & (after_edge != 2'b00) & (late_bank != j[3]) &
                                 (arrival_onu == late_onu[j]);
    end

    // ----------------------------------------------------------------------
    // Admission into the list, one window a cycle
    // ----------------------------------------------------------------------

    logic [7:0]  admit_onu;
    logic [14:0] admit_end;
    logic        admit_table;
    logic        admit_waiting;
    logic [7:0]  stage_expired;
    logic        expired;
    logic        has_room;
    logic        admit;
    logic        reject;

    // Window already over: only one that opens late can be
    for (genvar i = 0; i < 8; i++) begin : g_expired
        logic [14:0] lead;

        assign lead             = stage_end[i] - edge_low;
        assign stage_expired[i] = lead[14] | (lead == 15'd0);
    end

    assign admit_onu   = stage_onu[admit_index[2:0]];
    assign admit_end   = stage_end[admit_index[2:0]];
    assign admit_table = stage_table[admit_index[2:0]];

    assign admit_waiting = admit_open & (admit_index < stage_count);
    assign expired       = stage_expired[admit_index[2:0]];

    // The insert of the last cycle is not yet in the list count
    assign has_room = (live < 6'd31) | ((live == 6'd31) & ~insert_valid);

    assign admit  = admit_waiting & ~expired & has_room;
    assign reject = admit_waiting & (expired | (~has_room & scan_done));

    // The table pointer moves a cycle later, still before the edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            insert_valid <= 1'b0;
            insert_onu   <= '0;
            insert_end   <= '0;
            insert_index <= '0;
            ev_rej_open  <= 1'b0;
            consume      <= '0;
        end else begin
            insert_valid <= admit & ~flush;
            insert_onu   <= admit_onu;
            insert_end   <= admit_end;
            insert_index <= admit_index[2:0];
            ev_rej_open  <= reject & ~flush;
            consume[0]   <= (admit | reject) & ~admit_table & ~flush;
            consume[1]   <= (admit | reject) & admit_table & ~flush;
        end
    end

    // ----------------------------------------------------------------------
    // Peek requests: staged windows in order, then late entries
    // ----------------------------------------------------------------------

    // A window is peeked as soon as it is staged, before its admission is
    // known, so that eight windows of one edge are answered in time. The
    // first port of the fetch goes straight to the request register. A
    // window found empty is asked once more late in the tick, when no other
    // waits, so that a descriptor still in the intake at the first peek is
    // found.

    logic [7:0]  stage_unasked;
    logic [7:0]  stage_recheck;
    logic [7:0]  stage_wants;
    logic [7:0]  stage_pick;
    logic        stage_any;
    logic [15:0] late_peek;
    logic [15:0] late_pick;
    logic        late_any;

    for (genvar i = 0; i < 8; i++) begin : g_candidates
        assign stage_unasked[i] = (i < stage_count) & (stage_peek[i] == UNASKED) &
                                  (stage_admit[i] != DROPPED);
        assign stage_recheck[i] = (stage_peek[i] == RECHECK) & (stage_admit[i] != DROPPED) &
                                  stage_arrived[i];
    end

    assign stage_wants = (stage_unasked != 8'd0) ? stage_unasked
                                                 : (recheck_open ? stage_recheck : 8'd0);

    for (genvar j = 0; j < 16; j++) begin : g_late_candidates
        assign late_peek[j] = (late_state[j] == PEEK) & ~late_wait[j];
    end

    // The bank that the next edge replaces goes first
    logic [15:0] late_older;
    logic [15:0] late_wants;

    assign late_older = late_bank ? {late_peek[15:8], 8'd0} : {8'd0, late_peek[7:0]};
    assign late_wants = (late_older != 16'd0) ? late_older : late_peek;

    dsch_boundary_pick #(.WIDTH(8)) u_stage_pick (
        .request (stage_wants),
        .grant   (stage_pick),
        .any     (stage_any)
    );

    dsch_boundary_pick #(.WIDTH(16)) u_late_pick (
        .request (late_wants),
        .grant   (late_pick),
        .any     (late_any)
    );

    logic [2:0] stage_pick_index;
    logic [3:0] late_pick_index;
    logic       load_request;
    logic       load_late;
    logic       load_stage;
    logic       load_put;
    logic       request_live;
    logic       request_late;
    logic [3:0] request_index;
    logic       taken;

    always_comb begin
        stage_pick_index = '0;
        late_pick_index  = '0;
        for (int i = 0; i < 8; i++) begin
            stage_pick_index = stage_pick_index | ({3{stage_pick[i]}} & 3'(i));
        end
        for (int j = 0; j < 16; j++) begin
            late_pick_index = late_pick_index | ({4{late_pick[j]}} & 4'(j));
        end
    end

    // Staged windows ask only while the answer comes back before the edge,
    // and go first. Late entries have two ticks and take the other cycles.
    logic stage_first;

    assign taken        = bpk_req & bpk_ready;
    assign load_request = (~bpk_req | bpk_ready) & prep & ~flush;
    assign stage_first  = peek_open & (stage_any | put0_valid);
    assign load_stage   = load_request & peek_open & stage_any;
    assign load_put     = load_request & peek_open & ~stage_any & put0_valid;
    assign load_late    = load_request & ~stage_first & late_any & late_open;

    // Late entries replaced at the edge
    logic [15:0] replaced;

    for (genvar j = 0; j < 16; j++) begin : g_replaced
        assign replaced[j] = apply & (late_bank == j[3]) & ((j % 8) < stage_count) &
                             (stage_admit[j % 8] == OPENS) & (stage_peek[j % 8] != CLAIMED);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_bank <= 1'b0;
        end else if (apply) begin
            late_bank <= ~late_bank;
        end
    end

    // A request offered across the edge is held until taken, but an answer
    // for the old staging buffer or a replaced late entry is ignored
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bpk_req       <= 1'b0;
            bpk_flow      <= '0;
            request_live  <= 1'b0;
            request_late  <= 1'b0;
            request_index <= '0;
        end else begin
            if (load_late | load_stage | load_put) begin
                bpk_req       <= 1'b1;
                bpk_flow      <= load_late  ? {late_onu[late_pick_index], 2'b00} :
                                 load_stage ? {stage_onu[stage_pick_index], 2'b00} :
                                              {put0_onu, 2'b00};
                // A recheck of an entry at or above the staging count is
                // stale: the edge reset the count, and the answer would
                // claim for the window that takes that index
                request_live  <= ~(load_stage & ({1'b0, stage_pick_index} >= stage_count));
                request_late  <= load_late;
                request_index <= load_late  ? late_pick_index :
                                 load_stage ? {1'b0, stage_pick_index} :
                                              {1'b0, stage_count[2:0]};
            end else begin
                if (taken) begin
                    bpk_req <= 1'b0;
                end
                if (flush | (apply & (~request_late | replaced[request_index]))) begin
                    request_live <= 1'b0;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Peek answers five cycles after the request is taken
    // ----------------------------------------------------------------------

    // A peek that the queue refuses answers without bpk_rsp_valid and is
    // asked again. One whose flow was dequeued on the way answers with that
    // dequeue's result (bpk_rsp_dq).
    logic [4:0] tag_valid;
    logic [4:0] tag_late;
    logic [3:0] tag_index [5];
    logic [5:0] tag_keep;

    assign tag_keep[0] = ~flush & (~apply | (request_late & ~replaced[request_index]));

    for (genvar s = 1; s < 6; s++) begin : g_keep
        assign tag_keep[s] = ~flush & (~apply | (tag_late[s-1] & ~replaced[tag_index[s-1]]));
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= '0;
            tag_late  <= '0;
            for (int s = 0; s < 5; s++) begin
                tag_index[s] <= '0;
            end
        end else begin
            tag_valid[0] <= taken & request_live & tag_keep[0];
            tag_late[0]  <= request_late;
            tag_index[0] <= request_index;
            for (int s = 1; s < 5; s++) begin
                tag_valid[s] <= tag_valid[s-1] & tag_keep[s];
                tag_late[s]  <= tag_late[s-1];
                tag_index[s] <= tag_index[s-1];
            end
        end
    end

    // The claim is made in the answer cycle itself, from the answer as it
    // leaves the queue, and the window of the answer is read a cycle ahead.
    logic        refused;
    logic        answer_valid;
    logic        answer_late;
    logic [3:0]  answer_index;
    logic        answer_empty;
    logic [63:0] answer_word;
    logic [7:0]  answer_onu;
    logic [14:0] answer_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_onu <= '0;
            answer_end <= '0;
        end else begin
            answer_onu <= tag_late[3] ? late_onu[tag_index[3]] : stage_onu[tag_index[3][2:0]];
            answer_end <= tag_late[3] ? late_end[tag_index[3]] : stage_end[tag_index[3][2:0]];
        end
    end

    assign refused      = tag_valid[4] & ~bpk_rsp_valid & tag_keep[5];
    assign answer_valid = tag_valid[4] & bpk_rsp_valid & tag_keep[5];
    assign answer_late  = tag_late[4];
    assign answer_index = tag_index[4];
    assign answer_empty = bpk_rsp_empty;
    assign answer_word  = bpk_rsp_word;

    logic       answer_stage;
    logic       answer_late_valid;
    logic       refused_stage;
    logic       refused_late;
    logic [1:0] answer_admit;

    assign answer_stage      = answer_valid & prep & ~answer_late;
    assign answer_late_valid = answer_valid & answer_late & ~replaced[answer_index] & ~flush;
    assign refused_stage     = refused & prep & ~answer_late;
    assign refused_late      = refused & answer_late & ~replaced[answer_index] & ~flush;
    assign answer_admit      = stage_admit[answer_index[2:0]];

    // Claim the flow for the opening buffer once its window opens
    assign sched_claim      = answer_stage & (answer_admit == OPENS) & ~answer_empty & ~ob_full & ~flush;
    assign sched_claim_flow = {answer_onu, 2'b00};

    // A late answer of a window still open can renew the key of a flow
    // that the buffer already holds
    logic [14:0] answer_lead;

    assign answer_lead = answer_end - edge_low;

    // A flow dequeued during its peek is held by the grant stage, which can
    // let it go a few cycles later when its ONU has closed. Its refused
    // claim is asked again like a refused peek, while the tick leaves time.
    logic claim_again;

    assign claim_again = sched_claim & ~sched_claim_ok & bpk_rsp_dq;

    assign ob_put      = sched_claim & sched_claim_ok;
    assign ob_refused  = sched_claim & ~sched_claim_ok & ~bpk_rsp_dq;
    assign ob_renew    = answer_late_valid & ~answer_empty & ~answer_lead[14] & ~ob_full & ~apply;
    assign ob_put_onu  = answer_onu;
    assign ob_put_end  = answer_end;
    assign ob_put_word = answer_word;

    // ----------------------------------------------------------------------
    // Boundary inserts from late entries
    // ----------------------------------------------------------------------

    logic [15:0] late_insert;
    logic [15:0] insert_pick;
    logic        insert_any;
    logic [3:0]  insert_pick_index;
    logic        load_insert;

    for (genvar j = 0; j < 16; j++) begin : g_inserts
        assign late_insert[j] = (late_state[j] == INSERT);
    end

    logic [15:0] insert_older;
    logic [15:0] insert_wants;

    assign insert_older = late_bank ? {late_insert[15:8], 8'd0} : {8'd0, late_insert[7:0]};
    assign insert_wants = (insert_older != 16'd0) ? insert_older : late_insert;

    dsch_boundary_pick #(.WIDTH(16)) u_insert_pick (
        .request (insert_wants),
        .grant   (insert_pick),
        .any     (insert_any)
    );

    always_comb begin
        insert_pick_index = '0;
        for (int j = 0; j < 16; j++) begin
            insert_pick_index = insert_pick_index | ({4{insert_pick[j]}} & 4'(j));
        end
    end

    // A nested window whose flow was skipped goes straight from its staged
    // entry to the INSERT register in the edge cycle, a cycle ahead of the
    // late entries, so that its new key reaches the root by cycle 3. Of
    // several such windows the one that ends first goes, since the others
    // can only be re-keyed after their second peek.
    logic        edge_any;
    logic [2:0]  edge_pick_index;
    logic [12:0] edge_key;
    logic [7:0]  edge_pick;
    logic        load_edge;

    // Skipped nested window, from each answer. A recheck can still answer
    // for an entry of the tick before, which a later window will replace.
    logic        answer_nested;
    logic        answer_rekey;
    logic [12:0] rekey_lead;

    assign answer_nested = (insert_valid & (insert_index == answer_index[2:0])) ? insert_nested
                                                                                : stage_nested[answer_index[2:0]];
    assign answer_rekey  = ob_refused & answer_nested & (answer_index < stage_count);
    assign rekey_lead    = answer_end[14:2] - edge_key;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_any <= 1'b0;
        end else if (apply | flush) begin
            edge_any <= 1'b0;
        end else if (answer_rekey & (~edge_any | rekey_lead[12])) begin
            edge_any <= 1'b1;
        end
        if (answer_rekey & (~edge_any | rekey_lead[12])) begin
            edge_pick_index <= answer_index[2:0];
            edge_key        <= answer_end[14:2];
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_edge_pick
        assign edge_pick[i] = edge_any & (edge_pick_index == 3'(i));
    end

    assign load_edge   = apply & (~bd_valid | bd_ready) & edge_any & ~flush;
    assign load_insert = (~bd_valid | bd_ready) & insert_any & ~flush & ~load_edge;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bd_valid <= 1'b0;
            bd_flow  <= '0;
            bd_key   <= '0;
            bd_rekey <= 1'b0;
        end else if (load_edge) begin
            bd_valid <= 1'b1;
            bd_flow  <= {stage_onu[edge_pick_index], 2'b00};
            bd_key   <= edge_key;
            bd_rekey <= 1'b1;
        end else if (load_insert) begin
            bd_valid <= 1'b1;
            bd_flow  <= {late_onu[insert_pick_index], 2'b00};
            bd_key   <= late_end[insert_pick_index][14:2];
            bd_rekey <= late_nested[insert_pick_index];
        end else if (bd_ready) begin
            bd_valid <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Entry updates
    // ----------------------------------------------------------------------

    logic [3:0] stage_count_next;

    assign stage_count_next = stage_count + {3'd0, put0_valid} + {3'd0, put1_valid};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_count <= '0;
            admit_index <= '0;
        end else if (apply | flush) begin
            stage_count <= '0;
            admit_index <= '0;
        end else begin
            stage_count <= stage_count_next;
            admit_index <= admit_index + {3'd0, admit | reject};
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic put0_here;
        logic put1_here;
        logic admit_here;
        logic answer_here;
        logic refused_here;

        assign put0_here   = put0_valid & (stage_count == 4'(i));
        assign put1_here   = put1_valid & (stage_count == 4'(i - 1));
        assign admit_here  = (admit | reject) & (admit_index == 4'(i));
        assign answer_here  = answer_stage & (answer_index[2:0] == 3'(i));
        assign refused_here = (refused_stage | claim_again) & (answer_index[2:0] == 3'(i));

        // A window nested in a later one of its ONU can lower the flow's
        // key while its entry sits in the heap
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage_nested[i] <= 1'b0;
            end else if (put0_here | put1_here) begin
                stage_nested[i] <= 1'b0;
            end else if (insert_valid & (insert_index == 3'(i))) begin
                stage_nested[i] <= insert_nested;
            end
        end

        // Arrival since the last peek was asked
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage_arrived[i] <= 1'b0;
            end else if (put0_here | put1_here) begin
                stage_arrived[i] <= 1'b0;
            end else if (load_stage & stage_pick[i]) begin
                stage_arrived[i] <= stage_arrival[i];
            end else if (refused_here & (stage_peek[i] == REASKED)) begin
                // A refused recheck is asked again like a new arrival
                stage_arrived[i] <= 1'b1;
            end else if (stage_arrival[i]) begin
                stage_arrived[i] <= 1'b1;
            end
        end

        // Staged window
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage_onu[i]   <= '0;
                stage_end[i]   <= '0;
                stage_table[i] <= 1'b0;
            end else if (put0_here) begin
                stage_onu[i]   <= put0_onu;
                stage_end[i]   <= put0_end;
                stage_table[i] <= put0_table;
            end else if (put1_here) begin
                stage_onu[i]   <= put1_onu;
                stage_end[i]   <= put1_end;
                stage_table[i] <= put1_table;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage_admit[i] <= WAITING;
            end else if (flush) begin
                // An entry above the count keeps its state and can still
                // be rechecked, so a load drops the entries of its tables
                stage_admit[i] <= DROPPED;
            end else if (put0_here | put1_here) begin
                stage_admit[i] <= WAITING;
            end else if (admit_here) begin
                stage_admit[i] <= admit ? OPENS : DROPPED;
            end
        end

        // An answer that comes before the admission is asked again
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage_peek[i] <= UNASKED;
            end else if (put0_here) begin
                stage_peek[i] <= load_put ? ASKED : UNASKED;
            end else if (put1_here) begin
                stage_peek[i] <= UNASKED;
            end else if (load_stage & stage_pick[i]) begin
                stage_peek[i] <= (stage_peek[i] == RECHECK) ? REASKED : ASKED;
            end else if (refused_here) begin
                stage_peek[i] <= (stage_peek[i] == REASKED) ? RECHECK : UNASKED;
            end else if (answer_here) begin
                if (answer_admit == WAITING) begin
                    stage_peek[i] <= UNASKED;
                end else if (answer_empty) begin
                    stage_peek[i] <= (stage_peek[i] == ASKED) ? RECHECK : EMPTY;
                end else if (ob_full) begin
                    stage_peek[i] <= HELD;
                end else begin
                    stage_peek[i] <= sched_claim_ok ? CLAIMED : SKIPPED;
                end
            end
        end
    end

    // Late entry: peek again after the edge, insert if no longer empty
    for (genvar j = 0; j < 16; j++) begin : g_late
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                late_onu[j]    <= '0;
                late_end[j]    <= '0;
                late_nested[j] <= 1'b0;
                late_state[j]  <= IDLE;
            end else if (flush) begin
                late_state[j] <= IDLE;
            end else if (replaced[j]) begin
                // A skipped flow may lose its bit to an expiry pop just
                // before the edge, so it is looked at again
                // The flow re-keyed in the edge cycle is still peeked again,
                // but its late INSERT no longer re-keys
                late_onu[j]    <= stage_onu[j % 8];
                late_end[j]    <= stage_end[j % 8];
                late_nested[j] <= stage_nested[j % 8] & ~(load_edge & edge_pick[j % 8]);
                late_state[j]  <= (stage_peek[j % 8] == HELD) ? INSERT : PEEK;
            end else if (late_wait[j] & after_edge[1] & ~late_arrival[j]) begin
                // Later arrivals go to the enqueue INSERT
                late_state[j] <= IDLE;
            end else if (load_late & late_pick[j]) begin
                late_state[j] <= PEEKING;
            end else if (refused_late & (answer_index == 4'(j))) begin
                late_state[j] <= PEEK;
            end else if (answer_late_valid & (answer_index == 4'(j))) begin
                // The edge cycle cannot renew a key, so that answer is asked again
                late_state[j] <= answer_empty ? IDLE : (apply ? PEEK : INSERT);
            end else if (load_insert & insert_pick[j]) begin
                late_state[j] <= IDLE;
            end
        end

        // A flow found empty before the edge waits for an arrival
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                late_wait[j] <= 1'b0;
            end else if (replaced[j]) begin
                late_wait[j] <= ((stage_peek[j % 8] == EMPTY) | (stage_peek[j % 8] == RECHECK)) &
                                ~stage_arrived[j % 8] & ~stage_arrival[j % 8];
            end else if (late_arrival[j]) begin
                late_wait[j] <= 1'b0;
            end
        end
    end

endmodule
