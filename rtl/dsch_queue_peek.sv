// ==========================================================================
// dsch_queue_peek.sv    Boundary peek port beside the request slot
// ==========================================================================

module dsch_queue_peek (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   enable,

    // Peeks of the boundary engine
    input  logic                   bpk_req,
    input  logic [9:0]             bpk_flow,
    output logic                   bpk_ready,
    output logic                   bpk_rsp_valid,
    output logic                   bpk_rsp_empty,
    output logic [63:0]            bpk_rsp_word,
    output logic                   bpk_rsp_dq,

    // Pair of the offered peek in a clean line
    input  logic                   take_hit,
    input  logic [1:0][58:0]       take_words,

    // State macros
    input  logic [1:0]             slot_reads,
    input  logic [1:0]             urgent_writes,
    input  logic [1:0][1:0][58:0]  couple_words,
    output logic [1:0]             state_read,
    output logic [1:0][7:0]        state_index,

    // Dequeues applied by the request slot
    input  logic                   dequeue_valid,
    input  logic [9:0]             dequeue_flow,
    input  logic                   dequeue_empty,
    input  logic [63:0]            dequeue_word,

    // Descriptor banks
    input  logic [7:0]             slot_banks,
    input  logic [7:0][63:0]       desc_rdata,
    output logic [7:0]             bank_read,
    output logic [7:0][7:0]        bank_index
);

    // A peek answers in its fifth cycle after the take. Its state read has
    // two chances, in the take cycle and the next, and its head read three,
    // in the second to fourth cycles, so that requests of the slot in the
    // same couple or bank cost no cycle. A peek that misses every chance of
    // one read answers with bpk_rsp_valid low and is asked again.

    typedef struct packed {
        logic [11:0] count;
        logic [10:0] head;
        logic [10:0] second;
    } view_t;

    function automatic view_t view_of(input logic [1:0][58:0] words,
                                      input logic            member);
        logic [24:0] enqueue;
        logic [33:0] dequeue;
        view_t       view;
        enqueue     = words[member][24:0];
        dequeue     = words[!member][58:25];
        view.count  = enqueue[11:0] - dequeue[11:0];
        view.head   = enqueue[23] ? enqueue[22:12] : dequeue[33:23];
        view.second = enqueue[24] ? enqueue[22:12] : dequeue[22:12];
        return view;
    endfunction

    // Stage registers, named by the cycles since the take
    logic        valid1;
    logic [9:0]  flow1;
    logic        known1;
    logic        read1;
    logic        stale1;
    view_t       view1;

    logic        valid2;
    logic [9:0]  flow2;
    logic        known2;
    logic        read2;
    logic        lost2;
    logic        stale2;
    view_t       view2;

    logic        valid3;
    logic [9:0]  flow3;
    logic        lost3;
    logic        done3;
    logic        stale3;
    view_t       view3;

    logic        valid4;
    logic [9:0]  flow4;
    logic        lost4;
    logic        done4;
    logic        held4;
    logic        stale4;
    logic [52:0] word4;
    view_t       view4;

    logic        valid5;
    logic [9:0]  flow5;
    logic        lost5;
    logic        done5;
    logic        held5;
    logic        stale5;
    logic [52:0] word5;
    view_t       view5;

    // ----------------------------------------------------------------------
    // State reads, the retry first
    // ----------------------------------------------------------------------

    logic take;
    logic take_couple;
    logic retry;
    logic retry_couple;
    logic take_read;

    assign bpk_ready = rst_n && enable;
    assign take      = bpk_req && bpk_ready;

    assign take_couple  = bpk_flow[2];
    assign retry_couple = flow1[2];

    assign retry = valid1 && !known1 && !read1 && !slot_reads[retry_couple];

    // A write-back that the lines wait for goes ahead of a first read
    assign take_read = take && !take_hit && !slot_reads[take_couple]
                       && !urgent_writes[take_couple]
                       && !(retry && (retry_couple == take_couple));

    // The two peeks read at once when they are in different couples
    always_comb begin
        state_read  = '0;
        state_index = '0;
        if (take_read) begin
            state_read[take_couple]  = 1'b1;
            state_index[take_couple] = {bpk_flow[9:3], bpk_flow[1]};
        end
        if (retry) begin
            state_read[retry_couple]  = 1'b1;
            state_index[retry_couple] = {flow1[9:3], flow1[1]};
        end
    end

    // Views from a line in the take cycle, and from the macros a cycle
    // after each read
    view_t take_view;
    view_t read1_view;
    view_t read2_view;

    assign take_view  = view_of(take_words, bpk_flow[0]);
    assign read1_view = view_of(couple_words[flow1[2]], flow1[0]);
    assign read2_view = view_of(couple_words[flow2[2]], flow2[0]);

    // ----------------------------------------------------------------------
    // Head reads, the oldest peek first
    // ----------------------------------------------------------------------

    logic        want2;
    logic        want3;
    logic        want4;
    logic [2:0]  bank2;
    logic [2:0]  bank3;
    logic [2:0]  bank4;
    logic [2:0]  bank5;
    logic        grant2;
    logic        grant3;
    logic        grant4;

    assign bank2 = view2.head[10:8];
    assign bank3 = view3.head[10:8];
    assign bank4 = view4.head[10:8];
    assign bank5 = view5.head[10:8];

    // A queue found empty, or changed by a dequeue, needs no head
    assign want4 = valid4 && !lost4 && !done4 && !stale4 && (view4.count != 12'd0);
    assign want3 = valid3 && !lost3 && !done3 && !stale3 && (view3.count != 12'd0)
                   && !(want4 && (bank4 == bank3));
    assign want2 = valid2 && known2 && !stale2 && (view2.count != 12'd0)
                   && !(want4 && (bank4 == bank2)) && !(want3 && (bank3 == bank2));

    always_comb begin
        bank_read  = '0;
        bank_index = '0;
        if (want2) begin
            bank_read[bank2]  = 1'b1;
            bank_index[bank2] = view2.head[7:0];
        end
        if (want3) begin
            bank_read[bank3]  = 1'b1;
            bank_index[bank3] = view3.head[7:0];
        end
        if (want4) begin
            bank_read[bank4]  = 1'b1;
            bank_index[bank4] = view4.head[7:0];
        end
    end

    // The slot's own read wins its bank
    assign grant2 = want2 && !slot_banks[bank2];
    assign grant3 = want3 && !slot_banks[bank3];
    assign grant4 = want4 && !slot_banks[bank4];

    // ----------------------------------------------------------------------
    // Stages
    // ----------------------------------------------------------------------

    // A dequeue of the peeked flow, applied from the take to the cycle
    // before the answer, makes the view stale. The peek then answers with
    // what that dequeue returned, when it was the last dequeue of any flow,
    // and is refused otherwise. A flow granted in a row is dequeued every
    // three cycles, so without the dequeue's own answer every peek of it
    // would be refused. A clear that follows a dequeue in the answer cycle
    // reaches the scheduled bits only after the claim that the answer
    // allows.
    logic [4:0] dequeued;

    assign dequeued[0] = dequeue_valid && (dequeue_flow == bpk_flow);
    assign dequeued[1] = dequeue_valid && (dequeue_flow == flow1);
    assign dequeued[2] = dequeue_valid && (dequeue_flow == flow2);
    assign dequeued[3] = dequeue_valid && (dequeue_flow == flow3);
    assign dequeued[4] = dequeue_valid && (dequeue_flow == flow4);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            known1 <= 1'b0;
            read1  <= 1'b0;
            stale1 <= 1'b0;
            valid2 <= 1'b0;
            known2 <= 1'b0;
            read2  <= 1'b0;
            lost2  <= 1'b0;
            stale2 <= 1'b0;
            valid3 <= 1'b0;
            lost3  <= 1'b0;
            done3  <= 1'b0;
            stale3 <= 1'b0;
            valid4 <= 1'b0;
            lost4  <= 1'b0;
            done4  <= 1'b0;
            held4  <= 1'b0;
            stale4 <= 1'b0;
            valid5 <= 1'b0;
            lost5  <= 1'b0;
            done5  <= 1'b0;
            held5  <= 1'b0;
            stale5 <= 1'b0;
        end else begin
            valid1 <= take;
            known1 <= take_hit;
            read1  <= take_read;
            stale1 <= dequeued[0];

            valid2 <= valid1;
            known2 <= known1 || read1;
            read2  <= retry;
            lost2  <= !known1 && !read1 && !retry;
            stale2 <= stale1 || dequeued[1];

            valid3 <= valid2;
            lost3  <= lost2;
            done3  <= grant2;
            stale3 <= stale2 || dequeued[2];

            valid4 <= valid3;
            lost4  <= lost3;
            done4  <= done3 || grant3;
            held4  <= done3;
            stale4 <= stale3 || dequeued[3];

            valid5 <= valid4;
            lost5  <= lost4;
            done5  <= done4 || grant4;
            held5  <= held4 || done4;
            stale5 <= stale4 || dequeued[4];
        end
    end

    // Flows, views and the head words read early
    always_ff @(posedge clk) begin
        flow1 <= bpk_flow;
        view1 <= take_view;
        flow2 <= flow1;
        view2 <= known1 ? view1 : read1_view;
        flow3 <= flow2;
        view3 <= read2 ? read2_view : view2;
        flow4 <= flow3;
        view4 <= view3;
        flow5 <= flow4;
        word4 <= desc_rdata[bank3][52:0];
        view5 <= view4;
        word5 <= held4 ? word4 : desc_rdata[bank4][52:0];
    end

    // Last dequeue answer of the request slot
    logic        dequeue_seen_empty;
    logic [9:0]  dequeue_seen_flow;
    logic [63:0] dequeue_seen_word;

    always_ff @(posedge clk) begin
        if (dequeue_valid) begin
            dequeue_seen_empty <= dequeue_empty;
            dequeue_seen_flow  <= dequeue_flow;
            dequeue_seen_word  <= dequeue_word;
        end
    end

    // ----------------------------------------------------------------------
    // Answer
    // ----------------------------------------------------------------------

    logic        answer_empty;
    logic        answer_served;
    logic        answer_dequeued;
    logic [52:0] answer_body;
    logic [10:0] answer_next;

    assign answer_dequeued = stale5 && (dequeue_seen_flow == flow5);
    assign answer_empty    = answer_dequeued ? dequeue_seen_empty : (view5.count == 12'd0);
    assign answer_served   = answer_dequeued || (!lost5 && !stale5 && (done5 || (view5.count == 12'd0)));
    assign answer_body     = held5 ? word5 : desc_rdata[bank5][52:0];
    assign answer_next     = (view5.count == 12'd0 || view5.count == 12'd1) ? 11'd0 : view5.second;

    assign bpk_rsp_valid = valid5 && answer_served;
    assign bpk_rsp_empty = answer_empty;
    assign bpk_rsp_word  = answer_dequeued ? dequeue_seen_word : {answer_next, answer_body};

    assign bpk_rsp_dq = answer_dequeued;

endmodule
