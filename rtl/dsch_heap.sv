// ==========================================================================
// dsch_heap.sv    Pipelined deadline heap of 1,023 entries
// ==========================================================================

module dsch_heap
    import dsch_heap_pkg::*;
#(
    parameter int HEAP_FLOP_LEVELS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Operation from the issue arbiter
    input  logic        op_valid,
    input  logic        op_pop,
    input  logic [9:0]  op_flow,
    input  logic [12:0] op_key,

    // Root and occupancy
    output logic        heap_ready,
    output logic        root_valid,
    output logic [9:0]  root_flow,
    output logic [12:0] root_key,
    output logic        heap_full,

    // INSERT that takes the root in this cycle's compare
    output logic        insert_root,
    output logic [9:0]  insert_root_flow,
    output logic [12:0] insert_root_key
);

    // Shared stage signals
    logic             read_phase         [LEVELS];
    logic             compare_phase      [LEVELS];
    logic             stage_pop          [LEVELS];
    logic [8:0]       stage_index        [LEVELS];
    entry_t           stage_carry        [LEVELS];
    node_t            insert_write       [LEVELS];
    logic             insert_ahead       [LEVELS];
    node_t            write_node         [LEVELS];
    logic [9:0]       write_count        [LEVELS];

    // Hand-over to the next stage
    logic             pass_load          [LEVELS];
    logic             pass_side          [LEVELS];
    entry_t           pass_carry         [LEVELS];
    node_t            pass_node          [LEVELS];
    node_t [1:0]      pass_pair          [LEVELS];
    logic [1:0][8:0]  pass_free          [LEVELS];

    // Child pair read data
    node_t [1:0]      child_pair         [LEVELS];
    logic [1:0][8:0]  child_count        [LEVELS];

    // Register file ports
    logic [1:0]       memory_read_enable   [LEVELS];
    logic [6:0]       memory_read_address  [LEVELS];
    logic [1:0][63:0] memory_read_data     [LEVELS];
    logic [1:0]       memory_write_enable  [LEVELS];
    logic [6:0]       memory_write_address [LEVELS];
    logic [63:0]      memory_write_data    [LEVELS];

    // Initialization pass
    logic [7:0] init_address;
    logic       init_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_address <= '0;
            heap_ready   <= 1'b0;
        end else if (!heap_ready) begin
            init_address <= init_address + 8'd1;
            heap_ready   <= init_address == 8'hFF;
        end
    end

    assign init_enable = !heap_ready;

    // Checks
    // The first clk edge still sees the start value of the registered reset
    // and of heap_ready, so the checks also wait for a finished pass, which
    // leaves init_address at zero.
    logic checking;

    assign checking = rst_n && heap_ready && init_address == '0;

    // Root
    entry_t     root_entry;
    logic [9:0] root_count;
    logic       issue_accept;

    assign root_valid = ~&root_count;
    assign root_flow  = root_entry.flow;
    assign root_key   = root_entry.key;
    assign heap_full  = root_count == '0;

    // Root taken by an INSERT
    assign insert_root      = compare_phase[0] && !stage_pop[0] && insert_ahead[0];
    assign insert_root_flow = stage_carry[0].flow;
    assign insert_root_key  = stage_carry[0].key;

    // A POP of an empty heap is dropped, so that the root count cannot wrap.
    assign issue_accept = op_valid && (!op_pop || root_valid);

    // Stages and levels
    for (genvar L = 0; L < LEVELS; L++) begin : g_level
        localparam int WIDTH       = COUNT_BITS - L;
        localparam int CHILD_WIDTH = WIDTH > 1 ? WIDTH - 1 : 1;
        localparam int INDEX_BITS  = L > 0 ? L : 1;
        localparam bit IN_FLOPS    = L < HEAP_FLOP_LEVELS;
        localparam bit LEAF        = L == LEVELS - 1;

        logic                  pop_q;
        entry_t                carry_q;
        logic [INDEX_BITS-1:0] index;
        node_t                 node;
        logic [WIDTH-1:0]      count;
        node_t                 sibling;
        logic [WIDTH-1:0]      sibling_count;

        // Stage registers
        if (L == 0) begin : g_issue
            logic issue_clk;
            logic compare_q;

            dsch_clock_gate u_gate (
                .clk         (clk),
                .enable      (issue_accept || !rst_n),
                .test_enable (scan_en),
                .gclk        (issue_clk)
            );

            always_ff @(posedge issue_clk) begin
                pop_q   <= op_pop;
                carry_q <= '{flow: op_flow, key: op_key};
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    compare_q <= 1'b0;
                end else begin
                    compare_q <= issue_accept;
                end
            end

            assign read_phase[L]    = issue_accept;
            assign compare_phase[L] = compare_q;
            assign index            = 1'b0;
            assign node             = '{valid: root_valid, entry: root_entry};
            assign count            = root_count;
            assign sibling          = '0;
            assign sibling_count    = '0;
        end else begin : g_pass
            logic                  stage_clk;
            logic                  read_q;
            logic                  compare_q;
            logic [1:0][WIDTH-1:0] free_q;

            dsch_clock_gate u_gate (
                .clk         (clk),
                .enable      (pass_load[L-1] || !rst_n),
                .test_enable (scan_en),
                .gclk        (stage_clk)
            );

            // Both counts are kept, so that a POP's side selects them here and
            // not behind the compare of the stage above. An INSERT's side
            // comes from the counts alone, so its node is selected above.
            always_ff @(posedge stage_clk) begin
                pop_q     <= stage_pop[L-1];
                carry_q   <= pass_carry[L-1];
                index     <= INDEX_BITS'({stage_index[L-1], pass_side[L-1]});
                node      <= pass_node[L-1];
                free_q[0] <= pass_free[L-1][0][WIDTH-1:0];
                free_q[1] <= pass_free[L-1][1][WIDTH-1:0];
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    read_q    <= 1'b0;
                    compare_q <= 1'b0;
                end else begin
                    read_q    <= pass_load[L-1];
                    compare_q <= read_q;
                end
            end

            assign read_phase[L]    = read_q;
            assign compare_phase[L] = compare_q;
            assign count            = free_q[index[0]];

            // Sibling for the word write
            if (!IN_FLOPS) begin : g_sibling
                node_t [1:0] pair_q;

                always_ff @(posedge stage_clk) begin
                    pair_q <= pass_pair[L-1];
                end

                assign sibling       = pair_q[!index[0]];
                assign sibling_count = free_q[!index[0]];
            end else begin : g_no_sibling
                assign sibling       = '0;
                assign sibling_count = '0;
            end
        end

        assign stage_pop[L]   = pop_q;
        assign stage_index[L] = 9'(index);
        assign stage_carry[L] = carry_q;

        // Children after the write of the operation one stage ahead
        // A POP is only ever two cycles behind an INSERT, so its own value
        // takes the INSERT's write alone. This keeps every path from one
        // compare to a register within two stages.
        node_t [1:0]                 child;
        node_t [1:0]                 pop_child;
        logic [1:0][CHILD_WIDTH-1:0] child_free;
        logic                        forward_hit;
        logic                        forward_side;
        node_t                       ahead_carry;

        if (LEAF) begin : g_leaf
            assign child_pair[L]  = '0;
            assign child_count[L] = '0;
            assign child          = '0;
            assign pop_child      = '0;
            assign child_free     = '0;
            assign forward_hit    = 1'b0;
            assign forward_side   = 1'b0;
            assign ahead_carry    = '0;
        end else begin : g_children
            logic hit_q;

            // The operation two cycles ahead writes this pair in the compare cycle.
            // The match is registered in the read cycle.
            always_ff @(posedge clk) begin
                hit_q <= read_phase[L+1] && stage_index[L+1][8:1] == stage_index[L][7:0];
            end

            assign forward_hit  = hit_q;
            assign forward_side = stage_index[L+1][0];
            assign ahead_carry  = '{valid: 1'b1, entry: stage_carry[L+1]};

            for (genvar side = 0; side < 2; side++) begin : g_side
                logic take;

                assign take             = hit_q && forward_side == 1'(side);
                assign child[side]      = take ? write_node[L+1] : child_pair[L][side];
                assign pop_child[side]  = take ? insert_write[L+1] : child_pair[L][side];
                assign child_free[side] = take ? write_count[L+1][CHILD_WIDTH-1:0]
                                               : child_count[L][side][CHILD_WIDTH-1:0];
            end
        end

        // INSERT compare and steering
        node_t  insert_new;
        logic   insert_first;
        node_t  insert_node;
        entry_t insert_carry;
        logic   insert_side;

        assign insert_new   = '{valid: 1'b1, entry: carry_q};
        assign insert_first = earlier(insert_new, node);
        assign insert_node  = insert_first ? insert_new : node;
        assign insert_carry = insert_first ? node.entry : carry_q;
        assign insert_side  = child_free[0] == '0;

        assign insert_ahead[L] = insert_first;

        // POP compare
        // Behind an INSERT that writes this pair, the winner is the minimum of
        // the other child, the INSERT's carried entry and its node. It is taken
        // from registered values only, so no compare waits for another.
        logic  right_first;
        logic  right_before_ahead;
        logic  ahead_before_left;
        logic  pop_side;
        node_t pop_write;
        logic  pop_continue;

        assign right_first        = earlier(child_pair[L][1], child_pair[L][0]);
        assign right_before_ahead = earlier(child_pair[L][1], ahead_carry);
        assign ahead_before_left  = earlier(ahead_carry, child_pair[L][0]);

        always_comb begin
            if (!forward_hit) begin
                pop_side = right_first;
            end else if (forward_side) begin
                pop_side = right_first || ahead_before_left;
            end else begin
                pop_side = right_first && right_before_ahead;
            end
        end

        assign pop_write    = pop_side ? pop_child[1] : pop_child[0];
        assign pop_continue = pop_child[0].valid || pop_child[1].valid;

        // Node write and hand-over
        logic             next_side;
        logic [WIDTH-1:0] count_next;

        assign next_side       = pop_q ? pop_side : insert_side;
        assign count_next      = pop_q ? count + 1'b1 : count - 1'b1;
        assign insert_write[L] = insert_node;
        assign write_node[L]   = pop_q ? pop_write : insert_node;
        assign write_count[L]  = 10'(count_next);

        assign pass_load[L]    = !LEAF && compare_phase[L] && (pop_q ? pop_continue : node.valid);
        assign pass_side[L]    = next_side;
        assign pass_carry[L]   = insert_carry;
        assign pass_node[L]    = child[insert_side];
        assign pass_pair[L]    = child;
        assign pass_free[L][0] = 9'(child_free[0]);
        assign pass_free[L][1] = 9'(child_free[1]);

        // Level storage
        node_t [1:0]           read_node;
        logic [1:0][WIDTH-1:0] read_count;
        logic                  read_enable;
        logic [8:0]            read_pair;

        if (L == 0) begin : g_no_reader
            assign read_enable = 1'b0;
            assign read_pair   = '0;
        end else begin : g_reader
            assign read_enable     = read_phase[L-1];
            assign read_pair       = stage_index[L-1];
            assign child_pair[L-1] = read_node;

            for (genvar side = 0; side < 2; side++) begin : g_count
                assign child_count[L-1][side] = 9'(read_count[side]);
            end
        end

        if (IN_FLOPS) begin : g_flops
            localparam int PAIR_BITS = L > 1 ? L - 1 : 1;

            entry_t           first_entry;
            logic [WIDTH-1:0] first_count;

            dsch_heap_flop_level #(
                .LEVEL (L)
            ) u_level (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .write_enable (compare_phase[L]),
                .write_index  (index),
                .write_entry  (write_node[L].entry),
                .write_count  (count_next),
                .read_enable  (read_enable),
                .read_pair    (read_pair[PAIR_BITS-1:0]),
                .read_node    (read_node),
                .read_count   (read_count),
                .first_entry  (first_entry),
                .first_count  (first_count)
            );

            if (L == 0) begin : g_root
                assign root_entry = first_entry;
                assign root_count = 10'(first_count);
            end
        end else begin : g_ram
            localparam int BANKS = L == 9 ? 2 : 1;
            localparam int WORDS = L <= 6 ? 32 : (L == 7 ? 64 : 128);
            localparam int BITS  = L <= 6 ? 46 : 64;
            localparam int ADDR  = $clog2(WORDS);

            logic [BANKS-1:0]           read_enable_bank;
            logic [ADDR-1:0]            read_address;
            logic [BANKS-1:0][BITS-1:0] read_data;
            logic [BANKS-1:0]           write_enable_bank;
            logic [ADDR-1:0]            write_address;
            logic [BITS-1:0]            write_data;

            dsch_heap_ram_level #(
                .LEVEL (L)
            ) u_level (
                .clk                  (clk),
                .rst_n                (rst_n),
                .scan_en              (scan_en),
                .init_enable          (init_enable),
                .init_address         (init_address),
                .write_enable         (compare_phase[L]),
                .write_index          (index),
                .write_entry          (write_node[L].entry),
                .write_count          (count_next),
                .sibling_entry        (sibling.entry),
                .sibling_count        (sibling_count),
                .read_enable          (read_enable),
                .read_pair            (read_pair[L-2:0]),
                .read_node            (read_node),
                .read_count           (read_count),
                .memory_read_enable   (read_enable_bank),
                .memory_read_address  (read_address),
                .memory_read_data     (read_data),
                .memory_write_enable  (write_enable_bank),
                .memory_write_address (write_address),
                .memory_write_data    (write_data)
            );

            assign memory_read_enable[L]   = 2'(read_enable_bank);
            assign memory_read_address[L]  = 7'(read_address);
            assign memory_write_enable[L]  = 2'(write_enable_bank);
            assign memory_write_address[L] = 7'(write_address);
            assign memory_write_data[L]    = 64'(write_data);

            for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
                assign read_data[bank] = memory_read_data[L][bank][BITS-1:0];
            end
        end

        // Stage rules
        if (!LEAF) begin : g_rules
            always_ff @(posedge clk) begin
                if (checking && compare_phase[L]) begin
                    assert (!(forward_hit && pop_q && stage_pop[L+1]));
                    assert (pop_q || !node.valid || child_free != '0);
                end
            end
        end else begin : g_leaf_rules
            always_ff @(posedge clk) begin
                if (checking && compare_phase[L]) begin
                    assert (pop_q || !node.valid);
                end
            end
        end
    end

    // Register files
    logic [45:0] level6_read_data;
    logic [63:0] level7_read_data;
    logic [63:0] level8_read_data;
    logic [63:0] level9a_read_data;
    logic [63:0] level9b_read_data;

    if (HEAP_FLOP_LEVELS == 5) begin : g_level5_macro
        logic [45:0] level5_read_data;

        dsch_sram_2p #(
            .WORDS (32),
            .BITS  (46)
        ) u_level5 (
            .clk   (clk),
            .ren   (memory_read_enable[5][0]),
            .raddr (memory_read_address[5][4:0]),
            .rdata (level5_read_data),
            .wen   (memory_write_enable[5][0]),
            .waddr (memory_write_address[5][4:0]),
            .wdata (memory_write_data[5][45:0])
        );

        assign memory_read_data[5] = {64'd0, 64'(level5_read_data)};
    end

    dsch_sram_2p #(
        .WORDS (32),
        .BITS  (46)
    ) u_level6 (
        .clk   (clk),
        .ren   (memory_read_enable[6][0]),
        .raddr (memory_read_address[6][4:0]),
        .rdata (level6_read_data),
        .wen   (memory_write_enable[6][0]),
        .waddr (memory_write_address[6][4:0]),
        .wdata (memory_write_data[6][45:0])
    );

    dsch_sram_2p #(
        .WORDS (64),
        .BITS  (64)
    ) u_level7 (
        .clk   (clk),
        .ren   (memory_read_enable[7][0]),
        .raddr (memory_read_address[7][5:0]),
        .rdata (level7_read_data),
        .wen   (memory_write_enable[7][0]),
        .waddr (memory_write_address[7][5:0]),
        .wdata (memory_write_data[7])
    );

    dsch_sram_2p #(
        .WORDS (128),
        .BITS  (64)
    ) u_level8 (
        .clk   (clk),
        .ren   (memory_read_enable[8][0]),
        .raddr (memory_read_address[8]),
        .rdata (level8_read_data),
        .wen   (memory_write_enable[8][0]),
        .waddr (memory_write_address[8]),
        .wdata (memory_write_data[8])
    );

    // Level 9 by top pair bit
    dsch_sram_2p #(
        .WORDS (128),
        .BITS  (64)
    ) u_level9a (
        .clk   (clk),
        .ren   (memory_read_enable[9][0]),
        .raddr (memory_read_address[9]),
        .rdata (level9a_read_data),
        .wen   (memory_write_enable[9][0]),
        .waddr (memory_write_address[9]),
        .wdata (memory_write_data[9])
    );

    dsch_sram_2p #(
        .WORDS (128),
        .BITS  (64)
    ) u_level9b (
        .clk   (clk),
        .ren   (memory_read_enable[9][1]),
        .raddr (memory_read_address[9]),
        .rdata (level9b_read_data),
        .wen   (memory_write_enable[9][1]),
        .waddr (memory_write_address[9]),
        .wdata (memory_write_data[9])
    );

    assign memory_read_data[6] = {64'd0, 64'(level6_read_data)};
    assign memory_read_data[7] = {64'd0, level7_read_data};
    assign memory_read_data[8] = {64'd0, level8_read_data};
    assign memory_read_data[9] = {level9b_read_data, level9a_read_data};

    // Issue rules
    always_ff @(posedge clk) begin
        if (rst_n && op_valid) begin
            assert (heap_ready);
            assert (op_pop || !heap_full);
        end
        if (checking && op_valid) begin
            assert (!compare_phase[0]);
        end
    end

endmodule
