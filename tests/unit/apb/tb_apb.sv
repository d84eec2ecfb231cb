// ==========================================================================
// tb_apb.sv    Unit testbench of the APB slave, bridge and registers
// ==========================================================================

`timescale 1ps/1ps

module tb_apb;

    // Clocks and reset lengths
    localparam int  CLK_PERIOD   = 1111;
    localparam int  PCLK_PERIOD  = 10000;
    localparam int  PCLK_JITTER  = 100;
    localparam int  CORE_RESET   = 64;
    localparam int  APB_RESET    = 8;
    localparam int  INIT_CYCLES  = 256;

    // Limits of the checks in ps
    localparam time SYNC_MARGIN  = 50000;
    localparam time ACCESS_LIMIT = 4000000;

    // Register map
    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_STATUS      = 12'h004;
    localparam logic [11:0] ADDR_FTC         = 12'h008;
    localparam logic [11:0] ADDR_TIMEBASE    = 12'h00C;
    localparam logic [11:0] ADDR_CPB         = 12'h010;
    localparam logic [11:0] ADDR_GUARD       = 12'h014;
    localparam logic [11:0] ADDR_OFFSET      = 12'h018;
    localparam logic [11:0] ADDR_LIMIT0      = 12'h020;
    localparam logic [11:0] ADDR_RESERVE     = 12'h030;
    localparam logic [11:0] ADDR_COUNTERS    = 12'h040;
    localparam logic [11:0] ADDR_IND_ADDR    = 12'h080;
    localparam logic [11:0] ADDR_IND_DATA_LO = 12'h084;
    localparam logic [11:0] ADDR_IND_DATA_HI = 12'h088;
    localparam logic [11:0] ADDR_IND_CMD     = 12'h08C;
    localparam int          COUNTERS         = 11;

    // ======================================================================
    // Random numbers
    // ======================================================================

    longint unsigned random_state;

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[47:16];
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return random32() % limit;
    endfunction

    // ======================================================================
    // Design under test
    // ======================================================================

    logic        clk;
    logic        pclk;
    logic        rst_n;
    logic        apb_rst_n;
    logic        scan_en;

    logic        apb_sel;
    logic        apb_enable;
    logic        apb_write;
    logic [11:0] apb_addr;
    logic [31:0] apb_wdata;
    logic [31:0] apb_rdata;
    logic        apb_ready;
    logic        apb_slverr;

    logic        bridge_req;
    logic [11:2] bridge_addr;
    logic        bridge_write;
    logic [31:0] bridge_wdata;
    logic        bridge_ack;
    logic [31:0] bridge_rdata;
    logic        bridge_err;
    logic        core_up;

    logic        reg_req;
    logic [11:2] reg_addr;
    logic        reg_write;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_err;

    logic        init_done;
    logic        any_open;
    logic [5:0]  open_count;
    logic [1:0]  table_state0;
    logic [1:0]  table_state1;
    logic [11:0] free_count;
    logic [23:0] ftc;
    logic [23:0] timebase;
    logic [COUNTERS-1:0] events;

    logic [15:0] cfg_cpb;
    logic [15:0] cfg_guard;
    logic [15:0] cfg_offset;
    logic [11:0] cfg_limit [4];
    logic [11:0] cfg_reserve;
    logic        ftc_load;
    logic [23:0] ftc_load_value;

    logic        win_ind_req;
    logic        win_ind_table;
    logic [7:0]  win_ind_index;
    logic        win_ind_ack;
    logic [63:0] win_ind_rdata;
    logic        sh_ind_req;
    logic        sh_ind_write;
    logic [7:0]  sh_ind_index;
    logic [63:0] sh_ind_wdata;
    logic        sh_ind_ack;
    logic [63:0] sh_ind_rdata;
    logic        qs_ind_req;
    logic [9:0]  qs_ind_index;
    logic        qs_ind_ack;
    logic [63:0] qs_ind_rdata;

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
        .rst_n        (rst_n),
        .init_done    (init_done),
        .reg_req      (reg_req),
        .reg_addr     (reg_addr),
        .reg_write    (reg_write),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .reg_err      (reg_err)
    );

    dsch_regs u_regs (
        .clk            (clk),
        .rst_n          (rst_n),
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
        .ev_desc        (events[0]),
        .ev_grant       (events[1]),
        .ev_drop        (events[2]),
        .ev_win         (events[3]),
        .ev_rej_late    (events[4]),
        .ev_rej_length  (events[5]),
        .ev_rej_order   (events[6]),
        .ev_rej_same    (events[7]),
        .ev_rej_full    (events[8]),
        .ev_rej_open    (events[9]),
        .ev_expired     (events[10]),
        .cfg_cpb        (cfg_cpb),
        .cfg_guard      (cfg_guard),
        .cfg_offset     (cfg_offset),
        .cfg_limit0     (cfg_limit[0]),
        .cfg_limit1     (cfg_limit[1]),
        .cfg_limit2     (cfg_limit[2]),
        .cfg_limit3     (cfg_limit[3]),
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

    // ======================================================================
    // Results
    // ======================================================================

    int errors;
    int checks;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t ps: %s", $time, message);
        end
    endfunction

    // Coverage of the cases that the sweeps must reach
    int cover_cut_off;
    int cover_cut_after_answer;
    int cover_first_after_core;
    int cover_first_after_apb;
    int cover_apb_abort;
    int cover_clear_with_event;
    int cover_indirect [3];
    int cover_refused;
    int cover_slow_answer;
    int cover_during_init;

    // Wait states of accesses answered by a running core
    int waits_direct_min = 1000;
    int waits_direct_max = 0;
    int waits_indirect_max = 0;

    // ======================================================================
    // Reference model of the register map
    // ======================================================================

    logic [15:0] model_cpb;
    logic [15:0] model_guard;
    logic [15:0] model_offset;
    logic [11:0] model_limit [4];
    logic [11:0] model_reserve;
    logic [3:0]  model_target;
    logic [10:0] model_index;
    logic [31:0] model_data_lo;
    logic [31:0] model_data_hi;
    logic [31:0] model_count [COUNTERS];

    function automatic logic model_mapped(input logic [11:2] word);
        logic [11:0] offset;
        offset = {word, 2'b00};
        return offset <= 12'h018
            || (offset >= 12'h020 && offset <= 12'h030)
            || (offset >= 12'h040 && offset <= 12'h068)
            || (offset >= 12'h080 && offset <= 12'h08C);
    endfunction

    function automatic logic model_refused(input logic [31:0] command);
        logic valid;
        valid = (command == 32'd1) || (command == 32'd2);
        return valid && (model_target > 4'd3 || (command == 32'd2 && model_target != 4'd2));
    endfunction

    function automatic logic model_error(input logic [11:2] word,
                                         input logic        write,
                                         input logic [31:0] wdata);
        logic [11:0] offset;
        offset = {word, 2'b00};
        if (!init_done || !model_mapped(word)) begin
            return 1'b1;
        end
        if (write && (offset == ADDR_ID || offset == ADDR_STATUS || offset == ADDR_TIMEBASE)) begin
            return 1'b1;
        end
        return write && offset == ADDR_IND_CMD && model_refused(wdata);
    endfunction

    function automatic logic [31:0] model_read(input logic [11:2] word);
        logic [11:0] offset;
        offset = {word, 2'b00};
        if (offset >= ADDR_COUNTERS && offset <= 12'h068) begin
            return model_count[4'((offset - ADDR_COUNTERS) >> 2)];
        end
        if (offset >= ADDR_LIMIT0 && offset <= 12'h02C) begin
            return {20'd0, model_limit[2'((offset - ADDR_LIMIT0) >> 2)]};
        end
        case (offset)
            ADDR_ID:          return 32'h4453_4348;
            ADDR_STATUS:      return {8'd0, free_count, table_state1, table_state0,
                                      open_count, any_open, init_done};
            ADDR_FTC:         return {8'd0, ftc};
            ADDR_TIMEBASE:    return {8'd0, timebase};
            ADDR_CPB:         return {16'd0, model_cpb};
            ADDR_GUARD:       return {16'd0, model_guard};
            ADDR_OFFSET:      return {16'd0, model_offset};
            ADDR_RESERVE:     return {20'd0, model_reserve};
            ADDR_IND_ADDR:    return {model_target, 17'd0, model_index};
            ADDR_IND_DATA_LO: return model_data_lo;
            ADDR_IND_DATA_HI: return model_data_hi;
            default:          return 32'd0;
        endcase
    endfunction

    // Indirect stub contents
    function automatic logic [63:0] window_word(input logic table_select, input logic [7:0] index);
        return {8'hC3 ^ index, 23'h2A5A5A, table_select, 24'hA10000 | {table_select, 15'd0, index}, index};
    endfunction

    function automatic logic [63:0] queue_word(input logic [9:0] index);
        return {30'h1234567 ^ {20'd0, index}, 24'h5E0000, index};
    endfunction

    // ======================================================================
    // Access record, shared by both clock domains
    // ======================================================================

    logic [11:0] access_addr;
    logic        access_write;
    logic [31:0] access_wdata;
    time         access_start;
    time         access_raise;
    logic        access_taken;
    logic        access_answered;
    time         access_answer_time;
    logic [31:0] access_expect_data;
    logic        access_expect_err;
    logic        access_err_at_take;
    logic        access_indirect;
    logic        access_indirect_done;
    int          access_loads;

    // Indirect stubs
    logic [2:0]  stub_ack;
    logic [63:0] stub_rdata;
    logic        stub_write;
    logic [63:0] shaper_memory [256];
    int          stub_state [3];
    int          stub_wait [3];
    logic        stub_stall;
    logic [10:0] stub_index [3];
    logic        stub_table;
    logic [63:0] stub_wdata;

    // Core state seen from outside
    logic        core_ready;
    time         core_change;
    time         last_core_reset;
    time         last_apb_reset_end;
    time         last_core_reset_end;
    int          core_resets_ended;

    // Expected indirect request
    logic        expect_valid;
    int          expect_unit;
    logic [10:0] expect_index;
    logic        expect_table;
    logic        expect_writes;
    logic [63:0] expect_wdata;

    // ======================================================================
    // Core domain reset, initialization, counters and status
    // ======================================================================

    int          core_reset_request;
    int          core_reset_left;
    int          init_count;
    int          tick_phase;
    logic        events_on;
    int          event_rate;
    int          status_rate;

    always @(posedge clk) begin
        // Reset driver
        if (core_reset_request != 0) begin
            rst_n           <= 1'b0;
            core_reset_left  = core_reset_request;
            core_reset_request = 0;
        end else if (core_reset_left > 0) begin
            core_reset_left--;
            if (core_reset_left == 0) begin
                rst_n               <= 1'b1;
                last_core_reset_end  = $time;
                core_resets_ended++;
            end
        end

        // Initialization pass of the queue manager
        if (!rst_n) begin
            init_count <= 0;
            init_done  <= 1'b0;
        end else if (!init_done) begin
            init_count <= init_count + 1;
            init_done  <= (init_count == INIT_CYCLES - 1);
        end

        // Tick counters of the boundary engine
        if (!rst_n) begin
            tick_phase = 0;
            ftc      <= '0;
            timebase <= '0;
        end else begin
            tick_phase = (tick_phase + 1) % 16;
            if (tick_phase == 0) begin
                timebase <= timebase + 24'd1;
                ftc      <= ftc + 24'd1;
            end
            if (ftc_load) begin
                ftc <= ftc_load_value;
            end
        end

        // Status
        if (random_below(status_rate) == 0) begin
            any_open     <= random32() % 2 == 1;
            open_count   <= 6'(random_below(33));
            table_state0 <= 2'(random_below(3));
            table_state1 <= 2'(random_below(3));
            free_count   <= 12'(random_below(2049));
        end

        // Event pulses
        for (int i = 0; i < COUNTERS; i++) begin
            events[i] <= rst_n && init_done && events_on && random_below(event_rate) == 0;
        end
    end

    // Core state as seen by the checks
    always @(posedge clk) begin
        if (!rst_n) begin
            last_core_reset = $time;
        end
        if ((rst_n && init_done) != core_ready) begin
            core_ready  = rst_n && init_done;
            core_change = $time;
        end
    end

    // ======================================================================
    // Core domain model and bridge monitor
    // ======================================================================

    logic [31:0] answer_hold_data;
    logic        answer_hold_err;
    logic        answer_hold_acknowledge = 1'b0;

    always @(posedge clk) begin
        logic [11:0] offset;
        offset = {reg_addr, 2'b00};

        // Access taken by the core, unless the reset clears it at this edge
        if (reg_req && rst_n) begin
            checks++;
            if (access_taken) begin
                fail("second core access for one APB access");
            end
            if ({reg_addr, 2'b00} != {access_addr[11:2], 2'b00}
                || reg_write != access_write
                || reg_wdata != access_wdata) begin
                fail($sformatf("core access %03h/%0d/%08h does not match APB access %03h/%0d/%08h",
                               offset, reg_write, reg_wdata,
                               access_addr, access_write, access_wdata));
            end
            if (last_core_reset >= access_raise) begin
                fail($sformatf("core acted on a request raised at %0t before its reset at %0t",
                               access_raise, last_core_reset));
            end
            access_taken       = 1'b1;
            access_err_at_take = model_error(reg_addr, reg_write, reg_wdata);
            if (!init_done) begin
                cover_during_init++;
            end
        end

        // Answer from the registers
        if (reg_ack && u_bridge.busy && rst_n) begin
            checks++;
            if (!access_taken || access_answered) begin
                fail("register answer without a core access");
            end
            access_answered    = 1'b1;
            access_answer_time = $time;
            access_expect_data = model_read(reg_addr);
            access_expect_err  = access_err_at_take;
            if (reg_err !== access_err_at_take) begin
                fail($sformatf("reg_err %0d for %03h, model %0d", reg_err, offset, access_err_at_take));
            end
            if (!reg_write && !reg_err && reg_rdata !== access_expect_data) begin
                fail($sformatf("reg_rdata %08h for %03h, model %08h", reg_rdata, offset,
                               access_expect_data));
            end
        end

        // Answer held while acknowledged
        if (u_bridge.acknowledge && answer_hold_acknowledge) begin
            if (bridge_rdata != answer_hold_data || bridge_err != answer_hold_err) begin
                fail("bridge answer changed while acknowledged");
            end
        end
        answer_hold_acknowledge = u_bridge.acknowledge;
        answer_hold_data        = bridge_rdata;
        answer_hold_err         = bridge_err;

        // Load of the frame time counter
        if (ftc_load) begin
            checks++;
            access_loads++;
            if (access_addr[11:2] != ADDR_FTC[11:2] || !access_write || ftc_load_value != access_wdata[23:0]) begin
                fail($sformatf("ftc_load %06h without a matching FTC write", ftc_load_value));
            end
        end

        // Configuration outputs against the model
        if (rst_n && init_done) begin
            checks++;
            if (cfg_cpb !== model_cpb || cfg_guard !== model_guard || cfg_offset !== model_offset
                || cfg_reserve !== model_reserve
                || cfg_limit[0] !== model_limit[0] || cfg_limit[1] !== model_limit[1]
                || cfg_limit[2] !== model_limit[2] || cfg_limit[3] !== model_limit[3]) begin
                fail("configuration outputs differ from the model");
            end
        end

        // Model state
        if (!rst_n) begin
            model_cpb     <= 16'h024E;
            model_guard   <= '0;
            model_offset  <= '0;
            model_reserve <= '0;
            model_target  <= '0;
            model_index   <= '0;
            model_data_lo <= '0;
            model_data_hi <= '0;
            expect_valid   = 1'b0;
            for (int i = 0; i < 4; i++) begin
                model_limit[i] <= 12'h800;
            end
            for (int i = 0; i < COUNTERS; i++) begin
                model_count[i] <= '0;
            end
        end else begin
            for (int i = 0; i < COUNTERS; i++) begin
                if (reg_req && reg_write && init_done && offset == ADDR_COUNTERS + 12'(4 * i)) begin
                    model_count[i] <= {31'd0, events[i]};
                    if (events[i]) begin
                        cover_clear_with_event++;
                    end
                end else begin
                    model_count[i] <= model_count[i] + {31'd0, events[i]};
                end
            end
            if (reg_req && reg_write && init_done) begin
                case (offset)
                    ADDR_CPB:         model_cpb     <= reg_wdata[15:0];
                    ADDR_GUARD:       model_guard   <= reg_wdata[15:0];
                    ADDR_OFFSET:      model_offset  <= reg_wdata[15:0];
                    ADDR_RESERVE:     model_reserve <= reg_wdata[11:0];
                    ADDR_IND_DATA_LO: model_data_lo <= reg_wdata;
                    ADDR_IND_DATA_HI: model_data_hi <= reg_wdata;
                    default:          ;
                endcase
                if (offset >= ADDR_LIMIT0 && offset <= 12'h02C) begin
                    model_limit[2'((offset - ADDR_LIMIT0) >> 2)] <= reg_wdata[11:0];
                end
                if (offset == ADDR_IND_ADDR) begin
                    model_target <= reg_wdata[31:28];
                    model_index  <= reg_wdata[10:0];
                end
                if (offset == ADDR_IND_CMD && (reg_wdata == 32'd1 || reg_wdata == 32'd2)) begin
                    if (model_refused(reg_wdata)) begin
                        cover_refused++;
                    end else begin
                        expect_valid    = 1'b1;
                        expect_unit     = model_target[3:1] == 3'd0 ? 0 : int'(model_target) - 1;
                        expect_table    = model_target[0];
                        expect_index    = model_index;
                        expect_writes   = reg_wdata == 32'd2;
                        expect_wdata    = {model_data_hi, model_data_lo};
                        access_indirect = 1'b1;
                    end
                end
            end
            if (stub_ack[0] || stub_ack[1] || stub_ack[2]) begin
                access_indirect_done = 1'b1;
                if (!stub_write) begin
                    model_data_lo <= stub_rdata[31:0];
                    model_data_hi <= stub_rdata[63:32];
                end
            end
        end
    end

    // ======================================================================
    // Core domain indirect targets
    // ======================================================================

    // Stub states
    localparam int STUB_IDLE  = 0;
    localparam int STUB_WAIT  = 1;
    localparam int STUB_ACK   = 2;
    localparam int STUB_AFTER = 3;

    assign win_ind_ack   = stub_ack[0];
    assign sh_ind_ack    = stub_ack[1];
    assign qs_ind_ack    = stub_ack[2];
    assign win_ind_rdata = stub_rdata;
    assign sh_ind_rdata  = stub_rdata;
    assign qs_ind_rdata  = stub_rdata;

    always @(posedge clk) begin
        logic [2:0]  request;
        logic [10:0] index [3];
        request  = {qs_ind_req, sh_ind_req, win_ind_req};
        index[0] = {3'd0, win_ind_index};
        index[1] = {3'd0, sh_ind_index};
        index[2] = {1'b0, qs_ind_index};

        if (!rst_n) begin
            stub_ack   <= '0;
            stub_stall <= 1'b0;
            for (int unit = 0; unit < 3; unit++) begin
                stub_state[unit] = STUB_IDLE;
            end
        end else begin
            if (request != 3'b000 && request != 3'b001 && request != 3'b010 && request != 3'b100) begin
                fail("two indirect requests at once");
            end
            for (int unit = 0; unit < 3; unit++) begin
                case (stub_state[unit])
                    STUB_IDLE: begin
                        if (request[unit]) begin
                            checks++;
                            cover_indirect[unit]++;
                            if (!expect_valid || expect_unit != unit) begin
                                fail($sformatf("unexpected indirect request to unit %0d", unit));
                            end else if (index[unit] != (unit == 2 ? {1'b0, expect_index[9:0]}
                                                                   : {3'd0, expect_index[7:0]})
                                         || (unit == 0 && win_ind_table != expect_table)
                                         || (unit == 1 && (sh_ind_write != expect_writes
                                                           || (expect_writes && sh_ind_wdata != expect_wdata)))) begin
                                fail($sformatf("indirect request to unit %0d with wrong fields", unit));
                            end
                            expect_valid      = 1'b0;
                            stub_index[unit] <= index[unit];
                            stub_table       <= win_ind_table;
                            stub_wdata       <= sh_ind_wdata;
                            stub_wait[unit]   = 1 + int'(random_below(16));
                            if (stub_wait[unit] > 12) begin
                                cover_slow_answer++;
                            end
                            stub_state[unit]  = STUB_WAIT;
                        end
                    end
                    STUB_WAIT: begin
                        if (request[unit]) begin
                            fail($sformatf("indirect request %0d longer than one cycle", unit));
                        end
                        if (index[unit] != stub_index[unit]
                            || (unit == 0 && win_ind_table != stub_table)
                            || (unit == 1 && sh_ind_wdata != stub_wdata)) begin
                            fail($sformatf("indirect fields %0d not held until the acknowledge", unit));
                        end
                        stub_wait[unit]--;
                    end
                    STUB_ACK: begin
                        stub_ack[unit]  <= 1'b0;
                        stub_state[unit] = STUB_AFTER;
                    end
                    default: begin
                        if (request[unit]) begin
                            fail($sformatf("indirect request %0d right after its acknowledge", unit));
                        end
                        stub_state[unit] = STUB_IDLE;
                    end
                endcase

                // Acknowledge in the cycle after the wait ends
                if (stub_state[unit] == STUB_WAIT && stub_wait[unit] <= 1 && !stub_stall) begin
                    stub_ack[unit]  <= 1'b1;
                    stub_state[unit] = STUB_ACK;
                    stub_answer(unit, index[unit], win_ind_table, sh_ind_write, sh_ind_wdata);
                end
            end
        end
    end

    task automatic stub_answer(input int          unit,
                               input logic [10:0] index,
                               input logic        table_select,
                               input logic        write,
                               input logic [63:0] wdata);
        stub_write <= unit == 1 && write;
        case (unit)
            0:       stub_rdata <= window_word(table_select, index[7:0]);
            1:       stub_rdata <= shaper_memory[index[7:0]];
            default: stub_rdata <= queue_word(index[9:0]);
        endcase
        if (unit == 1 && write) begin
            shaper_memory[index[7:0]] = wdata;
        end
    endtask

    // ======================================================================
    // APB domain reset, master and completion checks
    // ======================================================================

    // Checks that an operation asks for
    localparam logic [1:0] CHECK_NONE = 2'd0;
    localparam logic [1:0] CHECK_ERR  = 2'd1;
    localparam logic [1:0] CHECK_DATA = 2'd2;
    localparam logic [1:0] CHECK_NEAR = 2'd3;

    typedef struct packed {
        logic [11:0] addr;
        logic        write;
        logic [31:0] wdata;
        logic [1:0]  check;
        logic        expect_err;
        logic [3:0]  gap;
    } operation_t;

    // Expected data in a queue of its own keeps the operation within 64 bits
    operation_t  pending [$];
    logic [31:0] pending_data [$];
    operation_t  current;
    logic [31:0] current_data;
    int          apb_reset_request;
    int          apb_reset_left;
    int          master_state;
    int          master_cycles;
    int          idle_cycles;
    int          issued;
    int          started;
    int          finished;
    int          result_waits;
    logic        hold_req;
    logic [11:2] hold_addr;
    logic        hold_write;
    logic [31:0] hold_wdata;

    task automatic start_access();
        current      = pending.pop_front();
        current_data = pending_data.pop_front();
        apb_sel    <= 1'b1;
        apb_enable <= 1'b0;
        apb_write  <= current.write;
        apb_addr   <= current.addr;
        apb_wdata  <= current.wdata;
        access_addr          = current.addr;
        access_write         = current.write;
        access_wdata         = current.wdata;
        access_start         = $time;
        access_raise         = $time + ACCESS_LIMIT;
        access_taken         = 1'b0;
        access_answered      = 1'b0;
        access_indirect      = 1'b0;
        access_indirect_done = 1'b0;
        access_loads         = 0;
        master_state         = 1;
        master_cycles        = 0;
        started++;
    endtask

    task automatic check_completion();
        logic core_cut;
        logic stable_up;
        logic stable_down;
        checks++;
        core_cut    = last_core_reset >= access_start;
        stable_up   = core_ready && core_change + SYNC_MARGIN < access_start && !core_cut;
        stable_down = !core_ready && core_change + SYNC_MARGIN < access_start;

        // Answer against the model
        if (access_answered && last_core_reset < access_answer_time) begin
            if (apb_slverr !== access_expect_err
                || (!access_write && !apb_slverr && apb_rdata !== access_expect_data)) begin
                fail($sformatf("APB %s %03h answered %08h/%0d, model %08h/%0d",
                               access_write ? "write" : "read", access_addr, apb_rdata, apb_slverr,
                               access_expect_data, access_expect_err));
            end
        end else if (access_answered) begin
            cover_cut_after_answer++;
            if (!apb_slverr && (apb_slverr != access_expect_err
                                || (!access_write && apb_rdata != access_expect_data))) begin
                fail("access answered before a core reset returned a wrong answer");
            end
        end else begin
            if (!apb_slverr) begin
                fail($sformatf("APB access %03h not taken by the core completed without slverr",
                               access_addr));
            end
            if (access_taken || core_cut) begin
                cover_cut_off++;
            end
        end

        // Core state rules
        if (stable_up && access_answered && !access_indirect) begin
            waits_direct_min = result_waits < waits_direct_min ? result_waits : waits_direct_min;
            waits_direct_max = result_waits > waits_direct_max ? result_waits : waits_direct_max;
        end
        if (stable_up && access_answered && access_indirect) begin
            waits_indirect_max = result_waits > waits_indirect_max ? result_waits : waits_indirect_max;
        end
        if (stable_up && !access_answered) begin
            fail($sformatf("APB access %03h refused while the core was up", access_addr));
        end
        if (stable_down) begin
            if (result_waits > (last_apb_reset_end + 3 * PCLK_PERIOD > access_start ? 3 : 1)) begin
                fail($sformatf("access waited %0d cycles while the core was down", result_waits));
            end
        end
        if (!apb_slverr && access_indirect && !access_indirect_done) begin
            fail("indirect command completed before its acknowledge");
        end
        if (!apb_slverr && access_write && access_addr[11:2] == ADDR_FTC[11:2] && access_loads != 1) begin
            fail($sformatf("FTC write gave %0d loads", access_loads));
        end
        if (access_loads > 1) begin
            fail("more than one load for one FTC write");
        end

        // Value that the sequence asked for
        if (current.check != CHECK_NONE) begin
            checks++;
        end
        if (current.check == CHECK_ERR && apb_slverr !== current.expect_err) begin
            fail($sformatf("write %03h of %08h gave slverr %0d, expected %0d",
                           access_addr, access_wdata, apb_slverr, current.expect_err));
        end
        if (current.check == CHECK_DATA && (apb_slverr !== 1'b0 || apb_rdata !== current_data)) begin
            fail($sformatf("read %03h gave %08h/%0d, expected %08h",
                           access_addr, apb_rdata, apb_slverr, current_data));
        end
        if (current.check == CHECK_NEAR
            && (apb_slverr || apb_rdata[31:24] != 8'd0
                || 24'(apb_rdata[23:0] - current_data[23:0]) > 24'd16)) begin
            fail($sformatf("FTC read %08h after loading %06h", apb_rdata, current_data[23:0]));
        end
    endtask

    always @(posedge pclk) begin
        logic in_reset;

        // Protocol checks
        if (apb_ready && !(apb_sel && apb_enable)) begin
            fail("apb_ready outside an access phase");
        end
        if (!apb_rst_n && apb_ready) begin
            fail("apb_ready high during apb_rst_n");
        end
        if (apb_rst_n && bridge_req && hold_req
            && (bridge_addr != hold_addr || bridge_write != hold_write || bridge_wdata != hold_wdata)) begin
            fail("bridge request changed while raised");
        end
        hold_req   = bridge_req;
        hold_addr  = bridge_addr;
        hold_write = bridge_write;
        hold_wdata = bridge_wdata;

        // Completion
        if (master_state == 2) begin
            master_cycles++;
            if (apb_ready) begin
                result_waits = master_cycles - 2;
                check_completion();
                finished++;
                master_state = 0;
                idle_cycles  = 0;
                apb_sel    <= 1'b0;
                apb_enable <= 1'b0;
            end else if ($time - access_start > ACCESS_LIMIT) begin
                fail($sformatf("APB access %03h never completed", access_addr));
                $finish;
            end
        end

        // Reset driver
        if (apb_reset_request != 0) begin
            apb_rst_n         <= 1'b0;
            apb_reset_left     = apb_reset_request;
            apb_reset_request  = 0;
        end else if (apb_reset_left > 0) begin
            apb_reset_left--;
            if (apb_reset_left == 0) begin
                apb_rst_n          <= 1'b1;
                last_apb_reset_end  = $time;
            end
        end
        in_reset = apb_reset_left > 0;

        // Master, back to back when the next operation has no gap
        if (in_reset) begin
            if (master_state != 0) begin
                cover_apb_abort++;
                finished++;
            end
            master_state = 0;
            idle_cycles  = 0;
            apb_sel    <= 1'b0;
            apb_enable <= 1'b0;
        end else if (master_state == 1) begin
            master_cycles++;
            apb_enable  <= 1'b1;
            master_state = 2;
        end else if (master_state == 0 && pending.size() > 0) begin
            if (idle_cycles >= int'(pending[0].gap)) begin
                start_access();
            end else begin
                idle_cycles++;
            end
        end
    end

    // No unknown control output once each domain has been reset
    logic core_was_reset = 1'b0;
    logic apb_was_reset  = 1'b0;

    always @(posedge clk) begin
        if (core_was_reset && apb_was_reset
            && $isunknown({reg_req, reg_ack, reg_err, ftc_load, win_ind_req, sh_ind_req, qs_ind_req,
                           sh_ind_write, cfg_cpb, cfg_guard, cfg_offset, cfg_reserve, cfg_limit[0],
                           cfg_limit[1], cfg_limit[2], cfg_limit[3], u_bridge.acknowledge})) begin
            fail("unknown control output in the core domain");
        end
        if (!rst_n) begin
            core_was_reset <= 1'b1;
        end
    end

    always @(posedge pclk) begin
        if (core_was_reset && apb_was_reset
            && $isunknown({apb_ready, apb_slverr, bridge_req, bridge_ack, core_up})) begin
            fail("unknown control output in the APB domain");
        end
        if (!apb_rst_n) begin
            apb_was_reset <= 1'b1;
        end
    end

    always @(posedge bridge_req) begin
        access_raise = $time;
    end

    always @(negedge pclk) begin
        if (!apb_rst_n && apb_ready) begin
            fail("apb_ready high during apb_rst_n");
        end
    end

    // ======================================================================
    // Sequencer steps
    // ======================================================================

    function automatic void push(input logic [11:0] addr,
                                 input logic        write,
                                 input logic [31:0] wdata,
                                 input logic [1:0]  check,
                                 input logic        expect_err,
                                 input logic [31:0] expect_data,
                                 input int          gap);
        pending.push_back({addr, write, wdata, check, expect_err, 4'(gap)});
        pending_data.push_back(expect_data);
        issued++;
    endfunction

    function automatic void push_read(input logic [11:0] addr, input logic [31:0] value);
        push(addr, 1'b0, 32'd0, CHECK_DATA, 1'b0, value, 0);
    endfunction

    function automatic void push_write(input logic [11:0] addr, input logic [31:0] value,
                                       input logic slverr);
        push(addr, 1'b1, value, CHECK_ERR, slverr, 32'd0, 0);
    endfunction

    function automatic logic [11:0] random_address();
        int unsigned pick;
        pick = random_below(16);
        if (pick < 5) begin
            return 12'(random_below(8) * 4);
        end
        if (pick < 8) begin
            return 12'h020 + 12'(random_below(5) * 4);
        end
        if (pick < 11) begin
            return ADDR_COUNTERS + 12'(random_below(COUNTERS) * 4);
        end
        if (pick < 14) begin
            return ADDR_IND_ADDR + 12'(random_below(4) * 4);
        end
        return 12'(random32());
    endfunction

    function automatic logic [31:0] random_data(input logic [11:0] addr);
        if (addr[11:2] == ADDR_IND_CMD[11:2]) begin
            return random_below(4) == 0 ? random32() : 32'(random_below(4));
        end
        if (addr[11:2] == ADDR_IND_ADDR[11:2]) begin
            return {4'(random_below(5)), 28'(random32())};
        end
        return random32();
    endfunction

    function automatic void push_random(input int count);
        logic [11:0] addr;
        for (int i = 0; i < count; i++) begin
            addr = random_address();
            push(addr, random32() % 2 == 1, random_data(addr), CHECK_NONE, 1'b0, 32'd0,
                 random_below(4) == 0 ? int'(random_below(4)) : 0);
        end
    endfunction

    // Start state of a reset sweep, then the operation that the reset meets
    function automatic void push_sweep_start();
        push_random(1 + int'(random_below(6)));
        if (random_below(2) == 0) begin
            push(ADDR_IND_ADDR, 1'b1, {4'(random_below(4)), 17'd0, 11'(random32())},
                 CHECK_NONE, 1'b0, 32'd0, 0);
        end
        if (random_below(4) == 0) begin
            push(ADDR_IND_CMD, 1'b1, 32'd1, CHECK_NONE, 1'b0, 32'd0, 0);
        end else begin
            push(random_address(), random32() % 2 == 1, random32(), CHECK_NONE, 1'b0, 32'd0, 0);
        end
    endfunction

    // Operations are queued by a process without timing controls, which
    // keeps the sequencer small for the simulator build.
    localparam int QUEUE_RESET_VALUES   = 0;
    localparam int QUEUE_EVERY_REGISTER = 1;
    localparam int QUEUE_INDIRECT       = 2;
    localparam int QUEUE_RANDOM         = 3;
    localparam int QUEUE_SWEEP_START    = 4;
    localparam int QUEUE_COUNTERS       = 5;

    int   queue_kind;
    int   queue_count;
    int   queue_requests;
    int   queue_done;
    event queue_event;

    always @(queue_event) begin
        case (queue_kind)
            QUEUE_RESET_VALUES:   push_reset_values();
            QUEUE_EVERY_REGISTER: push_every_register();
            QUEUE_INDIRECT:       push_indirect();
            QUEUE_RANDOM:         push_random(queue_count);
            QUEUE_COUNTERS:       push_counters(queue_count);
            default:              push_sweep_start();
        endcase
        queue_done++;
    end

    task automatic queue_operations(input int kind, input int count);
        queue_kind  = kind;
        queue_count = count;
        queue_requests++;
        -> queue_event;
        wait (queue_done == queue_requests);
    endtask

    task automatic drain();
        wait (finished >= issued);
    endtask

    // Steps resume 1 ps after the edge, so that a request set by them is
    // always taken at the next edge.
    task automatic wait_pclk(input int cycles);
        repeat (cycles) begin
            @(posedge pclk);
            #1;
        end
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic wait_core_up();
        wait (core_ready);
        wait_pclk(4);
    endtask

    function automatic void check_idle();
        checks++;
        if (bridge_req || bridge_ack || u_bridge.acknowledge || u_bridge.busy
            || (rst_n && !u_bridge.armed) || master_state != 0) begin
            fail($sformatf("bridge not idle: req %0d ack %0d core ack %0d busy %0d armed %0d",
                           bridge_req, bridge_ack, u_bridge.acknowledge, u_bridge.busy,
                           u_bridge.armed));
        end
    endfunction

    // ======================================================================
    // Test steps
    // ======================================================================

    function automatic void push_reset_values();
        push_read(ADDR_ID, 32'h4453_4348);
        push_read(ADDR_CPB, 32'h0000_024E);
        push_read(ADDR_GUARD, 32'd0);
        push_read(ADDR_OFFSET, 32'd0);
        for (int i = 0; i < 4; i++) begin
            push_read(ADDR_LIMIT0 + 12'(4 * i), 32'h0000_0800);
        end
        push_read(ADDR_RESERVE, 32'd0);
        for (int i = 0; i < COUNTERS; i++) begin
            push_read(ADDR_COUNTERS + 12'(4 * i), 32'd0);
        end
        push_read(ADDR_IND_ADDR, 32'd0);
        push_read(ADDR_IND_DATA_LO, 32'd0);
        push_read(ADDR_IND_DATA_HI, 32'd0);
        push_read(ADDR_IND_CMD, 32'd0);
    endfunction

    function automatic void push_every_register();
        logic [31:0] value;
        logic [11:0] addr;

        // Read and write registers
        for (int pass = 0; pass < 4; pass++) begin
            for (int i = 0; i < 8; i++) begin
                addr  = i < 3 ? 12'h010 + 12'(4 * i) : 12'h020 + 12'(4 * (i - 3));
                value = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'd0 : random32();
                push_write(addr, value, 1'b0);
                push_read(addr, value & (i < 3 ? 32'h0000_FFFF : 32'h0000_0FFF));
            end
            value = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'd0 : random32();
            push_write(ADDR_IND_ADDR, value, 1'b0);
            push_read(ADDR_IND_ADDR, value & 32'hF000_07FF);
            value = random32();
            push_write(ADDR_IND_DATA_LO, value, 1'b0);
            push_read(ADDR_IND_DATA_LO, value);
            value = random32();
            push_write(ADDR_IND_DATA_HI, value, 1'b0);
            push_read(ADDR_IND_DATA_HI, value);
        end

        // Read-only registers refuse writes
        push_write(ADDR_ID, random32(), 1'b1);
        push_write(ADDR_STATUS, random32(), 1'b1);
        push_write(ADDR_TIMEBASE, random32(), 1'b1);
        push_read(ADDR_ID, 32'h4453_4348);
        push(ADDR_STATUS, 1'b0, 32'd0, CHECK_NONE, 1'b0, 32'd0, 0);
        push(ADDR_TIMEBASE, 1'b0, 32'd0, CHECK_NONE, 1'b0, 32'd0, 0);

        // Frame time counter load
        for (int i = 0; i < 4; i++) begin
            value = random32();
            push_write(ADDR_FTC, value, 1'b0);
            push(ADDR_FTC, 1'b0, 32'd0, CHECK_NEAR, 1'b0, value, 0);
        end

        // Every word of the map, with byte offsets in bits 1:0
        for (int word = 0; word < 1024; word++) begin
            push(12'(4 * word), 1'b0, 32'd0, CHECK_NONE, 1'b0, 32'd0, 0);
            addr = 12'(4 * word) | 12'(random_below(4));
            push(addr, 1'b1, random_data(addr), CHECK_NONE, 1'b0, 32'd0, 0);
        end
    endfunction

    function automatic void push_indirect();
        logic [63:0] word;
        logic [10:0] index;

        // Window tables and queue state, read only
        for (int i = 0; i < 24; i++) begin
            index = 11'(random32());
            for (int target = 0; target < 4; target++) begin
                if (target != 2) begin
                    push_write(ADDR_IND_ADDR, {4'(target), 17'(random32()), index}, 1'b0);
                    push_write(ADDR_IND_CMD, 32'd1, 1'b0);
                    word = target == 3 ? queue_word(index[9:0]) : window_word(target[0], index[7:0]);
                    push_read(ADDR_IND_DATA_LO, word[31:0]);
                    push_read(ADDR_IND_DATA_HI, word[63:32]);
                    push_write(ADDR_IND_CMD, 32'd2, 1'b1);
                    push_read(ADDR_IND_DATA_LO, word[31:0]);
                end
            end
        end

        // Shaper written and read back
        for (int i = 0; i < 24; i++) begin
            index = 11'(random32());
            word  = {random32(), random32()};
            push_write(ADDR_IND_ADDR, {4'd2, 17'd0, index}, 1'b0);
            push_write(ADDR_IND_DATA_LO, word[31:0], 1'b0);
            push_write(ADDR_IND_DATA_HI, word[63:32], 1'b0);
            push_write(ADDR_IND_CMD, 32'd2, 1'b0);
            push_read(ADDR_IND_DATA_LO, word[31:0]);
            push_read(ADDR_IND_DATA_HI, word[63:32]);
            push_write(ADDR_IND_DATA_LO, random32(), 1'b0);
            push_write(ADDR_IND_DATA_HI, random32(), 1'b0);
            push_write(ADDR_IND_CMD, 32'd1, 1'b0);
            push_read(ADDR_IND_DATA_LO, word[31:0]);
            push_read(ADDR_IND_DATA_HI, word[63:32]);
        end

        // Targets without a unit, and commands that do nothing
        for (int target = 4; target < 16; target++) begin
            push_write(ADDR_IND_ADDR, {4'(target), 28'(random32())}, 1'b0);
            push_write(ADDR_IND_CMD, 32'd1, 1'b1);
            push_write(ADDR_IND_CMD, 32'd2, 1'b1);
        end
        push_write(ADDR_IND_ADDR, {4'd2, 28'd5}, 1'b0);
        push_write(ADDR_IND_CMD, 32'd0, 1'b0);
        push_write(ADDR_IND_CMD, 32'd3, 1'b0);
        push_write(ADDR_IND_CMD, 32'h0000_0101, 1'b0);
        push_write(ADDR_IND_CMD, 32'h8000_0002, 1'b0);
        push_read(ADDR_IND_CMD, 32'd0);
    endfunction

    function automatic void push_counters(input int count);
        for (int i = 0; i < count; i++) begin
            push(ADDR_COUNTERS + 12'(4 * random_below(COUNTERS)), random_below(3) == 0,
                 random32(), CHECK_NONE, 1'b0, 32'd0, 0);
        end
    endfunction

    // Counter reads and clears against frequent events
    task automatic test_counters();
        events_on  = 1'b1;
        event_rate = 3;
        queue_operations(QUEUE_COUNTERS, 300);
        drain();
        event_rate = 40;
    endtask

    // Core reset while an indirect access waits on its unit
    task automatic test_core_reset_in_indirect();
        for (int target = 0; target < 4; target++) begin
            wait_core_up();
            push_write(ADDR_IND_ADDR, {4'(target), 28'(random32())}, 1'b0);
            drain();
            stub_stall = 1'b1;
            push(ADDR_IND_CMD, 1'b1, 32'd1, CHECK_ERR, 1'b1, 32'd0, 0);
            wait (access_taken);
            wait_clk(20 + int'(random_below(40)));
            core_reset_request = CORE_RESET;
            wait (!rst_n);
            drain();
            wait (rst_n);
            wait_core_up();
            wait_pclk(2);
            check_idle();
            push_read(ADDR_ID, 32'h4453_4348);
            push_write(ADDR_IND_ADDR, {4'(target), 28'(random32())}, 1'b0);
            push_write(ADDR_IND_CMD, 32'd1, 1'b0);
            drain();
        end
    endtask

    // Access in the first pclk cycle after the core reset ends
    task automatic first_after_core_reset(input int ended_before);
        wait (core_resets_ended > ended_before);
        push(random_address(), random32() % 2 == 1, random32(), CHECK_ERR, 1'b1, 32'd0, 0);
        drain();
        cover_first_after_core++;
        checks++;
        if (access_start - last_core_reset_end > time'(PCLK_PERIOD) + time'(PCLK_JITTER)) begin
            fail("access after the core reset did not start in the first pclk cycle");
        end
        if (result_waits > 1) begin
            fail($sformatf("access after the core reset waited %0d cycles", result_waits));
        end
    endtask

    // Access in the first cycle after the APB reset ends
    task automatic first_after_apb_reset();
        logic [11:0] addr;
        wait (apb_reset_left > 0);
        addr = random_address();
        push(addr, random32() % 2 == 1, random_data(addr), CHECK_NONE, 1'b0, 32'd0, 0);
        drain();
        cover_first_after_apb++;
        checks++;
        if (access_start != last_apb_reset_end) begin
            fail($sformatf("access after the APB reset started at %0t, reset ended at %0t",
                           access_start, last_apb_reset_end));
        end
    endtask

    // Reset of the core at each clk cycle of a transfer
    task automatic test_core_reset_sweep();
        int ended_before;
        for (int cycle = 0; cycle < 110; cycle++) begin
            if (cycle % 16 == 0) begin
                events_on = 1'b0;
            end
            queue_operations(QUEUE_SWEEP_START, 0);
            wait (started >= issued);
            wait_clk(cycle);
            ended_before       = core_resets_ended;
            core_reset_request = CORE_RESET;
            wait (!rst_n);
            drain();
            first_after_core_reset(ended_before);
            wait_core_up();
            wait_pclk(2);
            check_idle();
            if (!events_on) begin
                queue_operations(QUEUE_RESET_VALUES, 0);
                drain();
                events_on = 1'b1;
            end
        end
    endtask

    // Core resets shorter than the minimum leave the request raised before
    // them still high when they end, which the core side must pass over.
    task automatic test_short_core_reset();
        int ended_before;
        for (int length = 1; length <= 40; length++) begin
            if (length % 2 == 0) begin
                queue_operations(QUEUE_SWEEP_START, 0);
                wait (started >= issued);
                wait_clk(int'(random_below(60)));
                core_reset_request = length;
                wait (!rst_n);
                drain();
            end else begin
                // Writes right after a short reset reach the core before
                // core_up falls at pclk, and must have no effect.
                drain();
                wait_pclk(8);
                ended_before       = core_resets_ended;
                core_reset_request = length;
                wait (core_resets_ended > ended_before);
                for (int i = 0; i < 3; i++) begin
                    push(12'h010 + 12'(4 * random_below(9)), 1'b1, random32(), CHECK_NONE, 1'b0, 32'd0, 0);
                end
                drain();
            end
            wait_core_up();
            wait_pclk(2);
            check_idle();
            queue_operations(QUEUE_RANDOM, 2);
            drain();
        end
    endtask

    // Reset of the APB side at each pclk cycle of a transfer
    task automatic test_apb_reset_sweep();
        for (int cycle = 0; cycle < 42; cycle++) begin
            queue_operations(QUEUE_SWEEP_START, 0);
            wait (started >= issued);
            wait_pclk(cycle / 3);
            apb_reset_request = APB_RESET;
            first_after_apb_reset();
            wait_pclk(6);
            check_idle();
        end
    endtask

    // Both resets at their minimum length, together and from random offsets
    task automatic test_both_resets();
        int core_delay;
        int apb_delay;
        int ended_before;
        for (int i = 0; i < 40; i++) begin
            queue_operations(QUEUE_SWEEP_START, 0);
            wait (started >= issued);
            core_delay   = i < 14 ? 0 : int'(random_below(80));
            apb_delay    = i < 14 ? i : int'(random_below(9));
            ended_before = core_resets_ended;
            if (i < 14) begin
                wait_pclk(apb_delay);
                core_reset_request = CORE_RESET;
                apb_reset_request  = APB_RESET;
            end else if (core_delay < 9 * apb_delay) begin
                wait_clk(core_delay);
                core_reset_request = CORE_RESET;
                wait_pclk(apb_delay - core_delay / 9);
                apb_reset_request  = APB_RESET;
            end else begin
                wait_pclk(apb_delay);
                apb_reset_request  = APB_RESET;
                wait_clk(core_delay - 9 * apb_delay);
                core_reset_request = CORE_RESET;
            end
            first_after_apb_reset();
            if (core_resets_ended == ended_before) begin
                first_after_core_reset(ended_before);
            end
            wait_core_up();
            wait_pclk(2);
            check_idle();
            queue_operations(QUEUE_RANDOM, 2);
            drain();
        end
    endtask

    // ======================================================================
    // Run
    // ======================================================================

    int unsigned seed;
    int          clk_phase;
    int          pclk_phase;
    logic        clocks_ready = 1'b0;

    // Clocks from random phases
    initial begin
        wait (clocks_ready);
        #(clk_phase);
        forever begin
            clk = 1'b1;
            #(CLK_PERIOD / 2);
            clk = 1'b0;
            #(CLK_PERIOD - CLK_PERIOD / 2);
        end
    end

    initial begin
        wait (clocks_ready);
        #(pclk_phase);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2 - PCLK_JITTER + int'(random_below(2 * PCLK_JITTER + 1)));
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
        for (int i = 0; i < 8; i++) begin
            void'(random32());
        end
        clk_phase  = int'(random_below(CLK_PERIOD));
        pclk_phase = int'(random_below(PCLK_PERIOD));

        clk                = 1'b0;
        pclk               = 1'b0;
        scan_en            = 1'b0;
        rst_n              = 1'b0;
        apb_rst_n          = 1'b0;
        apb_sel            = 1'b0;
        apb_enable         = 1'b0;
        apb_write          = 1'b0;
        apb_addr           = '0;
        apb_wdata          = '0;
        any_open           = 1'b0;
        open_count         = '0;
        table_state0       = '0;
        table_state1       = '0;
        free_count         = '0;
        events             = '0;
        events_on          = 1'b0;
        event_rate         = 40;
        status_rate        = 50;
        stub_stall         = 1'b0;
        stub_rdata         = '0;
        stub_write         = 1'b0;
        core_reset_request = 0;
        core_reset_left    = CORE_RESET + int'(random_below(40));
        apb_reset_request  = 0;
        apb_reset_left     = APB_RESET + int'(random_below(6));
        last_core_reset    = 0;
        last_apb_reset_end = 0;
        last_core_reset_end = 0;
        core_resets_ended  = 0;
        core_ready         = 1'b0;
        core_change        = 0;
        access_raise       = 0;
        access_start       = 0;
        access_addr        = '0;
        access_write       = 1'b0;
        access_taken       = 1'b0;
        access_answered    = 1'b0;
        expect_valid       = 1'b0;
        master_state       = 0;
        hold_req           = 1'b0;
        for (int i = 0; i < 256; i++) begin
            shaper_memory[i] = {random32(), random32()};
        end

        clocks_ready = 1'b1;

        // Accesses during initialization
        wait (apb_rst_n);
        while (!core_ready) begin
            push(random_address(), random32() % 2 == 1, random32(), CHECK_ERR, 1'b1, 32'd0, 0);
            drain();
        end
        wait_core_up();
        queue_operations(QUEUE_RESET_VALUES, 0);
        queue_operations(QUEUE_EVERY_REGISTER, 0);
        queue_operations(QUEUE_INDIRECT, 0);
        drain();
        test_counters();
        queue_operations(QUEUE_RANDOM, 400);
        drain();
        test_core_reset_in_indirect();
        test_core_reset_sweep();
        test_short_core_reset();
        test_apb_reset_sweep();
        test_both_resets();
        queue_operations(QUEUE_RANDOM, 200);
        drain();

        // Coverage of the directed cases
        if (cover_cut_off == 0 || cover_first_after_core == 0 || cover_first_after_apb == 0
            || cover_apb_abort == 0 || cover_clear_with_event == 0 || cover_refused == 0
            || cover_indirect[0] == 0 || cover_indirect[1] == 0 || cover_indirect[2] == 0
            || cover_slow_answer == 0 || cover_during_init == 0) begin
            fail("a directed case was never reached");
        end
        $display("tb_apb seed %0d: clk phase %0d ps, pclk phase %0d ps, %0d accesses, %0d checks",
                 seed, clk_phase, pclk_phase, finished, checks);
        $display("tb_apb seed %0d: cut off %0d, cut after answer %0d, APB aborts %0d, clear with event %0d",
                 seed, cover_cut_off, cover_cut_after_answer, cover_apb_abort, cover_clear_with_event);
        $display("tb_apb seed %0d: indirect %0d/%0d/%0d, refused %0d, first after core %0d, first after APB %0d",
                 seed, cover_indirect[0], cover_indirect[1], cover_indirect[2], cover_refused,
                 cover_first_after_core, cover_first_after_apb);
        $display("tb_apb seed %0d: wait states direct %0d to %0d, indirect up to %0d, %0d during initialization",
                 seed, waits_direct_min, waits_direct_max, waits_indirect_max, cover_during_init);
        if (errors == 0) begin
            $display("tb_apb seed %0d: PASS", seed);
        end else begin
            $display("tb_apb seed %0d: FAIL with %0d errors", seed, errors);
        end
        $finish;
    end

endmodule
