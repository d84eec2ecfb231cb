// ==========================================================================
// dsch_grant.sv    Candidate choice, holding register and grant port
// ==========================================================================

module dsch_grant (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         init_done,

    // Grants to the framer
    output logic         gnt_valid,
    output logic [63:0]  gnt_data,
    input  logic         gnt_ready,

    // Drops from the queue manager
    input  logic         drop_valid,
    input  logic [63:0]  drop_data,
    output logic         drop_ready,

    // Queues that became backlogged
    input  logic         ne_valid,
    input  logic [9:0]   ne_flow,
    output logic         ne_ready,

    // Peek and dequeue
    output logic         pk_req,
    output logic [9:0]   pk_flow,
    input  logic         pk_rsp_valid,
    input  logic         pk_rsp_empty,
    input  logic [63:0]  pk_rsp_word,
    output logic         dq_req,
    output logic [9:0]   dq_flow,
    input  logic         dq_rsp_valid,
    input  logic         dq_rsp_empty,
    input  logic [63:0]  dq_rsp_word,

    // Boundary engine
    input  logic         ob_valid,
    input  logic [9:0]   ob_flow,
    input  logic [12:0]  ob_key,
    input  logic [63:0]  ob_word,
    output logic         ob_take,
    input  logic         ob_stale,
    input  logic         ob_next_valid,
    input  logic [12:0]  ob_next_key,
    input  logic         ob_check_valid,
    input  logic [7:0]   ob_check_onu,
    input  logic [255:0] fh_open,
    input  logic         any_open,
    input  logic         first_valid,
    input  logic [12:0]  first_key,
    input  logic [3:0]   tick_phase,
    input  logic [12:0]  rtime,
    output logic [7:0]   lka_onu,
    input  logic         lka_open,
    input  logic [12:0]  lka_key,
    output logic [7:0]   lkb_onu,
    input  logic         lkb_open,
    input  logic [12:0]  lkb_key,

    // Heap requests
    output logic         gs_valid,
    output logic         gs_pop,
    output logic [9:0]   gs_flow,
    output logic [12:0]  gs_key,
    input  logic         gs_ready,
    output logic         gs_first,
    output logic         eq_valid,
    output logic [9:0]   eq_flow,
    output logic [12:0]  eq_key,
    input  logic         eq_ready,
    input  logic         bd_valid,
    input  logic         bd_rekey,
    input  logic [9:0]   bd_flow,
    input  logic [12:0]  bd_key,
    output logic         sched_clear,
    output logic [9:0]   sched_clear_flow,

    // Heap root
    input  logic         root_valid,
    input  logic [9:0]   root_flow,
    input  logic [12:0]  root_key,
    input  logic         root_surplus,
    output logic         root_closed,
    input  logic         root_expired,
    input  logic         heap_full,
    input  logic         insert_root,
    input  logic [9:0]   insert_root_flow,
    input  logic [12:0]  insert_root_key,

    // Shaper
    output logic         sh_req,
    output logic [7:0]   sh_onu,
    output logic         sh_commit,
    output logic [13:0]  sh_len,
    input  logic         sh_done,
    input  logic         sh_allow,
    input  logic [12:0]  sh_key,

    // Residential key held here in the octant before the key time's
    output logic         resident_behind,

    // Status
    output logic         ev_grant,
    output logic         ev_expired
);

    // ----------------------------------------------------------------------
    // Constants and helpers
    // ----------------------------------------------------------------------

    // Lane states
    localparam logic [2:0] LANE_IDLE  = 3'd0;
    localparam logic [2:0] LANE_WAIT  = 3'd1;
    localparam logic [2:0] LANE_HELD  = 3'd2;
    localparam logic [2:0] LANE_REKEY = 3'd3;
    localparam logic [2:0] LANE_BACK  = 3'd4;
    localparam logic [2:0] LANE_GONE  = 3'd5;

    // Check owners
    localparam logic [1:0] OWNER_NONE = 2'd0;
    localparam logic [1:0] OWNER_LANE = 2'd1;
    localparam logic [1:0] OWNER_HOLD = 2'd2;

    // Key destinations
    localparam logic [1:0] KEY_NONE  = 2'd0;
    localparam logic [1:0] KEY_GRANT = 2'd1;
    localparam logic [1:0] KEY_LANE  = 2'd2;
    localparam logic [1:0] KEY_HOLD  = 2'd3;

    // a is earlier than b, modulo 2^13
    function automatic logic earlier(input logic [12:0] a, input logic [12:0] b);
        logic [12:0] difference;
        difference = a - b;
        earlier    = difference[12];
    endfunction

    // A lookup answer of this cycle for the root's ONU, or one kept from
    // before, ranks strictly ahead of a key. The compares run side by side.
    function automatic logic answer_ahead_of(
        input logic [12:0] key,
        input logic        open_a,
        input logic [12:0] key_a,
        input logic        open_b,
        input logic [12:0] key_b,
        input logic        kept,
        input logic [12:0] kept_key
    );
        answer_ahead_of = (open_a && earlier(key_a, key))
                       || (open_b && earlier(key_b, key))
                       || (kept && earlier(kept_key, key));
    endfunction

    // A key ranks strictly ahead of every key that the root may have
    function automatic logic before_root(
        input logic [12:0] key,
        input logic [12:0] heap_key,
        input logic        open_a,
        input logic [12:0] key_a,
        input logic        open_b,
        input logic [12:0] key_b,
        input logic        kept,
        input logic [12:0] kept_key
    );
        before_root = earlier(key, heap_key)
                   && (!open_a || earlier(key, key_a))
                   && (!open_b || earlier(key, key_b))
                   && (!kept || earlier(key, kept_key));
    endfunction

    // A live fronthaul flow ranks strictly ahead of the candidate
    function automatic logic behind(
        input logic        live,
        input logic [12:0] ahead_key,
        input logic        fronthaul,
        input logic [12:0] key
    );
        behind = live && (!fronthaul || earlier(ahead_key, key));
    endfunction

    // ----------------------------------------------------------------------
    // Declarations
    // ----------------------------------------------------------------------

    logic         run;

    // Window state one cycle old
    logic         any_open_late;
    logic         arrival_open;
    logic         hold_reg_open;
    logic         lane_open_late;
    logic [9:0]   lane_open_flow;
    logic         ob_open_late;
    logic [9:0]   ob_open_flow;
    logic [12:0]  ob_late_key;
    logic [52:0]  ob_late_word;
    logic         ob_open_seen;
    logic         root_open_late;
    logic [9:0]   root_open_flow;
    logic         ob_known;
    logic         ob_seen;
    logic         root_known;
    logic         lane_known;

    // Output register
    logic         last_grant;
    logic         commit_last;
    logic         output_free;
    logic         port_held;
    logic         drop_first;
    logic         head_first;
    logic         grant_waits;
    logic         load_drop;
    logic         grant_taken;

    // Queue slot
    logic         peek_pending;
    logic [9:0]   peek_pending_flow;
    logic         peek_lane;
    logic         peek_redirect;

    logic         deq_pending;
    logic [9:0]   deq_pending_flow;
    logic         deq_pending_fronthaul;
    logic [12:0]  deq_pending_key;
    logic         deq_pending_hold;
    logic         deq_pending_wait;
    logic         deq_issue;
    logic         deq_slot_free;
    logic [1:0]   peek_stage_valid;
    logic [9:0]   peek_stage_flow [2];
    logic [1:0]   deq_stage_valid;
    logic [9:0]   deq_stage_flow  [2];
    logic [1:0]   deq_stage_fronthaul;
    logic [12:0]  deq_stage_key   [2];
    logic [1:0]   deq_stage_hold;
    logic [2:0]   in_flight;

    // Dequeue response
    logic         rsp_event;
    logic         rsp_keep;
    logic [9:0]   rsp_flow;
    logic         rsp_fronthaul;
    logic [12:0]  rsp_key;
    logic         rsp_return;
    logic         arrive_slot;
    logic         arrive;

    // Shaper keys
    logic [3:0]   key_stage_valid;
    logic [1:0]   key_stage_target [4];
    logic         key_fresh;
    logic [1:0]   key_target;
    logic [12:0]  grant_key;

    // Holding register
    logic         hold_valid;
    logic [9:0]   hold_flow;
    logic         hold_front;
    logic [12:0]  hold_key;
    logic [52:0]  hold_word;
    logic         hold_key_wait;
    logic         hold_now_valid;
    logic [9:0]   hold_now_flow;
    logic [12:0]  hold_now_key;
    logic [12:0]  hold_rank_key;
    logic         hold_before_lane;
    logic         hold_before_root;
    logic         rtime_before_root;
    logic [52:0]  hold_now_word;
    logic         hold_fronthaul;
    logic         hold_open;
    logic         hold_due;
    logic         hold_checked;
    logic         hold_ok;
    logic         hold_denied;
    logic         hold_leave;
    logic         evict;

    // Last granted flow, dequeue not yet answered
    logic         pending_valid;
    logic         pending_fronthaul;
    logic [12:0]  pending_key;
    logic         pending_open_late;
    logic         pending_looked;
    logic         pending_from_ob;
    logic         pending_from_lane;
    logic         pending_open_now;
    logic         pending_live;
    logic         pending_stay;
    logic         pending_stay_fronthaul;
    logic         pending_stay_live;

    // Fronthaul keys followed through the lookups
    logic [12:0]  last_key;
    logic [7:0]   lka_asked_onu;
    logic [7:0]   lkb_asked_onu;
    logic         last_refresh_a;
    logic         last_refresh_b;
    logic         lane_refresh_a;
    logic         lane_refresh_b;
    logic         lane_refresh;
    logic [12:0]  lane_refresh_key;
    logic [12:0]  bypass_key;
    logic         idle_toggle;
    logic         last_key_moved;
    logic         lane_key_moved;
    logic         lane_key_unsure;

    // Fronthaul flows on their way back to the heap
    logic         transit_enter_a;
    logic [9:0]   transit_enter_a_flow;
    logic [12:0]  transit_enter_a_key;
    logic         transit_enter_b;
    logic         transit_from_pending;
    logic         transit_enter_a_open;
    logic         transit_room_one;
    logic         transit_room_two;
    logic         transit_needed;
    logic [5:0]   transit_live;
    logic [12:0]  transit_key [6];
    logic         gate_ob_pending_late;
    logic         gate_ob_transit_late;
    logic         transit_any_late;
    logic         pending_any_late;
    logic         root_open_front_late;
    logic         ob_steady;
    logic         gate_ob;
    logic         gate_lane;
    logic         gate_hold;

    // Root lane
    logic [2:0]   lane_state;
    logic [9:0]   lane_flow;
    logic         lane_front;
    logic [12:0]  lane_key;
    logic [52:0]  lane_word;
    logic         lane_word_ok;
    logic         lane_loaded;
    logic         lane_wait;
    logic         lane_held;
    logic         lane_rsp;
    logic         lane_gone;
    logic         lane_word_here;
    logic [52:0]  lane_word_now;
    logic         lane_fronthaul;
    logic         lane_open;
    logic         lane_due;
    logic         lane_has_check;
    logic         lane_checked;
    logic         lane_ok;
    logic         lane_dead;
    logic         lane_undue;
    logic         lane_denied;
    logic         lane_needs_check;
    logic         lane_peek_out;
    logic         lane_needs_peek;
    logic         lane_preparing;
    logic         lane_at_least_hold;
    logic         lane_free;
    logic         lane_yield;
    logic         root_ahead;
    logic         root_ahead_late;
    logic         root_ahead_front_late;
    logic         boundary_waiting;
    logic         lane_step_back;
    logic         lane_back_push;
    logic         lane_lost;
    logic         pop_issue;
    logic         root_settle;
    logic         root_shown;

    // Root key from lookups
    logic         root_answer_a;
    logic         root_answer_b;
    logic         root_answer;
    logic         root_open_a;
    logic         root_open_b;
    logic         root_early_a;
    logic         root_early_b;
    logic         root_fix_valid;
    logic [12:0]  root_fix_key;
    logic         root_fix_hit;
    logic         root_fix_now;
    logic [12:0]  root_rank_key;
    logic         root_fix_early;
    logic         last_live_fronthaul;
    logic         root_fix_go;
    logic         root_fix_ahead;
    logic         root_fix_before_ob;
    logic         root_fix_before_hold;
    logic         cover_set;
    logic [12:0]  cover_set_key;
    logic         cover_valid;
    logic [9:0]   cover_flow;
    logic [12:0]  cover_key;
    logic [12:0]  cover_heap_key;
    logic         cover_looked;
    logic         cover_fresh;
    logic         cover_ask;
    logic         cover_dig;
    logic         cover_open_late;

    // Root taken by an INSERT
    logic         taken_valid;
    logic [9:0]   taken_flow;
    logic         taken_behind;
    logic [12:0]  taken_key;
    logic         taken_clear;
    logic         taken_dead;
    logic         front_insert_eq;
    logic         front_insert_gs;
    logic         spent_valid;
    logic [9:0]   spent_flow;
    logic         lane_spent;
    logic         last_ahead_ob;
    logic         cover_live;
    logic         gate_ob_cover_late;
    logic         cover_any_late;
    logic         lane_uncover;

    // Opening buffer head offered again with a closed window's end
    logic         ob_answer_a;
    logic         ob_answer_b;
    logic         ob_answer;
    logic [12:0]  ob_answer_key;
    logic         ob_fix_valid;
    logic [7:0]   ob_fix_onu;
    logic [12:0]  ob_fix_key;
    logic         ob_fix_hit;
    logic         ob_fix_fresh;
    logic         ob_ranked;
    logic [12:0]  ob_rank_key;
    logic         ob_ranked_late;
    logic         ob_stale_ask;
    logic         ob_yield_late;
    logic         ob_leave;
    logic         transit_from_leave;

    // Opening buffer head
    logic         ob_open;
    logic         ob_ok;
    logic         ob_dead;
    logic         ob_earliest;

    // Choice
    logic         block_hold;
    logic         block_ob;
    logic         root_before_ob;
    logic         root_before_hold;
    logic         hold_next_fronthaul;
    logic [12:0]  hold_next_key;
    logic         candidate_ob;
    logic         candidate_lane;
    logic         candidate_hold;
    logic         lane_beats_ob;
    logic         hold_beats_ob;
    logic         hold_beats_lane;
    logic         lane_waits;
    logic         hold_waits;
    logic         pick_ob;
    logic         pick_lane;
    logic         pick_hold;
    logic [5:0]   returning;
    logic         room_commit;
    logic         room_back;
    logic         room_lane;
    logic         commit;
    logic [9:0]   commit_flow;
    logic [52:0]  commit_word;
    logic [12:0]  commit_key;
    logic [12:0]  commit_keep_key;
    logic         commit_fronthaul;

    // Root hint
    logic         hint_fronthaul;
    logic         hint_open;
    logic         hint_due;
    logic         hint_dead;
    logic         hint_eligible;
    logic         hint_beats_ob_rival;
    logic         hint_beats_lane_rival;
    logic         hint_beats_hold_rival;
    logic         hint_beats_pending_rival;
    logic         hint_beats_last_rival;
    logic         hint_beats_rival;
    logic         hint_beats_ob;
    logic         lane_go_raw;
    logic         lane_go;
    logic         insert_beats_last;
    logic         insert_beats_ob;
    logic         lane_go_insert;
    logic         insert_before_answer;
    logic         hold_live;
    logic         hold_beats_hint;
    logic         bypass;
    logic         loser_in_flight;
    logic         answer_bypass;
    logic         transit_pop;
    logic [9:0]   transit_pop_flow;
    logic         lane_go_check;
    logic [9:0]   lane_next_flow;
    logic [12:0]  lane_next_key;
    logic         lane_next_fronthaul;
    logic         lane_follow;

    // Shaper check
    logic         check_busy;
    logic [1:0]   check_owner;
    logic [7:0]   check_onu;
    logic         own_lane;
    logic         own_hold;
    logic         lane_end_commit;
    logic         lane_end_drop;
    logic         hold_end_commit;
    logic         hold_end_drop;
    logic         hold_rekey;
    logic         hold_beats_lane_now;
    logic         lane_check_wanted;
    logic         preempt;
    logic         check_fresh;
    logic         check_result;
    logic         check_drop;
    logic         check_orphan;
    logic         check_end;
    logic         check_free;
    logic         start_lane_held;
    logic         start_lane_go;
    logic         start_bypass;
    logic         start_spec;
    logic         start_hold;
    logic         check_start;
    logic [7:0]   check_onu_next;

    // Heap request registers
    logic         pop_request;
    logic         insert_request;
    logic         insert_issue;
    logic         gs_issue;
    logic         pop_wanted;
    logic         insert_wanted;
    logic         load_pop;
    logic         load_insert;
    logic [1:0]   enqueue_wait;
    logic         insert_yield;
    logic         insert_yielded;

    // Returns
    logic         push_a;
    logic [9:0]   push_a_flow;
    logic [12:0]  push_a_key;
    logic [4:0]   return_count;
    logic         return_valid;
    logic [9:0]   return_flow;
    logic [12:0]  return_key;
    logic         return_out_valid;
    logic [9:0]   return_out_flow;
    logic [7:0]   lka_idle_onu;

    // Scheduled-bit clears
    logic         clear_rsp;
    logic         clear_lane;
    logic         clear_ob;
    logic         clear_return;
    logic         expire_lane;
    logic         expire_ob;
    logic         closed_valid;
    logic [9:0]   closed_flow;
    logic         closed_shown;
    logic         clear_closed;

    // Enqueue path
    logic [9:0]   event_flow;
    logic         event_blocked;

    // Enqueue INSERT at an edge
    logic         fresh_issue;
    logic         fresh_valid;
    logic [9:0]   fresh_flow;
    logic         fresh_second;
    logic         lane_fresh;

    // Residential keys outside the tree
    logic [2:0]   behind_octant;
    logic         return_behind;

    assign run = init_done;

    // ----------------------------------------------------------------------
    // Window state one cycle old
    // ----------------------------------------------------------------------

    // Every open-window lookup is registered, so a choice sees the edge one
    // cycle late, well inside the five cycles that the boundary path allows
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            any_open_late  <= 1'b0;
            arrival_open   <= 1'b0;
            hold_reg_open  <= 1'b0;
            lane_open_late <= 1'b0;
            lane_open_flow <= '0;
            ob_open_late   <= 1'b0;
            ob_open_flow   <= '0;
            ob_late_key    <= '0;
            ob_late_word   <= '0;
            ob_open_seen   <= 1'b0;
            root_open_late <= 1'b0;
            root_open_flow <= '0;
            pending_open_late <= 1'b0;
            pending_looked    <= 1'b0;
            pending_from_ob   <= 1'b0;
            pending_from_lane <= 1'b0;
        end else begin
            any_open_late  <= any_open;
            arrival_open   <= fh_open[deq_stage_flow[0][9:2]];
            hold_reg_open  <= fh_open[arrive_slot ? deq_stage_flow[1][9:2] : hold_flow[9:2]];
            lane_open_late <= fh_open[lane_flow[9:2]];
            lane_open_flow <= lane_flow;
            ob_open_late   <= fh_open[ob_flow[9:2]];
            ob_open_flow   <= ob_flow;
            ob_late_key    <= ob_rank_key;
            ob_late_word   <= ob_word[52:0];
            ob_open_seen   <= ob_valid;
            root_open_late <= fh_open[root_flow[9:2]];
            root_open_flow <= root_flow;

            // The last granted flow, looked up from the cycle after its commit
            pending_open_late <= fh_open[deq_pending_flow[9:2]];
            pending_looked    <= !commit;
            if (commit) begin
                pending_from_ob   <= pick_ob;
                pending_from_lane <= pick_lane;
            end
        end
    end

    // An open fronthaul root that ends before the buffer's head or the
    // holding flow, or a due residential root earlier than a residential
    // holding flow, holds them back until the lane has fetched it. The
    // compares are registered to keep them off the choice path. The head's
    // is made with the registered head, which ob_known and ob_steady then
    // require, and the holding flow's with the flow that it holds next. A
    // fronthaul flow held next always ranks at last_key, which the fronthaul
    // root's compares take directly. A root not yet looked up counts as
    // open, since a new root can be an earlier flow just inserted ahead of
    // an open one. The root ranks with the earliest key that a lookup of
    // its ONU has shown.
    //
    // The head also waits behind a closed fronthaul root that ends before
    // it, because an open entry that ends before the head can sit right
    // behind that root. A closed lane entry holds no candidate back, and a
    // root POPped as open can close at an edge before it is looked up
    // again. So while a fronthaul root is being POPped, and in the cycle in
    // which the next root is first shown and not yet compared, the head
    // waits if the POPped root ranked ahead of it. The holding flow waits
    // in that second cycle only behind an expired root.
    always_comb begin
        if (deq_stage_valid[0] && deq_stage_hold[0]) begin
            hold_next_fronthaul = (deq_stage_flow[0][1:0] == 2'd0);
            hold_next_key       = hold_next_fronthaul ? last_key : rtime;
        end else begin
            hold_next_fronthaul = hold_fronthaul;
            hold_next_key       = hold_rank_key;
        end
    end

    // A root being POPped is still shown for two cycles, and it is then
    // compared as the lane's entry instead
    assign root_shown = root_valid && !pop_issue && !root_settle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            root_before_ob       <= 1'b0;
            root_before_hold     <= 1'b0;
            root_open_front_late <= 1'b0;
        end else begin
            root_open_front_late <= root_shown && (root_flow[1:0] == 2'd0) && (!root_known || root_open_late);
            root_before_ob   <= (root_valid && !root_settle && (root_flow[1:0] == 2'd0) && earlier(root_key, ob_late_key) && !taken_dead)
                             || (root_settle && lane_beats_ob && !spent_valid);
            root_before_hold <= (root_shown && ((root_flow[1:0] == 2'd0)
                                 ? ((!root_known || root_open_late) && (!hold_next_fronthaul || earlier(root_key, last_key)))
                                 : (hint_due && !hold_next_fronthaul && earlier(root_key, hold_next_key))))
                             || (closed_shown && (!hold_next_fronthaul || earlier(root_key, hold_next_key)));
        end
    end

    // A fronthaul heap entry keeps the key that it was inserted with, so it
    // ranks too late once a window of its ONU with an earlier end opens. A
    // lookup answer for the root's ONU that is earlier is kept and ranks the
    // root until the root changes or another answer comes. The registered
    // compares also take an answer in the cycle it arrives. A surplus root
    // keeps its heap key, since the flow's own entry is elsewhere and every
    // entry behind the root ranks no earlier than that key.
    assign root_answer_a = (root_flow[1:0] == 2'd0) && (lka_asked_onu == root_flow[9:2]) && !root_surplus;
    assign root_answer_b = (root_flow[1:0] == 2'd0) && (lkb_asked_onu == root_flow[9:2]) && !root_surplus;
    assign root_answer   = root_answer_a || root_answer_b;
    assign root_open_a   = root_answer_a && lka_open;
    assign root_open_b   = root_answer_b && lkb_open;
    assign root_early_a  = root_open_a && earlier(lka_key, root_key);
    assign root_early_b  = root_open_b && earlier(lkb_key, root_key);

    assign root_fix_hit  = root_fix_valid && root_known && !root_surplus;
    assign root_fix_now  = root_fix_hit && !root_answer;
    assign root_rank_key = root_fix_hit ? root_fix_key : root_key;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            root_fix_valid <= 1'b0;
            root_fix_key   <= '0;
        end else begin
            root_fix_valid <= root_answer ? (root_early_a || root_early_b) : root_fix_hit;
            if (root_answer) begin
                root_fix_key <= root_answer_a ? lka_key : lkb_key;
            end
        end
    end

    // The answers' compares with the head, the holding flow and the lane
    // have registers of their own beside those of the heap key. A free lane
    // fetches such a root when it ranks ahead of the buffer's head and no
    // later than the last granted flow, as the heap key's compares would
    // decide. That decision is registered too, so the choice path keeps
    // its compares with the heap key.
    assign root_fix_early      = root_early_a || root_early_b || root_fix_now;
    assign last_live_fronthaul = (hold_now_valid && hold_fronthaul) || (pending_valid && pending_fronthaul);

    assign root_fix_ahead = lane_held && root_valid && !root_settle && hint_eligible && !hint_dead && hint_fronthaul && lane_fronthaul
                         && answer_ahead_of(lane_key, root_open_a, lka_key, root_open_b, lkb_key, root_fix_now, root_fix_key);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            root_fix_go          <= 1'b0;
            root_fix_before_ob   <= 1'b0;
            root_fix_before_hold <= 1'b0;
        end else begin
            root_fix_go <= root_shown && (root_flow[1:0] == 2'd0) && root_fix_early
                        && !(last_live_fronthaul && before_root(last_key, root_key, root_open_a, lka_key, root_open_b, lkb_key, root_fix_now, root_fix_key))
                        && (!ob_valid || earlier(root_key, ob_late_key)
                            || answer_ahead_of(ob_late_key, root_open_a, lka_key, root_open_b, lkb_key, root_fix_now, root_fix_key));
            root_fix_before_ob <= root_shown && (root_flow[1:0] == 2'd0) && !taken_dead
                               && answer_ahead_of(ob_late_key, root_open_a, lka_key, root_open_b, lkb_key, root_fix_now, root_fix_key);
            root_fix_before_hold <= root_shown && (root_flow[1:0] == 2'd0) && (!root_known || root_open_late) && hold_next_fronthaul
                                 && answer_ahead_of(last_key, root_open_a, lka_key, root_open_b, lkb_key, root_fix_now, root_fix_key);
        end
    end

    // Root covered by a later INSERT
    // An INSERT that takes the root from a fronthaul root ranked ahead of it
    // by a lookup hides that rank, because the heap compares heap keys and
    // the root's own re-key can come a tick later. The covered flow is kept
    // with its looked-up key and holds back every candidate that ranks after
    // it until it is POPped, its ONU closes or it leaves scheduling. An
    // INSERT that ties with that key covers it too, because the root's
    // answer is dropped when the root changes.
    //
    // Heap ties are not kept in order, so entries with the covered flow's
    // heap key can be shown ahead of it. A lane entry with that key that the
    // record holds back steps back when another such entry is shown, and the
    // lane fetches that one, until the covered flow comes up. A lane entry
    // that ranks ahead of that key does not step back this way, because its
    // INSERT would take the root again.
    assign cover_set_key = root_open_a ? lka_key : (root_open_b ? lkb_key : root_fix_key);
    assign cover_set     = insert_root && root_valid && !root_settle && (root_flow[1:0] == 2'd0) && (insert_root_flow != root_flow)
                        && (answer_ahead_of(insert_root_key, root_open_a, lka_key, root_open_b, lkb_key, root_fix_now, root_fix_key)
                            || (root_fix_early && !earlier(insert_root_key, cover_set_key)));
    assign cover_live    = cover_valid && (!cover_looked || cover_open_late);
    assign cover_dig     = cover_live && lane_held && lane_fronthaul && earlier(cover_key, lane_key) && !earlier(lane_key, cover_heap_key)
                        && root_shown && hint_fronthaul && (root_flow != cover_flow) && (root_flow != lane_flow)
                        && (root_key == cover_heap_key) && !root_surplus && !hint_dead;

    // The window that gave the record its key can close at any edge, so the
    // record asks for its ONU again on the second lookup's lane turn after
    // every edge, once the lookups show the new windows
    assign cover_ask     = cover_valid && !cover_fresh && idle_toggle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cover_valid     <= 1'b0;
            cover_flow      <= '0;
            cover_key       <= '0;
            cover_heap_key  <= '0;
            cover_looked    <= 1'b0;
            cover_fresh     <= 1'b0;
            cover_open_late <= 1'b0;
        end else begin
            cover_open_late <= fh_open[cover_flow[9:2]];
            if (tick_phase == 4'd2) begin
                cover_fresh <= 1'b0;
            end else if ((lka_asked_onu == cover_flow[9:2]) || (lkb_asked_onu == cover_flow[9:2])) begin
                cover_fresh <= 1'b1;
            end
            if (cover_set) begin
                cover_valid    <= 1'b1;
                cover_flow     <= root_flow;
                cover_key      <= cover_set_key;
                cover_heap_key <= root_key;
                cover_looked   <= 1'b0;
            end else if ((pop_issue && (root_flow == cover_flow)) || (sched_clear && (sched_clear_flow == cover_flow))
                         || (cover_looked && !cover_open_late)) begin
                cover_valid <= 1'b0;
            end else begin
                cover_looked <= cover_valid;
                if ((lka_asked_onu == cover_flow[9:2]) && lka_open) begin
                    cover_key <= lka_key;
                end else if ((lkb_asked_onu == cover_flow[9:2]) && lkb_open) begin
                    cover_key <= lkb_key;
                end
            end
        end
    end

    // Root taken by an INSERT
    // An INSERT that takes the root just before an edge can carry the key of
    // a window that closes at the edge, which the lookups show only from
    // cycle 2. Such a root, once fh_open shows it closed, holds the head
    // back only through the entries behind it, so the displaced root's rank
    // and every later fronthaul INSERT are kept as the earliest key behind
    // it. An enqueue INSERT issued in cycle 0 or 1 is left out, since it
    // holds nothing back from cycle 2 (fresh_issue below) and it can belong
    // to another window that closes at the edge. Only a root taken from
    // cycle -3 to cycle 1 is recorded, where the lookups cannot show it
    // closed before the lane may fetch it. A boundary INSERT, whose key is
    // not seen here, or a root taken while a POP settles leaves the record
    // unusable.
    assign front_insert_eq = eq_valid && eq_ready && (eq_flow[1:0] == 2'd0);
    assign front_insert_gs = insert_issue && (gs_flow[1:0] == 2'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_valid  <= 1'b0;
            taken_flow   <= '0;
            taken_behind <= 1'b0;
            taken_key    <= '0;
        end else begin
            if (insert_root) begin
                taken_valid  <= ((tick_phase >= 4'd13) || (tick_phase <= 4'd1)) && !root_settle && !pop_issue && !bd_valid
                             && !(front_insert_eq && front_insert_gs);
                taken_flow   <= insert_root_flow;
                taken_behind <= root_valid && (root_flow[1:0] == 2'd0);
                taken_key    <= root_rank_key;
            end else if (pop_issue || bd_valid || (front_insert_eq && front_insert_gs)) begin
                taken_valid  <= 1'b0;
            end else if ((front_insert_eq && !fresh_issue) || front_insert_gs) begin
                taken_behind <= 1'b1;
                taken_key    <= (taken_behind && !earlier(front_insert_eq ? eq_key : gs_key, taken_key))
                              ? taken_key : (front_insert_eq ? eq_key : gs_key);
            end
        end
    end

    // A live fronthaul flow granted last that ranks ahead of the head keeps
    // the hold, since the same root can hold that flow back too and the head
    // would then pass it
    assign last_ahead_ob = (pending_live || (hold_now_valid && hold_fronthaul && hold_open)) && earlier(last_key, ob_late_key);
    assign taken_clear   = taken_valid && (root_flow == taken_flow) && !(taken_behind && earlier(taken_key, ob_late_key)) && !last_ahead_ob;
    assign taken_dead    = taken_clear && hint_dead;

    // A root POPped while taken_dead holds, for the cycle after its POP and
    // in the lane until the next POP
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spent_valid <= 1'b0;
            spent_flow  <= '0;
        end else if (pop_issue) begin
            spent_valid <= taken_dead;
            spent_flow  <= root_flow;
        end
    end

    assign lane_spent = lane_fronthaul && lane_known && !lane_open && !last_ahead_ob
                     && ((lane_wait && (root_flow == lane_flow) && !root_settle && taken_clear)
                         || (spent_valid && (spent_flow == lane_flow)));

    // A lookup counts only for the flow it was made for. The head is used
    // only once it was shown in the cycle before, so its key and word are
    // taken from the registered copies, which keeps the buffer's head
    // select off the compares and the choice.
    assign ob_seen    = ob_open_seen && (ob_open_flow == ob_flow);
    assign ob_known   = ob_seen && ob_ranked_late;
    assign root_known = (root_open_flow == root_flow);
    assign lane_known = (lane_open_flow == lane_flow);

    // ----------------------------------------------------------------------
    // Queue slot
    // ----------------------------------------------------------------------

    // A peek goes ahead of a dequeue in the one request slot. The queue
    // looks up these registers directly, so the answer comes two cycles
    // after the request. A lane peek of a root that an INSERT replaces in
    // this cycle's compare asks for the INSERTed flow instead, which keeps
    // the head word of an INSERT issued in the cycle of the choice three
    // cycles after the choice. The lane's own lookup follows it in the same
    // cycle. The select comes from the heap's compare registers, well ahead
    // of the queue's and the boundary engine's lookups.
    assign peek_redirect = peek_pending && peek_lane && lane_wait && insert_root;
    assign pk_req        = peek_pending;
    assign pk_flow       = peek_redirect ? insert_root_flow : peek_pending_flow;
    assign deq_issue     = deq_pending && !peek_pending && !deq_pending_wait;
    assign dq_req        = deq_issue;
    assign dq_flow       = deq_pending_flow;
    assign deq_slot_free = !deq_pending || deq_issue;

    assign in_flight = {2'd0, deq_pending}
                     + {2'd0, deq_stage_valid[0]}
                     + {2'd0, deq_stage_valid[1]};

    // ----------------------------------------------------------------------
    // Dequeue response and shaper keys
    // ----------------------------------------------------------------------

    assign rsp_event     = deq_stage_valid[1] && dq_rsp_valid;
    assign rsp_keep      = rsp_event && !dq_rsp_empty;
    assign rsp_flow      = deq_stage_flow[1];
    assign rsp_fronthaul = deq_stage_fronthaul[1];
    assign arrive_slot   = deq_stage_valid[1] && deq_stage_hold[1];
    assign arrive        = rsp_keep && deq_stage_hold[1];
    assign rsp_return    = rsp_keep && !deq_stage_hold[1];

    // The shaper's key of a residential grant arrives in the fourth cycle
    // after the commit. Its dequeue is therefore shown a cycle late, so
    // that the answer never comes before the key. The flow's next check
    // is ready no sooner, and a residential flow granted in a row keeps
    // four cycles between grants.
    assign key_fresh  = key_stage_valid[3];
    assign key_target = key_stage_target[3];
    assign rsp_key    = rsp_fronthaul ? deq_stage_key[1] : ((key_fresh && (key_target == KEY_GRANT)) ? sh_key : grant_key);

    // ----------------------------------------------------------------------
    // Holding register
    // ----------------------------------------------------------------------

    // The answer selects by its expected slot, and only its empty bit
    // arrives late
    assign hold_now_valid = hold_valid || arrive;
    assign hold_now_flow  = arrive_slot ? rsp_flow : hold_flow;
    assign hold_now_key   = hold_fronthaul ? last_key : (arrive_slot ? rsp_key : hold_key);
    assign hold_now_word  = arrive_slot ? dq_rsp_word[52:0] : hold_word;

    // Class bits are kept in their own flops, away from the flow's fanout
    assign hold_fronthaul = arrive_slot ? rsp_fronthaul : hold_front;

    // A residential flow arriving with its answer ranks at rtime, which is
    // its key whenever its check allows it. Its key comes from the shaper in
    // the same cycle and is only stored.
    assign hold_rank_key  = hold_fronthaul ? last_key : (arrive_slot ? rtime : hold_key);
    assign hold_open      = arrive_slot ? arrival_open : hold_reg_open;
    assign hold_due       = !any_open_late && (arrive_slot || !earlier(rtime, hold_key)) && !(hold_valid && hold_key_wait);

    // The rank key's sources are compared side by side and the class and
    // arrival, which come late from the dequeue stages, only select
    assign hold_before_lane     = hold_fronthaul ? earlier(last_key, lane_key)
                                                 : (arrive_slot ? earlier(rtime, lane_key) : earlier(hold_key, lane_key));
    assign hold_before_root     = hold_fronthaul ? earlier(last_key, root_key)
                                                 : (arrive_slot ? earlier(rtime, root_key) : earlier(hold_key, root_key));
    assign rtime_before_root    = earlier(rtime, root_key);
    assign hold_checked   = own_hold && check_result && (check_onu == hold_now_flow[9:2]);
    assign hold_ok        = hold_now_valid && (hold_fronthaul ? hold_open : (hold_due && hold_checked && sh_allow));
    assign hold_denied    = hold_now_valid && !hold_fronthaul && hold_due && hold_checked && !sh_allow;

    // A fronthaul holding flow whose ONU has closed goes to the return queue
    // in a cycle with no commit or other return, since no later grant may
    // come to evict it, and its key would still be the closed window's end
    // when the ONU opens again
    assign hold_leave     = hold_valid && hold_front && !arrive_slot && !hold_reg_open && !commit && !rsp_return && transit_room_one
                         && !ob_leave;

    always_comb begin
        pending_valid     = 1'b0;
        pending_fronthaul = 1'b0;
        if (deq_pending && deq_pending_hold) begin
            pending_valid     = 1'b1;
            pending_fronthaul = deq_pending_fronthaul;
        end
        if (deq_stage_valid[0] && deq_stage_hold[0]) begin
            pending_valid     = 1'b1;
            pending_fronthaul = deq_stage_fronthaul[0];
        end
    end

    // The holding flow and a pending one are both the last granted flow
    assign pending_key = last_key;

    // Still pending in the next cycle, before the answer stage
    assign pending_stay           = deq_pending && deq_pending_hold;
    assign pending_stay_fronthaul = deq_pending_fronthaul;

    // ----------------------------------------------------------------------
    // Fronthaul keys of the last granted flow and of the lane
    // ----------------------------------------------------------------------

    // A fronthaul key is the earliest end among its ONU's open windows, which
    // moves on when that window closes and a later one of the ONU stays open.
    // The lookups follow the last granted flow and the lane while their own
    // users leave them idle, the second one taking each in turn, and any
    // answer for one of those ONUs refreshes its key.
    assign last_refresh_a = (deq_pending_flow[1:0] == 2'd0) && (lka_asked_onu == deq_pending_flow[9:2]) && lka_open;
    assign last_refresh_b = (deq_pending_flow[1:0] == 2'd0) && (lkb_asked_onu == deq_pending_flow[9:2]) && lkb_open;
    assign lane_refresh_a = (lane_wait || lane_held) && lane_fronthaul && (lka_asked_onu == lane_flow[9:2]) && lka_open;
    assign lane_refresh_b = (lane_wait || lane_held) && lane_fronthaul && (lkb_asked_onu == lane_flow[9:2]) && lkb_open;
    assign lane_refresh     = lane_refresh_a || lane_refresh_b;
    assign lane_refresh_key = lane_refresh_a ? lka_key : lkb_key;

    // A holding flow that moves to the lane takes an answer of that cycle,
    // which the commit keeps out of last_key
    assign bypass_key = !hold_fronthaul ? hold_now_key
                      : (last_refresh_a ? lka_key : (last_refresh_b ? lkb_key : hold_now_key));

    // A commit of the holding flow keeps the answer of its own cycle, which
    // would be lost if the commit wrote the key it was ranked with
    assign commit_keep_key = ((commit_flow == deq_pending_flow) && last_refresh_a) ? lka_key
                           : (((commit_flow == deq_pending_flow) && last_refresh_b) ? lkb_key : commit_key);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_key        <= '0;
            lka_asked_onu   <= '0;
            lkb_asked_onu   <= '0;
            idle_toggle     <= 1'b0;
            last_key_moved  <= 1'b0;
            lane_key_moved  <= 1'b0;
            lane_key_unsure <= 1'b0;
        end else begin
            lka_asked_onu  <= lka_onu;
            lkb_asked_onu  <= lkb_onu;
            idle_toggle    <= !idle_toggle;
            last_key_moved <= !commit && (last_refresh_a ? (lka_key != last_key) : (last_refresh_b && (lkb_key != last_key)));
            lane_key_moved <= (!lane_go && !lane_follow && !bypass && !answer_bypass && lane_refresh && (lane_refresh_key != lane_key))
                           || (bypass && (bypass_key != hold_now_key))
                           || (lane_key_moved && root_settle);

            // A key taken from the heap or with a dequeue answer can be older
            // than the last window change of its ONU, so a fronthaul lane
            // entry waits for a lookup of its own
            if (answer_bypass) begin
                lane_key_unsure <= 1'b1;
            end else if (lane_go || lane_follow) begin
                lane_key_unsure <= lane_next_fronthaul;
            end else if (lane_wait && pop_issue && (root_flow != lane_flow)) begin
                lane_key_unsure <= hint_fronthaul;
            end else if (bypass || lane_refresh) begin
                lane_key_unsure <= 1'b0;
            end

            if (commit) begin
                last_key <= commit_keep_key;
            end else if (last_refresh_a) begin
                last_key <= lka_key;
            end else if (last_refresh_b) begin
                last_key <= lkb_key;
            end
        end
    end

    // Its next head can rank ahead of every other candidate until the
    // answer arrives. In the cycle after its commit its own lookup is not
    // yet back, so the lookup that its candidate made in the commit cycle
    // stands in, which already shows a window closed at the edge before.
    assign pending_open_now = !pending_looked ? (pending_from_ob ? ob_open_late : (pending_from_lane ? lane_open_late : hold_reg_open))
                                              : pending_open_late;
    assign pending_live     = pending_valid && pending_fronthaul && pending_open_now;

    // The head's registered gate leaves out a flow whose answer arrives in
    // the next cycle, since that answer is then compared as the holding flow
    assign pending_stay_live = pending_stay && pending_stay_fronthaul && pending_open_now;

    // ----------------------------------------------------------------------
    // Root lane
    // ----------------------------------------------------------------------

    assign lane_wait      = (lane_state == LANE_WAIT);
    assign lane_held      = (lane_state == LANE_HELD);
    assign lane_rsp       = peek_stage_valid[1] && pk_rsp_valid && (peek_stage_flow[1] == lane_flow) && (lane_wait || lane_held);
    assign lane_gone      = lane_held && lane_rsp && pk_rsp_empty;
    assign lane_word_here = lane_word_ok || (lane_rsp && !pk_rsp_empty);
    assign lane_word_now  = lane_word_ok ? lane_word : pk_rsp_word[52:0];

    assign lane_fronthaul = lane_front;
    assign lane_open      = lane_open_late;
    assign lane_due       = !any_open_late && !earlier(rtime, lane_key);
    assign lane_has_check = own_lane && (check_onu == lane_flow[9:2]);
    assign lane_checked   = lane_has_check && check_result;

    assign lane_ok          = lane_held && lane_word_here && !lane_gone && (lane_fronthaul ? (lane_known && lane_open) : (lane_due && lane_checked && sh_allow));
    assign lane_dead        = lane_held && lane_fronthaul && lane_known && !lane_open;
    assign lane_undue       = lane_held && !lane_fronthaul && !lane_due;
    assign lane_denied      = lane_held && !lane_fronthaul && lane_due && lane_checked && !sh_allow;
    assign lane_needs_check = lane_held && !lane_fronthaul && lane_due && !lane_has_check && !lane_gone;

    always_comb begin
        lane_peek_out = peek_pending && (peek_pending_flow == lane_flow);
        for (int stage = 0; stage < 2; stage++) begin
            if (peek_stage_valid[stage] && (peek_stage_flow[stage] == lane_flow)) begin
                lane_peek_out = 1'b1;
            end
        end
    end

    assign lane_needs_peek = lane_held && !lane_word_here && !lane_peek_out && !lane_dead && !lane_undue;
    // Preparing means waiting for the POP, the head word or the check
    assign lane_preparing  = lane_wait
                          || (lane_held && !lane_undue && !lane_word_ok && !(peek_stage_valid[1] && (peek_stage_flow[1] == lane_flow)))
                          || (lane_held && !lane_undue && !lane_fronthaul && !lane_checked);

    // A candidate held by a stalled port steps back when an eligible root
    // ranks strictly earlier, so that the first grant after the stall is the
    // earliest one. The rank compare is registered to keep it off the choice
    // path, and it is ignored after a commit, which may have put another flow
    // into the lane.
    assign root_ahead = lane_held && root_valid && !root_settle && hint_eligible && !hint_dead
                     && ((hint_fronthaul && !lane_fronthaul) || ((hint_fronthaul == lane_fronthaul) && earlier(root_key, lane_key)));

    // With the port free it steps back only for a fronthaul root, which
    // can only arrive there ahead of it after the POP, on its way back.
    // A held port defers the step-back while a boundary INSERT waits, since
    // the root can still move and the step-back's INSERT and POP would take
    // the slots of an edge's late INSERTs.
    assign lane_step_back = root_ahead_front_late && !commit_last && !(port_held && boundary_waiting);
    assign lane_yield     = lane_held && (!lane_fronthaul || transit_room_two || (transit_room_one && !transit_needed)) && !lane_dead && !lane_gone
                         && ((port_held && !boundary_waiting && root_ahead_late && !commit_last) || lane_step_back);

    assign lane_at_least_hold = (lane_fronthaul && !hold_fronthaul) || ((lane_fronthaul == hold_fronthaul) && !hold_before_lane);

    // ----------------------------------------------------------------------
    // Opening buffer head
    // ----------------------------------------------------------------------

    // A new head waits one cycle for its lookup
    assign ob_open = ob_open_late;
    assign ob_ok   = ob_valid && ob_known && ob_open;
    assign ob_dead = ob_valid && ob_seen && !ob_open;

    // In cycles 2 and 3 of an edge, in which a commit keeps the bound of
    // cycle 4, a head whose key is the earliest end among the open windows
    // ranks first: a fronthaul entry anywhere that ranks ahead of it by key
    // carries the end of a window that has closed, so its ONU is closed or
    // ranks no earlier than the head, and ties go to the buffer. Such a
    // head is held back by no entry and no gate, so the entries of windows
    // that close at the edge, which reach the root or the lane before the
    // lookups show them closed, cannot delay it past the bound, however
    // many there are and whenever their INSERTs issued. The earliest end
    // is known from cycle 2 of the tick.
    assign ob_earliest = first_valid && ((tick_phase == 4'd2) || (tick_phase == 4'd3)) && (first_key == ob_late_key);

    // A head that the buffer offers again after its window closed, because
    // its ONU has another open window, still carries the closed window's
    // end, which ranks it ahead of flows that end before the ONU's next
    // window, and a port held over the edge would be released to it first.
    // Such a head ranks by the earliest end that a lookup of its ONU shows
    // after the edge, and it is no candidate until it has one. The buffer's
    // lookup of the entry, in cycle 1 at the earliest, asks for the ONU, so
    // the answer comes with the head's first cycle, and the head asks again
    // while it has none. Answers in cycles 0 and 1 still show the windows
    // before the edge. The key is kept through later edges, where, like
    // every key here, it is one cycle late, and asked again from cycle 1,
    // since the window whose end it holds can close there.
    assign ob_answer_a   = (lka_asked_onu == ob_flow[9:2]) && lka_open && (tick_phase >= 4'd2);
    assign ob_answer_b   = (lkb_asked_onu == ob_flow[9:2]) && lkb_open && (tick_phase >= 4'd2);
    assign ob_answer     = ob_answer_a || ob_answer_b;
    assign ob_answer_key = ob_answer_a ? lka_key : lkb_key;
    assign ob_fix_hit    = ob_fix_valid && (ob_fix_onu == ob_flow[9:2]);
    assign ob_stale_ask  = ob_valid && ob_stale && !(ob_fix_hit && ob_fix_fresh) && (tick_phase != 4'd0);
    assign ob_ranked     = !ob_stale || ob_answer || ob_fix_hit;
    assign ob_rank_key   = !ob_stale ? ob_key : (ob_answer ? ob_answer_key : ob_fix_key);

    // The entry behind such a head is hidden behind it, so when it ranks
    // strictly ahead of the head's key the head yields: the head leaves the
    // buffer for the return queue, which INSERTs the flow with the ONU's
    // earliest end, and it is tracked on the way like a flow that loses a
    // commit. The leave takes the return and transit ports in a cycle with
    // no dequeue answer to return, no commit, which it holds back for that
    // cycle, and no expiry of the head.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ob_fix_valid   <= 1'b0;
            ob_fix_onu     <= '0;
            ob_fix_key     <= '0;
            ob_fix_fresh   <= 1'b0;
            ob_ranked_late <= 1'b0;
            ob_yield_late  <= 1'b0;
        end else begin
            ob_ranked_late <= ob_ranked;
            ob_yield_late  <= ob_stale && ob_ranked && ob_next_valid && earlier(ob_next_key, ob_rank_key);
            if (ob_stale && ob_answer) begin
                ob_fix_valid <= 1'b1;
                ob_fix_onu   <= ob_flow[9:2];
                ob_fix_key   <= ob_answer_key;
                ob_fix_fresh <= 1'b1;
            end else if (tick_phase == 4'd0) begin
                ob_fix_fresh <= 1'b0;
            end
        end
    end

    assign ob_leave = run && ob_valid && ob_known && ob_yield_late && !ob_dead
                   && !(deq_stage_valid[1] && !deq_stage_hold[1]) && transit_room_two && room_lane;

    // ----------------------------------------------------------------------
    // Flows backlogged at an edge
    // ----------------------------------------------------------------------

    // A fronthaul flow whose enqueue INSERT issues in cycle 0 or 1 of an
    // edge cannot be offered by cycle 4, so in cycle 2 its lane entry holds
    // neither the head nor the holding flow back. The first grant of the
    // edge keeps its bound, and the flow follows it. Only cycle 2 is freed,
    // because its root compares still show the root from before the
    // INSERT, and an older flow that ranks ahead can wait behind the new one.
    assign fresh_issue = eq_valid && eq_ready && (eq_flow[1:0] == 2'd0) && (tick_phase <= 4'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fresh_valid  <= 1'b0;
            fresh_flow   <= '0;
            fresh_second <= 1'b0;
        end else begin
            fresh_second <= (tick_phase == 4'd1);
            if (fresh_issue) begin
                fresh_valid <= 1'b1;
                fresh_flow  <= eq_flow;
            end else if (tick_phase == 4'd3) begin
                fresh_valid <= 1'b0;
            end
        end
    end

    assign lane_fresh  = fresh_valid && fresh_second && (lane_flow == fresh_flow);

    // ----------------------------------------------------------------------
    // Choice among the ready candidates
    // ----------------------------------------------------------------------

    // A root being fetched that ranks ahead holds back the others, so
    // that grants keep their order
    assign block_hold = lane_preparing && lane_at_least_hold && !lane_fresh;
    assign block_ob   = lane_preparing && lane_fronthaul && earlier(lane_key, ob_late_key) && !lane_fresh && !lane_spent && !ob_earliest;

    // A flow on its way back, or the last granted one before its answer,
    // holds back every candidate that ranks strictly after it
    always_comb begin
        gate_lane = behind(pending_live, pending_key, lane_fronthaul, lane_key) || behind(cover_live, cover_key, lane_fronthaul, lane_key);
        gate_hold = behind(pending_live, pending_key, hold_fronthaul, last_key) || behind(cover_live, cover_key, hold_fronthaul, last_key);
        for (int index = 0; index < 6; index++) begin
            gate_lane = gate_lane || behind(transit_live[index], transit_key[index], lane_fronthaul, lane_key);
            gate_hold = gate_hold || behind(transit_live[index], transit_key[index], hold_fronthaul, last_key);
        end
    end

    // The head's gates are registered like its lookup and compared with the
    // registered head, because the buffer's head select arrives late. A head
    // in its first known cycle therefore waits while the last granted flow,
    // a transit entry or an open fronthaul root could rank ahead of it,
    // which costs at most one cycle within the boundary bound.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gate_ob_pending_late <= 1'b0;
            pending_any_late     <= 1'b0;
            gate_ob_transit_late <= 1'b0;
            transit_any_late     <= 1'b0;
            gate_ob_cover_late   <= 1'b0;
            cover_any_late       <= 1'b0;
            ob_steady            <= 1'b0;
        end else begin
            gate_ob_pending_late <= behind(pending_stay_live, pending_key, 1'b1, ob_late_key);
            pending_any_late     <= pending_stay_live;
            gate_ob_transit_late <= behind(transit_live[0], transit_key[0], 1'b1, ob_late_key)
                                 || behind(transit_live[1], transit_key[1], 1'b1, ob_late_key)
                                 || behind(transit_live[2], transit_key[2], 1'b1, ob_late_key)
                                 || behind(transit_live[3], transit_key[3], 1'b1, ob_late_key)
                                 || behind(transit_live[4], transit_key[4], 1'b1, ob_late_key)
                                 || behind(transit_live[5], transit_key[5], 1'b1, ob_late_key);
            transit_any_late     <= |transit_live;
            gate_ob_cover_late   <= (cover_set && earlier(cover_set_key, ob_late_key)) || behind(cover_live, cover_key, 1'b1, ob_late_key);
            cover_any_late       <= cover_set || cover_live;
            ob_steady            <= ob_known;
        end
    end

    assign gate_ob = !ob_earliest
                  && (ob_steady ? (gate_ob_pending_late || gate_ob_transit_late || gate_ob_cover_late || root_before_ob || root_fix_before_ob)
                                : (pending_any_late || transit_any_late || cover_any_late || root_open_front_late));

    // A key that a lookup has just moved waits one cycle, until the
    // registered compares with the root have seen it, and a fronthaul lane
    // entry waits for its first lookup. A lane key moved while its own POP
    // settles waits a second cycle, since the next root is only shown then.
    assign candidate_ob   = ob_ok && !block_ob && !gate_ob && !ob_yield_late;
    assign candidate_lane = lane_ok && !gate_lane && !lane_step_back && !lane_key_moved && !lane_key_unsure;
    assign candidate_hold = hold_ok && !block_hold && !root_before_hold && !root_fix_before_hold && !gate_hold && !last_key_moved;

    // Ties go to the opening buffer, then to the root
    assign lane_beats_ob   = lane_fronthaul && earlier(lane_key, ob_late_key) && !ob_earliest;
    assign hold_beats_ob   = hold_fronthaul && earlier(last_key, ob_late_key) && !ob_earliest;
    assign hold_beats_lane = (hold_fronthaul && !lane_fronthaul) || ((hold_fronthaul == lane_fronthaul) && hold_before_lane);

    // A ready candidate held back by a registered gate, a moved key or a
    // flow on its way back still holds back the candidates that rank after
    // it, because those gates can outlast the others' by a cycle, and the
    // head's gate sees a new transit entry only in the cycle after
    assign lane_waits = lane_ok && (lane_key_moved || lane_key_unsure || gate_lane);
    assign hold_waits = hold_ok && (last_key_moved || gate_hold);

    assign pick_ob   = candidate_ob && !((candidate_lane || lane_waits) && lane_beats_ob) && !((candidate_hold || hold_waits) && hold_beats_ob);
    assign pick_lane = candidate_lane && !(ob_ok && !lane_beats_ob) && !((candidate_hold || hold_waits) && hold_beats_lane);
    assign pick_hold = candidate_hold && !(ob_ok && !hold_beats_ob) && !(lane_waits && !hold_beats_lane) && !pick_lane;

    // Flows on their way back
    // A commit adds its own dequeue and the holding flow that it displaces,
    // and a step-back adds the lane's entry and keeps room for a commit in
    // the same cycle, so each waits for room under RETURN_BOUND, the queue's
    // eight places. A grant from the lane also waits from RETURN_LANE on,
    // so that its POPs leave issue slots to the INSERTs of these flows and
    // of the enqueue path. Above it stay the two flows of that grant, two
    // step-backs at a tick edge and the opening buffer's head. Traffic
    // through the heap stays below RETURN_FIRST, so only commits and
    // step-backs that take no issue slot can reach it.
    localparam logic [5:0] RETURN_BOUND = 6'd8;
    localparam logic [5:0] RETURN_LANE  = RETURN_BOUND - 6'd4;
    localparam logic [5:0] RETURN_FIRST = RETURN_BOUND - 6'd2;

    assign returning   = {1'b0, return_count} + {3'd0, in_flight};
    assign room_commit = (returning + {5'd0, hold_now_valid}) <= (RETURN_BOUND - 6'd1);
    assign room_back   = (returning + {5'd0, hold_now_valid}) <= (RETURN_BOUND - 6'd2);
    assign room_lane   = returning < RETURN_LANE;

    // Output register
    // A grant is committed only into an empty output register, so that
    // gnt_ready, which arrives late from the port, reaches drops alone.
    // Commits come at most every two cycles, so a port that takes each
    // grant at once loses no cycle.
    assign output_free = !gnt_valid || gnt_ready;
    assign drop_first  = drop_valid && last_grant && !head_first;

    // Head ahead of drops at an edge
    // A drop loaded in cycle 2 or 3 of an edge keeps the register from the
    // opening buffer's head until cycle 5 or 6, past the bound of cycle 4.
    // The head therefore goes first, and waiting drops are not loaded,
    // until the first commit under the new eligibility, which comes from
    // cycle 2 on.
    assign head_first  = ob_ok && ((tick_phase == 4'd2) || ((tick_phase == 4'd3) && !commit_last));

    // After a drop, a grant that is ready, or the holding flow's next head
    // that arrives in the next cycle, takes the turn. The drop behind is
    // not loaded at the transfer, since a commit needs an empty register.
    assign grant_waits = !last_grant && (pick_ob || pick_hold || (pick_lane && room_lane)
                                      || (deq_stage_valid[0] && deq_stage_hold[0]));

    // A fronthaul flow that can lose this commit needs a transit entry
    assign transit_needed = (hold_now_valid && hold_fronthaul) || (pending_valid && pending_fronthaul);

    assign commit      = run && !commit_last && !ob_leave && deq_slot_free && room_commit && (transit_room_one || !transit_needed)
                      && !gnt_valid && !drop_first && (pick_ob || pick_hold || (pick_lane && room_lane));
    assign load_drop   = run && drop_valid && output_free && !head_first && !(gnt_valid && grant_waits) && !commit;
    assign drop_ready  = load_drop;

    always_comb begin
        if (pick_ob) begin
            commit_flow = ob_open_flow;
            commit_word = ob_late_word;
            commit_key  = ob_late_key;
        end else if (pick_lane) begin
            commit_flow = lane_flow;
            commit_word = lane_word_now;
            commit_key  = lane_key;
        end else begin
            commit_flow = hold_now_flow;
            commit_word = hold_now_word;
            commit_key  = hold_now_key;
        end
    end

    assign commit_fronthaul = (commit_flow[1:0] == 2'd0);

    // ----------------------------------------------------------------------
    // Root hint and the next POP
    // ----------------------------------------------------------------------

    assign hint_fronthaul = (root_flow[1:0] == 2'd0);
    assign hint_open      = root_open_late;
    assign hint_due       = !any_open_late && !earlier(rtime, root_key);
    // A fronthaul root not yet looked up is popped as if open. If it is
    // closed the lane expires it, which rule 2 asks for anyway. A closed
    // root is POPped by the issue arbiter whatever the candidates do, since
    // it can hold back the buffer's head, which the lane's entry may wait
    // for. One such POP at a time waits for its clear.
    assign hint_dead      = root_valid && root_known && hint_fronthaul && !hint_open;
    assign hint_eligible  = root_valid && (hint_fronthaul ? (!root_known || hint_open) : hint_due);

    // The lookups show the windows before the edge until cycle 2, so a root
    // whose ONU opens at the edge is not shown closed in cycles 0 and 1.
    assign root_closed    = hint_dead && !closed_valid && (tick_phase > 4'd1);

    // The rival is the flow that will sit in the holding register. A
    // residential rival ranks at rtime, since its next key is no earlier.
    // The root is compared with each possible rival beside the choice, and
    // the choice only selects the answer.
    // The root's class, key and due test are passed in, so that every
    // simulator re-evaluates the rival tests when they change
    function automatic logic hint_beats(
        input logic        live,
        input logic        fronthaul,
        input logic [12:0] key,
        input logic        root_fronthaul,
        input logic [12:0] root,
        input logic        root_due_first
    );
        hint_beats = !live
                  || (root_fronthaul && !fronthaul)
                  || ((root_fronthaul == fronthaul) && !(fronthaul ? earlier(key, root) : root_due_first));
    endfunction

    assign hint_beats_ob_rival      = hint_beats(1'b1, 1'b1, ob_late_key, hint_fronthaul, root_key, rtime_before_root);
    assign hint_beats_lane_rival    = hint_beats(1'b1, lane_fronthaul, lane_key, hint_fronthaul, root_key, rtime_before_root);
    assign hint_beats_hold_rival    = hint_beats(hold_fronthaul ? hold_open : hold_due, hold_fronthaul, last_key,
                                                 hint_fronthaul, root_key, rtime_before_root);

    // An open fronthaul root is fetched while a fronthaul flow's dequeue is
    // in flight, even behind it. If that queue turns out empty, the root is
    // then ready sooner, which a tick edge in between needs to keep its
    // first grant within the bound. The lane is left free while a
    // flow that lost with its dequeue in flight may still take it.
    assign loser_in_flight = deq_stage_valid[0] && !deq_stage_hold[0];

    assign hint_beats_last_rival    = hint_beats(1'b1, hold_fronthaul, last_key, hint_fronthaul, root_key, rtime_before_root);
    assign hint_beats_pending_rival = hint_beats(1'b1, pending_fronthaul, pending_key, hint_fronthaul, root_key, rtime_before_root)
                                   || (hint_fronthaul && pending_fronthaul && hint_eligible && !loser_in_flight);

    always_comb begin
        if (commit) begin
            hint_beats_rival = pick_ob ? hint_beats_ob_rival : (pick_lane ? hint_beats_lane_rival : hint_beats_last_rival);
        end else if (hold_now_valid) begin
            hint_beats_rival = hint_beats_hold_rival;
        end else if (pending_valid) begin
            hint_beats_rival = hint_beats_pending_rival;
        end else begin
            hint_beats_rival = 1'b1;
        end
    end

    assign hint_beats_ob    = !(ob_ok && !pick_ob) || (hint_fronthaul && earlier(root_key, ob_late_key));

    // A lane that steps back is free in the cycle that its flow leaves for
    // the return queue, so that an earlier root is fetched without a gap.
    // A surplus or closed root is left to the issue arbiter, which POPs it
    // without a grant, and it holds the others back as any root does until
    // then.
    assign lane_free      = (lane_state == LANE_IDLE) || (commit && pick_lane) || lane_back_push;
    assign lane_go_raw    = run && lane_free && !root_settle && !root_surplus
                         && hint_eligible && ((hint_beats_rival && hint_beats_ob) || (root_fix_go && root_known) || lane_uncover);

    // A losing holding flow that the heap would return next goes to the
    // lane with its head word, which saves the round trip through the heap.
    // While the lane's own POP settles, the root still shows the entry just
    // taken and the next root is not known yet, so a fronthaul flow goes to
    // the lane anyway and steps back if that root ranks ahead of it.
    assign hold_live       = hold_fronthaul ? hold_open : hold_due;
    assign hold_beats_hint = !root_valid || (root_settle && hold_fronthaul)
                          || (hold_fronthaul && !hint_fronthaul) || ((hold_fronthaul == hint_fronthaul) && hold_before_root);
    assign bypass          = evict && lane_free && hold_live && hold_beats_hint;

    // A fronthaul flow that lost while its dequeue was in flight goes to a
    // free lane with the answer, unless an open root ranks ahead of it. This
    // saves its INSERT and POP, which would otherwise come after the flows
    // that it holds back.
    assign answer_bypass  = rsp_return && rsp_fronthaul && arrival_open && lane_free && !bypass
                         && !(hint_eligible && hint_fronthaul && earlier(root_key, deq_stage_key[1]))
                         && !insert_before_answer;

    // A fronthaul INSERT that reaches the root in this cycle or the next
    // and ranks ahead of that flow takes the lane instead
    assign insert_before_answer = (insert_root && (insert_root_flow[1:0] == 2'd0) && earlier(insert_root_key, deq_stage_key[1]))
                               || (eq_valid && eq_ready && (eq_flow[1:0] == 2'd0) && earlier(eq_key, deq_stage_key[1]));

    // An enqueue or return INSERT of a fronthaul flow that takes the root in
    // this cycle is fetched by an idle lane at once, as if it were already
    // shown, when it ranks ahead of the head and no later than the last
    // granted flow.
    // An INSERT issued in cycle -1 of an edge would otherwise be committed
    // in cycle 4 and offered past the bound. Into an empty heap the lane
    // waits for the root to show it, since the early POP there takes issue
    // slots that the enqueue INSERTs of a busy intake need.
    assign insert_beats_last = !earlier(last_key, insert_root_key)
                            || (hold_now_valid ? !(hold_fronthaul && hold_open) : !(pending_valid && pending_fronthaul && loser_in_flight));
    assign insert_beats_ob   = !ob_ok || earlier(insert_root_key, ob_late_key);
    assign lane_go_insert    = run && (lane_state == LANE_IDLE) && !commit && !root_settle && !hint_dead
                            && root_valid && insert_root && (insert_root_flow[1:0] == 2'd0) && insert_beats_last && insert_beats_ob;

    assign lane_go        = (lane_go_raw || lane_go_insert) && !bypass && !answer_bypass;

    // A root that covers a flow ranked ahead of it is fetched even behind
    // the buffer's head, which that flow holds back. The entry then waits in
    // the lane and steps back once the covered flow is shown at the root.
    // A root with a later heap key than the covered flow's own is never
    // above it.
    assign lane_uncover   = cover_live && hint_fronthaul && (root_flow != cover_flow) && !earlier(cover_heap_key, root_key);

    // An INSERT that takes the root in this cycle's compare puts the entry
    // that the POP will find at the root. The lane takes that entry in
    // place of the root shown, at the choice or while it waits for the POP.
    assign lane_next_flow      = insert_root ? insert_root_flow : root_flow;
    assign lane_next_key       = insert_root ? insert_root_key : root_rank_key;
    assign lane_next_fronthaul = (lane_next_flow[1:0] == 2'd0);
    assign lane_follow         = lane_wait && insert_root && (insert_root_flow != lane_flow);

    assign lane_go_check  = lane_go && !lane_next_fronthaul;
    assign pop_issue      = pop_request && gs_ready;

    // The issue arbiter POPs a closed or surplus root without a grant, and
    // that root is the one the waiting lane chose. The lane then gives up
    // its choice before its POP is loaded, since that POP would take the
    // next root, which can be a surplus entry of the holding flow.
    assign lane_lost      = lane_wait && !pop_issue && (root_expired || root_surplus);

    // ----------------------------------------------------------------------
    // Shaper check
    // ----------------------------------------------------------------------

    // One check is open at a time, owned by the lane or by the holding
    // register, and every check ends with a commit. A check given up before
    // its result is ready loses its owner and ends when the result is ready,
    // because the shaper commits only a finished check.
    assign own_lane     = check_busy && (check_owner == OWNER_LANE);
    assign own_hold     = check_busy && (check_owner == OWNER_HOLD);
    assign check_result = sh_done && !check_fresh;

    assign lane_end_commit = own_lane && commit && pick_lane;
    assign lane_end_drop   = own_lane && (lane_undue || lane_denied || lane_gone || lane_yield || (lane_held && (lane_fronthaul || !lane_has_check)) || (lane_state == LANE_IDLE));
    assign hold_end_commit = own_hold && commit && pick_hold;
    assign hold_rekey      = hold_denied && !commit;

    assign hold_beats_lane_now = hold_now_valid && hold_beats_lane;
    assign lane_check_wanted   = (lane_needs_check && !(own_hold && hold_beats_lane_now)) || lane_go_check;
    assign preempt             = own_hold && lane_check_wanted;

    assign hold_end_drop = own_hold && ((commit && !pick_hold && !bypass)
                                     || (rsp_event && deq_stage_hold[1] && dq_rsp_empty)
                                     || (hold_now_valid && !hold_fronthaul && !hold_due)
                                     || hold_denied
                                     || preempt);

    assign check_drop   = lane_end_drop || hold_end_drop;
    assign check_orphan = check_busy && (check_owner == OWNER_NONE);
    assign check_end    = lane_end_commit || hold_end_commit || (check_result && (check_drop || check_orphan));
    assign check_free   = !check_busy || check_end;

    assign start_lane_held = check_free && lane_needs_check && !(own_hold && hold_beats_lane_now);
    assign start_lane_go   = check_free && lane_go_check && !start_lane_held;
    assign start_bypass    = check_free && bypass && !hold_fronthaul && !own_hold;
    assign start_spec      = check_free && commit && !commit_fronthaul && !bypass && !start_lane_held && !start_lane_go;
    assign start_hold      = check_free && !check_busy && !commit && hold_now_valid && !hold_fronthaul && hold_due
                          && !block_hold && !start_lane_held && !start_lane_go;
    assign check_start     = start_lane_held || start_lane_go || start_bypass || start_spec || start_hold;

    // The starts exclude each other, so the ONU is an AND-OR of its sources
    assign check_onu_next = ({8{start_lane_held || (start_spec && pick_lane)}} & lane_flow[9:2])
                          | ({8{start_lane_go}} & lane_next_flow[9:2])
                          | ({8{start_bypass || start_hold || (start_spec && pick_hold)}} & hold_now_flow[9:2])
                          | ({8{start_spec && pick_ob}} & ob_open_flow[9:2]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_busy  <= 1'b0;
            check_owner <= OWNER_LANE;
            check_onu   <= '0;
            check_fresh <= 1'b0;
            sh_req      <= 1'b0;
            sh_onu      <= '0;
            sh_commit   <= 1'b0;
            sh_len      <= '0;
        end else begin
            sh_req    <= check_start;
            sh_commit <= check_end;
            sh_len    <= (lane_end_commit || hold_end_commit) ? commit_word[52:39] : 14'd0;

            // The shaper still shows the previous answer in the first cycle
            check_fresh <= check_start;

            if (check_start) begin
                check_busy  <= 1'b1;
                check_owner <= (start_spec || start_hold) ? OWNER_HOLD : OWNER_LANE;
                check_onu   <= check_onu_next;
                sh_onu      <= check_onu_next;
            end else if (check_end) begin
                check_busy <= 1'b0;
            end else begin
                if (check_drop) begin
                    check_owner <= OWNER_NONE;
                end else if (bypass && own_hold) begin
                    check_owner <= OWNER_LANE;
                end
            end
        end
    end

    // Keys are routed by where they are needed when they arrive
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            key_stage_valid <= '0;
            for (int stage = 0; stage < 4; stage++) begin
                key_stage_target[stage] <= KEY_NONE;
            end
            grant_key <= '0;
        end else begin
            key_stage_valid[0] <= check_end;
            if (lane_end_commit || hold_end_commit) begin
                key_stage_target[0] <= KEY_GRANT;
            end else if (lane_denied && own_lane) begin
                key_stage_target[0] <= KEY_LANE;
            end else if (hold_rekey && own_hold) begin
                key_stage_target[0] <= KEY_HOLD;
            end else begin
                key_stage_target[0] <= KEY_NONE;
            end
            for (int stage = 1; stage < 4; stage++) begin
                key_stage_valid[stage]  <= key_stage_valid[stage-1];
                key_stage_target[stage] <= key_stage_target[stage-1];
            end
            if (key_fresh && (key_target == KEY_GRANT)) begin
                grant_key <= sh_key;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Peek and dequeue requests
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peek_pending          <= 1'b0;
            peek_pending_flow     <= '0;
            peek_lane             <= 1'b0;
            deq_pending           <= 1'b0;
            deq_pending_flow      <= '0;
            deq_pending_fronthaul <= 1'b0;
            deq_pending_key       <= '0;
            deq_pending_hold      <= 1'b0;
            deq_pending_wait      <= 1'b0;
            peek_stage_valid      <= '0;
            deq_stage_valid       <= '0;
            deq_stage_fronthaul   <= '0;
            deq_stage_hold        <= '0;
            for (int stage = 0; stage < 2; stage++) begin
                peek_stage_flow[stage] <= '0;
                deq_stage_flow[stage]  <= '0;
                deq_stage_key[stage]   <= '0;
            end
        end else begin

            // Peek of the root being popped
            if (lane_go || (lane_follow && !peek_redirect)) begin
                peek_pending      <= 1'b1;
                peek_pending_flow <= lane_next_flow;
                peek_lane         <= 1'b1;
            end else if (lane_needs_peek) begin
                peek_pending      <= 1'b1;
                peek_pending_flow <= lane_flow;
                peek_lane         <= 1'b0;
            end else begin
                peek_pending <= 1'b0;
                peek_lane    <= 1'b0;
            end

            // Dequeue of the granted descriptor, a residential one a cycle
            // later
            if (commit) begin
                deq_pending           <= 1'b1;
                deq_pending_flow      <= commit_flow;
                deq_pending_fronthaul <= commit_fronthaul;
                deq_pending_key       <= commit_key;
                deq_pending_hold      <= 1'b1;
            end else if (deq_issue) begin
                deq_pending <= 1'b0;
            end
            deq_pending_wait <= commit && !commit_fronthaul;

            // Requests in flight, where a grant hands the holding register
            // to its own flow
            peek_stage_valid[0]    <= pk_req;
            peek_stage_flow[0]     <= pk_flow;
            deq_stage_valid[0]     <= deq_issue;
            deq_stage_flow[0]      <= deq_pending_flow;
            deq_stage_fronthaul[0] <= deq_pending_fronthaul;
            deq_stage_key[0]       <= deq_pending_key;
            deq_stage_hold[0]      <= deq_pending_hold && !commit;
            peek_stage_valid[1]    <= peek_stage_valid[0];
            peek_stage_flow[1]     <= peek_stage_flow[0];
            deq_stage_valid[1]     <= deq_stage_valid[0];
            deq_stage_flow[1]      <= deq_stage_flow[0];
            deq_stage_fronthaul[1] <= deq_stage_fronthaul[0];
            deq_stage_key[1]       <= deq_stage_key[0];
            deq_stage_hold[1]      <= deq_stage_hold[0] && !commit;
        end
    end

    // ----------------------------------------------------------------------
    // Holding register update
    // ----------------------------------------------------------------------

    assign evict = commit && !pick_hold && hold_now_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid    <= 1'b0;
            hold_flow     <= '0;
            hold_front    <= 1'b0;
            hold_key      <= '0;
            hold_word     <= '0;
            hold_key_wait <= 1'b0;
        end else begin
            if (commit) begin
                hold_valid <= 1'b0;
            end else if (hold_leave) begin
                hold_valid    <= 1'b0;
            end else if (arrive) begin
                hold_valid    <= 1'b1;
                hold_flow     <= rsp_flow;
                hold_front    <= rsp_fronthaul;
                hold_key      <= rsp_key;
                hold_word     <= dq_rsp_word[52:0];
                hold_key_wait <= hold_rekey;
            end else if (hold_rekey) begin
                hold_key_wait <= 1'b1;
            end else if (key_fresh && (key_target == KEY_HOLD)) begin
                hold_key      <= sh_key;
                hold_key_wait <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Root lane update
    // ----------------------------------------------------------------------

    // A yielding lane entry leaves at once when the return queue has room
    assign lane_back_push = ((lane_state == LANE_BACK) || lane_yield) && room_back;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_state   <= LANE_IDLE;
            lane_flow    <= '0;
            lane_front   <= 1'b0;
            lane_key     <= '0;
            lane_word    <= '0;
            lane_word_ok <= 1'b0;
            lane_loaded  <= 1'b0;
        end else begin

            // Head words arrive in any state that waits for one
            if (lane_rsp && !pk_rsp_empty) begin
                lane_word    <= pk_rsp_word[52:0];
                lane_word_ok <= 1'b1;
            end

            if (lane_go) begin
                lane_state   <= LANE_WAIT;
                lane_flow    <= lane_next_flow;
                lane_front   <= lane_next_fronthaul;
                lane_key     <= lane_next_key;
                lane_word_ok <= 1'b0;
                lane_loaded  <= 1'b0;
            end else if (bypass) begin
                lane_state   <= LANE_HELD;
                lane_flow    <= hold_now_flow;
                lane_front   <= hold_fronthaul;
                lane_key     <= bypass_key;
                lane_word    <= hold_now_word;
                lane_word_ok <= 1'b1;
            end else if (answer_bypass) begin
                lane_state   <= LANE_HELD;
                lane_flow    <= rsp_flow;
                lane_front   <= 1'b1;
                lane_key     <= deq_stage_key[1];
                lane_word    <= dq_rsp_word[52:0];
                lane_word_ok <= 1'b1;
            end else begin
                case (lane_state)
                    LANE_WAIT: begin
                        if (load_pop) begin
                            lane_loaded <= 1'b1;
                        end
                        if (lane_follow) begin
                            lane_flow    <= insert_root_flow;
                            lane_front   <= lane_next_fronthaul;
                            lane_key     <= insert_root_key;
                            lane_word_ok <= 1'b0;
                        end else if (lane_refresh) begin
                            lane_key <= lane_refresh_key;
                        end
                        if (pop_issue) begin
                            lane_state <= LANE_HELD;
                            lane_flow  <= root_flow;
                            lane_front <= hint_fronthaul;
                            if (root_flow != lane_flow) begin
                                lane_key     <= root_rank_key;
                                lane_word_ok <= 1'b0;
                            end
                        end else if (lane_lost) begin
                            lane_state <= LANE_IDLE;
                        end
                    end
                    LANE_HELD: begin
                        if (lane_refresh) begin
                            lane_key <= lane_refresh_key;
                        end
                        if (lane_gone) begin
                            lane_state <= LANE_GONE;
                        end else if (lane_dead) begin
                            if (expire_lane) begin
                                lane_state <= LANE_IDLE;
                            end
                        end else if (lane_undue || lane_yield) begin
                            lane_state <= lane_back_push ? LANE_IDLE : LANE_BACK;
                        end else if (lane_denied) begin
                            lane_state <= LANE_REKEY;
                        end else if (commit && pick_lane) begin
                            lane_state <= LANE_IDLE;
                        end
                    end
                    LANE_REKEY: begin
                        if (key_fresh && (key_target == KEY_LANE)) begin
                            lane_key   <= sh_key;
                            lane_state <= LANE_BACK;
                        end
                    end
                    LANE_BACK: begin
                        if (lane_back_push) begin
                            lane_state <= LANE_IDLE;
                        end
                    end
                    LANE_GONE: begin
                        if (clear_lane) begin
                            lane_state <= LANE_IDLE;
                        end
                    end
                    default: begin
                        lane_state <= LANE_IDLE;
                    end
                endcase
            end
        end
    end

    // ----------------------------------------------------------------------
    // Heap request register
    // ----------------------------------------------------------------------

    // A POP and an INSERT wait in registers of their own, and the POP is
    // shown first. An INSERT is therefore loaded whatever the lane decides
    // in the same cycle, which keeps the choice off the return queue. POPs
    // come at most once in four cycles, which leaves INSERTs the other slots.
    assign gs_valid      = pop_request || (insert_request && !insert_yield);
    assign gs_pop        = pop_request;
    assign gs_issue      = gs_valid && gs_ready;
    assign insert_issue  = gs_issue && !pop_request;
    assign pop_wanted    = lane_wait && !lane_loaded && !lane_lost;
    assign insert_wanted = return_valid && !heap_full;
    assign load_pop      = pop_wanted && (!pop_request || pop_issue);
    assign load_insert   = insert_wanted && (!insert_request || insert_issue);

    // An enqueue INSERT that has waited through a slot takes the next one
    // ahead of a residential INSERT of this stage, once for each such
    // INSERT. Flows that alternate at the full rate would otherwise fill
    // every slot, and the queue's intake waits behind the event, fronthaul
    // arrivals included. Each such INSERT leaves one more flow on its way
    // back, so none gives way while gs_first is high.
    assign insert_yield = (enqueue_wait == 2'd3) && (gs_flow[1:0] != 2'd0) && !insert_yielded && !gs_first;

    // The arbiter's waiting INSERTs give way to this stage's INSERT from
    // RETURN_FIRST flows on their way back, so that the places kept for a
    // tick edge drain at the full INSERT rate. The flag is one cycle late,
    // to keep the count off the arbiter's paths.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gs_first <= 1'b0;
        end else begin
            gs_first <= returning >= RETURN_FIRST;
        end
    end

    // Return bound
    // The first clk edge still sees the start values of the registered reset
    // and of init_done, so the bound is checked only once a reset has
    // cleared bound_wait. Its eight bits make a random start state that
    // passes for a reset unlikely.
    logic [7:0] bound_wait;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bound_wait <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && run && (bound_wait == '0)) begin
            assert (returning <= RETURN_BOUND);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enqueue_wait   <= 2'd0;
            insert_yielded <= 1'b0;
        end else begin
            if (!eq_valid || eq_ready) begin
                enqueue_wait <= 2'd0;
            end else if (enqueue_wait != 2'd3) begin
                enqueue_wait <= enqueue_wait + 2'd1;
            end

            if (insert_issue) begin
                insert_yielded <= 1'b0;
            end else if (insert_yield && insert_request && eq_ready) begin
                insert_yielded <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_request           <= 1'b0;
            insert_request        <= 1'b0;
            gs_flow               <= '0;
            gs_key                <= '0;
            root_settle           <= 1'b0;
            root_ahead_late       <= 1'b0;
            root_ahead_front_late <= 1'b0;
            boundary_waiting      <= 1'b0;
        end else begin
            root_settle           <= pop_issue;
            root_ahead_late       <= root_ahead || root_fix_ahead || cover_dig;
            root_ahead_front_late <= (root_ahead && hint_fronthaul) || root_fix_ahead || cover_dig;
            boundary_waiting      <= bd_valid;

            if (load_pop) begin
                pop_request <= 1'b1;
            end else if (pop_issue || lane_lost) begin
                pop_request <= 1'b0;
            end

            if (load_insert) begin
                insert_request <= 1'b1;
                gs_flow        <= return_flow;
                gs_key         <= return_key;
            end else if (insert_issue) begin
                insert_request <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Flows returning to the heap
    // ----------------------------------------------------------------------

    // The first lookup serves a fronthaul root in the cycles in which the
    // second one serves the last granted flow, so the root is asked every
    // other cycle and the last granted flow in every cycle. The opening
    // buffer's check of an entry whose window closed goes first, and a head
    // offered again without a key of its own goes before the lane's lookup.
    always_comb begin
        if (ob_check_valid) begin
            lka_idle_onu = ob_check_onu;
        end else if (peek_redirect && (insert_root_flow[1:0] == 2'd0)) begin
            lka_idle_onu = insert_root_flow[9:2];
        end else if (ob_stale_ask) begin
            lka_idle_onu = ob_flow[9:2];
        end else if (lane_key_unsure) begin
            lka_idle_onu = lane_flow[9:2];
        end else if (!idle_toggle && (root_flow[1:0] == 2'd0)) begin
            lka_idle_onu = root_flow[9:2];
        end else begin
            lka_idle_onu = deq_pending_flow[9:2];
        end
    end

    assign push_a      = (evict && !bypass) || (rsp_return && !answer_bypass) || hold_leave || ob_leave;
    assign push_a_flow = ob_leave ? ob_open_flow : (rsp_return ? rsp_flow : hold_now_flow);
    assign push_a_key  = ob_leave ? ob_late_key : (rsp_return ? rsp_key : hold_now_key);

    dsch_grant_return u_return (
        .clk         (clk),
        .rst_n       (rst_n),
        .push_a      (push_a),
        .push_a_flow (push_a_flow),
        .push_a_key  (push_a_key),
        .push_b      (lane_back_push),
        .push_b_flow (lane_flow),
        .push_b_key  (lane_key),
        .count       (return_count),
        .idle_onu    (lka_idle_onu),
        .lka_onu     (lka_onu),
        .lka_open    (lka_open),
        .lka_key     (lka_key),
        .ins_valid   (return_valid),
        .ins_flow    (return_flow),
        .ins_key     (return_key),
        .ins_take    (load_insert),
        .out_valid   (return_out_valid),
        .out_flow    (return_out_flow),
        .out_take    (clear_return),
        .octant      (behind_octant),
        .behind      (return_behind)
    );

    // A fronthaul flow is tracked from the cycle it stops being a candidate
    // until the heap root shows it, so that no later flow goes first
    assign transit_enter_a      = (commit && ((evict && hold_fronthaul && !bypass) || (pending_valid && pending_fronthaul))) || hold_leave
                               || ob_leave;
    assign transit_enter_a_flow = ob_leave ? ob_open_flow : (pending_valid ? deq_pending_flow : hold_now_flow);
    assign transit_enter_a_key  = ob_leave ? ob_late_key : (pending_valid ? pending_key : hold_now_key);
    assign transit_enter_b      = lane_yield && lane_fronthaul;

    // The entry cycle's lookups of these flows are read in the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            transit_from_pending <= 1'b0;
            transit_from_leave   <= 1'b0;
        end else begin
            transit_from_pending <= pending_valid;
            transit_from_leave   <= ob_leave;
        end
    end

    // A leaving head's own lookup of the cycle after its leave stands in
    assign transit_enter_a_open = transit_from_leave ? ob_open_late
                                : (transit_from_pending ? pending_open_late : hold_reg_open);

    // A flow leaves its transit entry when it is POPped or taken into the
    // lane with its answer, which never happen in one cycle
    assign transit_pop      = pop_issue || answer_bypass;
    assign transit_pop_flow = answer_bypass ? rsp_flow : root_flow;

    dsch_grant_transit u_transit (
        .clk           (clk),
        .rst_n         (rst_n),
        .enter_a       (transit_enter_a),
        .enter_a_flow  (transit_enter_a_flow),
        .enter_a_key   (transit_enter_a_key),
        .enter_b       (transit_enter_b),
        .enter_b_flow  (lane_flow),
        .enter_b_key   (lane_key),
        .enter_a_open  (transit_enter_a_open),
        .enter_b_open  (lane_open_late),
        .room_one      (transit_room_one),
        .room_two      (transit_room_two),
        .gone          (sched_clear),
        .gone_flow     (sched_clear_flow),
        .insert        (insert_issue),
        .insert_flow   (gs_flow),
        .insert_key    (gs_key),
        .pop           (transit_pop),
        .pop_flow      (transit_pop_flow),
        .rekey         (bd_valid && bd_rekey),
        .rekey_flow    (bd_flow),
        .rekey_key     (bd_key),
        .fh_open       (fh_open),
        .answer_a_onu  (lka_asked_onu),
        .answer_a_open (lka_open),
        .answer_a_key  (lka_key),
        .answer_b_onu  (lkb_asked_onu),
        .answer_b_open (lkb_open),
        .answer_b_key  (lkb_key),
        .live          (transit_live),
        .key           (transit_key)
    );

    // ----------------------------------------------------------------------
    // Scheduled-bit clears and expiry
    // ----------------------------------------------------------------------

    // The answer to a dequeue cannot wait, so it takes the port first
    assign clear_rsp    = rsp_event && dq_rsp_empty;
    assign clear_lane   = !clear_rsp && ((lane_state == LANE_GONE) || lane_dead);
    assign clear_ob     = !clear_rsp && !clear_lane && ob_dead;
    assign clear_closed = !clear_rsp && !clear_lane && !clear_ob && closed_valid;
    assign clear_return = !clear_rsp && !clear_lane && !clear_ob && !clear_closed && return_out_valid;
    assign expire_lane  = clear_lane && lane_dead;
    assign expire_ob    = clear_ob;

    // Closed root POPped by the issue arbiter
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            closed_valid <= 1'b0;
            closed_flow  <= '0;
            closed_shown <= 1'b0;
        end else begin
            closed_shown <= root_expired;
            if (root_expired) begin
                closed_valid <= 1'b1;
                closed_flow  <= root_flow;
            end else if (clear_closed) begin
                closed_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sched_clear      <= 1'b0;
            sched_clear_flow <= '0;
            ev_expired       <= 1'b0;
        end else begin
            sched_clear <= clear_rsp || clear_lane || clear_ob || clear_closed || clear_return;
            if (clear_rsp) begin
                sched_clear_flow <= rsp_flow;
            end else if (clear_lane) begin
                sched_clear_flow <= lane_flow;
            end else if (clear_ob) begin
                sched_clear_flow <= ob_open_flow;
            end else if (clear_closed) begin
                sched_clear_flow <= closed_flow;
            end else begin
                sched_clear_flow <= return_out_flow;
            end
            ev_expired <= expire_lane || expire_ob || clear_closed;
        end
    end

    // The take names the head shown in this cycle, which can change by the
    // next cycle when the boundary engine sorts a new entry in ahead of it
    assign ob_take = (commit && pick_ob) || clear_ob || ob_leave;

    // ----------------------------------------------------------------------
    // Grant output
    // ----------------------------------------------------------------------

    assign grant_taken = gnt_valid && gnt_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gnt_valid   <= 1'b0;
            gnt_data    <= '0;
            last_grant  <= 1'b0;
            commit_last <= 1'b0;
            port_held   <= 1'b0;
            ev_grant    <= 1'b0;
        end else begin
            commit_last <= commit;
            port_held   <= gnt_valid && !gnt_ready;
            ev_grant    <= grant_taken && !gnt_data[39];
            if (commit) begin
                gnt_valid  <= 1'b1;
                gnt_data   <= {commit_flow, commit_word[52:39], 1'b0, commit_word[38:0]};
                last_grant <= 1'b1;
            end else if (load_drop) begin
                gnt_valid  <= 1'b1;
                gnt_data   <= drop_data;
                last_grant <= 1'b0;
            end else if (gnt_ready) begin
                gnt_valid <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Enqueue INSERT
    // ----------------------------------------------------------------------

    // An event waits while its flow may still have a scheduled-bit clear
    // on the way, or its INSERT would be taken as a duplicate and lost
    always_comb begin
        event_blocked = (sched_clear && (sched_clear_flow == event_flow))
                     || (deq_pending && (deq_pending_flow == event_flow))
                     || ((lane_state == LANE_GONE) && (lane_flow == event_flow))
                     || (closed_valid && (closed_flow == event_flow));
        for (int stage = 0; stage < 2; stage++) begin
            if (deq_stage_valid[stage] && (deq_stage_flow[stage] == event_flow)) begin
                event_blocked = 1'b1;
            end
        end
    end

    dsch_grant_enqueue u_enqueue (
        .clk           (clk),
        .rst_n         (rst_n),
        .run           (run),
        .ne_valid      (ne_valid),
        .ne_flow       (ne_flow),
        .ne_ready      (ne_ready),
        .idle_onu      (cover_ask ? cover_flow[9:2] : (idle_toggle ? lane_flow[9:2] : deq_pending_flow[9:2])),
        .lkb_onu       (lkb_onu),
        .lkb_open      (lkb_open),
        .lkb_key       (lkb_key),
        .rtime         (rtime),
        .event_flow    (event_flow),
        .event_blocked (event_blocked),
        .eq_valid      (eq_valid),
        .eq_flow       (eq_flow),
        .eq_key        (eq_key),
        .eq_ready      (eq_ready)
    );

    // ----------------------------------------------------------------------
    // Residential keys outside the tree
    // ----------------------------------------------------------------------

    assign behind_octant = rtime[12:10] - 3'd1;

    assign resident_behind = (hold_valid && !hold_front && (hold_key[12:10] == behind_octant))
                          || ((lane_state != LANE_IDLE) && !lane_front && (lane_key[12:10] == behind_octant))
                          || (insert_request && (gs_flow[1:0] != 2'd0) && (gs_key[12:10] == behind_octant))
                          || (eq_valid && (eq_flow[1:0] != 2'd0) && (eq_key[12:10] == behind_octant))
                          || return_behind;

endmodule
