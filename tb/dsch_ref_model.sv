// ==========================================================================
// dsch_ref_model.sv    Reference model and scoreboard of the scheduler
// ==========================================================================

package dsch_ref_model_pkg;

    timeunit      1ns;
    timeprecision 1ps;

    // ----------------------------------------------------------------------
    // Sizes and bounds
    // ----------------------------------------------------------------------

    localparam int TICK_CYCLES   = 16;
    localparam int INIT_CYCLES   = 256;
    localparam int BOUND_CYCLES  = 4;
    localparam int POOL_SLOTS    = 2048;
    localparam int OPEN_LIMIT    = 32;
    localparam int SAME_LIMIT    = 8;
    localparam int EDGE_LIMIT    = 8;
    localparam int TABLE_WINDOWS = 256;
    localparam int FLOWS         = 1024;
    localparam int ONUS          = 256;
    localparam int SETTLE_CYCLES = 40;
    localparam int KEY_SLACK     = 3;
    localparam int KEEP_CYCLES   = 400;
    localparam int ERROR_LIMIT   = 20;

    // Residential key time: the design's window of recent keys, and how far the
    // model's view of a key's life can lie from the design's
    localparam int     OCTANT_UNITS  = 1024;
    localparam int     KEY_WINDOW    = 64;
    localparam int     KEY_REGISTER  = 2;
    localparam int     KEY_SET_LATE  = 256;
    localparam int     KEY_MOVE_SPAN = 16;
    localparam int     LEAD_LIMIT    = 2048;
    localparam int     DUE_SLACK     = 2;
    localparam longint LONG_AGO      = -64'sd1_000_000_000;

    // Register offsets
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_STATUS      = 12'h004;
    localparam logic [11:0] REG_FTC         = 12'h008;
    localparam logic [11:0] REG_TIMEBASE    = 12'h00C;
    localparam logic [11:0] REG_CPB         = 12'h010;
    localparam logic [11:0] REG_GUARD       = 12'h014;
    localparam logic [11:0] REG_OFFSET      = 12'h018;
    localparam logic [11:0] REG_LIMIT0      = 12'h020;
    localparam logic [11:0] REG_RESERVE     = 12'h030;
    localparam logic [11:0] REG_CNT_DESC    = 12'h040;
    localparam logic [11:0] REG_CNT_GRANT   = 12'h044;
    localparam logic [11:0] REG_CNT_DROP    = 12'h048;
    localparam logic [11:0] REG_CNT_WIN     = 12'h04C;
    localparam logic [11:0] REG_REJ_LATE    = 12'h050;
    localparam logic [11:0] REG_REJ_LENGTH  = 12'h054;
    localparam logic [11:0] REG_REJ_ORDER   = 12'h058;
    localparam logic [11:0] REG_REJ_SAME    = 12'h05C;
    localparam logic [11:0] REG_REJ_FULL    = 12'h060;
    localparam logic [11:0] REG_REJ_OPEN    = 12'h064;
    localparam logic [11:0] REG_CNT_EXPIRED = 12'h068;
    localparam logic [11:0] REG_IND_ADDR    = 12'h080;
    localparam logic [11:0] REG_IND_LO      = 12'h084;
    localparam logic [11:0] REG_IND_HI      = 12'h088;
    localparam logic [11:0] REG_IND_CMD     = 12'h08C;

    localparam logic [31:0] ID_VALUE = 32'h4453_4348;

    // Indirect targets
    localparam int TARGET_TABLE0 = 0;
    localparam int TARGET_TABLE1 = 1;
    localparam int TARGET_SHAPER = 2;
    localparam int TARGET_QUEUE  = 3;

    // Reject causes, in the compiler's order of test
    localparam int REJ_LATE   = 0;
    localparam int REJ_LENGTH = 1;
    localparam int REJ_ORDER  = 2;
    localparam int REJ_SAME   = 3;
    localparam int REJ_FULL   = 4;
    localparam int REJ_NONE   = 5;

    typedef enum int {
        WIN_PENDING,
        WIN_OPEN,
        WIN_CLOSED,
        WIN_REJECTED,
        WIN_DISCARDED
    } win_state_t;

    // ----------------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------------

    int errors;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    endfunction

    function automatic void note(string message);
        $display("NOTE %0.3f ns: %s", $realtime, message);
    endfunction

    // ----------------------------------------------------------------------
    // Modular arithmetic
    // ----------------------------------------------------------------------

    function automatic int signed24(longint value);
        longint wrapped;
        wrapped = value & 64'hFF_FFFF;
        if (wrapped >= 64'h80_0000)
            wrapped = wrapped - 64'h100_0000;
        return int'(wrapped);
    endfunction

    // a is earlier than b by at least slack key units, modulo 2^13
    function automatic bit key_earlier(int a, int b, int slack);
        int distance;
        distance = (b - a) & 32'h1FFF;
        return (distance >= slack) && (distance < 4096);
    endfunction

    // ----------------------------------------------------------------------
    // Records
    // ----------------------------------------------------------------------

    typedef struct {
        int     flow;
        int     length;
        longint taken;
        bit     must_keep;
        bit     skipped;
    } desc_t;

    typedef struct {
        longint cycle;
        int     flow;
        longint handle;
        int     length;
        bit     dropped;
    } grant_t;

    typedef struct {
        longint crossing;
        int     best_key;
        bit     any_open_before;
        bit     seen;
        int     seen_key;
        int     onu;
    } open_check_t;

    class dsch_window;
        int         onu;
        int         start;
        int         finish;
        int         bytes;
        int         slot;
        int         index;
        int         key;
        longint     open_lo;
        longint     open_hi;
        longint     close_lo;
        longint     close_hi;
        win_state_t state;
        int         grants;
        bit         contended;
        bit         late;
        longint     created;
    endclass

    class dsch_slot;
        int         id;
        bit         closed;
        bit         discarded;
        longint     created;
        int         written;
        bit         have_previous;
        int         previous_start;
        int         same_count [int];
        dsch_window windows [$];
    endclass

    // ----------------------------------------------------------------------
    // Model
    // ----------------------------------------------------------------------

    class dsch_ref_model;

        // Core reset and time base
        bit     reset_seen;
        bit     edge_rst_n;
        bit     core_in_reset;
        longint release_cycle;
        longint reset_cycle;
        longint now;
        bit     offset_exact;
        longint offset_lo;
        longint offset_hi;
        bit     load_pending;
        int     load_value;
        longint load_first;

        // Configuration mirror
        int cpb;
        int guard;
        int offset;
        int limit [4];
        int reserve;
        int ind_addr;
        int ind_lo;
        int ind_hi;

        // Shaper mirror
        bit  shaper_valid [ONUS];
        bit  shaper_shaped [ONUS];
        bit     shaper_stale [ONUS];
        longint shaper_written [ONUS];
        bit     shaper_writing [ONUS];
        real shaper_tokens [ONUS];
        int  shaper_rate8 [ONUS];
        int  shaper_burst [ONUS];
        int  shaper_last [ONUS];
        int  shaper_recip [ONUS];

        // Descriptors
        desc_t  descs [longint];
        bit     gone [longint];
        bit     lost [longint];
        longint taken_at [longint];
        longint flow_queue [FLOWS][$];
        int     pending [FLOWS];
        int     total_pending;
        int     residential_key [FLOWS];
        bit     residential_active [int];

        // Residential key time, the lowest and the highest value the design can hold
        longint rkey_low;
        longint rkey_high;
        longint rkey_low_before;
        longint rkey_low_moved;
        bit     rkey_held;

        // Live residential keys, from residential_key to key_high, counted by octant
        int     key_high [FLOWS];
        bit     key_live [FLOWS];
        bit     key_sure [FLOWS];
        bit     key_timed [FLOWS];
        int     octant_possible [8];
        int     octant_sure [8];
        longint possible_left [8];
        longint sure_left [8];

        // Windows and tables
        dsch_window windows [$];
        dsch_slot   slots [$];
        dsch_slot   filling;
        int         slot_count;
        int         open_count;

        // Grant port
        bit          trace;
        longint      offered_handle;
        longint      last_stall;
        longint      last_drop_offer;
        open_check_t open_checks [$];
        grant_t      grant_log [$];
        bit          log_grants;

        // Counters since the last clear
        int unsigned cnt_desc;
        int unsigned cnt_grant;
        int unsigned cnt_drop;
        int unsigned cnt_win;
        int unsigned cnt_rej [5];
        int unsigned cnt_rej_open;

        // Totals over the run
        longint total_taken;
        longint total_granted;
        longint total_dropped;
        longint total_windows_opened;

        function new();
            trace          = 0;
            reset_seen     = 0;
            edge_rst_n     = 1;
            offered_handle = -1;
            now           = 0;
            release_cycle = 0;
            log_grants    = 1;
            reset_core(0);
            core_in_reset = 0;
            for (int onu = 0; onu < ONUS; onu++)
                shaper_valid[onu] = 0;
        endfunction

        // ------------------------------------------------------------------
        // Time base
        // ------------------------------------------------------------------

        function longint timebase_at(longint cycle);
            if (cycle < release_cycle)
                return 0;
            return (cycle - release_cycle) / TICK_CYCLES;
        endfunction

        function longint crossing_of(longint tick);
            return release_cycle + tick * TICK_CYCLES;
        endfunction

        function int rtime_at(longint cycle);
            return int'((timebase_at(cycle) >> 6) & 64'h1FFF);
        endfunction

        // Frame time counter in a cycle, valid while the offset is exact
        function int ftc_at(longint cycle);
            return int'((timebase_at(cycle) + offset_lo) & 64'hFF_FFFF);
        endfunction

        // Cycle in which the counter reaches a tick, valid while exact
        function longint crossing_of_ftc(int ftc_tick);
            longint base;
            base = timebase_at(now);
            return crossing_of(base + signed24(longint'(ftc_tick) - (base + offset_lo)));
        endfunction

        // ------------------------------------------------------------------
        // Reset
        // ------------------------------------------------------------------

        function void reset_core(longint cycle);
            foreach (descs[handle])
                lost[handle] = 1;
            descs.delete();
            for (int flow = 0; flow < FLOWS; flow++) begin
                flow_queue[flow].delete();
                pending[flow]         = 0;
                residential_key[flow] = 0;
                key_high[flow]        = 0;
                key_live[flow]        = 0;
                key_sure[flow]        = 0;
                key_timed[flow]       = 0;
            end
            residential_active.delete();
            total_pending = 0;

            // The key time and the design's counters restart with the time base
            rkey_low        = 0;
            rkey_high       = 0;
            rkey_low_before = 0;
            rkey_low_moved  = cycle;
            rkey_held       = 0;
            for (int octant = 0; octant < 8; octant++) begin
                octant_possible[octant] = 0;
                octant_sure[octant]     = 0;
                possible_left[octant]   = LONG_AGO;
                sure_left[octant]       = LONG_AGO;
            end

            foreach (windows[i]) begin
                if (windows[i].state == WIN_OPEN) begin
                    windows[i].state    = WIN_CLOSED;
                    windows[i].close_lo = cycle;
                    windows[i].close_hi = cycle;
                end else if (windows[i].state == WIN_PENDING) begin
                    windows[i].state = WIN_DISCARDED;
                end
            end
            slots.delete();
            filling    = null;
            open_count = 0;
            open_checks.delete();

            cpb      = 'h024E;
            guard    = 0;
            offset   = 0;
            for (int c = 0; c < 4; c++)
                limit[c] = 'h800;
            reserve  = 0;
            ind_addr = 0;
            ind_lo   = 0;
            ind_hi   = 0;
            // The bucket table keeps its words over a reset, with a stale residential time
            for (int onu = 0; onu < ONUS; onu++) begin
                shaper_shaped[onu] = 1;
                shaper_stale[onu]  = 1;
            end

            cnt_desc     = 0;
            cnt_grant    = 0;
            cnt_drop     = 0;
            cnt_win      = 0;
            cnt_rej_open = 0;
            for (int r = 0; r < 5; r++)
                cnt_rej[r] = 0;

            offset_exact  = 1;
            offset_lo     = 0;
            offset_hi     = 0;
            core_in_reset = 1;
            reset_cycle   = cycle;
            last_stall    = cycle;
        endfunction

        // ------------------------------------------------------------------
        // Per-cycle sample, called with the values seen at the end of a cycle
        // ------------------------------------------------------------------

        function void sample(
            longint      cycle,
            bit          rst_n,
            bit          desc_transfer,
            logic [63:0] desc_word,
            bit          tmsg_transfer,
            logic [63:0] tmsg_word,
            bit          gnt_offer,
            bit          gnt_transfer,
            logic [63:0] gnt_word,
            bit          gnt_ready
        );
            bit core_rst_n;

            now = cycle;

            // The core acts on rst_n one edge late, through the register at the block's edge
            core_rst_n = edge_rst_n;
            edge_rst_n = rst_n;

            // Nothing is judged before the first reset has acted
            if (!reset_seen) begin
                if (!core_rst_n) begin
                    reset_seen = 1;
                    reset_core(cycle);
                end
                return;
            end

            // Release from reset
            if (core_in_reset && core_rst_n) begin
                core_in_reset = 0;
                release_cycle = cycle;
                if (trace)
                    $display("TRACE %0d release at %0.3f ns", cycle, $realtime);
            end

            // Window boundaries, already acted on in the crossing cycle
            if (!core_in_reset && cycle > release_cycle && ((cycle - release_cycle) % TICK_CYCLES) == 0) begin
                cross_tick(cycle);
                if ((timebase_at(cycle) % 64) == 0)
                    rkey_advance(cycle);
            end

            // Port transfers
            if (desc_transfer || tmsg_transfer) begin
                if (core_in_reset)
                    fail("a transfer was accepted while the core was in reset");
                else if (!core_rst_n)
                    fail($sformatf("a %s was taken at the second edge at which rst_n was low",
                                   desc_transfer ? "descriptor" : "timing message"));
                else if (cycle < release_cycle + INIT_CYCLES)
                    fail($sformatf("a transfer was accepted %0d cycles after reset, inside the initialization pass",
                                   cycle - release_cycle));
            end
            if (desc_transfer)
                take_descriptor(cycle, desc_word);
            if (tmsg_transfer)
                take_message(cycle, tmsg_word);
            if (gnt_offer)
                offer_grant(cycle, gnt_word);
            if (gnt_transfer)
                take_grant(cycle, gnt_word);

            // Stalls of the grant port
            if (!gnt_ready)
                last_stall = cycle;

            finish_open_checks(cycle);

            // Reset at the end of this cycle
            if (!core_rst_n && !core_in_reset)
                reset_core(cycle);
            else if (!core_rst_n)
                last_stall = cycle;
        endfunction

        // ------------------------------------------------------------------
        // Descriptor intake
        // ------------------------------------------------------------------

        function void take_descriptor(longint cycle, logic [63:0] word);
            longint handle;
            desc_t  desc;
            int     flow;
            int     class_id;
            int     free_slots;

            handle   = longint'(word[38:0]);
            flow     = int'(word[63:54]);
            class_id = flow & 3;

            if (descs.exists(handle) || gone.exists(handle) || lost.exists(handle)) begin
                fail($sformatf("bench reused descriptor handle %0d", handle));
                return;
            end

            free_slots     = POOL_SLOTS - total_pending;
            desc.flow      = flow;
            desc.length    = int'(word[53:40]);
            desc.taken     = cycle;
            desc.skipped   = 0;
            if (class_id == 0)
                desc.must_keep = (pending[flow] < limit[0]) && (free_slots > 0);
            else
                desc.must_keep = (pending[flow] < limit[class_id]) && (free_slots > reserve);

            // A residential flow from empty is keyed at the key time of its enqueue INSERT
            if (class_id != 0 && !key_live[flow])
                key_enter(flow, cycle, cycle + KEY_SET_LATE, 0, 0,
                          desc.must_keep && shaper_valid[flow >> 2] && !shaper_shaped[flow >> 2], 0);
            if (class_id != 0 && pending[flow] == 0)
                residential_active[flow] = 1;

            if (trace)
                $display("TRACE %0d take flow %0d length %0d handle %0d", cycle, flow, desc.length, handle);
            descs[handle]    = desc;
            taken_at[handle] = cycle;
            flow_queue[flow].push_back(handle);
            pending[flow]++;
            total_pending++;
            cnt_desc++;
            total_taken++;
        endfunction

        // ------------------------------------------------------------------
        // Grant port
        // ------------------------------------------------------------------

        function bit lookup_grant(logic [63:0] word, string what, output desc_t desc);
            longint handle;
            handle = longint'(word[38:0]);
            if (!descs.exists(handle)) begin
                if (lost.exists(handle))
                    fail($sformatf("%s of handle %0d, which the last core reset cleared", what, handle));
                else if (gone.exists(handle))
                    fail($sformatf("%s of handle %0d, which already left the grant port", what, handle));
                else
                    fail($sformatf("%s of handle %0d, which was never taken", what, handle));
                return 0;
            end
            desc = descs[handle];
            if (int'(word[63:54]) != desc.flow || int'(word[53:40]) != desc.length) begin
                fail($sformatf("%s of handle %0d carries flow %0d length %0d, taken as flow %0d length %0d",
                               what, handle, word[63:54], word[53:40], desc.flow, desc.length));
                return 0;
            end
            return 1;
        endfunction

        function void offer_grant(longint cycle, logic [63:0] word);
            desc_t desc;
            int    flow;
            int    onu;
            bit    dropped;

            if (core_in_reset) begin
                fail("grant offered while the core was in reset");
                return;
            end
            if (!lookup_grant(word, "grant offer", desc))
                return;

            flow    = desc.flow;
            onu     = flow >> 2;
            dropped = word[39];
            if (trace)
                $display("TRACE %0d offer flow %0d handle %0d dropped %0d", cycle, flow, word[38:0], dropped);
            offered_handle = longint'(word[38:0]);

            if (log_grants) begin
                grant_t entry;
                entry.cycle   = cycle;
                entry.flow    = flow;
                entry.handle  = longint'(word[38:0]);
                entry.length  = desc.length;
                entry.dropped = dropped;
                grant_log.push_back(entry);
            end

            if (dropped) begin
                last_drop_offer = cycle;
                if (desc.must_keep)
                    fail($sformatf("flow %0d descriptor %0d dropped while under its limit and outside the reserve",
                                   flow, word[38:0]));
                return;
            end

            if ((flow & 3) == 0)
                check_fronthaul_offer(cycle, onu, flow);
            else
                check_residential_offer(cycle, flow, desc.length);
        endfunction

        function void take_grant(longint cycle, logic [63:0] word);
            desc_t  desc;
            longint handle;
            int     flow;
            int     position;

            if (!lookup_grant(word, "grant transfer", desc))
                return;
            handle = longint'(word[38:0]);
            flow   = desc.flow;
            if (trace)
                $display("TRACE %0d transfer flow %0d handle %0d", cycle, flow, handle);
            if (offered_handle == handle)
                offered_handle = -1;

            position = -1;
            for (int i = 0; i < flow_queue[flow].size(); i++) begin
                if (flow_queue[flow][i] == handle) begin
                    position = i;
                    break;
                end
            end

            if (!word[39]) begin
                if (desc.skipped)
                    fail($sformatf("flow %0d handle %0d granted after a later descriptor of its flow", flow, handle));
                for (int i = 0; i < position; i++) begin
                    longint earlier;
                    earlier = flow_queue[flow][i];
                    if (descs[earlier].must_keep)
                        fail($sformatf("flow %0d handle %0d granted ahead of earlier handle %0d",
                                       flow, handle, earlier));
                    descs[earlier].skipped = 1;
                end
                cnt_grant++;
                total_granted++;
            end else begin
                cnt_drop++;
                total_dropped++;
            end

            if (position >= 0)
                flow_queue[flow].delete(position);
            descs.delete(handle);
            gone[handle] = 1;
            pending[flow]--;
            total_pending--;
            if (pending[flow] == 0) begin
                residential_active.delete(flow);
                key_leave(flow, cycle);
            end
            if ((flow & 3) != 0 && !residential_pending(flow >> 2) && shaper_valid[flow >> 2]
                    && !shaper_stale[flow >> 2] && shaper_tokens[flow >> 2] >= 2048.0)
                shaper_shaped[flow >> 2] = 0;
        endfunction

        // ------------------------------------------------------------------
        // Fronthaul eligibility and order
        // ------------------------------------------------------------------

        function bit window_real(dsch_window w);
            return (w.state != WIN_REJECTED) && (w.state != WIN_DISCARDED);
        endfunction

        // Oldest descriptor of a flow, surely queued and older than age
        function bit flow_waiting(int flow, longint cycle, int age);
            desc_t front;
            if (flow_queue[flow].size() == 0)
                return 0;
            if (flow_queue[flow][0] == offered_handle)
                return 0;
            front = descs[flow_queue[flow][0]];
            return front.must_keep && (front.taken <= cycle - age);
        endfunction

        function void check_fronthaul_offer(longint cycle, int onu, int flow);
            bit found;
            int key;

            found = 0;
            key   = 0;
            foreach (windows[i]) begin
                dsch_window w;
                w = windows[i];
                if (w.onu != onu || !window_real(w))
                    continue;
                if (cycle >= w.open_lo && cycle <= w.close_hi + BOUND_CYCLES) begin
                    if (!found || key_earlier(w.key, key, 1))
                        key = w.key;
                    found = 1;
                    w.grants++;
                end
            end
            if (!found) begin
                string known;
                known = "";
                foreach (windows[i]) begin
                    if (windows[i].onu == onu)
                        known = {known, $sformatf(" [%0d..%0d, state %0d]", windows[i].open_lo,
                                                  windows[i].close_hi, windows[i].state)};
                end
                fail($sformatf("fronthaul grant of ONU %0d offered in cycle %0d with no window of the ONU open;%s",
                               onu, cycle, known));
                return;
            end

            // No other backlogged open ONU may hold an earlier end
            foreach (windows[i]) begin
                dsch_window w;
                w = windows[i];
                if (w.onu == onu || w.state != WIN_OPEN)
                    continue;
                if (cycle < w.open_hi + 24 || cycle + 2 > w.close_lo)
                    continue;
                if (!flow_waiting(w.onu << 2, cycle, SETTLE_CYCLES))
                    continue;
                if (key_earlier(settled_key(w.onu, cycle), key, 1))
                    fail($sformatf("fronthaul grant of ONU %0d (key %0d) while ONU %0d waits with the earlier key %0d",
                                   onu, key, w.onu, settled_key(w.onu, cycle)));
            end

            // Boundary checks that wait for this offer
            foreach (open_checks[i]) begin
                if (!open_checks[i].seen && cycle >= open_checks[i].crossing
                        && cycle <= open_checks[i].crossing + BOUND_CYCLES) begin
                    open_checks[i].seen     = 1;
                    open_checks[i].seen_key = key;
                    open_checks[i].onu      = onu;
                end
            end
        endfunction

        // Earliest end among the ONU's windows opened more than the bound ago
        function int settled_key(int onu, longint cycle);
            bit found;
            int key;
            found = 0;
            key   = 0;
            foreach (windows[i]) begin
                if (windows[i].onu == onu && windows[i].state == WIN_OPEN
                        && cycle > windows[i].open_hi + BOUND_CYCLES) begin
                    if (!found || key_earlier(windows[i].key, key, 1))
                        key = windows[i].key;
                    found = 1;
                end
            end
            return key;
        endfunction

        function int earliest_key(int onu, longint cycle);
            bit found;
            int key;
            found = 0;
            key   = 0;
            foreach (windows[i]) begin
                if (windows[i].onu == onu && windows[i].state == WIN_OPEN) begin
                    if (!found || key_earlier(windows[i].key, key, 1))
                        key = windows[i].key;
                    found = 1;
                end
            end
            return key;
        endfunction

        // ------------------------------------------------------------------
        // Residential eligibility, shaping and order
        // ------------------------------------------------------------------

        function void check_residential_offer(longint cycle, int flow, int length);
            int  onu;
            int  time_now;
            int  key;
            int  lead_low;
            int  lead_high;
            bit  timed;
            bit  followed;

            onu = flow >> 2;

            foreach (windows[i]) begin
                dsch_window w;
                w = windows[i];
                if (w.state != WIN_OPEN && w.state != WIN_CLOSED)
                    continue;
                if (cycle >= w.open_hi + BOUND_CYCLES + 1 && cycle < w.close_lo)
                    fail($sformatf("residential grant of flow %0d offered %0d cycles after the window of ONU %0d opened",
                                   flow, cycle - w.open_hi, w.onu));
            end

            if (!shaper_valid[onu]) begin
                fail($sformatf("residential grant of ONU %0d, whose bucket the bench never wrote", onu));
                return;
            end

            // Due test on the key time, for a key whose lead the model knows
            if (key_live[flow] && key_timed[flow] && key_earlier(rkey_value(rkey_high), residential_key[flow], DUE_SLACK))
                fail($sformatf("residential flow %0d granted with key %0d before the residential key time reached it (at most %0d)",
                               flow, residential_key[flow], rkey_value(rkey_high)));

            // Token bucket, with the later residential time as the model's bound
            time_now  = rtime_at(cycle);
            timed     = 0;
            lead_low  = 0;
            lead_high = LEAD_LIMIT;
            // A grant already reading the bucket when a write lands keeps the written word
            if (!shaper_stale[onu] && !shaper_writing[onu] && cycle > shaper_written[onu] + 64) begin
                int  elapsed;
                real refill;
                real slack;
                elapsed = (time_now - shaper_last[onu]) & 32'h1FFF;
                refill  = shaper_tokens[onu] + real'(shaper_rate8[onu]) * real'(elapsed) / 8.0;
                if (refill > real'(shaper_burst[onu]) * 1024.0)
                    refill = real'(shaper_burst[onu]) * 1024.0;
                slack = real'(shaper_rate8[onu]) / 8.0 + 8.0;
                if (refill < -slack)
                    fail($sformatf("ONU %0d granted %0d bytes with %0.1f tokens in its bucket",
                                   onu, length, refill));
                shaper_tokens[onu] = refill - real'(length);
                shaper_last[onu]   = time_now;
                if (shaper_tokens[onu] < 2048.0)
                    shaper_shaped[onu] = 1;
                lead_low  = shaper_lead(onu);
                lead_high = lead_low;
                timed     = 1;
            end else begin
                // The grant may have read the bucket before or after the write
                shaper_shaped[onu] = 1;
                shaper_stale[onu]  = 1;
            end
            if (shaper_shaped[onu])
                key_doubt(onu);

            // No unshaped flow may wait with a clearly earlier key
            key = residential_key[flow];
            if (!shaper_shaped[onu]) begin
                foreach (residential_active[other]) begin
                    int other_onu;
                    if (other == flow)
                        continue;
                    other_onu = other >> 2;
                    if (!shaper_valid[other_onu] || shaper_shaped[other_onu])
                        continue;
                    if (!flow_waiting(other, cycle, 64))
                        continue;
                    if (key_earlier(key_high[other], key, KEY_SLACK)) begin
                        fail($sformatf("residential flow %0d (key %0d) granted while flow %0d waits with key %0d",
                                       flow, key, other, key_high[other]));
                        break;
                    end
                end
            end

            // Next key from the key time at the check, or the flow leaves scheduling
            followed = 0;
            for (int i = 0; i < flow_queue[flow].size(); i++) begin
                if (flow_queue[flow][i] != offered_handle && descs[flow_queue[flow][i]].must_keep)
                    followed = 1;
            end
            key_leave(flow, cycle);
            if (pending[flow] > 1)
                key_enter(flow, cycle - KEY_MOVE_SPAN, cycle + KEY_MOVE_SPAN, lead_low, lead_high,
                          followed && !shaper_shaped[onu], timed && followed);
        endfunction

        // Lead of the next key after a debit, in units
        function int shaper_lead(int onu);
            real ahead;
            if (shaper_tokens[onu] >= 0.0)
                return 0;
            if (shaper_recip[onu] == 0)
                return LEAD_LIMIT;
            ahead = -shaper_tokens[onu] * real'(shaper_recip[onu]) / 1024.0;
            if (ahead >= real'(LEAD_LIMIT))
                return LEAD_LIMIT;
            return int'($ceil(ahead));
        endfunction

        // ------------------------------------------------------------------
        // Residential key time
        // ------------------------------------------------------------------

        function int rkey_value(longint value);
            return int'(value & 64'h1FFF);
        endfunction

        function int octant_of(int key);
            return (key >> 10) & 7;
        endfunction

        // Octants from the low key to the high key, walking forward
        function int octant_count(int low, int high);
            int span;
            span = (((high - (low & ~(OCTANT_UNITS - 1))) & 32'h1FFF) / OCTANT_UNITS) + 1;
            return span > 8 ? 8 : span;
        endfunction

        // A key set by the design somewhere in [first, last], with its lead
        function void key_enter(int flow, longint first, longint last, int lead_low, int lead_high, bit sure, bit timed);
            longint low_base;
            longint high_base;
            int     first_octant;
            int     span;
            key_leave(flow, now);
            low_base  = (first < rkey_low_moved) ? rkey_low_before : rkey_low;
            high_base = rkey_high;
            if (last > now)
                high_base = high_base + (timebase_at(last) >> 6) - (timebase_at(now) >> 6);
            residential_key[flow] = rkey_value(low_base + lead_low);
            key_high[flow]        = rkey_value(high_base + lead_high);
            first_octant          = octant_of(residential_key[flow]);
            span                  = octant_count(residential_key[flow], key_high[flow]);
            key_live[flow]        = 1;
            key_sure[flow]        = sure && span == 1;
            key_timed[flow]       = timed;
            for (int i = 0; i < span; i++)
                octant_possible[(first_octant + i) % 8]++;
            if (key_sure[flow])
                octant_sure[first_octant]++;
        endfunction

        function void key_leave(int flow, longint cycle);
            int first_octant;
            int span;
            if (!key_live[flow])
                return;
            first_octant = octant_of(residential_key[flow]);
            span         = octant_count(residential_key[flow], key_high[flow]);
            for (int i = 0; i < span; i++) begin
                octant_possible[(first_octant + i) % 8]--;
                possible_left[(first_octant + i) % 8] = cycle;
            end
            if (key_sure[flow]) begin
                octant_sure[first_octant]--;
                sure_left[first_octant] = cycle;
            end
            key_live[flow]  = 0;
            key_sure[flow]  = 0;
            key_timed[flow] = 0;
        endfunction

        // A shaped ONU's flows can be given new keys at the heap root, unseen
        function void key_doubt(int onu);
            for (int class_id = 1; class_id < 4; class_id++) begin
                int flow;
                flow = (onu << 2) | class_id;
                if (key_sure[flow]) begin
                    octant_sure[octant_of(residential_key[flow])]--;
                    sure_left[octant_of(residential_key[flow])] = now;
                    key_sure[flow] = 0;
                end
            end
        endfunction

        // The design may count a key in the octant in the window, or surely counts one
        function bit key_may_lie(int octant, longint cycle);
            return octant_possible[octant] > 0
                || possible_left[octant] + KEY_MOVE_SPAN + KEY_WINDOW + KEY_REGISTER >= cycle;
        endfunction

        function bit key_must_lie(int octant, longint cycle);
            return octant_sure[octant] > 0
                || sure_left[octant] - KEY_MOVE_SPAN - KEY_REGISTER >= cycle - KEY_WINDOW;
        endfunction

        // An advance of rtime moves both bounds unless it enters an octant while the one before holds a key
        function void rkey_advance(longint cycle);
            bit refused_low;
            bit refused_high;
            refused_low  = ((rkey_low + 1) / OCTANT_UNITS != rkey_low / OCTANT_UNITS)
                        && key_may_lie((octant_of(rkey_value(rkey_low)) + 7) % 8, cycle);
            refused_high = ((rkey_high + 1) / OCTANT_UNITS != rkey_high / OCTANT_UNITS)
                        && key_must_lie((octant_of(rkey_value(rkey_high)) + 7) % 8, cycle);
            if (!refused_low) begin
                rkey_low_before = rkey_low;
                rkey_low_moved  = cycle;
                rkey_low++;
            end
            if (!refused_high)
                rkey_high++;
            if ((refused_low || refused_high) && !rkey_held)
                note($sformatf("residential key time held at %0d to %0d in cycle %0d, residential time %0d",
                               rkey_value(rkey_low), rkey_value(rkey_high), cycle, rtime_at(cycle)));
            if (!(refused_low || refused_high) && rkey_held)
                note($sformatf("residential key time moves again in cycle %0d, %0d to %0d units behind the residential time",
                               cycle, (timebase_at(cycle) >> 6) - rkey_high, (timebase_at(cycle) >> 6) - rkey_low));
            rkey_held = refused_low || refused_high;
        endfunction

        // ------------------------------------------------------------------
        // Timing intake
        // ------------------------------------------------------------------

        // Offset of the counter from the time base; a load in flight has already acted
        function void offsets_at(longint cycle, output longint low, output longint high);
            if (load_pending) begin
                low  = longint'(load_value) - timebase_at(cycle) - 1;
                high = longint'(load_value) - timebase_at(load_first) + 1;
            end else begin
                low  = offset_lo;
                high = offset_hi;
            end
        endfunction

        function int busy_tables(longint cycle);
            int busy;
            busy = 0;
            foreach (slots[i]) begin
                if (!slots[i].discarded && !slot_released(slots[i], cycle))
                    busy++;
            end
            return busy;
        endfunction

        function bit slot_released(dsch_slot slot, longint cycle);
            if (!slot.closed)
                return 0;
            foreach (slot.windows[i]) begin
                if (slot.windows[i].state == WIN_PENDING)
                    return 0;
                if (slot.windows[i].open_hi > cycle)
                    return 0;
            end
            return 1;
        endfunction

        function void drop_released_slots(longint cycle);
            for (int i = slots.size() - 1; i >= 0; i--) begin
                if (slot_released(slots[i], cycle) && slots[i] != filling)
                    slots.delete(i);
            end
        endfunction

        // Outcome of one message: the cause of a reject, or REJ_NONE
        function int judge_window(longint cycle, int start, int finish);
            int     earliest_margin;
            int     latest_margin;
            int     length;
            longint low;
            longint high;

            offsets_at(cycle, low, high);
            earliest_margin = signed24(longint'(start) - (timebase_at(cycle + 8) + high));
            latest_margin   = signed24(longint'(start) - (timebase_at(cycle) + low));
            if (latest_margin < 2)
                return REJ_LATE;
            if (earliest_margin < 2) begin
                fail($sformatf("bench sent a window %0d ticks ahead, too close to call", earliest_margin));
                return REJ_LATE;
            end

            length = signed24(longint'(finish) - longint'(start));
            if (length < 1 || length > 8191)
                return REJ_LENGTH;

            if (filling.have_previous && signed24(longint'(start) - longint'(filling.previous_start)) < 0)
                return REJ_ORDER;

            if (filling.same_count.exists(start) && filling.same_count[start] >= SAME_LIMIT)
                return REJ_SAME;

            if (filling.written >= TABLE_WINDOWS)
                return REJ_FULL;

            return REJ_NONE;
        endfunction

        function void take_message(longint cycle, logic [63:0] word);
            bit last;
            bit empty;
            int onu;
            int bytes;
            int arrival;
            int work;
            int start;
            int finish;
            int cause;

            last    = word[63];
            empty   = word[62];
            onu     = int'(word[61:54]);
            bytes   = int'(word[53:35]);
            arrival = int'(word[23:0]);

            // A new slot needs a free table
            if (filling == null) begin
                drop_released_slots(cycle);
                if (busy_tables(cycle) >= 2)
                    fail("timing message taken while both window tables were busy");
                filling         = new();
                filling.id      = slot_count;
                filling.created = cycle;
                slot_count++;
                slots.push_back(filling);
            end

            if (!empty) begin
                work   = int'((longint'(bytes) * longint'(cpb)) >> 16);
                start  = int'((longint'(arrival) - work - guard) & 64'hFF_FFFF);
                finish = int'((longint'(arrival) - offset) & 64'hFF_FFFF);
                cause  = judge_window(cycle, start, finish);
                if (cause != REJ_NONE) begin
                    cnt_rej[cause]++;
                end else begin
                    add_window(cycle, onu, start, finish, bytes);
                    cnt_win++;
                end
            end

            if (last) begin
                filling.closed = 1;
                filling        = null;
            end
        endfunction

        function void add_window(longint cycle, int onu, int start, int finish, int bytes);
            dsch_window w;
            longint     base;
            longint     start_lo;
            longint     start_hi;
            longint     finish_lo;
            longint     finish_hi;
            longint     low;
            longint     high;

            offsets_at(cycle, low, high);
            base      = timebase_at(cycle);
            start_lo  = base + signed24(longint'(start) - (base + high));
            start_hi  = base + signed24(longint'(start) - (base + low));
            finish_lo = base + signed24(longint'(finish) - (base + high));
            finish_hi = base + signed24(longint'(finish) - (base + low));

            w          = new();
            w.created  = cycle;
            w.onu      = onu;
            w.start    = start;
            w.finish   = finish;
            w.bytes    = bytes;
            w.slot     = filling.id;
            w.index    = filling.written;
            w.key      = (finish >> 2) & 32'h1FFF;
            w.open_lo  = crossing_of(start_lo);
            w.open_hi  = crossing_of(start_hi);
            w.close_lo = crossing_of(finish_lo);
            w.close_hi = crossing_of(finish_hi);
            w.state    = WIN_PENDING;

            filling.windows.push_back(w);
            filling.written++;
            filling.have_previous  = 1;
            filling.previous_start = start;
            if (filling.same_count.exists(start))
                filling.same_count[start]++;
            else
                filling.same_count[start] = 1;
            windows.push_back(w);
        endfunction

        // ------------------------------------------------------------------
        // Boundary engine
        // ------------------------------------------------------------------

        function void cross_tick(longint cycle);
            dsch_window opening [$];
            bit         any_open_before;
            int         best_key;
            bit         have_candidate;
            int         opened_here;

            any_open_before = (open_count > 0);

            // Closes
            foreach (windows[i]) begin
                dsch_window w;
                w = windows[i];
                if (w.state == WIN_OPEN && w.close_hi <= cycle) begin
                    w.state = WIN_CLOSED;
                    open_count--;
                    check_served(w);
                end
            end

            // Opens in start order from both tables, eight at an edge, the rest at later edges
            foreach (windows[i]) begin
                if (windows[i].state == WIN_PENDING && windows[i].open_hi <= cycle)
                    opening.push_back(windows[i]);
            end
            for (int i = 1; i < opening.size(); i++) begin
                for (int j = i; j > 0; j--) begin
                    if (opening_before(opening[j], opening[j-1])) begin
                        dsch_window swap;
                        swap         = opening[j];
                        opening[j]   = opening[j-1];
                        opening[j-1] = swap;
                    end
                end
            end

            have_candidate = 0;
            best_key       = 0;
            opened_here    = 0;
            foreach (opening[i]) begin
                dsch_window w;
                w = opening[i];
                if (opened_here >= EDGE_LIMIT) begin
                    w.late    = 1;
                    w.open_lo = cycle + TICK_CYCLES;
                    w.open_hi = cycle + TICK_CYCLES;
                    continue;
                end
                opened_here++;
                if (w.close_hi <= cycle || open_count >= OPEN_LIMIT) begin
                    if (trace)
                        $display("TRACE %0d window of ONU %0d refused, %0d open", cycle, w.onu, open_count);
                    w.state = WIN_REJECTED;
                    cnt_rej_open++;
                    continue;
                end
                w.state = WIN_OPEN;
                total_windows_opened++;
                if (trace)
                    $display("TRACE %0d open ONU %0d until %0d", cycle, w.onu, w.close_hi);
                if (open_count > 0 || opening.size() > 1)
                    w.contended = 1;
                open_count++;
                if (!w.late && w.open_lo == w.open_hi && flow_waiting(w.onu << 2, cycle, 24)) begin
                    if (!have_candidate || key_earlier(w.key, best_key, 1))
                        best_key = w.key;
                    have_candidate = 1;
                end
            end
            if (opening.size() > 0) begin
                foreach (windows[i]) begin
                    if (windows[i].state == WIN_OPEN && open_count > 1)
                        windows[i].contended = 1;
                end
            end

            // First opening grant within the bound
            if (have_candidate && offset_exact) begin
                open_check_t check;
                check.crossing        = cycle;
                check.best_key        = best_key;
                check.any_open_before = any_open_before;
                check.seen            = 0;
                check.seen_key        = 0;
                check.onu             = -1;
                open_checks.push_back(check);
            end

            prune_windows(cycle);
        endfunction

        // Open windows that STATUS can show in a cycle. A window is shown from
        // the cycle after its opening edge to the edge cycle in which it closes.
        function void status_open_at(longint cycle, output int low, output int high);
            low  = 0;
            high = 0;
            foreach (windows[i]) begin
                dsch_window w;
                w = windows[i];
                if (w.state != WIN_OPEN && w.state != WIN_CLOSED)
                    continue;
                if (w.open_lo + 1 <= cycle && w.close_hi >= cycle)
                    high++;
                if (w.open_hi + 1 <= cycle && w.close_lo >= cycle)
                    low++;
            end
        endfunction

        function bit opening_before(dsch_window a, dsch_window b);
            int order;
            order = signed24(longint'(a.start) - longint'(b.start));
            if (order != 0)
                return order < 0;
            if (a.slot != b.slot)
                return a.slot < b.slot;
            return a.index < b.index;
        endfunction

        // An uncontended window with a waiting flow is served at the port's pace
        function void check_served(dsch_window w);
            longint length;
            int     flow;
            length = w.close_hi - w.open_hi;
            flow   = w.onu << 2;
            if (w.contended || w.open_lo != w.open_hi || length < 96)
                return;
            if (last_stall >= w.open_lo || last_drop_offer >= w.open_lo)
                return;
            if (!flow_waiting(flow, w.close_lo, 64))
                return;
            if (w.grants < (length - 64) / 8)
                fail($sformatf("window of ONU %0d open for %0d cycles gave %0d grants while its flow waited",
                               w.onu, length, w.grants));
        endfunction

        function void finish_open_checks(longint cycle);
            while (open_checks.size() > 0 && open_checks[0].crossing + BOUND_CYCLES <= cycle) begin
                open_check_t check;
                check = open_checks.pop_front();
                if (last_stall >= check.crossing - 4 || last_drop_offer >= check.crossing - 4)
                    continue;
                if (!check.seen)
                    fail($sformatf("no fronthaul grant offered by cycle %0d of the opening in cycle %0d (earliest key %0d)",
                                   BOUND_CYCLES, check.crossing, check.best_key));
                else if (!check.any_open_before && key_earlier(check.best_key, check.seen_key, 1))
                    fail($sformatf("first grant after an opening went to ONU %0d (key %0d), not the earliest end %0d",
                                   check.onu, check.seen_key, check.best_key));
            end
        endfunction

        function void prune_windows(longint cycle);
            for (int i = windows.size() - 1; i >= 0; i--) begin
                dsch_window w;
                w = windows[i];
                if (w.state == WIN_CLOSED && w.close_hi + KEEP_CYCLES < cycle)
                    windows.delete(i);
                else if ((w.state == WIN_REJECTED || w.state == WIN_DISCARDED) && w.open_hi + KEEP_CYCLES < cycle)
                    windows.delete(i);
            end
        endfunction

        // ------------------------------------------------------------------
        // Register writes, applied by the core somewhere in [first, last]
        // ------------------------------------------------------------------

        function void write_register(logic [11:0] addr, logic [31:0] data, longint first, longint last);
            case (addr & 12'hFFC)
                REG_FTC:       load_counter(int'(data[23:0]), first, last);
                REG_CPB:       cpb     = int'(data[15:0]);
                REG_GUARD:     guard   = int'(data[15:0]);
                REG_OFFSET:    offset  = int'(data[15:0]);
                12'h020:       limit[0] = int'(data[11:0]);
                12'h024:       limit[1] = int'(data[11:0]);
                12'h028:       limit[2] = int'(data[11:0]);
                12'h02C:       limit[3] = int'(data[11:0]);
                REG_RESERVE:   reserve = int'(data[11:0]);
                REG_CNT_DESC:  cnt_desc  = 0;
                REG_CNT_GRANT: cnt_grant = 0;
                REG_CNT_DROP:  cnt_drop  = 0;
                REG_CNT_WIN:   cnt_win   = 0;
                REG_REJ_LATE:   cnt_rej[REJ_LATE]   = 0;
                REG_REJ_LENGTH: cnt_rej[REJ_LENGTH] = 0;
                REG_REJ_ORDER:  cnt_rej[REJ_ORDER]  = 0;
                REG_REJ_SAME:   cnt_rej[REJ_SAME]   = 0;
                REG_REJ_FULL:   cnt_rej[REJ_FULL]   = 0;
                REG_REJ_OPEN:   cnt_rej_open        = 0;
                REG_IND_ADDR:  ind_addr = int'(data);
                REG_IND_LO:    ind_lo   = int'(data);
                REG_IND_HI:    ind_hi   = int'(data);
                REG_IND_CMD:   indirect_command(int'(data), last);
                default: ;
            endcase
        endfunction

        // A shaper write lands in the core somewhere inside its APB transfer
        function void begin_indirect(int command);
            int target;
            target = (ind_addr >> 28) & 15;
            if (command == 2 && target == TARGET_SHAPER)
                shaper_writing[ind_addr & 32'hFF] = 1;
        endfunction

        function void end_indirect();
            for (int onu = 0; onu < ONUS; onu++)
                shaper_writing[onu] = 0;
        endfunction

        function void indirect_command(int command, longint last);
            int          target;
            int          index;
            logic [63:0] word;
            target = (ind_addr >> 28) & 15;
            index  = ind_addr & 32'hFF;
            word   = {ind_hi[31:0], ind_lo[31:0]};
            if (command == 2 && target == TARGET_SHAPER) begin
                set_shaper(index, word);
                shaper_written[index] = last;
            end
        endfunction

        // Flows already in the heap keep keys from the old bucket until they drain
        function void set_shaper(int onu, logic [63:0] word);
            shaper_valid[onu]  = 1;
            shaper_shaped[onu] = shaper_shaped[onu] && residential_pending(onu);
            shaper_stale[onu]  = 0;
            shaper_tokens[onu] = real'($signed(word[63:46]));
            shaper_rate8[onu]  = int'(word[45:33]);
            shaper_burst[onu]  = int'(word[20:14]);
            shaper_last[onu]   = int'(word[13:1]);
            shaper_recip[onu]  = int'(word[32:21]);
            key_doubt(onu);
        endfunction

        // A load closes every window and frees both tables somewhere in [first, last]
        function void begin_load(int value, longint first);
            foreach (windows[i]) begin
                dsch_window w;
                w = windows[i];
                if ((w.state == WIN_PENDING || w.state == WIN_OPEN) && w.close_lo > first)
                    w.close_lo = first;
            end
            foreach (slots[i])
                slots[i].discarded = 1;
            filling      = null;
            open_checks.delete();
            load_pending = 1;
            load_value   = value;
            load_first   = first;
            offset_exact = 0;
        endfunction

        function bit residential_pending(int onu);
            return pending[(onu << 2) | 1] + pending[(onu << 2) | 2] + pending[(onu << 2) | 3] > 0;
        endfunction

        function void load_counter(int value, longint first, longint last);
            if (!load_pending || load_first != first)
                begin_load(value, first);
            open_count = 0;
            foreach (windows[i]) begin
                dsch_window w;
                w = windows[i];
                if (w.created >= first) begin
                    if (w.state == WIN_OPEN)
                        open_count++;
                    continue;
                end
                if (w.state == WIN_PENDING && w.open_lo > last) begin
                    w.state = WIN_DISCARDED;
                end else if (w.state == WIN_PENDING || w.state == WIN_OPEN) begin
                    w.state = WIN_CLOSED;
                    if (w.close_hi > last)
                        w.close_hi = last;
                end
            end
            for (int i = slots.size() - 1; i >= 0; i--) begin
                if (slots[i].created < first)
                    slots.delete(i);
            end

            offset_lo    = longint'(value) - timebase_at(last) - 1;
            offset_hi    = longint'(value) - timebase_at(first) + 1;
            load_pending = 0;
        endfunction

        // ------------------------------------------------------------------
        // Queries for tests
        // ------------------------------------------------------------------

        // Message for a window from start to finish, in ticks, at the current settings
        function logic [63:0] window_message(int onu, int start, int finish, bit last);
            int     arrival;
            int     work;
            longint bytes;
            arrival = (finish + offset) & 32'hFF_FFFF;
            work    = signed24(longint'(arrival) - guard - start);
            if (work < 0)
                fail($sformatf("bench: window of ONU %0d too short for the guard", onu));
            bytes = (longint'(work) * 65536 + cpb - 1) / cpb;
            while (((bytes * cpb) >> 16) < work)
                bytes++;
            while (bytes > 0 && (((bytes - 1) * cpb) >> 16) >= work)
                bytes--;
            if (bytes >= (1 << 19) || ((bytes * cpb) >> 16) != work)
                fail($sformatf("bench: no byte count gives %0d ticks of work at CPB 0x%04h", work, cpb));
            return {last, 1'b0, 8'(onu), 19'(bytes), 11'h0, 24'(arrival)};
        endfunction

        function int table_states(longint cycle, output int filling_count, output int closed_count);
            filling_count = 0;
            closed_count  = 0;
            foreach (slots[i]) begin
                if (!slots[i].closed)
                    filling_count++;
                else if (!slot_released(slots[i], cycle))
                    closed_count++;
            end
            return filling_count + closed_count;
        endfunction

        function int grants_of(int flow, longint first, longint last);
            int count;
            count = 0;
            foreach (grant_log[i]) begin
                if (grant_log[i].flow == flow && !grant_log[i].dropped
                        && grant_log[i].cycle >= first && grant_log[i].cycle <= last)
                    count++;
            end
            return count;
        endfunction

        function longint first_grant_of(int flow, longint after);
            foreach (grant_log[i]) begin
                if (grant_log[i].flow == flow && !grant_log[i].dropped && grant_log[i].cycle >= after)
                    return grant_log[i].cycle;
            end
            return -1;
        endfunction

        function void clear_log();
            grant_log.delete();
        endfunction

        // Offer of a handle: 1 granted, 2 dropped, 0 not yet offered
        function int outcome_of(longint handle, output longint offered);
            offered = -1;
            foreach (grant_log[i]) begin
                if (grant_log[i].handle == handle) begin
                    offered = grant_log[i].cycle;
                    return grant_log[i].dropped ? 2 : 1;
                end
            end
            return 0;
        endfunction

    endclass

endpackage
