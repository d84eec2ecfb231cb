// ==========================================================================
// ouzel_dsch_tb.sv    Self-checking top-level testbench of Ouzel-DSCH
// ==========================================================================

module ouzel_dsch_tb;

    timeunit      1ns;
    timeprecision 1ps;

    import dsch_ref_model_pkg::*;

    // ----------------------------------------------------------------------
    // Clocks, resets and ports
    // ----------------------------------------------------------------------

    localparam real PCLK_NS       = 10.0;
    localparam int  RESET_CYCLES  = 64;
    localparam int  APB_RESET     = 8;
    localparam int  MODE_READY    = 0;
    localparam int  MODE_STALL    = 1;
    localparam int  MODE_RANDOM   = 2;
    localparam int  APB_BOUND     = 20;

    // Both clocks start low, so that no start state gives a falling edge at time 0
    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n;
    logic         apb_rst_n;
    logic         core_rst_n;

    logic         desc_valid;
    logic [63:0]  desc_data;
    logic         desc_ready;
    logic         tmsg_valid;
    logic [63:0]  tmsg_data;
    logic         tmsg_ready;

    logic         apb_sel;
    logic         apb_enable;
    logic         apb_write;
    logic [11:0]  apb_addr;
    logic [31:0]  apb_wdata;
    logic [31:0]  apb_rdata;
    logic         apb_ready;
    logic         apb_slverr;

    logic         gnt_valid;
    logic [63:0]  gnt_data;
    logic         gnt_ready;

    logic [527:0] burst_in;
    logic [527:0] burst_out;
    logic         scan_en;
    logic [23:0]  scan_in;
    logic [23:0]  scan_out;

    logic         desc_transfer;
    logic         tmsg_transfer;
    logic         gnt_transfer;
    logic         gnt_offer;

    // ----------------------------------------------------------------------
    // Design and bench units
    // ----------------------------------------------------------------------

    ouzel_dsch dut (
        .clk        (clk),
        .pclk       (pclk),
        .rst_n      (rst_n),
        .apb_rst_n  (apb_rst_n),
        .desc_valid (desc_valid),
        .desc_data  (desc_data),
        .desc_ready (desc_ready),
        .tmsg_valid (tmsg_valid),
        .tmsg_data  (tmsg_data),
        .tmsg_ready (tmsg_ready),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_addr   (apb_addr),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .gnt_valid  (gnt_valid),
        .gnt_data   (gnt_data),
        .gnt_ready  (gnt_ready),
        .burst_in   (burst_in),
        .burst_out  (burst_out),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    dsch_tb_source #(.WIDTH(64)) u_desc_source (
        .clk   (clk),
        .valid (desc_valid),
        .data  (desc_data),
        .ready (desc_ready)
    );

    dsch_tb_source #(.WIDTH(64)) u_tmsg_source (
        .clk   (clk),
        .valid (tmsg_valid),
        .data  (tmsg_data),
        .ready (tmsg_ready)
    );

    dsch_tb_sink u_gnt_sink (
        .clk   (clk),
        .ready (gnt_ready)
    );

    dsch_tb_apb_master u_apb (
        .pclk       (pclk),
        .apb_rst_n  (apb_rst_n),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_addr   (apb_addr),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr)
    );

    dsch_tb_handshake_monitor #(.WIDTH(64), .NAME("descriptor port")) u_desc_monitor (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .valid    (desc_valid),
        .ready    (desc_ready),
        .data     (desc_data),
        .transfer (desc_transfer),
        .offer    ()
    );

    dsch_tb_handshake_monitor #(.WIDTH(64), .NAME("timing message port")) u_tmsg_monitor (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .valid    (tmsg_valid),
        .ready    (tmsg_ready),
        .data     (tmsg_data),
        .transfer (tmsg_transfer),
        .offer    ()
    );

    dsch_tb_handshake_monitor #(.WIDTH(64), .NAME("grant port")) u_gnt_monitor (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .valid    (gnt_valid),
        .ready    (gnt_ready),
        .data     (gnt_data),
        .transfer (gnt_transfer),
        .offer    (gnt_offer)
    );

    // ----------------------------------------------------------------------
    // Run state
    // ----------------------------------------------------------------------

    dsch_ref_model   model;
    string           test_name;
    int              seed;
    real             period_ns;
    real             pclk_phase_ns;
    longint          cycle;
    longint unsigned random_state;
    longint          next_handle;
    int              in_source [FLOWS];
    bit              finished;
    int              error_limit;

    // Burst bus check
    logic [527:0]    burst_stage1;
    logic [527:0]    burst_stage2;
    bit              burst_primed;
    int              burst_count;

    // Last APB transfer, with its span in core cycles
    logic [31:0]     apb_data;
    bit              apb_error;
    bit              apb_aborted;
    longint          apb_first;
    longint          apb_last;
    int              apb_waits;

    // Workload generator
    bit              workload_on;
    int              residential_flows [$];
    int              residential_cap;
    int              residential_length_min;
    int              residential_length_max;
    int              fronthaul_target;
    longint          fronthaul_open [$];
    longint          fronthaul_close [$];
    int              fronthaul_onu [$];
    int              fronthaul_next;
    int              fronthaul_length;

    initial begin
        rst_n         = 1'b0;
        apb_rst_n     = 1'b0;
        core_rst_n    = 1'b0;
        scan_en       = 1'b0;
        scan_in       = '0;
        burst_in      = '0;
        cycle         = 0;
        next_handle   = 1;
        finished      = 0;
        workload_on   = 0;
        burst_primed  = 0;
        burst_count   = 0;
        for (int flow = 0; flow < FLOWS; flow++)
            in_source[flow] = 0;
    end

    // ----------------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------------

    // The core clock takes its period from the run's arguments
    initial begin
        realtime high;
        realtime low;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        high = $floor(period_ns * 500.0) / 1000.0;
        low  = period_ns - high;
        clk  = 1'b0;
        forever begin
            #(low);
            clk = 1'b1;
            #(high);
            clk = 1'b0;
        end
    end

    // The APB clock starts at an odd phase, asynchronous to the core clock
    initial begin
        string name;
        if (!$value$plusargs("test=%s", name))
            name = "workload";
        pclk_phase_ns = 3.217 + real'(name.len() % 7) * 0.731;
        pclk          = 1'b0;
        #(pclk_phase_ns);
        forever begin
            pclk = 1'b1;
            #(PCLK_NS / 2.0);
            pclk = 1'b0;
            #(PCLK_NS / 2.0);
        end
    end

    // ----------------------------------------------------------------------
    // Model sampling, once per core cycle
    // ----------------------------------------------------------------------

    // Core reset as the core acts on it, one register behind rst_n
    always @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    always @(posedge clk) begin
        model.sample(cycle, rst_n === 1'b1,
                     desc_transfer, desc_data,
                     tmsg_transfer, tmsg_data,
                     gnt_offer, gnt_transfer, gnt_data,
                     gnt_ready === 1'b1);
        if (desc_transfer)
            in_source[desc_data[63:54]]--;
        if (rst_n === 1'b1 && ($isunknown(desc_ready) || $isunknown(tmsg_ready))
                && cycle > model.release_cycle + 1)
            fail("desc_ready or tmsg_ready unknown after reset");
        if (errors >= error_limit && !finished)
            finish_run("error limit reached");
        cycle <= cycle + 1;
    end

    // Burst bus: random words, out exactly two cycles later
    always @(posedge clk) begin
        if (burst_primed && burst_out !== burst_stage2) begin
            if (burst_count < 3)
                fail("burst bus word did not leave exactly two cycles after it entered");
            burst_count++;
        end
        burst_stage2 <= burst_stage1;
        burst_stage1 <= burst_in;
        burst_primed <= (cycle > 4);
    end

    always @(negedge clk) begin
        for (int word = 0; word < 16; word++)
            burst_in[word * 33 +: 33] <= 33'(next_random());
    end

    // ----------------------------------------------------------------------
    // Random numbers, reproducible across simulators
    // ----------------------------------------------------------------------

    function automatic longint unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        if (limit <= 1)
            return 0;
        return int'(next_random() % longint'(limit));
    endfunction

    function automatic int random_range(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    // ----------------------------------------------------------------------
    // Run end
    // ----------------------------------------------------------------------

    task automatic finish_run(string reason);
        finished = 1;
        if (reason != "")
            note(reason);
        $display("RUN %s: %0d descriptors taken, %0d granted, %0d dropped, %0d windows opened, %0d cycles",
                 test_name, model.total_taken, model.total_granted, model.total_dropped,
                 model.total_windows_opened, cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $finish;
    endtask

    // ----------------------------------------------------------------------
    // Waits, at the falling edge of the core clock
    // ----------------------------------------------------------------------

    task automatic wait_cycles(int count);
        repeat (count)
            @(negedge clk);
    endtask

    task automatic wait_until(longint target);
        while (cycle < target)
            @(negedge clk);
    endtask

    function automatic int ftc_now();
        return model.ftc_at(cycle);
    endfunction

    // Wait for the cycle in which the counter reaches a tick
    task automatic wait_tick(int tick);
        wait_until(model.crossing_of_ftc(tick));
    endtask

    function automatic longint crossing(int tick);
        return model.crossing_of_ftc(tick);
    endfunction

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    task automatic core_reset(int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(cycles);
        rst_n = 1'b1;
    endtask

    // A core reset with a descriptor and a timing message offered through it
    task automatic core_reset_offering(int cycles, output longint handle);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(2);
        u_tmsg_source.push(window_message(9, INIT_CYCLES / TICK_CYCLES + 10, INIT_CYCLES / TICK_CYCLES + 20, 1));
        handle = send_desc(flow_of(9, 0), 128);
        wait_cycles(cycles - 2);
        rst_n = 1'b1;
    endtask

    task automatic apb_reset(int cycles);
        @(negedge pclk);
        apb_rst_n = 1'b0;
        repeat (cycles)
            @(negedge pclk);
        apb_rst_n = 1'b1;
    endtask

    // Both resets at their minimum length, then the initialization pass
    task automatic power_up();
        rst_n     = 1'b0;
        apb_rst_n = 1'b0;
        fork
            apb_reset(APB_RESET);
            core_reset(RESET_CYCLES);
        join
        wait_init();
    endtask

    task automatic wait_init();
        while (rst_n !== 1'b1 || model.core_in_reset)
            @(negedge clk);
        wait_until(model.release_cycle + INIT_CYCLES + 48);
    endtask

    // ----------------------------------------------------------------------
    // APB access, with the span of core cycles in which the core can act
    // ----------------------------------------------------------------------

    task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata);
        apb_first             = cycle;
        if (write && (addr & 12'hFFC) == REG_FTC && rst_n === 1'b1 && !model.core_in_reset)
            model.begin_load(int'(wdata[23:0]), apb_first);
        if (write && (addr & 12'hFFC) == REG_IND_CMD)
            model.begin_indirect(int'(wdata));
        u_apb.request_write   = write;
        u_apb.request_addr    = addr;
        u_apb.request_wdata   = wdata;
        u_apb.request         = 1;
        while (u_apb.request)
            @(negedge clk);
        apb_last    = cycle;
        apb_data    = u_apb.result_data;
        apb_error   = u_apb.result_error;
        apb_aborted = u_apb.result_aborted;
        apb_waits   = u_apb.waits;
        if (model.trace)
            $display("TRACE %0d apb %s 0x%03h data 0x%08h error %0d aborted %0d from %0d",
                     cycle, write ? "write" : "read", addr, write ? wdata : apb_data, apb_error, apb_aborted, apb_first);
        if (write && !apb_error && !apb_aborted && model.reset_cycle < apb_first)
            model.write_register(addr, wdata, apb_first, apb_last);
        model.end_indirect();
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data);
        reg_access(1, addr, data);
        if (apb_error || apb_aborted)
            fail($sformatf("APB write of 0x%08h to 0x%03h ended with slverr or no completion", data, addr));
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
        reg_access(0, addr, 32'h0);
        data = apb_data;
        if (apb_error || apb_aborted)
            fail($sformatf("APB read of 0x%03h ended with slverr or no completion", addr));
    endtask

    task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
        logic [31:0] data;
        reg_read(addr, data);
        if (!apb_error && ((data ^ expected) & mask) != 0)
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, addr, data, expected, mask));
    endtask

    task automatic reg_expect_error(bit write, logic [11:0] addr, logic [31:0] data, string what);
        reg_access(write, addr, data);
        if (!apb_error || apb_aborted)
            fail($sformatf("%s: access to 0x%03h completed without slverr", what, addr));
    endtask

    task automatic ind_write(int target, int index, logic [63:0] word);
        reg_write(REG_IND_ADDR, {4'(target), 17'h0, 11'(index)});
        reg_write(REG_IND_LO, word[31:0]);
        reg_write(REG_IND_HI, word[63:32]);
        reg_write(REG_IND_CMD, 32'h2);
    endtask

    task automatic ind_read(int target, int index, output logic [63:0] word);
        logic [31:0] low;
        logic [31:0] high;
        reg_write(REG_IND_ADDR, {4'(target), 17'h0, 11'(index)});
        reg_write(REG_IND_CMD, 32'h1);
        reg_read(REG_IND_LO, low);
        reg_read(REG_IND_HI, high);
        word = {high, low};
    endtask

    // ----------------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------------

    task automatic configure_windows(int cpb, int guard, int offset);
        reg_write(REG_CPB, 32'(cpb));
        reg_write(REG_GUARD, 32'(guard));
        reg_write(REG_OFFSET, 32'(offset));
    endtask

    function automatic logic [63:0] shaper_word(int tokens, int rate8, int recip, int burst, int last);
        return {18'(tokens), 13'(rate8), 12'(recip), 7'(burst), 13'(last), 1'b0};
    endfunction

    // Buckets that never run dry at the rates the bench offers
    task automatic shape_open(int first_onu, int last_onu);
        logic [63:0] word;
        word = shaper_word(127 * 1024, 8191, 1, 127, model.rtime_at(cycle));
        reg_write(REG_IND_LO, word[31:0]);
        reg_write(REG_IND_HI, word[63:32]);
        for (int onu = first_onu; onu <= last_onu; onu++) begin
            reg_write(REG_IND_ADDR, {4'(TARGET_SHAPER), 17'h0, 11'(onu)});
            reg_write(REG_IND_CMD, 32'h2);
        end
    endtask

    task automatic shape_onu(int onu, int tokens, int rate8, int recip, int burst);
        ind_write(TARGET_SHAPER, onu, shaper_word(tokens, rate8, recip, burst, model.rtime_at(cycle)));
    endtask

    // ----------------------------------------------------------------------
    // Descriptors and timing messages
    // ----------------------------------------------------------------------

    function automatic int flow_of(int onu, int class_id);
        return (onu << 2) | class_id;
    endfunction

    function automatic longint send_desc(int flow, int length);
        longint handle;
        handle = next_handle;
        next_handle++;
        u_desc_source.push({10'(flow), 14'(length), 1'b0, 39'(handle)});
        in_source[flow]++;
        return handle;
    endfunction

    function automatic int backlog(int flow);
        return model.pending[flow] + in_source[flow];
    endfunction

    function automatic logic [63:0] window_message(int onu, int start, int finish, bit last);
        return model.window_message(onu, start, finish, last);
    endfunction

    function automatic void send_window(int onu, int start, int finish, bit last);
        u_tmsg_source.push(window_message(onu, start, finish, last));
    endfunction

    function automatic void send_empty_last();
        u_tmsg_source.push({1'b1, 1'b1, 62'h0});
    endfunction

    task automatic wait_messages(int limit);
        longint deadline;
        deadline = cycle + limit;
        while (u_tmsg_source.depth() > 0 && cycle < deadline)
            @(negedge clk);
        if (u_tmsg_source.depth() > 0)
            fail("timing messages not taken in time");
    endtask

    task automatic wait_descriptors(int limit);
        longint deadline;
        deadline = cycle + limit;
        while (u_desc_source.depth() > 0 && cycle < deadline)
            @(negedge clk);
        if (u_desc_source.depth() > 0)
            fail("descriptors not taken in time");
    endtask

    // Every descriptor taken leaves the grant port
    task automatic drain(int limit, string what);
        longint deadline;
        deadline = cycle + limit;
        while ((model.total_pending > 0 || u_desc_source.depth() > 0) && cycle < deadline)
            @(negedge clk);
        if (model.total_pending > 0 || u_desc_source.depth() > 0) begin
            int shown;
            shown = 0;
            for (int flow = 0; flow < FLOWS && shown < 8; flow++) begin
                if (model.pending[flow] > 0) begin
                    note($sformatf("flow %0d still holds %0d descriptors", flow, model.pending[flow]));
                    shown++;
                end
            end
            fail($sformatf("%s: %0d descriptors never left the grant port", what, model.total_pending));
        end
    endtask

    // Counters read over APB against the model, at a quiet moment
    task automatic check_counters(string what);
        reg_expect(REG_CNT_DESC, model.cnt_desc, 32'hFFFF_FFFF, {what, ": CNT_DESC"});
        reg_expect(REG_CNT_GRANT, model.cnt_grant, 32'hFFFF_FFFF, {what, ": CNT_GRANT"});
        reg_expect(REG_CNT_DROP, model.cnt_drop, 32'hFFFF_FFFF, {what, ": CNT_DROP"});
        reg_expect(REG_CNT_WIN, model.cnt_win, 32'hFFFF_FFFF, {what, ": CNT_WIN"});
        reg_expect(REG_REJ_LATE, model.cnt_rej[REJ_LATE], 32'hFFFF_FFFF, {what, ": REJ_LATE"});
        reg_expect(REG_REJ_LENGTH, model.cnt_rej[REJ_LENGTH], 32'hFFFF_FFFF, {what, ": REJ_LENGTH"});
        reg_expect(REG_REJ_ORDER, model.cnt_rej[REJ_ORDER], 32'hFFFF_FFFF, {what, ": REJ_ORDER"});
        reg_expect(REG_REJ_SAME, model.cnt_rej[REJ_SAME], 32'hFFFF_FFFF, {what, ": REJ_SAME"});
        reg_expect(REG_REJ_FULL, model.cnt_rej[REJ_FULL], 32'hFFFF_FFFF, {what, ": REJ_FULL"});
        reg_expect(REG_REJ_OPEN, model.cnt_rej_open, 32'hFFFF_FFFF, {what, ": REJ_OPEN"});
    endtask

    // Status against the model while nothing is in flight. A window can open
    // or close inside the read, so the open windows are compared with the
    // count of each cycle of the read's span.
    task automatic check_status(string what);
        int          filling_count;
        int          closed_count;
        logic [31:0] status;
        int          states [2];
        int          open_low;
        int          open_high;
        int          first_low;
        int          first_high;
        int          last_low;
        int          last_high;
        bit          shown;
        reg_read(REG_STATUS, status);
        void'(model.table_states(cycle, filling_count, closed_count));
        if (!status[0])
            fail({what, ": STATUS init_done is clear"});
        shown = 0;
        for (longint at = apb_first; at <= apb_last && !shown; at++) begin
            model.status_open_at(at, open_low, open_high);
            if (int'(status[7:2]) >= open_low && int'(status[7:2]) <= open_high)
                shown = 1;
        end
        model.status_open_at(apb_first, first_low, first_high);
        model.status_open_at(apb_last, last_low, last_high);
        if (status[1] != (status[7:2] != 0) || !shown)
            fail($sformatf("%s: STATUS shows any_open %0d and %0d open windows, expected the count of one cycle of the read, %0d to %0d in cycle %0d and %0d to %0d in cycle %0d",
                           what, status[1], status[7:2], first_low, first_high, apb_first, last_low, last_high, apb_last));
        states[0] = int'(status[9:8]);
        states[1] = int'(status[11:10]);
        if ((states[0] == 1) + (states[1] == 1) != filling_count
                || (states[0] == 2) + (states[1] == 2) != closed_count
                || states[0] == 3 || states[1] == 3)
            fail($sformatf("%s: STATUS table states %0d and %0d, expected %0d filling and %0d closed",
                           what, states[0], states[1], filling_count, closed_count));
        if (int'(status[23:12]) != POOL_SLOTS - model.total_pending)
            fail($sformatf("%s: STATUS shows %0d free slots, expected %0d",
                           what, status[23:12], POOL_SLOTS - model.total_pending));
    endtask

    // Time base counted from the end of the core reset
    task automatic check_timebase(string what);
        logic [31:0] value;
        longint      low;
        longint      high;
        reg_read(REG_TIMEBASE, value);
        low  = model.timebase_at(apb_first) & 64'hFF_FFFF;
        high = model.timebase_at(apb_last) & 64'hFF_FFFF;
        if (longint'(value[23:0]) < low || longint'(value[23:0]) > high)
            fail($sformatf("%s: TIMEBASE reads %0d, expected %0d to %0d from the end of the core reset",
                           what, value[23:0], low, high));
    endtask

    // ----------------------------------------------------------------------
    // Grant log queries
    // ----------------------------------------------------------------------

    // ONUs of the fronthaul grants offered since a cycle, in order
    task automatic fronthaul_sequence(longint after, output int onus [$]);
        onus.delete();
        foreach (model.grant_log[i]) begin
            if (model.grant_log[i].cycle >= after && (model.grant_log[i].flow & 3) == 0
                    && !model.grant_log[i].dropped)
                onus.push_back(model.grant_log[i].flow >> 2);
        end
    endtask

    function automatic string list_text(int values [$]);
        string text;
        text = "";
        foreach (values[i])
            text = {text, $sformatf("%0d ", values[i])};
        return text;
    endfunction

    function automatic longint grant_cycle_of(longint handle);
        longint offered;
        if (model.outcome_of(handle, offered) != 1)
            return -1;
        return offered;
    endfunction

    // ----------------------------------------------------------------------
    // Workload generator: backlogged residential flows and fronthaul top-ups
    // ----------------------------------------------------------------------

    always @(negedge clk) begin
        if (workload_on && rst_n === 1'b1 && u_desc_source.depth() < 2)
            workload_pick();
    end

    function automatic void workload_pick();
        // Fronthaul flows of windows open now or opening within three ticks
        while (fronthaul_next < fronthaul_onu.size() && fronthaul_close[fronthaul_next] < cycle + 24)
            fronthaul_next++;
        for (int i = fronthaul_next; i < fronthaul_onu.size(); i++) begin
            int flow;
            if (fronthaul_open[i] > cycle + 48)
                break;
            if (fronthaul_close[i] < cycle + 24)
                continue;
            flow = flow_of(fronthaul_onu[i], 0);
            if (backlog(flow) < fronthaul_target) begin
                void'(send_desc(flow, fronthaul_length));
                return;
            end
        end

        // Residential flows below their cap
        for (int attempt = 0; attempt < 8 && residential_flows.size() > 0; attempt++) begin
            int flow;
            flow = residential_flows[random_below(residential_flows.size())];
            if (backlog(flow) < residential_cap) begin
                void'(send_desc(flow, random_range(residential_length_min, residential_length_max)));
                return;
            end
        end
    endfunction

    task automatic workload_flows(int first_onu, int last_onu, int cap, int length_min, int length_max);
        residential_flows.delete();
        for (int onu = first_onu; onu <= last_onu; onu++)
            for (int class_id = 1; class_id < 4; class_id++)
                residential_flows.push_back(flow_of(onu, class_id));
        residential_cap        = cap;
        residential_length_min = length_min;
        residential_length_max = length_max;
    endtask

    function automatic void workload_window(int onu, int start, int finish, bit last);
        send_window(onu, start, finish, last);
        fronthaul_onu.push_back(onu);
        fronthaul_open.push_back(crossing(start));
        fronthaul_close.push_back(crossing(finish));
    endfunction

    task automatic workload_reset();
        workload_on    = 0;
        fronthaul_onu.delete();
        fronthaul_open.delete();
        fronthaul_close.delete();
        fronthaul_next   = 0;
        fronthaul_target = 8;
        fronthaul_length = 1200;
    endtask

    // Windows for every fronthaul flow still holding descriptors
    task automatic drain_fronthaul(int start_ahead, int duration);
        int start;
        int onus [$];
        for (int onu = 0; onu < ONUS; onu++) begin
            if (model.pending[flow_of(onu, 0)] > 0 || in_source[flow_of(onu, 0)] > 0)
                onus.push_back(onu);
        end
        if (onus.size() == 0)
            return;
        // Eight windows every four ticks, since the port takes one message in seven cycles
        start = ftc_now() + start_ahead;
        foreach (onus[i]) begin
            send_window(onus[i], start + 4 * (i / 8), start + 4 * (i / 8) + duration, i == onus.size() - 1);
        end
        wait_messages(4000);
    endtask

    `include "ouzel_dsch_tb_tests.svh"
    `include "ouzel_dsch_tb_grant_cases.svh"
    `include "ouzel_dsch_tb_port_cases.svh"
    `include "ouzel_dsch_tb_rate_cases.svh"
    `include "ouzel_dsch_tb_lane_pop_cases.svh"
    `include "ouzel_dsch_tb_first_after_close_cases.svh"
    `include "ouzel_dsch_tb_close_pair_cases.svh"
    `include "ouzel_dsch_tb_list_cases.svh"
    `include "ouzel_dsch_tb_rival_cases.svh"
    `include "ouzel_dsch_tb_cover_cases.svh"
    `include "ouzel_dsch_tb_drop_cases.svh"
    `include "ouzel_dsch_tb_row_cases.svh"
    `include "ouzel_dsch_tb_late_release_cases.svh"

    // ----------------------------------------------------------------------
    // Test selection
    // ----------------------------------------------------------------------

    bit started;

    initial begin
        longint limit_ns;
        int     periods;
        started = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("error_limit=%d", error_limit))
            error_limit = ERROR_LIMIT;
        random_state = longint'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
        model        = new();
        model.trace  = $test$plusargs("trace");
        u_desc_source.seed(next_random());
        u_tmsg_source.seed(next_random());
        u_gnt_sink.seed(next_random());
        workload_reset();
        case (test_name)
            "workload", "heap_order", "window_merge", "stall", "rejects", "shaper", "limits",
            "single_flow", "protection", "reset_traffic", "reset_sweep", "random": ;
            "stale_key", "key_wrap": ;
            "lookup_wait": ;
            "circular_wait", "closed_hold", "drop_turn", "held_edge", "row_edge": ;
            "distinct_ends", "edge_intake": ;
            "closed_claim", "closed_first", "full_buffer", "rekey_pair": ;
            "lane_pop_taken": ;
            "first_after_close": ;
            "close_pair": ;
            "late_heir", "last_place": ;
            "rival_close", "rival_edge": ;
            "cover_tie": ;
            "drop_edge": ;
            "row_rate": ;
            "late_release": ;
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run("");
            end
        endcase
        if (!$value$plusargs("periods=%d", periods))
            periods = 2;
        case (test_name)
            "workload":   limit_ns = 200_000;
            "shaper":     limit_ns = $test$plusargs("clamp") ? 3_200_000 : 600_000;
            "protection": limit_ns = 400_000 + longint'(periods) * ($test$plusargs("full") ? 2_300_000 : 60_000);
            "key_wrap": begin
                if (!$value$plusargs("periods=%d", periods))
                    periods = 3;
                limit_ns = 400_000 + longint'(periods) * 2_400_000;
            end
            default:      limit_ns = 400_000;
        endcase
        // Drawn rounds of close_pair and late_release take about 6 us each
        if ($value$plusargs("drawn=%d", periods))
            limit_ns = limit_ns + longint'(periods) * 20_000;
        started = 1;
        #(real'(limit_ns));
        fail($sformatf("watchdog: %s did not finish in %0d ns", test_name, limit_ns));
        finish_run("");
    end

    // One process for each run, so that Verilator compiles each run apart
    initial begin
        wait (started);
        if (test_name == "workload") begin
            test_workload();
            test_distinct_ends();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "heap_order") begin
            test_heap_order();
            test_stale_key();
            test_stale_key(STALE_NESTED, 6);
            test_stale_key(STALE_LAST, 6);
            test_stale_key(STALE_SPREAD, 6);
            test_stale_key(STALE_SEVENTH, 6, STALE_SHIFT);
            test_stale_key(STALE_SECOND, 6);
            test_stale_key(STALE_THIRD);
            test_rekey_pair(1'b0);
            test_rekey_pair(1'b1);
            test_circular_wait();
            test_closed_hold();
            test_edge_intake(EDGE_FORM_A, EDGE_FORM_A);
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "window_merge") begin
            test_window_merge();
            test_closed_claim(0);
            test_closed_first();
            test_full_buffer();
            test_first_after_close();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "closed_claim") begin
            test_closed_claim(1);
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "closed_first") begin
            test_closed_first();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "full_buffer") begin
            test_full_buffer();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "rekey_pair") begin
            test_rekey_pair($test$plusargs("opening"));
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "late_heir") begin
            test_late_heir();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "last_place") begin
            test_last_place();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "rival_close") begin
            test_rival_close();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "cover_tie") begin
            test_cover_tie();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "drop_edge") begin
            test_drop_edge();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "row_rate") begin
            test_row_rate();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "rival_edge") begin
            test_rival_edge();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "stall") begin
            test_stall();
            test_held_edge();
            test_row_edge();
            test_lane_pop_taken();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "rejects") begin
            test_rejects();
            test_drop_turn();
            test_drop_edge();
            test_late_heir();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "shaper") begin
            test_shaper();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "limits") begin
            test_limits();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "single_flow") begin
            test_single_flow();
            test_row_rate();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "protection") begin
            test_protection();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "reset_traffic") begin
            test_reset_traffic();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "reset_sweep") begin
            test_reset_sweep();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "random") begin
            test_random();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "stale_key") begin
            int form;
            int release_cycle;
            int shift;
            if (!$value$plusargs("form=%d", form))
                form = STALE_BELOW;
            if (!$value$plusargs("release=%d", release_cycle))
                release_cycle = 20;
            if (!$value$plusargs("shift=%d", shift))
                shift = 0;
            test_stale_key(form, release_cycle, shift);
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "lookup_wait") begin
            test_lookup_wait();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "circular_wait") begin
            test_circular_wait();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "closed_hold") begin
            test_closed_hold();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "distinct_ends") begin
            test_distinct_ends();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "edge_intake") begin
            string form;
            if (!$value$plusargs("form=%s", form))
                test_edge_intake();
            else if (form == "a")
                test_edge_intake(EDGE_FORM_A, EDGE_FORM_A);
            else if (form == "b")
                test_edge_intake(EDGE_FORM_B, EDGE_FORM_B);
            else
                fail($sformatf("edge_intake: unknown form %s", form));
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "key_wrap") begin
            test_key_wrap();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "drop_turn") begin
            test_drop_turn();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "held_edge") begin
            test_held_edge();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "row_edge") begin
            test_row_edge();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "lane_pop_taken") begin
            test_lane_pop_taken();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "first_after_close") begin
            test_first_after_close();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "late_release") begin
            test_late_release();
            finish_run("");
        end
    end

    initial begin
        wait (started);
        if (test_name == "close_pair") begin
            test_close_pair();
            finish_run("");
        end
    end

endmodule
