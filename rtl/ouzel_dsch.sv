// ==========================================================================
// ouzel_dsch.sv    Ouzel-DSCH downstream xhaul scheduler top level
// ==========================================================================

module ouzel_dsch #(
    parameter int HEAP_FLOP_LEVELS = 5
) (
    // Clocks and resets
    input  logic         clk,
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         apb_rst_n,

    // Descriptors from the buffer manager
    input  logic         desc_valid,
    input  logic [63:0]  desc_data,
    output logic         desc_ready,

    // Timing messages from the DU
    input  logic         tmsg_valid,
    input  logic [63:0]  tmsg_data,
    output logic         tmsg_ready,

    // APB3 configuration
    input  logic         apb_sel,
    input  logic         apb_enable,
    input  logic         apb_write,
    input  logic [11:0]  apb_addr,
    input  logic [31:0]  apb_wdata,
    output logic [31:0]  apb_rdata,
    output logic         apb_ready,
    output logic         apb_slverr,

    // Grants to the framer
    output logic         gnt_valid,
    output logic [63:0]  gnt_data,
    input  logic         gnt_ready,

    // Burst bus of the upstream MAC
    input  logic [527:0] burst_in,
    output logic [527:0] burst_out,

    // Scan
    input  logic         scan_en,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out
);

    // Core reset
    // rst_n is registered once before it fans out to the core, so that its
    // input budget is spent on one flop and not on the reset tree. The core
    // therefore enters reset at the second clk edge at which rst_n is low.
    logic core_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // Nets between units
    logic         bridge_req;
    logic [11:2]  bridge_addr;
    logic         bridge_write;
    logic [31:0]  bridge_wdata;
    logic         bridge_ack;
    logic [31:0]  bridge_rdata;
    logic         bridge_err;
    logic         core_up;
    logic         reg_req;
    logic [11:2]  reg_addr;
    logic         reg_write;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_err;
    logic [15:0]  cfg_cpb;
    logic [15:0]  cfg_guard;
    logic [15:0]  cfg_offset;
    logic [11:0]  cfg_limit0;
    logic [11:0]  cfg_limit1;
    logic [11:0]  cfg_limit2;
    logic [11:0]  cfg_limit3;
    logic [11:0]  cfg_reserve;
    logic         ftc_load;
    logic [23:0]  ftc_load_value;
    logic         win_ind_req;
    logic         win_ind_table;
    logic [7:0]   win_ind_index;
    logic         sh_ind_req;
    logic         sh_ind_write;
    logic [7:0]   sh_ind_index;
    logic [63:0]  sh_ind_wdata;
    logic         qs_ind_req;
    logic [9:0]   qs_ind_index;
    logic         init_done;
    logic         ne_valid;
    logic [9:0]   ne_flow;
    logic         pk_rsp_valid;
    logic         pk_rsp_empty;
    logic [63:0]  pk_rsp_word;
    logic         dq_rsp_valid;
    logic         dq_rsp_empty;
    logic [63:0]  dq_rsp_word;
    logic         bpk_ready;
    logic         bpk_rsp_valid;
    logic         bpk_rsp_empty;
    logic [63:0]  bpk_rsp_word;
    logic         bpk_rsp_dq;
    logic         drop_valid;
    logic [63:0]  drop_data;
    logic         qs_ind_ack;
    logic [63:0]  qs_ind_rdata;
    logic [11:0]  free_count;
    logic         ev_desc;
    logic         ev_drop;
    logic [1:0]   win_rd_valid;
    logic [63:0]  win_rd_word_0;
    logic [63:0]  win_rd_word_1;
    logic [8:0]   win_count_0;
    logic [8:0]   win_count_1;
    logic [1:0]   win_closed;
    logic         win_ind_ack;
    logic [63:0]  win_ind_rdata;
    logic [1:0]   table_state0;
    logic [1:0]   table_state1;
    logic         ev_win;
    logic         ev_rej_late;
    logic         ev_rej_length;
    logic         ev_rej_order;
    logic         ev_rej_same;
    logic         ev_rej_full;
    logic [1:0]   win_rd_req;
    logic [7:0]   win_rd_index_0;
    logic [7:0]   win_rd_index_1;
    logic [1:0]   win_release;
    logic         bpk_req;
    logic [9:0]   bpk_flow;
    logic         sched_claim;
    logic [9:0]   sched_claim_flow;
    logic         bd_sched_clear;
    logic [9:0]   bd_sched_clear_flow;
    logic         bd_valid;
    logic [9:0]   bd_flow;
    logic [12:0]  bd_key;
    logic         bd_rekey;
    logic         root_surplus;
    logic         root_closed;
    logic         root_expired;
    logic         ob_valid;
    logic [9:0]   ob_flow;
    logic [12:0]  ob_key;
    logic [63:0]  ob_word;
    logic         ob_stale;
    logic         ob_next_valid;
    logic [12:0]  ob_next_key;
    logic         ob_check_valid;
    logic [7:0]   ob_check_onu;
    logic [255:0] fh_open;
    logic [3:0]   tick_phase;
    logic         any_open;
    logic         first_valid;
    logic [12:0]  first_key;
    logic         lka_open;
    logic [12:0]  lka_key;
    logic         lkb_open;
    logic [12:0]  lkb_key;
    logic [23:0]  ftc;
    logic [23:0]  timebase;
    logic [12:0]  rtime;
    logic [12:0]  rkey;
    logic         resident_behind;
    logic         check_behind;
    logic [5:0]   open_count;
    logic         ev_rej_open;
    logic         gs_ready;
    logic         gs_first;
    logic         bd_ready;
    logic         eq_ready;
    logic         sched_claim_ok;
    logic         op_valid;
    logic         op_pop;
    logic [9:0]   op_flow;
    logic [12:0]  op_key;
    logic         heap_ready;
    logic         root_valid;
    logic [9:0]   root_flow;
    logic [12:0]  root_key;
    logic         heap_full;
    logic         insert_root;
    logic [9:0]   insert_root_flow;
    logic [12:0]  insert_root_key;
    logic         sh_done;
    logic         sh_allow;
    logic [12:0]  sh_key;
    logic         sh_ind_ack;
    logic [63:0]  sh_ind_rdata;
    logic         drop_ready;
    logic         ne_ready;
    logic         pk_req;
    logic [9:0]   pk_flow;
    logic         dq_req;
    logic [9:0]   dq_flow;
    logic         ob_take;
    logic [7:0]   lka_onu;
    logic [7:0]   lkb_onu;
    logic         gs_valid;
    logic         gs_pop;
    logic [9:0]   gs_flow;
    logic [12:0]  gs_key;
    logic         eq_valid;
    logic [9:0]   eq_flow;
    logic [12:0]  eq_key;
    logic         sched_clear;
    logic [9:0]   sched_clear_flow;
    logic         sh_req;
    logic [7:0]   sh_onu;
    logic         sh_commit;
    logic [13:0]  sh_len;
    logic         ev_grant;
    logic         ev_expired;

    // APB slave
    dsch_apb u_apb (
        .pclk         (pclk),
        .apb_rst_n    (apb_rst_n),
        .apb_sel      (apb_sel),
        .apb_enable   (apb_enable),
        .apb_write    (apb_write),
        .apb_addr     (apb_addr),
        .apb_wdata    (apb_wdata),
        .apb_rdata    (apb_rdata),
        .apb_ready    (apb_ready),
        .apb_slverr   (apb_slverr),
        .bridge_req   (bridge_req),
        .bridge_addr  (bridge_addr),
        .bridge_write (bridge_write),
        .bridge_wdata (bridge_wdata),
        .bridge_ack   (bridge_ack),
        .bridge_rdata (bridge_rdata),
        .bridge_err   (bridge_err),
        .core_up      (core_up)
    );

    // Clock-domain bridge
    dsch_cfg_bridge u_bridge (
        .pclk         (pclk),
        .apb_rst_n    (apb_rst_n),
        .bridge_req   (bridge_req),
        .bridge_addr  (bridge_addr),
        .bridge_write (bridge_write),
        .bridge_wdata (bridge_wdata),
        .bridge_ack   (bridge_ack),
        .bridge_rdata (bridge_rdata),
        .bridge_err   (bridge_err),
        .core_up      (core_up),
        .clk          (clk),
        .rst_n        (core_rst_n),
        .init_done    (init_done),
        .reg_req      (reg_req),
        .reg_addr     (reg_addr),
        .reg_write    (reg_write),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .reg_err      (reg_err)
    );

    // Configuration and status registers
    dsch_regs u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .reg_req        (reg_req),
        .reg_addr       (reg_addr),
        .reg_write      (reg_write),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_err        (reg_err),
        .init_done      (init_done),
        .any_open       (any_open),
        .open_count     (open_count),
        .table_state0   (table_state0),
        .table_state1   (table_state1),
        .free_count     (free_count),
        .ftc            (ftc),
        .timebase       (timebase),
        .ev_desc        (ev_desc),
        .ev_grant       (ev_grant),
        .ev_drop        (ev_drop),
        .ev_win         (ev_win),
        .ev_rej_late    (ev_rej_late),
        .ev_rej_length  (ev_rej_length),
        .ev_rej_order   (ev_rej_order),
        .ev_rej_same    (ev_rej_same),
        .ev_rej_full    (ev_rej_full),
        .ev_rej_open    (ev_rej_open),
        .ev_expired     (ev_expired),
        .cfg_cpb        (cfg_cpb),
        .cfg_guard      (cfg_guard),
        .cfg_offset     (cfg_offset),
        .cfg_limit0     (cfg_limit0),
        .cfg_limit1     (cfg_limit1),
        .cfg_limit2     (cfg_limit2),
        .cfg_limit3     (cfg_limit3),
        .cfg_reserve    (cfg_reserve),
        .ftc_load       (ftc_load),
        .ftc_load_value (ftc_load_value),
        .win_ind_req    (win_ind_req),
        .win_ind_table  (win_ind_table),
        .win_ind_index  (win_ind_index),
        .win_ind_ack    (win_ind_ack),
        .win_ind_rdata  (win_ind_rdata),
        .sh_ind_req     (sh_ind_req),
        .sh_ind_write   (sh_ind_write),
        .sh_ind_index   (sh_ind_index),
        .sh_ind_wdata   (sh_ind_wdata),
        .sh_ind_ack     (sh_ind_ack),
        .sh_ind_rdata   (sh_ind_rdata),
        .qs_ind_req     (qs_ind_req),
        .qs_ind_index   (qs_ind_index),
        .qs_ind_ack     (qs_ind_ack),
        .qs_ind_rdata   (qs_ind_rdata)
    );

    // Descriptor intake and queue manager
    dsch_queue u_queue (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_ready    (desc_ready),
        .init_done     (init_done),
        .ne_valid      (ne_valid),
        .ne_flow       (ne_flow),
        .ne_ready      (ne_ready),
        .pk_req        (pk_req),
        .pk_flow       (pk_flow),
        .pk_rsp_valid  (pk_rsp_valid),
        .pk_rsp_empty  (pk_rsp_empty),
        .pk_rsp_word   (pk_rsp_word),
        .dq_req        (dq_req),
        .dq_flow       (dq_flow),
        .dq_rsp_valid  (dq_rsp_valid),
        .dq_rsp_empty  (dq_rsp_empty),
        .dq_rsp_word   (dq_rsp_word),
        .bpk_req       (bpk_req),
        .bpk_flow      (bpk_flow),
        .bpk_ready     (bpk_ready),
        .bpk_rsp_valid (bpk_rsp_valid),
        .bpk_rsp_empty (bpk_rsp_empty),
        .bpk_rsp_word  (bpk_rsp_word),
        .bpk_rsp_dq    (bpk_rsp_dq),
        .drop_valid    (drop_valid),
        .drop_data     (drop_data),
        .drop_ready    (drop_ready),
        .qs_ind_req    (qs_ind_req),
        .qs_ind_index  (qs_ind_index),
        .qs_ind_ack    (qs_ind_ack),
        .qs_ind_rdata  (qs_ind_rdata),
        .cfg_limit0    (cfg_limit0),
        .cfg_limit1    (cfg_limit1),
        .cfg_limit2    (cfg_limit2),
        .cfg_limit3    (cfg_limit3),
        .cfg_reserve   (cfg_reserve),
        .free_count    (free_count),
        .ev_desc       (ev_desc),
        .ev_drop       (ev_drop)
    );

    // Timing intake and window compiler
    dsch_tmsg u_tmsg (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .init_done      (init_done),
        .tmsg_valid     (tmsg_valid),
        .tmsg_data      (tmsg_data),
        .tmsg_ready     (tmsg_ready),
        .ftc            (ftc),
        .ftc_load       (ftc_load),
        .cfg_cpb        (cfg_cpb),
        .cfg_guard      (cfg_guard),
        .cfg_offset     (cfg_offset),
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
        .win_ind_req    (win_ind_req),
        .win_ind_table  (win_ind_table),
        .win_ind_index  (win_ind_index),
        .win_ind_ack    (win_ind_ack),
        .win_ind_rdata  (win_ind_rdata),
        .table_state0   (table_state0),
        .table_state1   (table_state1),
        .ev_win         (ev_win),
        .ev_rej_late    (ev_rej_late),
        .ev_rej_length  (ev_rej_length),
        .ev_rej_order   (ev_rej_order),
        .ev_rej_same    (ev_rej_same),
        .ev_rej_full    (ev_rej_full)
    );

    // Boundary engine and frame time counter
    dsch_boundary u_boundary (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .ftc_load            (ftc_load),
        .ftc_load_value      (ftc_load_value),
        .win_rd_req          (win_rd_req),
        .win_rd_index_0      (win_rd_index_0),
        .win_rd_index_1      (win_rd_index_1),
        .win_rd_valid        (win_rd_valid),
        .win_rd_word_0       (win_rd_word_0),
        .win_rd_word_1       (win_rd_word_1),
        .win_count_0         (win_count_0),
        .win_count_1         (win_count_1),
        .win_closed          (win_closed),
        .win_release         (win_release),
        .bpk_req             (bpk_req),
        .bpk_flow            (bpk_flow),
        .bpk_ready           (bpk_ready),
        .bpk_rsp_valid       (bpk_rsp_valid),
        .bpk_rsp_empty       (bpk_rsp_empty),
        .bpk_rsp_word        (bpk_rsp_word),
        .bpk_rsp_dq          (bpk_rsp_dq),
        .ne_valid            (ne_valid),
        .ne_flow             (ne_flow),
        .sched_claim         (sched_claim),
        .sched_claim_flow    (sched_claim_flow),
        .sched_claim_ok      (sched_claim_ok),
        .bd_sched_clear      (bd_sched_clear),
        .bd_sched_clear_flow (bd_sched_clear_flow),
        .bd_valid            (bd_valid),
        .bd_flow             (bd_flow),
        .bd_key              (bd_key),
        .bd_rekey            (bd_rekey),
        .bd_ready            (bd_ready),
        .ob_valid            (ob_valid),
        .ob_flow             (ob_flow),
        .ob_key              (ob_key),
        .ob_word             (ob_word),
        .ob_take             (ob_take),
        .ob_stale            (ob_stale),
        .ob_next_valid       (ob_next_valid),
        .ob_next_key         (ob_next_key),
        .ob_check_valid      (ob_check_valid),
        .ob_check_onu        (ob_check_onu),
        .fh_open             (fh_open),
        .any_open            (any_open),
        .first_valid         (first_valid),
        .first_key           (first_key),
        .lka_onu             (lka_onu),
        .lka_open            (lka_open),
        .lka_key             (lka_key),
        .lkb_onu             (lkb_onu),
        .lkb_open            (lkb_open),
        .lkb_key             (lkb_key),
        .ftc                 (ftc),
        .timebase            (timebase),
        .tick_phase          (tick_phase),
        .rtime               (rtime),
        .open_count          (open_count),
        .ev_rej_open         (ev_rej_open)
    );

    // Heap issue arbiter
    dsch_heap_issue u_heap_issue (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .gs_valid            (gs_valid),
        .gs_pop              (gs_pop),
        .gs_flow             (gs_flow),
        .gs_key              (gs_key),
        .gs_ready            (gs_ready),
        .gs_first            (gs_first),
        .bd_valid            (bd_valid),
        .bd_flow             (bd_flow),
        .bd_key              (bd_key),
        .bd_rekey            (bd_rekey),
        .bd_ready            (bd_ready),
        .bd_dup              (),
        .eq_valid            (eq_valid),
        .eq_flow             (eq_flow),
        .eq_key              (eq_key),
        .eq_ready            (eq_ready),
        .eq_dup              (),
        .sched_claim         (sched_claim),
        .sched_claim_flow    (sched_claim_flow),
        .sched_claim_ok      (sched_claim_ok),
        .sched_clear         (sched_clear),
        .sched_clear_flow    (sched_clear_flow),
        .bd_sched_clear      (bd_sched_clear),
        .bd_sched_clear_flow (bd_sched_clear_flow),
        .heap_ready          (heap_ready),
        .heap_full           (heap_full),
        .root_valid          (root_valid),
        .root_flow           (root_flow),
        .root_closed         (root_closed),
        .root_surplus        (root_surplus),
        .root_expired        (root_expired),
        .op_valid            (op_valid),
        .op_pop              (op_pop),
        .op_flow             (op_flow),
        .op_key              (op_key)
    );

    // Deadline heap
    dsch_heap #(
        .HEAP_FLOP_LEVELS (HEAP_FLOP_LEVELS)
    ) u_heap (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .op_valid         (op_valid),
        .op_pop           (op_pop),
        .op_flow          (op_flow),
        .op_key           (op_key),
        .heap_ready       (heap_ready),
        .root_valid       (root_valid),
        .root_flow        (root_flow),
        .root_key         (root_key),
        .heap_full        (heap_full),
        .insert_root      (insert_root),
        .insert_root_flow (insert_root_flow),
        .insert_root_key  (insert_root_key)
    );

    // Residential key time
    dsch_residential_time u_residential_time (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .rtime        (rtime),
        .op_valid     (op_valid),
        .op_pop       (op_pop),
        .op_class     (op_flow[1:0]),
        .op_octant    (op_key[12:10]),
        .root_valid   (root_valid),
        .root_class   (root_flow[1:0]),
        .root_octant  (root_key[12:10]),
        .grant_behind (resident_behind),
        .check_behind (check_behind),
        .rkey         (rkey)
    );

    // Shaper
    dsch_shaper u_shaper (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .rtime        (rtime),
        .rkey         (rkey),
        .sh_req       (sh_req),
        .sh_onu       (sh_onu),
        .sh_commit    (sh_commit),
        .sh_len       (sh_len),
        .sh_done      (sh_done),
        .sh_allow     (sh_allow),
        .sh_key       (sh_key),
        .check_behind (check_behind),
        .sh_ind_req   (sh_ind_req),
        .sh_ind_write (sh_ind_write),
        .sh_ind_index (sh_ind_index),
        .sh_ind_wdata (sh_ind_wdata),
        .sh_ind_ack   (sh_ind_ack),
        .sh_ind_rdata (sh_ind_rdata)
    );

    // Grant stage
    dsch_grant u_grant (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .init_done        (init_done),
        .gnt_valid        (gnt_valid),
        .gnt_data         (gnt_data),
        .gnt_ready        (gnt_ready),
        .drop_valid       (drop_valid),
        .drop_data        (drop_data),
        .drop_ready       (drop_ready),
        .ne_valid         (ne_valid),
        .ne_flow          (ne_flow),
        .ne_ready         (ne_ready),
        .pk_req           (pk_req),
        .pk_flow          (pk_flow),
        .pk_rsp_valid     (pk_rsp_valid),
        .pk_rsp_empty     (pk_rsp_empty),
        .pk_rsp_word      (pk_rsp_word),
        .dq_req           (dq_req),
        .dq_flow          (dq_flow),
        .dq_rsp_valid     (dq_rsp_valid),
        .dq_rsp_empty     (dq_rsp_empty),
        .dq_rsp_word      (dq_rsp_word),
        .ob_valid         (ob_valid),
        .ob_flow          (ob_flow),
        .ob_key           (ob_key),
        .ob_word          (ob_word),
        .ob_take          (ob_take),
        .ob_stale         (ob_stale),
        .ob_next_valid    (ob_next_valid),
        .ob_next_key      (ob_next_key),
        .ob_check_valid   (ob_check_valid),
        .ob_check_onu     (ob_check_onu),
        .fh_open          (fh_open),
        .any_open         (any_open),
        .first_valid      (first_valid),
        .first_key        (first_key),
        .tick_phase       (tick_phase),
        .rtime            (rkey),
        .lka_onu          (lka_onu),
        .lka_open         (lka_open),
        .lka_key          (lka_key),
        .lkb_onu          (lkb_onu),
        .lkb_open         (lkb_open),
        .lkb_key          (lkb_key),
        .gs_valid         (gs_valid),
        .gs_pop           (gs_pop),
        .gs_flow          (gs_flow),
        .gs_key           (gs_key),
        .gs_ready         (gs_ready),
        .gs_first         (gs_first),
        .eq_valid         (eq_valid),
        .eq_flow          (eq_flow),
        .eq_key           (eq_key),
        .eq_ready         (eq_ready),
        .bd_valid         (bd_valid),
        .bd_rekey         (bd_rekey),
        .bd_flow          (bd_flow),
        .bd_key           (bd_key),
        .sched_clear      (sched_clear),
        .sched_clear_flow (sched_clear_flow),
        .root_valid       (root_valid),
        .root_flow        (root_flow),
        .root_key         (root_key),
        .root_surplus     (root_surplus),
        .root_closed      (root_closed),
        .root_expired     (root_expired),
        .heap_full        (heap_full),
        .insert_root      (insert_root),
        .insert_root_flow (insert_root_flow),
        .insert_root_key  (insert_root_key),
        .sh_req           (sh_req),
        .sh_onu           (sh_onu),
        .sh_commit        (sh_commit),
        .sh_len           (sh_len),
        .sh_done          (sh_done),
        .sh_allow         (sh_allow),
        .sh_key           (sh_key),
        .resident_behind  (resident_behind),
        .ev_grant         (ev_grant),
        .ev_expired       (ev_expired)
    );

    // Burst bus pipeline
    dsch_burst_pipe u_burst (
        .clk       (clk),
        .burst_in  (burst_in),
        .burst_out (burst_out)
    );

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule
