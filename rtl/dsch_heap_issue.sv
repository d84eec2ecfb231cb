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

    // Boundary engine
    input  logic        bd_valid,
    input  logic [9:0]  bd_flow,
    input  logic [12:0] bd_key,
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
    // descriptor from the boundary peeks.
    localparam logic [1:0] INSERT_WAIT = 2'd2;

    logic       grant_issue;
    logic [1:0] insert_wait;
    logic       insert_urgent;

    assign insert_urgent = (bd_valid || eq_valid) && insert_wait == INSERT_WAIT;
    assign grant_issue   = gs_valid && slot_open && (gs_pop ? !pop_blocked : (!heap_full && !insert_urgent));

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
    assign insert_dup     = insert_scheduled || (sched_claim_ok && sched_claim_flow == insert_flow);
    assign insert_issue   = insert_valid && !insert_dup && slot_open && !grant_issue && !heap_full;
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
    assign op_valid = grant_issue || insert_issue;
    assign op_pop   = grant_issue && gs_pop;
    assign op_flow  = grant_issue ? gs_flow : insert_flow;
    assign op_key   = grant_issue ? gs_key : insert_key;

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

    // Issue rules
    always_ff @(posedge clk) begin
        if (rst_n && op_valid) begin
            assert (!issued_last);
            assert (!op_pop || !pop_blocked);
            assert (op_pop || !heap_full);
        end
    end

endmodule
