// ==========================================================================
// dsch_heap_flop_level.sv    Heap level held in gated flops
// ==========================================================================

module dsch_heap_flop_level
    import dsch_heap_pkg::*;
#(
    parameter int LEVEL       = 1,
    parameter int COUNT_WIDTH = COUNT_BITS - LEVEL,
    parameter int NODE_BITS   = LEVEL > 0 ? LEVEL : 1,
    parameter int PAIR_BITS   = LEVEL > 1 ? LEVEL - 1 : 1
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    // Node write port
    input  logic                        write_enable,
    input  logic [NODE_BITS-1:0]        write_index,
    input  entry_t                      write_entry,
    input  logic [COUNT_WIDTH-1:0]      write_count,

    // Pair read port
    input  logic                        read_enable,
    input  logic [PAIR_BITS-1:0]        read_pair,
    output node_t [1:0]                 read_node,
    output logic [1:0][COUNT_WIDTH-1:0] read_count,

    // Root outputs
    output entry_t                      first_entry,
    output logic [COUNT_WIDTH-1:0]      first_count
);

    localparam int NODES = 1 << LEVEL;

    entry_t                 entry [NODES];
    logic [COUNT_WIDTH-1:0] count [NODES];

    // Node storage
    // Each node has its own clock gate, so the write data needs no hold mux.
    for (genvar i = 0; i < NODES; i++) begin : g_node
        logic                   node_write;
        logic                   node_clk;
        entry_t                 node_entry;
        logic [COUNT_WIDTH-1:0] node_count;

        assign node_write = write_enable && (LEVEL == 0 || write_index == NODE_BITS'(i));

        dsch_clock_gate u_gate (
            .clk         (clk),
            .enable      (node_write || !rst_n),
            .test_enable (scan_en),
            .gclk        (node_clk)
        );

        always_ff @(posedge node_clk) begin
            if (!rst_n) begin
                node_count <= '1;
            end else begin
                node_count <= write_count;
            end
            node_entry <= write_entry;
        end

        assign entry[i] = node_entry;
        assign count[i] = node_count;
    end

    assign first_entry = entry[0];
    assign first_count = count[0];

    // Pair read with write bypass
    if (LEVEL > 0) begin : g_read
        logic read_clk;

        dsch_clock_gate u_gate (
            .clk         (clk),
            .enable      (read_enable || !rst_n),
            .test_enable (scan_en),
            .gclk        (read_clk)
        );

        for (genvar side = 0; side < 2; side++) begin : g_side
            logic [NODE_BITS-1:0]   index;
            logic                   bypass;
            entry_t                 next_entry;
            logic [COUNT_WIDTH-1:0] next_count;
            node_t                  node_q;
            logic [COUNT_WIDTH-1:0] count_q;

            assign index      = NODE_BITS'({read_pair, 1'(side)});
            assign bypass     = write_enable && write_index == index;
            assign next_entry = bypass ? write_entry : entry[index];
            assign next_count = bypass ? write_count : count[index];

            always_ff @(posedge read_clk) begin
                node_q.valid <= ~&next_count;
                node_q.entry <= next_entry;
                count_q      <= next_count;
            end

            assign read_node[side]  = node_q;
            assign read_count[side] = count_q;
        end
    end else begin : g_no_read
        assign read_node  = '0;
        assign read_count = '0;
    end

endmodule
