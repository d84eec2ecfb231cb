// ==========================================================================
// dsch_queue_lines.sv    Queue-state cache of flow pairs
// ==========================================================================

module dsch_queue_lines #(
    parameter int LINES = 8,
    parameter int WAY   = $clog2(LINES)
) (
    input  logic                         clk,
    input  logic                         rst_n,

    // Lookups
    input  logic [8:0]                   slot_key,
    input  logic [8:0]                   intake_key,
    input  logic [8:0]                   indirect_key,
    input  logic [8:0]                   peek_key,
    output logic [LINES-1:0]             slot_hit,
    output logic [LINES-1:0]             intake_hit,
    output logic [LINES-1:0]             indirect_hit,
    output logic [LINES-1:0]             peek_hit,

    // Allocation and fill
    input  logic                         alloc_en,
    input  logic [LINES-1:0]             alloc_way,
    input  logic [8:0]                   alloc_tag,
    input  logic                         fill_en,
    input  logic [LINES-1:0]             fill_way,
    input  logic [1:0][58:0]             fill_words,

    // Dequeue side of one flow
    input  logic                         dequeue_en,
    input  logic [LINES-1:0]             dequeue_way,
    input  logic                         dequeue_member,
    input  logic [33:0]                  dequeue_half,

    // Enqueue side of one flow, and its dequeue side when it was short
    input  logic                         enqueue_en,
    input  logic [LINES-1:0]             enqueue_way,
    input  logic                         enqueue_member,
    input  logic [24:0]                  enqueue_half,
    input  logic                         enqueue_head_en,
    input  logic [33:0]                  enqueue_head_half,

    // Words written back to the macros
    input  logic [LINES-1:0][1:0]        written,

    // Replacement order
    input  logic                         touch_en,
    input  logic [LINES-1:0]             touch_way,
    input  logic [LINES-1:0]             held,

    // State
    output logic [LINES-1:0][1:0][58:0]  words,
    output logic [LINES-1:0][8:0]        tags,
    output logic [LINES-1:0]             pending,
    output logic [LINES-1:0][1:0]        dirty,
    output logic [LINES-1:0]             available,
    output logic [LINES-1:0]             victim,
    output logic [LINES-1:0]             writeback,
    output logic [WAY:0]                 available_count
);

    logic [LINES-1:0]            valid;
    logic [LINES-1:0][LINES-1:0] older;
    logic [LINES-1:0]            candidate;
    logic                        touched;
    logic [LINES-1:0]            touched_way;

    // Tag compare
    always_comb begin
        for (int w = 0; w < LINES; w++) begin
            slot_hit[w]     = valid[w] && (tags[w] == slot_key);
            intake_hit[w]   = valid[w] && (tags[w] == intake_key);
            indirect_hit[w] = valid[w] && (tags[w] == indirect_key);
            peek_hit[w]     = valid[w] && (tags[w] == peek_key);
        end
    end

    // Lines free for a new pair
    always_comb begin
        available_count = '0;
        for (int w = 0; w < LINES; w++) begin
            available[w] = !pending[w] && !held[w] && (dirty[w] == 2'b00);
            candidate[w] = valid[w] && !pending[w] && !held[w] && (dirty[w] != 2'b00);
            available_count = available_count + {{WAY{1'b0}}, available[w]};
        end
    end

    // Oldest free line and oldest dirty line, from the age matrix. Line w
    // is older than line v while older[w][v] is set.
    always_comb begin
        for (int w = 0; w < LINES; w++) begin
            victim[w]    = available[w];
            writeback[w] = candidate[w];
            for (int v = 0; v < LINES; v++) begin
                if (v != w && available[v] && !older[w][v]) begin
                    victim[w] = 1'b0;
                end
                if (v != w && candidate[v] && !older[w][v]) begin
                    writeback[w] = 1'b0;
                end
            end
        end
    end

    // Tags, flags and ages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int w = 0; w < LINES; w++) begin
                valid[w]   <= 1'b0;
                pending[w] <= 1'b0;
                dirty[w]   <= 2'b00;
                tags[w]    <= 9'd0;
                for (int v = 0; v < LINES; v++) begin
                    older[w][v] <= (w < v);
                end
            end
            touched     <= 1'b0;
            touched_way <= '0;
        end else begin
            touched     <= touch_en;
            touched_way <= touch_way;

            for (int w = 0; w < LINES; w++) begin
                if (alloc_en && alloc_way[w]) begin
                    valid[w]   <= 1'b1;
                    pending[w] <= 1'b1;
                    tags[w]    <= alloc_tag;
                end else if (fill_en && fill_way[w]) begin
                    pending[w] <= 1'b0;
                end

                for (int j = 0; j < 2; j++) begin
                    if ((dequeue_en && dequeue_way[w] && dequeue_member != j[0])
                        || (enqueue_en && enqueue_way[w] && enqueue_member == j[0])
                        || (enqueue_en && enqueue_head_en && enqueue_way[w]
                            && enqueue_member != j[0])) begin
                        dirty[w][j] <= 1'b1;
                    end else if (written[w][j] || (alloc_en && alloc_way[w])) begin
                        dirty[w][j] <= 1'b0;
                    end
                end

                // The order follows each use one cycle late, to keep the tag
                // compare out of the matrix update.
                if (touched) begin
                    for (int v = 0; v < LINES; v++) begin
                        if (touched_way[w]) begin
                            older[w][v] <= 1'b0;
                        end else if (touched_way[v]) begin
                            older[w][v] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // Pair words, one field per writer and cycle
    always_ff @(posedge clk) begin
        for (int w = 0; w < LINES; w++) begin
            for (int j = 0; j < 2; j++) begin
                if (fill_en && fill_way[w]) begin
                    words[w][j] <= fill_words[j];
                end else begin
                    if (dequeue_en && dequeue_way[w] && dequeue_member != j[0]) begin
                        words[w][j][58:25] <= dequeue_half;
                    end
                    if (enqueue_en && enqueue_head_en && enqueue_way[w]
                        && enqueue_member != j[0]) begin
                        words[w][j][58:25] <= enqueue_head_half;
                    end
                    if (enqueue_en && enqueue_way[w] && enqueue_member == j[0]) begin
                        words[w][j][24:0] <= enqueue_half;
                    end
                end
            end
        end
    end

endmodule
