// ==========================================================================
// dsch_tmsg.sv    Timing message intake and window tables
// ==========================================================================

module dsch_tmsg (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_done,

    // Timing messages from the DU
    input  logic        tmsg_valid,
    input  logic [63:0] tmsg_data,
    output logic        tmsg_ready,

    // Counter and configuration
    input  logic [23:0] ftc,
    input  logic        ftc_load,
    input  logic [15:0] cfg_cpb,
    input  logic [15:0] cfg_guard,
    input  logic [15:0] cfg_offset,

    // Window reads by the boundary engine
    input  logic [1:0]  win_rd_req,
    input  logic [7:0]  win_rd_index_0,
    input  logic [7:0]  win_rd_index_1,
    output logic [1:0]  win_rd_valid,
    output logic [63:0] win_rd_word_0,
    output logic [63:0] win_rd_word_1,
    output logic [8:0]  win_count_0,
    output logic [8:0]  win_count_1,
    output logic [1:0]  win_closed,
    input  logic [1:0]  win_release,

    // Indirect reads
    input  logic        win_ind_req,
    input  logic        win_ind_table,
    input  logic [7:0]  win_ind_index,
    output logic        win_ind_ack,
    output logic [63:0] win_ind_rdata,

    // Status
    output logic [1:0]  table_state0,
    output logic [1:0]  table_state1,
    output logic        ev_win,
    output logic        ev_rej_late,
    output logic        ev_rej_length,
    output logic        ev_rej_order,
    output logic        ev_rej_same,
    output logic        ev_rej_full
);

    localparam logic [1:0] FREE    = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] CLOSED  = 2'd2;

    localparam logic [2:0] DECIDE  = 3'd6;

    // ----------------------------------------------------------------------
    // Table state
    // ----------------------------------------------------------------------

    logic [1:0] state [2];
    logic [8:0] count [2];

    logic [1:0] filling;
    logic [1:0] closed;
    logic       target;

    assign filling[0] = (state[0] == FILLING);
    assign filling[1] = (state[1] == FILLING);
    assign closed[0]  = (state[0] == CLOSED);
    assign closed[1]  = (state[1] == CLOSED);

    // Filling table, else the first free one
    assign target = filling[0] ? 1'b0 :
                    filling[1] ? 1'b1 :
                    (state[0] != FREE);

    // ----------------------------------------------------------------------
    // Message intake
    // ----------------------------------------------------------------------

    logic        busy;
    logic [2:0]  step;
    logic        accept;

    logic        message_last;
    logic        message_empty;
    logic [7:0]  message_onu;
    logic [18:0] message_bytes;
    logic [23:0] message_arrival;
    logic [23:0] ftc_accept;

    // A load in this cycle discards the slot, so no message is taken
    assign tmsg_ready = rst_n & init_done & ~busy & ~(closed[0] & closed[1]) & ~ftc_load;
    assign accept     = tmsg_valid & tmsg_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            message_last    <= 1'b0;
            message_empty   <= 1'b0;
            message_onu     <= '0;
            message_bytes   <= '0;
            message_arrival <= '0;
            ftc_accept  <= '0;
        end else if (accept) begin
            message_last    <= tmsg_data[63];
            message_empty   <= tmsg_data[62];
            message_onu     <= tmsg_data[61:54];
            message_bytes   <= tmsg_data[53:35];
            message_arrival <= tmsg_data[23:0];
            ftc_accept  <= ftc;
        end
    end

    // ----------------------------------------------------------------------
    // Window compile
    // ----------------------------------------------------------------------

    logic [23:0] last_start;
    logic        has_last;
    logic [3:0]  same_count;

    logic [23:0] start;
    logic [12:0] duration;
    logic        late;
    logic        length_bad;
    logic        out_of_order;
    logic        same_full;
    logic        table_full;
    logic        same_start;

    dsch_tmsg_compile u_compile (
        .clk          (clk),
        .rst_n        (rst_n),
        .bytes        (message_bytes),
        .arrival      (message_arrival),
        .ftc_accept   (ftc_accept),
        .cfg_cpb      (cfg_cpb),
        .cfg_guard    (cfg_guard),
        .cfg_offset   (cfg_offset),
        .last_start   (last_start),
        .has_last     (has_last),
        .same_count   (same_count),
        .slot_full    (count[target][8]),
        .start        (start),
        .duration     (duration),
        .late         (late),
        .length_bad   (length_bad),
        .out_of_order (out_of_order),
        .same_full    (same_full),
        .table_full   (table_full),
        .same_start   (same_start)
    );

    // ----------------------------------------------------------------------
    // Decision and table write
    // ----------------------------------------------------------------------

    logic        deciding;
    logic        has_window;
    logic        rej_late;
    logic        rej_length;
    logic        rej_order;
    logic        rej_same;
    logic        rej_full;
    logic        keep;
    logic        done;
    logic        write;
    logic [8:0]  count_after;
    logic [63:0] window_word;

    assign deciding   = busy & (step == DECIDE);
    assign has_window = ~message_empty;

    // Tests in the contract's order
    assign rej_late   = has_window & late;
    assign rej_length = has_window & ~late & length_bad;
    assign rej_order  = has_window & ~late & ~length_bad & out_of_order;
    assign rej_same   = has_window & ~late & ~length_bad & ~out_of_order & same_full;
    assign rej_full   = has_window & ~late & ~length_bad & ~out_of_order & ~same_full & table_full;
    assign keep       = has_window & ~late & ~length_bad & ~out_of_order & ~same_full & ~table_full;

    // Boundary reads have the macro first
    assign done  = deciding & (~keep | ~win_rd_req[target]);
    assign write = done & keep;

    assign count_after = count[target] + {8'd0, keep};
    assign window_word = {message_onu, start, duration, message_bytes};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
        end else if (ftc_load) begin
            busy <= 1'b0;
            step <= '0;
        end else if (accept) begin
            busy <= 1'b1;
            step <= 3'd1;
        end else if (done) begin
            busy <= 1'b0;
            step <= '0;
        end else if (busy & (step != DECIDE)) begin
            step <= step + 3'd1;
        end
    end

    // Slot context
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_start <= '0;
            has_last   <= 1'b0;
            same_count <= '0;
        end else if (ftc_load | (done & message_last)) begin
            last_start <= '0;
            has_last   <= 1'b0;
            same_count <= '0;
        end else if (write) begin
            last_start <= start;
            has_last   <= 1'b1;
            same_count <= same_start ? same_count + 4'd1 : 4'd1;
        end
    end

    // Table life cycle
    for (genvar t = 0; t < 2; t++) begin : g_state
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                state[t] <= FREE;
                count[t] <= '0;
            end else if (ftc_load) begin
                state[t] <= FREE;
                count[t] <= '0;
            end else if (done & (target == t)) begin
                count[t] <= count_after;
                if (!message_last) begin
                    state[t] <= FILLING;
                end else if (count_after == 9'd0) begin
                    state[t] <= FREE;
                end else begin
                    state[t] <= CLOSED;
                end
            end else if (win_release[t] & closed[t]) begin
                state[t] <= FREE;
                count[t] <= '0;
            end
        end
    end

    // Event pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_win        <= 1'b0;
            ev_rej_late   <= 1'b0;
            ev_rej_length <= 1'b0;
            ev_rej_order  <= 1'b0;
            ev_rej_same   <= 1'b0;
            ev_rej_full   <= 1'b0;
        end else begin
            ev_win        <= ~ftc_load & write;
            ev_rej_late   <= ~ftc_load & done & rej_late;
            ev_rej_length <= ~ftc_load & done & rej_length;
            ev_rej_order  <= ~ftc_load & done & rej_order;
            ev_rej_same   <= ~ftc_load & done & rej_same;
            ev_rej_full   <= ~ftc_load & done & rej_full;
        end
    end

    // ----------------------------------------------------------------------
    // Indirect reads
    // ----------------------------------------------------------------------

    logic       indirect_pending;
    logic       indirect_table;
    logic [7:0] indirect_index;
    logic [1:0] indirect_issue;
    logic       indirect_issued1;
    logic       indirect_issued2;
    logic       indirect_table1;
    logic       indirect_table2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            indirect_pending <= 1'b0;
            indirect_table   <= 1'b0;
            indirect_index   <= '0;
        end else if (!indirect_pending) begin
            indirect_pending <= win_ind_req;
            indirect_table   <= win_ind_table;
            indirect_index   <= win_ind_index;
        end else if (indirect_issue != 2'b00) begin
            indirect_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            indirect_issued1 <= 1'b0;
            indirect_issued2 <= 1'b0;
            indirect_table1  <= 1'b0;
            indirect_table2  <= 1'b0;
        end else begin
            indirect_issued1 <= indirect_issue != 2'b00;
            indirect_issued2 <= indirect_issued1;
            indirect_table1  <= indirect_issue[1];
            indirect_table2  <= indirect_table1;
        end
    end

    // ----------------------------------------------------------------------
    // Macro ports
    // ----------------------------------------------------------------------

    logic [1:0]  ram_ce;
    logic [1:0]  ram_we;
    logic [7:0]  ram_addr  [2];
    logic [63:0] ram_rdata [2];
    logic [63:0] read_word [2];
    logic [1:0]  boundary_read1;
    logic [1:0]  boundary_read2;
    logic [7:0]  read_index  [2];

    assign read_index[0] = win_rd_index_0;
    assign read_index[1] = win_rd_index_1;

    // Boundary read, then table write, then indirect read
    for (genvar t = 0; t < 2; t++) begin : g_port
        logic table_write;

        assign table_write       = write & (target == t);
        assign indirect_issue[t] = indirect_pending & (indirect_table == t) & ~win_rd_req[t] & ~table_write;

        assign ram_ce[t]   = win_rd_req[t] | table_write | indirect_issue[t];
        assign ram_we[t]   = table_write;
        assign ram_addr[t] = win_rd_req[t] ? read_index[t] :
                             table_write   ? count[t][7:0] :
                                             indirect_index;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                boundary_read1[t] <= 1'b0;
                boundary_read2[t] <= 1'b0;
                read_word[t]      <= '0;
            end else begin
                boundary_read1[t] <= win_rd_req[t];
                boundary_read2[t] <= boundary_read1[t];
                read_word[t]      <= ram_rdata[t];
            end
        end
    end

    dsch_sram_1p #(
        .WORDS (256),
        .BITS  (64)
    ) u_win_ram0 (
        .clk   (clk),
        .ce    (ram_ce[0]),
        .we    (ram_we[0]),
        .addr  (ram_addr[0]),
        .wdata (window_word),
        .rdata (ram_rdata[0])
    );

    dsch_sram_1p #(
        .WORDS (256),
        .BITS  (64)
    ) u_win_ram1 (
        .clk   (clk),
        .ce    (ram_ce[1]),
        .we    (ram_we[1]),
        .addr  (ram_addr[1]),
        .wdata (window_word),
        .rdata (ram_rdata[1])
    );

    // ----------------------------------------------------------------------
    // Outputs
    // ----------------------------------------------------------------------

    assign win_rd_valid  = boundary_read2;
    assign win_rd_word_0 = read_word[0];
    assign win_rd_word_1 = read_word[1];
    assign win_count_0   = count[0];
    assign win_count_1   = count[1];
    assign win_closed    = closed;

    assign win_ind_ack   = indirect_issued2;
    assign win_ind_rdata = indirect_table2 ? read_word[1] : read_word[0];

    assign table_state0  = state[0];
    assign table_state1  = state[1];

endmodule
