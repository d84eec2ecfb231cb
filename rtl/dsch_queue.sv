// ==========================================================================
// dsch_queue.sv    Descriptor intake and flow queue manager
// ==========================================================================

module dsch_queue #(
    parameter int LINES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // Descriptors from the buffer manager
    input  logic        desc_valid,
    input  logic [63:0] desc_data,
    output logic        desc_ready,
    output logic        init_done,

    // Queues that became non-empty
    output logic        ne_valid,
    output logic [9:0]  ne_flow,
    input  logic        ne_ready,

    // Peek and dequeue of the grant stage
    input  logic        pk_req,
    input  logic [9:0]  pk_flow,
    output logic        pk_rsp_valid,
    output logic        pk_rsp_empty,
    output logic [63:0] pk_rsp_word,
    input  logic        dq_req,
    input  logic [9:0]  dq_flow,
    output logic        dq_rsp_valid,
    output logic        dq_rsp_empty,
    output logic [63:0] dq_rsp_word,

    // Peek of the boundary engine
    input  logic        bpk_req,
    input  logic [9:0]  bpk_flow,
    output logic        bpk_ready,
    output logic        bpk_rsp_valid,
    output logic        bpk_rsp_empty,
    output logic [63:0] bpk_rsp_word,
    output logic        bpk_rsp_dq,

    // Descriptors returned unsent
    output logic        drop_valid,
    output logic [63:0] drop_data,
    input  logic        drop_ready,

    // Indirect read of queue state
    input  logic        qs_ind_req,
    input  logic [9:0]  qs_ind_index,
    output logic        qs_ind_ack,
    output logic [63:0] qs_ind_rdata,

    // Configuration and status
    input  logic [11:0] cfg_limit0,
    input  logic [11:0] cfg_limit1,
    input  logic [11:0] cfg_limit2,
    input  logic [11:0] cfg_limit3,
    input  logic [11:0] cfg_reserve,
    output logic [11:0] free_count,
    output logic        ev_desc,
    output logic        ev_drop
);

    localparam int         WAY         = $clog2(LINES);
    localparam int         KEEP        = 3;
    localparam int         PEEK_KEEP   = 2;
    localparam logic       OP_PEEK     = 1'b0;
    localparam logic       OP_DEQUEUE  = 1'b1;

    // A flow pair shares two state words in the two macros of one couple.
    // Word j holds the enqueue half of member j and the dequeue half of
    // the other member, so the two halves of a flow sit in different macros.
    // Enqueue half: double, single, tail, enqueued count (25 bits).
    // Dequeue half: head, second, dequeued count (34 bits).
    // While single is set the head is the tail, and while double is set
    // the second is the tail, so a short queue is grown without a write
    // to its dequeue half.
    function automatic logic [8:0] pair_of(input logic [9:0] flow);
        return {flow[9:2], flow[1]};
    endfunction

    function automatic logic [7:0] index_of(input logic [8:0] pair);
        return {pair[8:2], pair[0]};
    endfunction

    function automatic logic [24:0] enqueue_half(input logic [1:0][58:0] words,
                                                 input logic            member);
        return words[member][24:0];
    endfunction

    function automatic logic [33:0] dequeue_half(input logic [1:0][58:0] words,
                                                 input logic            member);
        return words[!member][58:25];
    endfunction

    // ----------------------------------------------------------------------
    // Macros
    // ----------------------------------------------------------------------

    logic [7:0]       desc_ce;
    logic [7:0]       desc_we;
    logic [7:0][7:0]  desc_addr;
    logic [7:0][63:0] desc_wdata;
    logic [7:0][63:0] desc_rdata;
    logic [3:0]       state_ce;
    logic [3:0]       state_we;
    logic [3:0][7:0]  state_addr;
    logic [3:0][63:0] state_wdata;
    logic [3:0][63:0] state_rdata;

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_desc_ram0 (
        .clk   (clk),
        .ce    (desc_ce[0]),
        .we    (desc_we[0]),
        .addr  (desc_addr[0]),
        .wdata (desc_wdata[0]),
        .rdata (desc_rdata[0])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_desc_ram1 (
        .clk   (clk),
        .ce    (desc_ce[1]),
        .we    (desc_we[1]),
        .addr  (desc_addr[1]),
        .wdata (desc_wdata[1]),
        .rdata (desc_rdata[1])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_desc_ram2 (
        .clk   (clk),
        .ce    (desc_ce[2]),
        .we    (desc_we[2]),
        .addr  (desc_addr[2]),
        .wdata (desc_wdata[2]),
        .rdata (desc_rdata[2])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_desc_ram3 (
        .clk   (clk),
        .ce    (desc_ce[3]),
        .we    (desc_we[3]),
        .addr  (desc_addr[3]),
        .wdata (desc_wdata[3]),
        .rdata (desc_rdata[3])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_desc_ram4 (
        .clk   (clk),
        .ce    (desc_ce[4]),
        .we    (desc_we[4]),
        .addr  (desc_addr[4]),
        .wdata (desc_wdata[4]),
        .rdata (desc_rdata[4])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_desc_ram5 (
        .clk   (clk),
        .ce    (desc_ce[5]),
        .we    (desc_we[5]),
        .addr  (desc_addr[5]),
        .wdata (desc_wdata[5]),
        .rdata (desc_rdata[5])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_desc_ram6 (
        .clk   (clk),
        .ce    (desc_ce[6]),
        .we    (desc_we[6]),
        .addr  (desc_addr[6]),
        .wdata (desc_wdata[6]),
        .rdata (desc_rdata[6])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_desc_ram7 (
        .clk   (clk),
        .ce    (desc_ce[7]),
        .we    (desc_we[7]),
        .addr  (desc_addr[7]),
        .wdata (desc_wdata[7]),
        .rdata (desc_rdata[7])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_qstate_ram0 (
        .clk   (clk),
        .ce    (state_ce[0]),
        .we    (state_we[0]),
        .addr  (state_addr[0]),
        .wdata (state_wdata[0]),
        .rdata (state_rdata[0])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_qstate_ram1 (
        .clk   (clk),
        .ce    (state_ce[1]),
        .we    (state_we[1]),
        .addr  (state_addr[1]),
        .wdata (state_wdata[1]),
        .rdata (state_rdata[1])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_qstate_ram2 (
        .clk   (clk),
        .ce    (state_ce[2]),
        .we    (state_we[2]),
        .addr  (state_addr[2]),
        .wdata (state_wdata[2]),
        .rdata (state_rdata[2])
    );

    dsch_sram_1p #(.WORDS(256), .BITS(64)) u_qstate_ram3 (
        .clk   (clk),
        .ce    (state_ce[3]),
        .we    (state_we[3]),
        .addr  (state_addr[3]),
        .wdata (state_wdata[3]),
        .rdata (state_rdata[3])
    );

    // Pair words as read from each couple
    logic [1:0][1:0][58:0] couple_words;

    assign couple_words[0][0] = state_rdata[0][58:0];
    assign couple_words[0][1] = state_rdata[1][58:0];
    assign couple_words[1][0] = state_rdata[2][58:0];
    assign couple_words[1][1] = state_rdata[3][58:0];

    // ----------------------------------------------------------------------
    // Initialization pass
    // ----------------------------------------------------------------------

    logic [7:0] init_index;
    logic       init_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_index <= 8'd0;
            init_done  <= 1'b0;
        end else if (!init_done) begin
            init_index <= init_index + 8'd1;
            init_done  <= (init_index == 8'd255);
        end
    end

    assign init_write = rst_n && !init_done;

    // Signals shared across the sections below
    logic [9:0]       answer_flow;
    logic [33:0]      answer_dequeue_half;
    logic [33:0]      answer_next_half;
    logic [10:0]      answer_second;
    logic             answer_dequeue;
    logic [63:0]      commit_data;
    logic [LINES-1:0] commit_way;

    // ----------------------------------------------------------------------
    // State cache
    // ----------------------------------------------------------------------

    logic [8:0]                  look_pair;
    logic [8:0]                  intake_pair;
    logic [8:0]                  indirect_pair;
    logic [8:0]                  peek_pair;
    logic [LINES-1:0]            slot_hit;
    logic [LINES-1:0]            intake_hit;
    logic [LINES-1:0]            indirect_hit;
    logic [LINES-1:0]            peek_hit;
    logic                        alloc_en;
    logic [LINES-1:0]            alloc_way;
    logic [8:0]                  alloc_tag;
    logic                        fill_valid;
    logic [LINES-1:0]            fill_way;
    logic                        fill_couple;
    logic                        line_dequeue_en;
    logic [LINES-1:0]            line_dequeue_way;
    logic [33:0]                 line_dequeue_half;
    logic                        line_enqueue_en;
    logic                        line_enqueue_head_en;
    logic [24:0]                 line_enqueue_half;
    logic [33:0]                 line_enqueue_head_half;
    logic [LINES-1:0][1:0]       written;
    logic                        touch_en;
    logic [LINES-1:0]            touch_way;
    logic [LINES-1:0]            held;
    logic [LINES-1:0][1:0][58:0] line_words;
    logic [LINES-1:0][8:0]       line_tags;
    logic [LINES-1:0]            line_pending;
    logic [LINES-1:0][1:0]       line_dirty;
    logic [LINES-1:0]            line_available;
    logic [LINES-1:0]            victim;
    logic [LINES-1:0]            writeback;
    logic [WAY:0]                available_count;

    dsch_queue_lines #(.LINES(LINES)) u_lines (
        .clk               (clk),
        .rst_n             (rst_n),
        .slot_key          (look_pair),
        .intake_key        (intake_pair),
        .indirect_key      (indirect_pair),
        .peek_key          (peek_pair),
        .slot_hit          (slot_hit),
        .intake_hit        (intake_hit),
        .indirect_hit      (indirect_hit),
        .peek_hit          (peek_hit),
        .alloc_en          (alloc_en),
        .alloc_way         (alloc_way),
        .alloc_tag         (alloc_tag),
        .fill_en           (fill_valid),
        .fill_way          (fill_way),
        .fill_words        (couple_words[fill_couple]),
        .dequeue_en        (line_dequeue_en),
        .dequeue_way       (line_dequeue_way),
        .dequeue_member    (answer_flow[0]),
        .dequeue_half      (line_dequeue_half),
        .enqueue_en        (line_enqueue_en),
        .enqueue_way       (commit_way),
        .enqueue_member    (commit_data[54]),
        .enqueue_half      (line_enqueue_half),
        .enqueue_head_en   (line_enqueue_head_en),
        .enqueue_head_half (line_enqueue_head_half),
        .written           (written),
        .touch_en          (touch_en),
        .touch_way         (touch_way),
        .held              (held),
        .words             (line_words),
        .tags              (line_tags),
        .pending           (line_pending),
        .dirty             (line_dirty),
        .available         (line_available),
        .victim            (victim),
        .writeback         (writeback),
        .available_count   (available_count)
    );

    function automatic logic [1:0][58:0] line_select(input logic [LINES-1:0][1:0][58:0] words,
                                                     input logic [LINES-1:0]            way);
        logic [1:0][58:0] result;
        result = '0;
        for (int w = 0; w < LINES; w++) begin
            if (way[w]) begin
                result = result | words[w];
            end
        end
        return result;
    endfunction

    // ----------------------------------------------------------------------
    // Request slot, lookup
    // ----------------------------------------------------------------------

    logic       look_valid;
    logic       look_op;
    logic [9:0] look_flow;
    logic       look_hit;
    logic       look_miss;
    logic       look_keep;
    logic       look_couple;

    // The lookup runs on the request as the grant stage's registers show
    // it, so the answer comes two cycles after the request. Those registers
    // stand at the east end of the block, and the request passes only a
    // select on the peek's register bit before the tag compare. A peek and
    // a dequeue never come together.
    assign look_valid = init_done && (pk_req || dq_req);
    assign look_op    = pk_req ? OP_PEEK : OP_DEQUEUE;
    assign look_flow  = pk_req ? pk_flow : dq_flow;

    assign look_pair   = pair_of(look_flow);
    assign look_couple = look_pair[1];
    assign look_hit    = |slot_hit;
    assign look_miss   = look_valid && !look_hit;

    // Lines kept by the slot
    always_comb begin
        if (look_op == OP_DEQUEUE) begin
            look_keep = look_miss && (available_count != '0);
        end else begin
            look_keep = look_miss && (available_count > (WAY+1)'(PEEK_KEEP));
        end
    end

    // ----------------------------------------------------------------------
    // Request slot, state and descriptor read
    // ----------------------------------------------------------------------

    logic             fetch_valid;
    logic             fetch_op;
    logic [9:0]       fetch_flow;
    logic [LINES-1:0] fetch_way;
    logic             fetch_line;
    logic             fetch_macro;
    logic             fetch_forward;
    logic [1:0][58:0] fetch_words;
    logic [24:0]      fetch_enqueue_half;
    logic [33:0]      fetch_dequeue_half;
    logic [33:0]      fetch_stored_half;
    logic [11:0]      fetch_count;
    logic [10:0]      fetch_address;
    logic [7:0]       fetch_bank;
    logic             fetch_link_forward;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid   <= 1'b0;
            fetch_op      <= OP_PEEK;
            fetch_flow    <= 10'd0;
            fetch_way     <= '0;
            fetch_line    <= 1'b0;
            fetch_macro   <= 1'b0;
            fetch_forward <= 1'b0;
        end else begin
            fetch_valid   <= look_valid;
            fetch_op      <= look_op;
            fetch_flow    <= look_flow;
            fetch_way     <= look_hit ? slot_hit : victim;
            fetch_line    <= look_hit || look_keep;
            fetch_macro   <= look_miss;
            fetch_forward <= look_valid && fetch_valid && (fetch_op == OP_DEQUEUE)
                             && (fetch_flow == look_flow);
        end
    end

    assign fetch_words        = fetch_macro ? couple_words[fetch_flow[2]]
                                            : line_select(line_words, fetch_way);
    assign fetch_enqueue_half = enqueue_half(fetch_words, fetch_flow[0]);
    assign fetch_stored_half  = dequeue_half(fetch_words, fetch_flow[0]);

    // A dequeue in the answer stage changes the same flow only at the end
    // of this cycle, so its result is taken over here.
    assign fetch_dequeue_half = fetch_forward ? answer_next_half : fetch_stored_half;
    assign fetch_count        = fetch_enqueue_half[11:0] - fetch_dequeue_half[11:0];

    // The flags select the tail as head or second
    always_comb begin
        if (fetch_op == OP_DEQUEUE) begin
            fetch_address = fetch_enqueue_half[24] ? fetch_enqueue_half[22:12]
                                                   : fetch_stored_half[22:12];
        end else if (fetch_forward) begin
            fetch_address = answer_second;
        end else begin
            fetch_address = fetch_enqueue_half[23] ? fetch_enqueue_half[22:12]
                                                   : fetch_stored_half[33:23];
        end
    end

    always_comb begin
        fetch_bank = '0;
        if (fetch_valid) begin
            fetch_bank[fetch_address[10:8]] = 1'b1;
        end
    end

    logic [1:0]  link_state;
    logic [10:0] link_tail;
    logic [10:0] link_next;
    logic [52:0] link_word;
    logic        link_active;

    assign fetch_link_forward = link_active && (link_tail == fetch_address);

    // ----------------------------------------------------------------------
    // Request slot, answer and dequeue
    // ----------------------------------------------------------------------

    logic             answer_valid;
    logic             answer_op;
    logic [LINES-1:0] answer_way;
    logic             answer_line;
    logic [24:0]      answer_enqueue_half;
    logic [2:0]       answer_bank;
    logic             answer_link_forward;
    logic [10:0]      answer_link_next;
    logic [11:0]      answer_count;
    logic             answer_zero;
    logic             answer_one;
    logic             answer_two;
    logic [63:0]      answer_word;
    logic [10:0]      answer_successor;
    logic [10:0]      answer_head;
    logic [10:0]      answer_next_field;
    logic             answer_empty;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_valid        <= 1'b0;
            answer_op           <= OP_PEEK;
            answer_flow         <= 10'd0;
            answer_way          <= '0;
            answer_line         <= 1'b0;
            answer_enqueue_half <= '0;
            answer_dequeue_half <= '0;
            answer_bank         <= 3'd0;
            answer_link_forward <= 1'b0;
            answer_link_next    <= 11'd0;
            answer_count        <= 12'd0;
        end else begin
            answer_valid        <= fetch_valid;
            answer_op           <= fetch_op;
            answer_flow         <= fetch_flow;
            answer_way          <= fetch_way;
            answer_line         <= fetch_line;
            answer_enqueue_half <= fetch_enqueue_half;
            answer_dequeue_half <= fetch_dequeue_half;
            answer_bank         <= fetch_address[10:8];
            answer_link_forward <= fetch_link_forward;
            answer_link_next    <= link_next;
            answer_count        <= fetch_count;
        end
    end

    assign answer_head   = answer_enqueue_half[23] ? answer_enqueue_half[22:12]
                                                   : answer_dequeue_half[33:23];
    assign answer_second = answer_enqueue_half[24] ? answer_enqueue_half[22:12]
                                                   : answer_dequeue_half[22:12];
    assign answer_zero   = (answer_count == 12'd0);
    assign answer_one    = (answer_count == 12'd1);
    assign answer_two    = (answer_count == 12'd2);

    assign answer_word      = desc_rdata[answer_bank];
    assign answer_successor = answer_link_forward ? answer_link_next : answer_word[63:53];
    assign answer_dequeue   = answer_valid && (answer_op == OP_DEQUEUE) && !answer_zero;

    // New dequeue half after removing the head
    always_comb begin
        answer_next_half = answer_dequeue_half;
        if (answer_dequeue) begin
            answer_next_half[11:0] = answer_dequeue_half[11:0] + 12'd1;
            if (!answer_one) begin
                answer_next_half[33:23] = answer_second;
            end
            if (!answer_one && !answer_two) begin
                answer_next_half[22:12] = answer_successor;
            end
        end
    end

    // Responses, with the next slot given only where the queue holds one
    always_comb begin
        if (answer_op == OP_DEQUEUE) begin
            answer_empty      = answer_zero || answer_one;
            answer_next_field = (answer_zero || answer_one || answer_two) ? 11'd0
                                                                        : answer_successor;
        end else begin
            answer_empty      = answer_zero;
            answer_next_field = (answer_zero || answer_one) ? 11'd0 : answer_second;
        end
    end

    assign pk_rsp_valid = answer_valid && (answer_op == OP_PEEK);
    assign dq_rsp_valid = answer_valid && (answer_op == OP_DEQUEUE);
    assign pk_rsp_empty = answer_empty;
    assign dq_rsp_empty = answer_empty;
    assign pk_rsp_word  = {answer_next_field, answer_word[52:0]};
    assign dq_rsp_word  = {answer_next_field, answer_word[52:0]};

    assign line_dequeue_en   = answer_dequeue && answer_line;
    assign line_dequeue_way  = answer_way;
    assign line_dequeue_half = answer_next_half;

    // ----------------------------------------------------------------------
    // Boundary peeks
    // ----------------------------------------------------------------------

    logic [1:0]       peek_state_read;
    logic [1:0][7:0]  peek_state_index;
    logic [7:0]       peek_bank_read;
    logic [7:0][7:0]  peek_bank_index;
    logic [1:0]       slot_couple_read;
    logic [1:0]       urgent_couple_write;
    logic             peek_take_hit;
    logic [1:0][58:0] peek_take_words;

    assign peek_pair = pair_of(bpk_flow);

    // A line still being filled is read from the macros instead
    assign peek_take_hit   = |(peek_hit & ~line_pending);
    assign peek_take_words = line_select(line_words, peek_hit);

    always_comb begin
        slot_couple_read = '0;
        if (look_miss) begin
            slot_couple_read[look_couple] = 1'b1;
        end
    end

    dsch_queue_peek u_peek (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (init_done),
        .bpk_req       (bpk_req),
        .bpk_flow      (bpk_flow),
        .bpk_ready     (bpk_ready),
        .bpk_rsp_valid (bpk_rsp_valid),
        .bpk_rsp_empty (bpk_rsp_empty),
        .bpk_rsp_word  (bpk_rsp_word),
        .bpk_rsp_dq    (bpk_rsp_dq),
        .take_hit      (peek_take_hit),
        .take_words    (peek_take_words),
        .slot_reads    (slot_couple_read),
        .urgent_writes (urgent_couple_write),
        .couple_words  (couple_words),
        .state_read    (peek_state_read),
        .state_index   (peek_state_index),
        .dequeue_valid (answer_valid && (answer_op == OP_DEQUEUE)),
        .dequeue_flow  (answer_flow),
        .dequeue_empty (dq_rsp_empty),
        .dequeue_word  (dq_rsp_word),
        .slot_banks    (fetch_bank),
        .desc_rdata    (desc_rdata),
        .bank_read     (peek_bank_read),
        .bank_index    (peek_bank_index)
    );

    // ----------------------------------------------------------------------
    // Descriptor intake
    // ----------------------------------------------------------------------

    logic [1:0][63:0] buffer_data;
    logic [1:0]       buffer_count;
    logic             buffer_write;
    logic             buffer_read;
    logic             intake_valid;
    logic [63:0]      intake_data;
    logic             intake_hit_any;
    logic             intake_hit_free;
    logic             intake_advance;
    logic             intake_fill_request;
    logic             intake_fill_grant;
    logic             slot_claim;
    logic             check_free;
    logic             check_leave;
    logic             accept;
    logic             check_valid;

    // The reset input gates the ready, since the registers clear only at
    // the first edge of the reset and no descriptor may be taken there.
    assign desc_ready = rst_n && init_done && (buffer_count != 2'd2) && !drop_valid;
    assign accept     = desc_valid && desc_ready;

    // Two descriptors wait in place, so that no data enable hangs on the
    // lookup result.
    assign intake_valid = (buffer_count != 2'd0);
    assign intake_data  = buffer_data[buffer_read];

    assign intake_pair        = pair_of(intake_data[63:54]);
    assign intake_hit_any     = |intake_hit;
    assign intake_hit_free    = |(intake_hit & line_available);

    // The intake leaves three free lines to the request slot. It takes a
    // free line only while the slot allocates none. A line being filled
    // can be taken, because the check stage reads it only after the fill
    // has landed.
    assign intake_advance = intake_valid && intake_hit_any && check_free
                            && !(look_miss && intake_hit_free)
                            && (!intake_hit_free || available_count > (WAY+1)'(KEEP));

    // A fill shares the cycle with a request of the slot unless that
    // request allocates, or hit the victim. The hit line is held only from
    // the next cycle, so it could otherwise be given to the fill.
    assign slot_claim          = look_keep || (look_valid && |(slot_hit & victim));
    assign intake_fill_request = intake_valid && !intake_hit_any && !slot_claim
                                 && (available_count > (WAY+1)'(KEEP));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_count <= 2'd0;
            buffer_write <= 1'b0;
            buffer_read  <= 1'b0;
        end else begin
            buffer_count <= buffer_count + {1'b0, accept} - {1'b0, intake_advance};
            if (accept) begin
                buffer_write <= !buffer_write;
            end
            if (intake_advance) begin
                buffer_read <= !buffer_read;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            buffer_data[buffer_write] <= desc_data;
        end
    end

    // ----------------------------------------------------------------------
    // Limit and pool check
    // ----------------------------------------------------------------------

    logic [63:0]      check_data;
    logic [LINES-1:0] check_way;
    logic [1:0][58:0] check_words;
    logic [11:0]      check_count;
    logic [11:0]      check_fresh;
    logic             check_over;
    logic             check_at_limit;
    logic             check_below_limit;
    logic             check_counted;
    logic             check_added;
    logic             check_removed;
    logic             check_ahead;
    logic             check_more;
    logic             check_less;
    logic             check_over_now;
    logic [11:0]      check_limit;
    logic [11:0]      check_limit_less;
    logic             check_drop;
    logic             check_go;
    logic [11:0]      free_total;
    logic             commit_valid;
    logic [9:0]       commit_flow;
    logic             commit_fire;
    logic             commit_leave;

    // The count and its limit compares are registered every cycle and used
    // one cycle later. A commit or dequeue of the same flow in between moves
    // the count by one, so the compares at the two neighbours are kept too.
    assign check_words = line_select(line_words, check_way);
    assign check_fresh = enqueue_half(check_words, check_data[54])[11:0]
                         - dequeue_half(check_words, check_data[54])[11:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_count       <= 12'd0;
            check_over        <= 1'b0;
            check_at_limit    <= 1'b0;
            check_below_limit <= 1'b0;
            check_counted     <= 1'b0;
            check_added       <= 1'b0;
            check_removed     <= 1'b0;
        end else begin
            check_count       <= check_fresh;
            check_over        <= (check_fresh >= check_limit);
            check_at_limit    <= (check_fresh == check_limit);
            check_below_limit <= (check_fresh == check_limit_less);
            check_counted     <= check_valid && !check_go;
            check_added       <= commit_fire && (commit_flow == check_data[63:54]);
            check_removed     <= answer_dequeue && (answer_flow == check_data[63:54]);
        end
    end

    always_comb begin
        case (check_data[55:54])
            2'd0:    check_limit = cfg_limit0;
            2'd1:    check_limit = cfg_limit1;
            2'd2:    check_limit = cfg_limit2;
            default: check_limit = cfg_limit3;
        endcase
    end

    assign check_limit_less = check_limit - 12'd1;

    // A commit of the same flow that is waiting counts as queued, since it
    // leaves no later than the decision. At most one commit and one dequeue
    // of the flow fall between the count and the decision, so the count
    // moves by at most one either way.
    assign check_ahead    = commit_valid && (commit_flow == check_data[63:54]);
    assign check_more     = (check_added || check_ahead) && !check_removed;
    assign check_less     = check_removed && !(check_added || check_ahead);
    assign check_over_now = check_more ? (check_over || check_below_limit)
                          : check_less ? (check_over && !check_at_limit)
                          : check_over;

    // Residential descriptors leave the reserved share to fronthaul
    logic pool_empty;
    logic pool_low;

    assign check_drop = check_over_now || pool_empty
                        || ((check_data[55:54] != 2'd0) && pool_low);

    // A commit leaving in this cycle makes room for the next one
    assign check_go = check_valid && check_counted
                      && (check_drop ? (!drop_valid || drop_ready) : (!commit_valid || commit_fire));

    // The next descriptor may enter in the cycle that the check leaves, but
    // only on a commit that waits for neither ne_ready nor drop_ready. Those
    // come late from the grant stage and stay off the intake path.
    assign check_leave = check_valid && check_counted && !check_drop
                         && (!commit_valid || commit_leave);
    assign check_free  = !check_valid || check_leave;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            check_way   <= '0;
        end else begin
            if (intake_advance) begin
                check_valid <= 1'b1;
                check_way   <= intake_hit;
            end else if (check_go) begin
                check_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (check_free) begin
            check_data <= intake_data;
        end
    end

    // Dropped descriptors
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
        end else if (check_go && check_drop) begin
            drop_valid <= 1'b1;
        end else if (drop_ready) begin
            drop_valid <= 1'b0;
        end
    end

    // Both data registers load whenever their stage can take the check,
    // so that the limit and pool compare reaches only the valid bits.
    always_ff @(posedge clk) begin
        if (check_valid && (!drop_valid || drop_ready)) begin
            drop_data <= {check_data[63:40], 1'b1, check_data[38:0]};
        end
    end

    // ----------------------------------------------------------------------
    // Commit into the queue
    // ----------------------------------------------------------------------

    logic [1:0][58:0] commit_words;
    logic [24:0]      commit_enqueue_half;
    logic [33:0]      commit_dequeue_half;
    logic [11:0]      commit_count;
    logic             commit_written;
    logic [10:0]      commit_slot;
    logic             commit_blocked;
    logic             commit_short;
    logic             commit_ready;
    logic [7:0]       commit_request;
    logic             commit_write;
    logic             spare_valid;
    logic [10:0]      spare_slot;
    logic [7:0]       enqueue_grant;

    assign commit_flow         = commit_data[63:54];
    assign commit_words        = line_select(line_words, commit_way);
    assign commit_enqueue_half = enqueue_half(commit_words, commit_flow[0]);
    assign commit_dequeue_half = dequeue_half(commit_words, commit_flow[0]);

    // A dequeue of the same flow between its state read and its update
    // holds the commit back, so both see the queue in one order. Behind
    // three or more descriptors the two touch different fields and slots,
    // and the commit goes ahead.
    assign commit_short   = (commit_count < 12'd3);
    assign commit_blocked = commit_short
                            && ((fetch_valid && (fetch_op == OP_DEQUEUE) && (fetch_flow == commit_flow))
                                || (answer_valid && (answer_op == OP_DEQUEUE)
                                    && (answer_flow == commit_flow)));

    // The descriptor is written first, waiting for its bank, and the queue
    // state is updated in a later cycle from early signals only.
    always_comb begin
        commit_request = '0;
        commit_request[spare_slot[10:8]] = commit_valid && !commit_written && spare_valid;
    end

    assign commit_write = |(commit_request & enqueue_grant);

    // Only an arrival at an empty queue needs the event register
    assign commit_ready = commit_valid && commit_written && !commit_blocked
                          && (commit_count != 12'd0 || !ne_valid || ne_ready) && !link_active;
    assign commit_fire  = commit_ready;
    assign commit_leave = commit_valid && commit_written && !commit_blocked
                          && (commit_count != 12'd0 || !ne_valid) && !link_active;

    // The commit keeps its own count, taken from the check and lowered by
    // every dequeue of the flow applied while it waits. A dequeue in the
    // decision cycle is applied in the same edge.
    logic        check_dequeue_now;
    logic [11:0] check_step;

    assign check_dequeue_now = answer_dequeue && (answer_flow == check_data[63:54]);

    always_comb begin
        check_step = 12'd0;
        if (check_more) begin
            check_step = 12'd1;
        end else if (check_less) begin
            check_step = 12'hFFF;
        end
        if (check_dequeue_now) begin
            check_step = check_step - 12'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_valid   <= 1'b0;
            commit_written <= 1'b0;
            commit_slot    <= 11'd0;
            commit_way     <= '0;
            commit_count   <= 12'd0;
        end else begin
            if (check_go && !check_drop) begin
                commit_valid   <= 1'b1;
                commit_written <= 1'b0;
                commit_way     <= check_way;
            end else if (commit_fire) begin
                commit_valid   <= 1'b0;
                commit_written <= 1'b0;
            end else if (commit_write) begin
                commit_written <= 1'b1;
                commit_slot    <= spare_slot;
            end

            if (check_go && !check_drop) begin
                commit_count <= check_count + check_step;
            end else if (commit_valid && answer_dequeue && (answer_flow == commit_flow)) begin
                commit_count <= commit_count - 12'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (check_valid && (!commit_valid || commit_fire)) begin
            commit_data <= check_data;
        end
    end

    // Queue state after the commit. The dequeue half is written only when
    // an arrival must move the head or the second out of the flags. The
    // arrival that moves the head also writes the new tail as the second,
    // so a third arrival of the run leaves the dequeue half alone.
    logic commit_double;

    assign commit_double = (commit_count == 12'd1) && !commit_enqueue_half[23];

    always_comb begin
        line_enqueue_half      = {commit_double, commit_count == 12'd0,
                                  commit_slot, commit_enqueue_half[11:0] + 12'd1};
        line_enqueue_head_half = commit_dequeue_half;
        line_enqueue_head_en   = 1'b0;
        if (commit_count == 12'd1 && commit_enqueue_half[23]) begin
            line_enqueue_head_half[33:23] = commit_enqueue_half[22:12];
            line_enqueue_head_half[22:12] = commit_slot;
            line_enqueue_head_en          = 1'b1;
        end else if (commit_count == 12'd2 && commit_enqueue_half[24]) begin
            line_enqueue_head_half[22:12] = commit_enqueue_half[22:12];
            line_enqueue_head_en          = 1'b1;
        end
    end

    assign line_enqueue_en = commit_fire;

    // Queues that became non-empty
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ne_valid <= 1'b0;
            ne_flow  <= 10'd0;
        end else if (commit_fire && (commit_count == 12'd0)) begin
            ne_valid <= 1'b1;
            ne_flow  <= commit_flow;
        end else if (ne_ready) begin
            ne_valid <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Tail link
    // ----------------------------------------------------------------------

    localparam logic [1:0] LINK_IDLE  = 2'd0;
    localparam logic [1:0] LINK_READ  = 2'd1;
    localparam logic [1:0] LINK_WRITE = 2'd2;

    logic [7:0]  link_read_request;
    logic [7:0]  link_write_request;
    logic [7:0]  link_read_grant;
    logic [7:0]  link_write_grant;
    logic        link_cancel;
    logic        link_held;
    logic [52:0] link_data;

    assign link_active = (link_state != LINK_IDLE);

    always_comb begin
        link_read_request  = '0;
        link_write_request = '0;
        link_read_request[link_tail[10:8]]  = (link_state == LINK_READ);
        link_write_request[link_tail[10:8]] = (link_state == LINK_WRITE);
    end

    // The old tail can leave the queue before its link is written, and its
    // slot then belongs to the free list.
    assign link_cancel = answer_dequeue && link_active && (answer_head == link_tail);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_state <= LINK_IDLE;
            link_tail  <= 11'd0;
            link_next  <= 11'd0;
        end else if (link_cancel) begin
            link_state <= LINK_IDLE;
        end else begin
            case (link_state)
                LINK_IDLE: begin
                    if (commit_fire && (commit_count >= 12'd2)) begin
                        link_state <= LINK_READ;
                        link_tail  <= commit_enqueue_half[22:12];
                        link_next  <= commit_slot;
                    end
                end
                LINK_READ: begin
                    if (|link_read_grant) begin
                        link_state <= LINK_WRITE;
                    end
                end
                default: begin
                    if (|link_write_grant) begin
                        link_state <= LINK_IDLE;
                    end
                end
            endcase
        end
    end

    // The write first tries the cycle after the read, with the old word
    // straight from the macro, and holds the word if it must wait.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_held <= 1'b0;
        end else begin
            link_held <= (link_state == LINK_WRITE) && !(|link_write_grant) && !link_cancel;
        end
        if ((link_state == LINK_WRITE) && !link_held) begin
            link_word <= desc_rdata[link_tail[10:8]][52:0];
        end
    end

    assign link_data = link_held ? link_word : desc_rdata[link_tail[10:8]][52:0];

    // ----------------------------------------------------------------------
    // Free lists
    // ----------------------------------------------------------------------

    logic [7:0]      push_request;
    logic [7:0]      push_grant;
    logic [7:0][7:0] push_index;
    logic [7:0][7:0] push_next;
    logic [7:0]      alloc_request;
    logic [7:0]      alloc_grant;
    logic [7:0]      alloc_index;
    logic [7:0][7:0] read_next;
    logic            return_overflow;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            read_next[b] = desc_rdata[b][60:53];
        end
    end

    dsch_queue_free u_free (
        .clk             (clk),
        .rst_n           (rst_n),
        .enable          (init_done),
        .push_request    (push_request),
        .push_grant      (push_grant),
        .push_index      (push_index),
        .push_next       (push_next),
        .alloc_request   (alloc_request),
        .alloc_grant     (alloc_grant),
        .alloc_index     (alloc_index),
        .read_next       (read_next),
        .spare_valid     (spare_valid),
        .spare_slot      (spare_slot),
        .spare_take      (commit_write),
        .return_valid    (answer_dequeue),
        .return_slot     (answer_head),
        .return_overflow (return_overflow)
    );

    // Both neighbours are ready before the decision selects one
    logic [11:0] free_less;
    logic [11:0] free_more;

    assign free_less = free_total - 12'd1;
    assign free_more = free_total + 12'd1;

    // The pool flags follow the count in the same edge, from compares of
    // all three values it can take. A new reserve applies a cycle later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_total <= 12'd2048;
            pool_empty <= 1'b0;
            pool_low   <= 1'b0;
        end else if ((check_go && !check_drop) && !answer_dequeue) begin
            free_total <= free_less;
            pool_empty <= (free_less == 12'd0);
            pool_low   <= (free_less <= cfg_reserve);
        end else if (!(check_go && !check_drop) && answer_dequeue) begin
            free_total <= free_more;
            pool_empty <= 1'b0;
            pool_low   <= (free_more <= cfg_reserve);
        end else begin
            pool_empty <= (free_total == 12'd0);
            pool_low   <= (free_total <= cfg_reserve);
        end
    end

    assign free_count = free_total;

    // ----------------------------------------------------------------------
    // Descriptor bank access
    // ----------------------------------------------------------------------

    // The request slot read is decided last, from the state read in the
    // same cycle, and every other access gives way to it. The boundary
    // peek reads next, from registers only.
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            logic [4:0] want;
            logic [4:0] early;

            want  = {alloc_request[b], commit_request[b], link_read_request[b],
                     link_write_request[b], push_request[b]};
            early = want & ~(want - 5'd1);

            push_grant[b]       = early[0] && !fetch_bank[b] && !peek_bank_read[b];
            link_write_grant[b] = early[1] && !fetch_bank[b] && !peek_bank_read[b];
            link_read_grant[b]  = early[2] && !fetch_bank[b] && !peek_bank_read[b];
            enqueue_grant[b]    = early[3] && !fetch_bank[b] && !peek_bank_read[b];
            alloc_grant[b]      = early[4] && !fetch_bank[b] && !peek_bank_read[b];

            desc_ce[b]    = 1'b0;
            desc_we[b]    = 1'b0;
            desc_addr[b]  = 8'd0;
            desc_wdata[b] = 64'd0;

            if (init_write) begin
                desc_ce[b]    = 1'b1;
                desc_we[b]    = 1'b1;
                desc_addr[b]  = init_index;
                desc_wdata[b] = {b[2:0], init_index + 8'd1, 53'd0};
            end else if (fetch_bank[b]) begin
                desc_ce[b]    = 1'b1;
                desc_addr[b]  = fetch_address[7:0];
            end else if (peek_bank_read[b]) begin
                desc_ce[b]    = 1'b1;
                desc_addr[b]  = peek_bank_index[b];
            end else if (early[0]) begin
                desc_ce[b]    = 1'b1;
                desc_we[b]    = 1'b1;
                desc_addr[b]  = push_index[b];
                desc_wdata[b] = {b[2:0], push_next[b], 53'd0};
            end else if (early[1]) begin
                desc_ce[b]    = 1'b1;
                desc_we[b]    = 1'b1;
                desc_addr[b]  = link_tail[7:0];
                desc_wdata[b] = {link_next, link_data};
            end else if (early[2]) begin
                desc_ce[b]    = 1'b1;
                desc_addr[b]  = link_tail[7:0];
            end else if (early[3]) begin
                desc_ce[b]    = 1'b1;
                desc_we[b]    = 1'b1;
                desc_addr[b]  = spare_slot[7:0];
                desc_wdata[b] = {11'd0, commit_data[53:40], commit_data[38:0]};
            end else if (early[4]) begin
                desc_ce[b]    = 1'b1;
                desc_addr[b]  = alloc_index;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Indirect read
    // ----------------------------------------------------------------------

    localparam logic [1:0] INDIRECT_IDLE   = 2'd0;
    localparam logic [1:0] INDIRECT_LOOK   = 2'd1;
    localparam logic [1:0] INDIRECT_WAIT   = 2'd2;
    localparam logic [1:0] INDIRECT_FORMAT = 2'd3;

    logic [1:0]       indirect_state;
    logic [9:0]       indirect_flow;
    logic             indirect_hit_any;
    logic             indirect_hit_pending;
    logic             indirect_request;
    logic             indirect_grant;
    logic             indirect_capture;
    logic [1:0][58:0] indirect_words;
    logic [24:0]      indirect_enqueue_half;
    logic [33:0]      indirect_dequeue_half;
    logic [11:0]      indirect_count;
    logic [10:0]      indirect_head;

    assign indirect_pair        = pair_of(indirect_flow);
    assign indirect_hit_any     = |indirect_hit;
    assign indirect_hit_pending = |(indirect_hit & line_pending);
    assign indirect_request     = (indirect_state == INDIRECT_LOOK) && !indirect_hit_any;
    assign indirect_grant       = indirect_request
                                  && !(look_miss && (look_couple == indirect_pair[1]))
                                  && !peek_state_read[indirect_pair[1]];
    assign indirect_capture     = ((indirect_state == INDIRECT_LOOK) && indirect_hit_any
                                   && !indirect_hit_pending)
                                  || (indirect_state == INDIRECT_WAIT);

    assign indirect_words = (indirect_state == INDIRECT_WAIT)
                            ? couple_words[indirect_pair[1]]
                            : line_select(line_words, indirect_hit);

    // The halves are held first and formatted in the next cycle
    assign indirect_count = indirect_enqueue_half[11:0] - indirect_dequeue_half[11:0];
    assign indirect_head  = indirect_enqueue_half[23] ? indirect_enqueue_half[22:12]
                                                      : indirect_dequeue_half[33:23];

    always_ff @(posedge clk) begin
        if (indirect_capture) begin
            indirect_enqueue_half <= enqueue_half(indirect_words, indirect_flow[0]);
            indirect_dequeue_half <= dequeue_half(indirect_words, indirect_flow[0]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            indirect_state <= INDIRECT_IDLE;
            indirect_flow  <= 10'd0;
            qs_ind_ack     <= 1'b0;
            qs_ind_rdata   <= 64'd0;
        end else begin
            qs_ind_ack <= (indirect_state == INDIRECT_FORMAT);

            case (indirect_state)
                INDIRECT_IDLE: begin
                    if (qs_ind_req && init_done) begin
                        indirect_state <= INDIRECT_LOOK;
                        indirect_flow  <= qs_ind_index;
                    end
                end
                INDIRECT_LOOK: begin
                    if (indirect_capture) begin
                        indirect_state <= INDIRECT_FORMAT;
                    end else if (indirect_grant) begin
                        indirect_state <= INDIRECT_WAIT;
                    end
                end
                INDIRECT_WAIT: begin
                    indirect_state <= INDIRECT_FORMAT;
                end
                default: begin
                    indirect_state <= INDIRECT_IDLE;
                end
            endcase

            if (indirect_state == INDIRECT_FORMAT) begin
                if (indirect_count == 12'd0) begin
                    qs_ind_rdata <= 64'd0;
                end else begin
                    qs_ind_rdata <= {30'd0, indirect_enqueue_half[22:12], indirect_head,
                                     indirect_count};
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // State macro access
    // ----------------------------------------------------------------------

    logic [LINES-1:0] writeback_way;
    logic [8:0]       writeback_tag;
    logic [1:0]       writeback_dirty;
    logic [1:0][58:0] writeback_words;
    logic             writeback_active;
    logic             writeback_blocked;
    logic [1:0]       writeback_grant;
    logic             intake_couple;
    logic [1:0]       couple_read;
    logic             fill_ahead;

    // Write-backs start two lines before the intake would have to wait,
    // one of them for the trigger being a cycle old. Once the slot's own
    // share of lines is in use, they also go ahead of first peek reads.
    logic lines_short;
    logic lines_low;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lines_short <= 1'b0;
            lines_low   <= 1'b0;
        end else begin
            lines_short <= (available_count <= (WAY+1)'(KEEP + 2));
            lines_low   <= (available_count <= (WAY+1)'(KEEP - 1));
        end
    end

    always_comb begin
        urgent_couple_write = '0;
        if (writeback_active && lines_low) begin
            urgent_couple_write[writeback_tag[1]] = 1'b1;
        end
    end

    assign writeback_way     = writeback;
    assign writeback_active  = (|writeback) && lines_short;
    assign writeback_words   = line_select(line_words, writeback_way);

    always_comb begin
        writeback_tag   = '0;
        writeback_dirty = '0;
        for (int w = 0; w < LINES; w++) begin
            if (writeback_way[w]) begin
                writeback_tag   = writeback_tag | line_tags[w];
                writeback_dirty = writeback_dirty | line_dirty[w];
            end
        end
    end

    always_comb begin
        couple_read = slot_couple_read | peek_state_read;
        if (indirect_grant) begin
            couple_read[indirect_pair[1]] = 1'b1;
        end
    end

    assign writeback_blocked = couple_read[writeback_tag[1]] || fill_ahead;
    assign writeback_grant   = writeback_active && !writeback_blocked ? writeback_dirty : 2'b00;

    always_comb begin
        for (int w = 0; w < LINES; w++) begin
            written[w] = writeback_way[w] ? writeback_grant : 2'b00;
        end
    end

    assign intake_couple     = intake_pair[1];
    assign intake_fill_grant = intake_fill_request && !couple_read[intake_couple]
                               && !((writeback_grant != 2'b00)
                                    && (writeback_tag[1] == intake_couple));

    // A fill whose descriptor waited for its line in the last cycle goes
    // ahead of a write-back that the lines do not wait for, so that
    // write-backs behind the peeks of a window edge cannot hold the intake
    // back. A cycle lost to an allocation of the request slot, or to too
    // few free lines, counts as waiting, or the next write-back would take
    // the cycle after it as well. It goes ahead only in a cycle in which
    // it then reads, because a request of the slot that holds the couple
    // can be waiting for the line that the write-back frees.
    logic fill_waiting;
    logic fill_waiting_couple;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_waiting        <= 1'b0;
            fill_waiting_couple <= 1'b0;
        end else begin
            fill_waiting        <= intake_valid && !intake_hit_any && !intake_fill_grant;
            fill_waiting_couple <= intake_couple;
        end
    end

    assign fill_ahead = fill_waiting && (fill_waiting_couple == intake_couple)
                        && intake_fill_request && !couple_read[intake_couple]
                        && (writeback_tag[1] == intake_couple) && !lines_low;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            state_ce[j]    = 1'b0;
            state_we[j]    = 1'b0;
            state_addr[j]  = 8'd0;
            state_wdata[j] = 64'd0;

            if (init_write) begin
                state_ce[j]   = 1'b1;
                state_we[j]   = 1'b1;
                state_addr[j] = init_index;
            end else if (look_miss && (look_couple == j[1])) begin
                state_ce[j]   = 1'b1;
                state_addr[j] = index_of(look_pair);
            end else if (peek_state_read[j[1]]) begin
                state_ce[j]   = 1'b1;
                state_addr[j] = peek_state_index[j[1]];
            end else if (indirect_grant && (indirect_pair[1] == j[1])) begin
                state_ce[j]   = 1'b1;
                state_addr[j] = index_of(indirect_pair);
            end else if (writeback_grant[j[0]] && (writeback_tag[1] == j[1])) begin
                state_ce[j]    = 1'b1;
                state_we[j]    = 1'b1;
                state_addr[j]  = index_of(writeback_tag);
                state_wdata[j] = {5'd0, writeback_words[j[0]]};
            end else if (intake_fill_grant && (intake_couple == j[1])) begin
                state_ce[j]   = 1'b1;
                state_addr[j] = index_of(intake_pair);
            end
        end
    end

    // ----------------------------------------------------------------------
    // Line allocation and replacement order
    // ----------------------------------------------------------------------

    assign alloc_en  = look_keep || intake_fill_grant;
    assign alloc_way = victim;
    assign alloc_tag = look_keep ? look_pair : intake_pair;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_valid  <= 1'b0;
            fill_way    <= '0;
            fill_couple <= 1'b0;
        end else begin
            fill_valid  <= alloc_en;
            fill_way    <= victim;
            fill_couple <= look_keep ? look_couple : intake_couple;
        end
    end

    // A new line counts as used in the cycle of its fill
    always_comb begin
        if (look_valid && look_hit) begin
            touch_en  = 1'b1;
            touch_way = slot_hit;
        end else if (fill_valid) begin
            touch_en  = 1'b1;
            touch_way = fill_way;
        end else begin
            touch_en  = intake_valid && intake_hit_any;
            touch_way = intake_hit;
        end
    end

    // Lines held by the four stages, registered from their next states so
    // that the line selects carry no extra load.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held <= '0;
        end else begin
            held <= (intake_advance ? intake_hit : '0)
                    | ((check_valid && !check_go) ? check_way : '0)
                    | ((check_go && !check_drop) ? check_way : '0)
                    | ((commit_valid && !commit_fire) ? commit_way : '0)
                    | ((look_valid && (look_hit || look_keep)) ? (look_hit ? slot_hit : victim) : '0)
                    | ((fetch_valid && fetch_line) ? fetch_way : '0);
        end
    end

    // ----------------------------------------------------------------------
    // Events
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_desc <= 1'b0;
            ev_drop <= 1'b0;
        end else begin
            ev_desc <= accept;
            ev_drop <= drop_valid && drop_ready;
        end
    end

    // ----------------------------------------------------------------------
    // Assertions
    // ----------------------------------------------------------------------

    // These hold while the request slot leaves free cycles
    // The first clk edge still sees the start values of the registered reset
    // and of init_done, so the checks also wait for a finished pass, which
    // leaves init_index at zero.
    logic checking;

    assign checking = rst_n && init_done && (init_index == 8'd0);

    always_ff @(posedge clk) begin
        if (checking) begin
            assert (!(look_miss && (look_op == OP_DEQUEUE) && (available_count == '0)));
            assert (!return_overflow);
            assert (!(fetch_valid && fetch_forward && (fetch_op == OP_DEQUEUE)));
        end
        if (rst_n && !init_done) begin
            assert (!(pk_req || dq_req));
        end
    end

    // Check stage
    always_ff @(posedge clk) begin
        if (checking) begin
            assert (!(check_leave && !check_go));
            assert (!(check_valid && check_counted && check_added && check_ahead));
        end
    end

endmodule
