// ==========================================================================
// dsch_heap_pkg.sv    Heap entry types and deadline order
// ==========================================================================

package dsch_heap_pkg;

    localparam int LEVELS     = 10;
    localparam int FLOW_BITS  = 10;
    localparam int KEY_BITS   = 13;
    localparam int ENTRY_BITS = FLOW_BITS + KEY_BITS;
    localparam int COUNT_BITS = 10;

    typedef struct packed {
        logic [FLOW_BITS-1:0] flow;
        logic [KEY_BITS-1:0]  key;
    } entry_t;

    typedef struct packed {
        logic   valid;
        entry_t entry;
    } node_t;

    // Deadline order
    // Keys wrap, so a key is earlier when the difference modulo 2^13 lies in
    // the upper half. An empty node is later than every entry.
    function automatic logic earlier(node_t a, node_t b);
        logic                a_fronthaul;
        logic                b_fronthaul;
        logic [KEY_BITS-1:0] difference;

        a_fronthaul = a.entry.flow[1:0] == 2'd0;
        b_fronthaul = b.entry.flow[1:0] == 2'd0;
        difference  = a.entry.key - b.entry.key;

        return a.valid && (!b.valid
                           || (a_fronthaul && !b_fronthaul)
                           || (a_fronthaul == b_fronthaul && difference[KEY_BITS-1]));
    endfunction

endpackage
