// ==========================================================================
// dsch_boundary_fetch.sv    Window table reads for the next edge
// ==========================================================================

module dsch_boundary_fetch (
    input  logic        clk,
    input  logic        rst_n,

    // Tick schedule
    input  logic        fetch_open,
    input  logic        edge_next,
    input  logic        apply,
    input  logic        flush,
    input  logic [23:0] edge_tick,

    // Window tables
    output logic [1:0]  win_rd_req,
    output logic [7:0]  win_rd_index_0,
    output logic [7:0]  win_rd_index_1,
    input  logic [1:0]  win_rd_valid,
    input  logic [63:0] win_rd_word_0,
    input  logic [63:0] win_rd_word_1,
    input  logic [8:0]  win_count_0,
    input  logic [8:0]  win_count_1,
    input  logic [1:0]  win_closed,
    output logic [1:0]  win_release,

    // Staging buffer
    input  logic [3:0]  stage_count,
    input  logic [1:0]  consume,
    output logic        put0_valid,
    output logic        put0_table,
    output logic [7:0]  put0_onu,
    output logic [14:0] put0_end,
    output logic        put1_valid,
    output logic        put1_table,
    output logic [7:0]  put1_onu,
    output logic [14:0] put1_end
);

    // Per table: next window to open, next to stage, next to read
    logic [8:0]  next_open [2];
    logic [8:0]  next_stage [2];
    logic [8:0]  next_read [2];
    logic [1:0]  stopped;

    logic [8:0]  count [2];
    logic [63:0] word [2];

    assign count[0] = win_count_0;
    assign count[1] = win_count_1;
    assign word[0]  = win_rd_word_0;
    assign word[1]  = win_rd_word_1;

    // ----------------------------------------------------------------------
    // Responses
    // ----------------------------------------------------------------------

    logic [1:0]  arrived;
    logic [1:0]  opener;
    logic [23:0] start [2];
    logic [7:0]  onu [2];
    logic [14:0] window_end [2];

    for (genvar t = 0; t < 2; t++) begin : g_response
        logic [23:0] lead;

        assign onu[t]   = word[t][63:56];
        assign start[t] = word[t][55:32];
        assign lead     = start[t] - edge_tick;

        assign arrived[t]    = win_rd_valid[t] & ~stopped[t];
        assign opener[t]     = arrived[t] & (lead[23] | (lead == 24'd0));
        assign window_end[t] = start[t][14:0] + {2'b00, word[t][31:19]};
    end

    // Staging room, earlier start first when only one entry fits
    logic [3:0]  room;
    logic [23:0] start_step;
    logic        second_first;
    logic [1:0]  take;

    assign room         = 4'd8 - stage_count;
    assign start_step   = start[1] - start[0];
    assign second_first = start_step[23];

    assign take[0] = opener[0] & (room != 4'd0) &
                     (~opener[1] | (room >= 4'd2) | ~second_first);
    assign take[1] = opener[1] & (room != 4'd0) &
                     (~opener[0] | (room >= 4'd2) | second_first);

    // Ports in start order
    logic swap;

    assign swap = take[1] & (~take[0] | second_first);

    assign put0_valid = take[0] | take[1];
    assign put0_table = swap;
    assign put0_onu   = swap ? onu[1]        : onu[0];
    assign put0_end   = swap ? window_end[1] : window_end[0];

    assign put1_valid = take[0] & take[1];
    assign put1_table = ~swap;
    assign put1_onu   = swap ? onu[0]        : onu[1];
    assign put1_end   = swap ? window_end[0] : window_end[1];

    // ----------------------------------------------------------------------
    // Reads and pointers
    // ----------------------------------------------------------------------

    // Per table: first window not yet opened, and the reads of the cycle
    // before the edge and of the edge cycle
    logic [8:0] open_now [2];
    logic [8:0] edge_index [2];
    logic [1:0] early_read;
    logic [1:0] early_done;
    logic [1:0] edge_read;

    for (genvar t = 0; t < 2; t++) begin : g_table
        logic [8:0] in_flight;
        logic       release_now;

        // At most three reads ahead of the staged pointer. The last phase
        // and the edge cycle read the first two windows for the edge after,
        // from the pointer that the edge rewinds to. Their words arrive
        // after the edge, so eight windows of one table are staged by
        // phase 8.
        assign in_flight     = next_read[t] - next_stage[t];
        assign open_now[t]   = next_open[t] + {8'd0, consume[t]};
        assign edge_index[t] = next_open[t] + {8'd0, early_done[t]};
        assign early_read[t] = edge_next & ~flush & (open_now[t] < count[t]);
        assign edge_read[t]  = apply & ~flush & (edge_index[t] < count[t]);
        assign win_rd_req[t] = early_read[t] | edge_read[t] |
                               (fetch_open & ~stopped[t] &
                                (next_read[t] < count[t]) & (in_flight <= 9'd2));

        assign release_now    = apply & win_closed[t] & (next_open[t] == count[t]);
        assign win_release[t] = release_now;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                next_open[t]  <= '0;
                next_stage[t] <= '0;
                next_read[t]  <= '0;
                stopped[t]    <= 1'b0;
            end else if (flush) begin
                // Reads still in flight return data of the discarded tables
                next_open[t]  <= '0;
                next_stage[t] <= '0;
                next_read[t]  <= '0;
                stopped[t]    <= 1'b1;
            end else if (apply) begin
                next_open[t]  <= release_now ? 9'd0 : next_open[t];
                next_stage[t] <= release_now ? 9'd0 : next_open[t];
                next_read[t]  <= release_now ? 9'd0 : edge_index[t] + {8'd0, edge_read[t]};
                stopped[t]    <= 1'b0;
            end else begin
                next_open[t]  <= next_open[t] + {8'd0, consume[t]};
                next_stage[t] <= next_stage[t] + {8'd0, take[t]};
                next_read[t]  <= next_read[t] + {8'd0, win_rd_req[t]};
                stopped[t]    <= stopped[t] | (arrived[t] & ~take[t]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            early_done <= '0;
        end else begin
            early_done <= early_read;
        end
    end

    assign win_rd_index_0 = edge_next ? open_now[0][7:0] :
                            apply     ? edge_index[0][7:0] : next_read[0][7:0];
    assign win_rd_index_1 = edge_next ? open_now[1][7:0] :
                            apply     ? edge_index[1][7:0] : next_read[1][7:0];

endmodule
