// ==========================================================================
// dsch_heap_ram_level.sv    Heap level held in register files
// ==========================================================================

module dsch_heap_ram_level
    import dsch_heap_pkg::*;
#(
    parameter int LEVEL       = 6,
    parameter int COUNT_WIDTH = COUNT_BITS - LEVEL,
    parameter int BANKS       = LEVEL == 9 ? 2 : 1,
    parameter int WORDS       = LEVEL <= 6 ? 32 : (LEVEL == 7 ? 64 : 128),
    parameter int BITS        = LEVEL <= 6 ? 46 : 64,
    parameter int ADDR        = $clog2(WORDS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    // Initialization pass
    input  logic                        init_enable,
    input  logic [7:0]                  init_address,

    // Node write port
    input  logic                        write_enable,
    input  logic [LEVEL-1:0]            write_index,
    input  entry_t                      write_entry,
    input  logic [COUNT_WIDTH-1:0]      write_count,
    input  entry_t                      sibling_entry,
    input  logic [COUNT_WIDTH-1:0]      sibling_count,

    // Pair read port
    input  logic                        read_enable,
    input  logic [LEVEL-2:0]            read_pair,
    output node_t [1:0]                 read_node,
    output logic [1:0][COUNT_WIDTH-1:0] read_count,

    // Register file ports
    output logic [BANKS-1:0]            memory_read_enable,
    output logic [ADDR-1:0]             memory_read_address,
    input  logic [BANKS-1:0][BITS-1:0]  memory_read_data,
    output logic [BANKS-1:0]            memory_write_enable,
    output logic [ADDR-1:0]             memory_write_address,
    output logic [BITS-1:0]             memory_write_data
);

    localparam bit FLOP_COUNTS = LEVEL <= 6;
    localparam int PAIR_BITS   = LEVEL - 1;
    localparam int NODES       = 1 << LEVEL;
    localparam int FIELD       = 2 * ENTRY_BITS;

    // Word layout
    // Bits 22:0 and 45:23 hold the left and right entries. Levels 7 and 8
    // keep both free counts above them, level 9 keeps both valid bits, and
    // levels 5 and 6 keep their counts in flops.
    logic                        write_side;
    logic [PAIR_BITS-1:0]        write_pair;
    entry_t [1:0]                write_entries;
    logic [1:0][COUNT_WIDTH-1:0] write_counts;
    logic [1:0][COUNT_WIDTH-1:0] stored_counts;
    logic [BITS-1:0]             write_word;

    assign write_side       = write_index[0];
    assign write_pair       = write_index[LEVEL-1:1];
    assign write_entries[0] = write_side ? sibling_entry : write_entry;
    assign write_entries[1] = write_side ? write_entry : sibling_entry;
    assign write_counts[0]  = write_side ? sibling_count : write_count;
    assign write_counts[1]  = write_side ? write_count : sibling_count;

    // Empty counts during initialization
    assign stored_counts = write_counts | {(2 * COUNT_WIDTH){init_enable}};

    if (FLOP_COUNTS) begin : g_entry_word
        assign write_word = BITS'(write_entries);
    end else if (LEVEL == 9) begin : g_valid_word
        assign write_word = BITS'({~stored_counts, write_entries});
    end else begin : g_count_word
        assign write_word = BITS'({stored_counts, write_entries});
    end

    // Bank select
    logic write_bank;
    logic read_bank;

    if (BANKS == 2) begin : g_two_banks
        assign write_bank = write_pair[PAIR_BITS-1];
        assign read_bank  = read_pair[PAIR_BITS-1];
    end else begin : g_one_bank
        assign write_bank = 1'b0;
        assign read_bank  = 1'b0;
    end

    // Write port
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
        assign memory_write_enable[bank] = init_enable || (write_enable && write_bank == 1'(bank));
    end

    assign memory_write_address = init_enable ? init_address[ADDR-1:0] : ADDR'(write_pair);
    assign memory_write_data    = write_word;

    // Read port
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
        assign memory_read_enable[bank] = read_enable && read_bank == 1'(bank);
    end

    assign memory_read_address = ADDR'(read_pair);

    // Same-word bypass
    // The register file returns the old word when the stage of this level
    // writes the word being read, so the written word is kept and replaces it.
    logic            bypass_next;
    logic            bypass_q;
    logic            bypass_clk;
    logic [BITS-1:0] bypass_word_q;
    logic [BITS-1:0] read_word;

    assign bypass_next = read_enable && write_enable && write_pair == read_pair;

    always_ff @(posedge clk) begin
        bypass_q <= bypass_next;
    end

    dsch_clock_gate u_bypass_gate (
        .clk         (clk),
        .enable      (bypass_next || !rst_n),
        .test_enable (scan_en),
        .gclk        (bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
        bypass_word_q <= write_word;
    end

    if (BANKS == 2) begin : g_bank_data
        logic bank_q;

        always_ff @(posedge clk) begin
            bank_q <= read_bank;
        end

        assign read_word = bypass_q ? bypass_word_q : memory_read_data[bank_q];
    end else begin : g_single_data
        assign read_word = bypass_q ? bypass_word_q : memory_read_data[0];
    end

    // Pair read data
    for (genvar side = 0; side < 2; side++) begin : g_unpack
        assign read_node[side].entry = read_word[side * ENTRY_BITS +: ENTRY_BITS];
    end

    if (FLOP_COUNTS) begin : g_count_flops
        logic [COUNT_WIDTH-1:0] count [NODES];
        logic                   read_clk;

        // Count storage
        for (genvar i = 0; i < NODES; i++) begin : g_node
            logic                   node_clk;
            logic [COUNT_WIDTH-1:0] node_count;

            dsch_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write_enable && write_index == LEVEL'(i)) || !rst_n),
                .test_enable (scan_en),
                .gclk        (node_clk)
            );

            always_ff @(posedge node_clk) begin
                if (!rst_n) begin
                    node_count <= '1;
                end else begin
                    node_count <= write_count;
                end
            end

            assign count[i] = node_count;
        end

        // Count read with write bypass
        dsch_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_enable || !rst_n),
            .test_enable (scan_en),
            .gclk        (read_clk)
        );

        for (genvar side = 0; side < 2; side++) begin : g_side
            logic [LEVEL-1:0]       index;
            logic [COUNT_WIDTH-1:0] next_count;
            logic [COUNT_WIDTH-1:0] count_q;
            logic                   valid_q;

            assign index      = {read_pair, 1'(side)};
            assign next_count = (write_enable && write_index == index) ? write_count : count[index];

            always_ff @(posedge read_clk) begin
                count_q <= next_count;
                valid_q <= ~&next_count;
            end

            assign read_count[side]      = count_q;
            assign read_node[side].valid = valid_q;
        end
    end else if (LEVEL == 9) begin : g_valid_bits
        for (genvar side = 0; side < 2; side++) begin : g_side
            assign read_node[side].valid = read_word[FIELD + side];
            assign read_count[side]      = ~read_word[FIELD + side];
        end
    end else begin : g_word_counts
        for (genvar side = 0; side < 2; side++) begin : g_side
            assign read_count[side]      = read_word[FIELD + side * COUNT_WIDTH +: COUNT_WIDTH];
            assign read_node[side].valid = ~&read_count[side];
        end
    end

endmodule
