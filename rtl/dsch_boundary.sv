// ==========================================================================
// dsch_boundary.sv    Boundary engine and frame time counter
// ==========================================================================

module dsch_boundary (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Counter load from the registers
    input  logic         ftc_load,
    input  logic [23:0]  ftc_load_value,

    // Window tables
    output logic [1:0]   win_rd_req,
    output logic [7:0]   win_rd_index_0,
    output logic [7:0]   win_rd_index_1,
    input  logic [1:0]   win_rd_valid,
    input  logic [63:0]  win_rd_word_0,
    input  logic [63:0]  win_rd_word_1,
    input  logic [8:0]   win_count_0,
    input  logic [8:0]   win_count_1,
    input  logic [1:0]   win_closed,
    output logic [1:0]   win_release,

    // Queue peeks
    output logic         bpk_req,
    output logic [9:0]   bpk_flow,
    input  logic         bpk_ready,
    input  logic         bpk_rsp_valid,
    input  logic         bpk_rsp_empty,
    input  logic [63:0]  bpk_rsp_word,
    input  logic         bpk_rsp_dq,

    // Queues that became non-empty
    input  logic         ne_valid,
    input  logic [9:0]   ne_flow,

    // Scheduled bits
    output logic         sched_claim,
    output logic [9:0]   sched_claim_flow,
    input  logic         sched_claim_ok,
    output logic         bd_sched_clear,
    output logic [9:0]   bd_sched_clear_flow,

    // Boundary inserts
    output logic         bd_valid,
    output logic [9:0]   bd_flow,
    output logic [12:0]  bd_key,
    output logic         bd_rekey,
    input  logic         bd_ready,

    // Opening buffer head
    output logic         ob_valid,
    output logic [9:0]   ob_flow,
    output logic [12:0]  ob_key,
    output logic [63:0]  ob_word,
    input  logic         ob_take,
    output logic         ob_stale,
    output logic         ob_next_valid,
    output logic [12:0]  ob_next_key,
    output logic         ob_check_valid,
    output logic [7:0]   ob_check_onu,

    // Eligibility
    output logic [255:0] fh_open,
    output logic         any_open,
    output logic         first_valid,
    output logic [12:0]  first_key,

    // Key lookups
    input  logic [7:0]   lka_onu,
    output logic         lka_open,
    output logic [12:0]  lka_key,
    input  logic [7:0]   lkb_onu,
    output logic         lkb_open,
    output logic [12:0]  lkb_key,

    // Time
    output logic [23:0]  ftc,
    output logic [23:0]  timebase,
    output logic [3:0]   tick_phase,
    output logic [12:0]  rtime,

    // Status
    output logic [5:0]   open_count,
    output logic         ev_rej_open
);

    // ----------------------------------------------------------------------
    // Tick counters
    // ----------------------------------------------------------------------

    // edge_tick is the edge being prepared: ftc + 1 during the tick and
    // equal to ftc in the edge cycle itself
    logic [23:0] edge_tick;
    logic        last_phase;

    assign last_phase = (tick_phase == 4'd15);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tick_phase <= '0;
            timebase   <= '0;
            ftc        <= '0;
            edge_tick  <= '0;
        end else begin
            tick_phase <= tick_phase + 4'd1;
            timebase   <= timebase + {23'd0, last_phase};
            if (ftc_load) begin
                ftc       <= ftc_load_value;
                edge_tick <= ftc_load_value + {23'd0, ~last_phase};
            end else begin
                ftc       <= ftc + {23'd0, last_phase};
                edge_tick <= edge_tick + {23'd0, (tick_phase == 4'd0)};
            end
        end
    end

    assign rtime = timebase[18:6];

    // Schedule inside the tick
    logic apply;
    logic prep;
    logic fetch_open;
    logic admit_open;
    logic peek_open;
    logic recheck_open;
    logic late_open;

    assign apply        = (tick_phase == 4'd0);
    assign prep         = ~apply;
    assign fetch_open   = prep & (tick_phase <= 4'd12);
    assign admit_open   = prep & (tick_phase <= 4'd14);
    assign peek_open    = prep & (tick_phase <= 4'd9);
    assign recheck_open = (tick_phase >= 4'd8) & (tick_phase <= 4'd9);

    // A late peek asked in phase 10 would answer in the edge cycle
    assign late_open    = (tick_phase != 4'd10);

    // ----------------------------------------------------------------------
    // Window fetch
    // ----------------------------------------------------------------------

    logic [3:0]  stage_count;
    logic [1:0]  consume;
    logic        put0_valid;
    logic        put0_table;
    logic [7:0]  put0_onu;
    logic [14:0] put0_end;
    logic        put1_valid;
    logic        put1_table;
    logic [7:0]  put1_onu;
    logic [14:0] put1_end;

    dsch_boundary_fetch u_fetch (
        .clk            (clk),
        .rst_n          (rst_n),
        .fetch_open     (fetch_open),
        .edge_next      (last_phase),
        .apply          (apply),
        .flush          (ftc_load),
        .edge_tick      (edge_tick),
        .win_rd_req     (win_rd_req),
        .win_rd_index_0 (win_rd_index_0),
        .win_rd_index_1 (win_rd_index_1),
        .win_rd_valid   (win_rd_valid),
        .win_rd_word_0  (win_rd_word_0),
        .win_rd_word_1  (win_rd_word_1),
        .win_count_0    (win_count_0),
        .win_count_1    (win_count_1),
        .win_closed     (win_closed),
        .win_release    (win_release),
        .stage_count    (stage_count),
        .consume        (consume),
        .put0_valid     (put0_valid),
        .put0_table     (put0_table),
        .put0_onu       (put0_onu),
        .put0_end       (put0_end),
        .put1_valid     (put1_valid),
        .put1_table     (put1_table),
        .put1_onu       (put1_onu),
        .put1_end       (put1_end)
    );

    // ----------------------------------------------------------------------
    // Admission, peeks and late inserts
    // ----------------------------------------------------------------------

    logic [5:0]  live;
    logic        scan_done;
    logic        insert_valid;
    logic [7:0]  insert_onu;
    logic [14:0] insert_end;
    logic        insert_nested;
    logic        ob_full;
    logic        ob_put;
    logic        ob_refused;
    logic        ob_renew;
    logic [7:0]  ob_put_onu;
    logic [14:0] ob_put_end;
    logic [63:0] ob_put_word;

    dsch_boundary_stage u_stage (
        .clk              (clk),
        .rst_n            (rst_n),
        .prep             (prep),
        .admit_open       (admit_open),
        .peek_open        (peek_open),
        .recheck_open     (recheck_open),
        .late_open        (late_open),
        .apply            (apply),
        .flush            (ftc_load),
        .edge_low         (edge_tick[14:0]),
        .put0_valid       (put0_valid),
        .put0_table       (put0_table),
        .put0_onu         (put0_onu),
        .put0_end         (put0_end),
        .put1_valid       (put1_valid),
        .put1_table       (put1_table),
        .put1_onu         (put1_onu),
        .put1_end         (put1_end),
        .stage_count      (stage_count),
        .consume          (consume),
        .live             (live),
        .scan_done        (scan_done),
        .insert_valid     (insert_valid),
        .insert_onu       (insert_onu),
        .insert_end       (insert_end),
        .insert_nested    (insert_nested),
        .ev_rej_open      (ev_rej_open),
        .bpk_req          (bpk_req),
        .bpk_flow         (bpk_flow),
        .bpk_ready        (bpk_ready),
        .bpk_rsp_valid    (bpk_rsp_valid),
        .bpk_rsp_empty    (bpk_rsp_empty),
        .bpk_rsp_word     (bpk_rsp_word),
        .bpk_rsp_dq       (bpk_rsp_dq),
        .ne_valid         (ne_valid),
        .ne_flow          (ne_flow),
        .sched_claim      (sched_claim),
        .sched_claim_flow (sched_claim_flow),
        .sched_claim_ok   (sched_claim_ok),
        .ob_full          (ob_full),
        .ob_put           (ob_put),
        .ob_refused       (ob_refused),
        .ob_renew         (ob_renew),
        .ob_put_onu       (ob_put_onu),
        .ob_put_end       (ob_put_end),
        .ob_put_word      (ob_put_word),
        .bd_valid         (bd_valid),
        .bd_flow          (bd_flow),
        .bd_key           (bd_key),
        .bd_rekey         (bd_rekey),
        .bd_ready         (bd_ready)
    );

    // ----------------------------------------------------------------------
    // Open-window list
    // ----------------------------------------------------------------------

    logic       clear0_valid;
    logic [7:0] clear0_onu;
    logic       clear1_valid;
    logic [7:0] clear1_onu;

    dsch_boundary_list u_list (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .apply        (apply),
        .flush        (ftc_load),
        .edge_low     (edge_tick[14:0]),
        .insert_valid (insert_valid),
        .insert_onu   (insert_onu),
        .insert_end   (insert_end),
        .insert_nested (insert_nested),
        .live         (live),
        .scan_done    (scan_done),
        .clear0_valid (clear0_valid),
        .clear0_onu   (clear0_onu),
        .clear1_valid (clear1_valid),
        .clear1_onu   (clear1_onu),
        .lka_onu      (lka_onu),
        .lka_open     (lka_open),
        .lka_key      (lka_key),
        .lkb_onu      (lkb_onu),
        .lkb_open     (lkb_open),
        .lkb_key      (lkb_key),
        .open_count   (open_count),
        .any_open     (any_open),
        .first_valid  (first_valid),
        .first_key    (first_key)
    );

    // ----------------------------------------------------------------------
    // Eligibility bits
    // ----------------------------------------------------------------------

    dsch_boundary_eligible u_eligible (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .apply        (apply),
        .flush        (ftc_load),
        .set_valid    (insert_valid),
        .set_onu      (insert_onu),
        .clear0_valid (clear0_valid),
        .clear0_onu   (clear0_onu),
        .clear1_valid (clear1_valid),
        .clear1_onu   (clear1_onu),
        .fh_open      (fh_open)
    );

    // ----------------------------------------------------------------------
    // Opening buffer
    // ----------------------------------------------------------------------

    dsch_boundary_obuf u_obuf (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .apply        (apply),
        .flush        (ftc_load),
        .edge_low     (edge_tick[14:0]),
        .put          (ob_put),
        .refused      (ob_refused),
        .renew        (ob_renew),
        .put_onu      (ob_put_onu),
        .put_end      (ob_put_end),
        .put_word     (ob_put_word),
        .full         (ob_full),
        .fh_open      (fh_open),
        .set_valid    (insert_valid),
        .set_onu      (insert_onu),
        .clear0_valid (clear0_valid),
        .clear0_onu   (clear0_onu),
        .clear1_valid (clear1_valid),
        .clear1_onu   (clear1_onu),
        .ob_valid     (ob_valid),
        .ob_flow      (ob_flow),
        .ob_key       (ob_key),
        .ob_word      (ob_word),
        .ob_take      (ob_take),
        .ob_stale     (ob_stale),
        .ob_next_valid (ob_next_valid),
        .ob_next_key  (ob_next_key),
        .check_valid  (ob_check_valid),
        .check_onu_out (ob_check_onu),
        .clear_valid  (bd_sched_clear),
        .clear_flow   (bd_sched_clear_flow)
    );

endmodule
