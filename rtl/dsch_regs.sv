// ==========================================================================
// dsch_regs.sv    Configuration, status and counter registers
// ==========================================================================

module dsch_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Access from the bridge
    input  logic        reg_req,
    input  logic [11:2] reg_addr,
    input  logic        reg_write,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_err,

    // Status
    input  logic        init_done,
    input  logic        any_open,
    input  logic [5:0]  open_count,
    input  logic [1:0]  table_state0,
    input  logic [1:0]  table_state1,
    input  logic [11:0] free_count,
    input  logic [23:0] ftc,
    input  logic [23:0] timebase,

    // Event pulses
    input  logic        ev_desc,
    input  logic        ev_grant,
    input  logic        ev_drop,
    input  logic        ev_win,
    input  logic        ev_rej_late,
    input  logic        ev_rej_length,
    input  logic        ev_rej_order,
    input  logic        ev_rej_same,
    input  logic        ev_rej_full,
    input  logic        ev_rej_open,
    input  logic        ev_expired,

    // Configuration
    output logic [15:0] cfg_cpb,
    output logic [15:0] cfg_guard,
    output logic [15:0] cfg_offset,
    output logic [11:0] cfg_limit0,
    output logic [11:0] cfg_limit1,
    output logic [11:0] cfg_limit2,
    output logic [11:0] cfg_limit3,
    output logic [11:0] cfg_reserve,
    output logic        ftc_load,
    output logic [23:0] ftc_load_value,

    // Window tables, targets 0 and 1
    output logic        win_ind_req,
    output logic        win_ind_table,
    output logic [7:0]  win_ind_index,
    input  logic        win_ind_ack,
    input  logic [63:0] win_ind_rdata,

    // Shaper, target 2
    output logic        sh_ind_req,
    output logic        sh_ind_write,
    output logic [7:0]  sh_ind_index,
    output logic [63:0] sh_ind_wdata,
    input  logic        sh_ind_ack,
    input  logic [63:0] sh_ind_rdata,

    // Queue state, target 3
    output logic        qs_ind_req,
    output logic [9:0]  qs_ind_index,
    input  logic        qs_ind_ack,
    input  logic [63:0] qs_ind_rdata
);

    // Register map
    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_STATUS      = 12'h004;
    localparam logic [11:0] ADDR_FTC         = 12'h008;
    localparam logic [11:0] ADDR_TIMEBASE    = 12'h00C;
    localparam logic [11:0] ADDR_CPB         = 12'h010;
    localparam logic [11:0] ADDR_GUARD       = 12'h014;
    localparam logic [11:0] ADDR_OFFSET      = 12'h018;
    localparam logic [11:0] ADDR_LIMIT0      = 12'h020;
    localparam logic [11:0] ADDR_LIMIT1      = 12'h024;
    localparam logic [11:0] ADDR_LIMIT2      = 12'h028;
    localparam logic [11:0] ADDR_LIMIT3      = 12'h02C;
    localparam logic [11:0] ADDR_RESERVE     = 12'h030;
    localparam logic [11:0] ADDR_COUNTERS    = 12'h040;
    localparam logic [11:0] ADDR_IND_ADDR    = 12'h080;
    localparam logic [11:0] ADDR_IND_DATA_LO = 12'h084;
    localparam logic [11:0] ADDR_IND_DATA_HI = 12'h088;
    localparam logic [11:0] ADDR_IND_CMD     = 12'h08C;

    localparam int          COUNTERS         = 11;

    // Values and codes
    localparam logic [31:0] ID_VALUE         = 32'h4453_4348;
    localparam logic [15:0] CPB_RESET        = 16'h024E;
    localparam logic [11:0] LIMIT_RESET      = 12'h800;
    localparam logic [31:0] COMMAND_READ     = 32'd1;
    localparam logic [31:0] COMMAND_WRITE    = 32'd2;
    localparam logic [3:0]  TARGET_SHAPER    = 4'd2;
    localparam logic [3:0]  TARGET_QUEUE     = 4'd3;

    logic                perform;
    logic                mapped;
    logic                read_only;
    logic [31:0]         read_data;
    logic                error;

    logic [COUNTERS-1:0] events;
    logic [COUNTERS-1:0] counter_hit;
    logic [31:0]         counts [COUNTERS];
    logic [31:0]         counter_data;

    logic [14:0]         ind_addr;
    logic [3:0]          ind_target;
    logic [10:0]         ind_index;
    logic [31:0]         ind_data_lo;
    logic [31:0]         ind_data_hi;
    logic                command_read;
    logic                command_write;
    logic                command_refused;
    logic                indirect_start;
    logic                indirect_done;
    logic                read_done;
    logic [63:0]         indirect_rdata;
    logic                window_wait;
    logic                shaper_wait;
    logic                queue_wait;
    logic                indirect_write;

    // Writes of an initialized core
    assign perform = reg_req && reg_write && init_done;

    // Counter decode
    assign events = {ev_expired, ev_rej_open, ev_rej_full, ev_rej_same,
                     ev_rej_order, ev_rej_length, ev_rej_late, ev_win,
                     ev_drop, ev_grant, ev_desc};

    always_comb begin
        counter_data = '0;
        for (int i = 0; i < COUNTERS; i++) begin
            counter_hit[i] = (reg_addr == ADDR_COUNTERS[11:2] + 10'(i));
            counter_data   = counter_data | (counts[i] & {32{counter_hit[i]}});
        end
    end

    // Address decode and read data
    always_comb begin
        mapped    = 1'b1;
        read_only = 1'b0;
        read_data = '0;
        case (reg_addr)
            ADDR_ID[11:2]: begin
                read_only = 1'b1;
                read_data = ID_VALUE;
            end
            ADDR_STATUS[11:2]: begin
                read_only = 1'b1;
                read_data = {8'd0, free_count, table_state1, table_state0,
                             open_count, any_open, init_done};
            end
            ADDR_FTC[11:2]: begin
                read_data = {8'd0, ftc};
            end
            ADDR_TIMEBASE[11:2]: begin
                read_only = 1'b1;
                read_data = {8'd0, timebase};
            end
            ADDR_CPB[11:2]: begin
                read_data = {16'd0, cfg_cpb};
            end
            ADDR_GUARD[11:2]: begin
                read_data = {16'd0, cfg_guard};
            end
            ADDR_OFFSET[11:2]: begin
                read_data = {16'd0, cfg_offset};
            end
            ADDR_LIMIT0[11:2]: begin
                read_data = {20'd0, cfg_limit0};
            end
            ADDR_LIMIT1[11:2]: begin
                read_data = {20'd0, cfg_limit1};
            end
            ADDR_LIMIT2[11:2]: begin
                read_data = {20'd0, cfg_limit2};
            end
            ADDR_LIMIT3[11:2]: begin
                read_data = {20'd0, cfg_limit3};
            end
            ADDR_RESERVE[11:2]: begin
                read_data = {20'd0, cfg_reserve};
            end
            ADDR_IND_ADDR[11:2]: begin
                read_data = {ind_target, 17'd0, ind_index};
            end
            ADDR_IND_DATA_LO[11:2]: begin
                read_data = ind_data_lo;
            end
            ADDR_IND_DATA_HI[11:2]: begin
                read_data = ind_data_hi;
            end
            ADDR_IND_CMD[11:2]: begin
                read_data = '0;
            end
            default: begin
                mapped    = |counter_hit;
                read_data = counter_data;
            end
        endcase
    end

    assign reg_rdata = read_data;

    // Indirect command check
    assign ind_target      = ind_addr[14:11];
    assign ind_index       = ind_addr[10:0];
    assign command_read    = (reg_wdata == COMMAND_READ);
    assign command_write   = (reg_wdata == COMMAND_WRITE);
    assign command_refused = (command_read || command_write)
                          && (ind_target[3:2] != 2'd0
                              || (command_write && ind_target != TARGET_SHAPER));

    assign error = !init_done
                || !mapped
                || (reg_write && read_only)
                || (reg_write && reg_addr == ADDR_IND_CMD[11:2] && command_refused);

    assign indirect_start = perform
                         && reg_addr == ADDR_IND_CMD[11:2]
                         && (command_read || command_write)
                         && !command_refused;

    // Answer to the bridge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_ack  <= 1'b0;
            reg_err  <= 1'b0;
            ftc_load <= 1'b0;
        end else begin
            reg_ack  <= (reg_req && !indirect_start) || indirect_done;
            ftc_load <= perform && reg_addr == ADDR_FTC[11:2];
            if (reg_req) begin
                reg_err <= error;
            end
        end
    end

    // The load value is the bridge's held write data, stable until the
    // next access, so it needs no register of its own.
    assign ftc_load_value = reg_wdata[23:0];

    // Configuration registers
    dsch_regs_field #(.WIDTH(16), .RESET(CPB_RESET)) u_cpb (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (perform && reg_addr == ADDR_CPB[11:2]),
        .data    (reg_wdata[15:0]),
        .value   (cfg_cpb)
    );

    dsch_regs_field #(.WIDTH(16), .RESET(16'd0)) u_guard (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (perform && reg_addr == ADDR_GUARD[11:2]),
        .data    (reg_wdata[15:0]),
        .value   (cfg_guard)
    );

    dsch_regs_field #(.WIDTH(16), .RESET(16'd0)) u_offset (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (perform && reg_addr == ADDR_OFFSET[11:2]),
        .data    (reg_wdata[15:0]),
        .value   (cfg_offset)
    );

    dsch_regs_field #(.WIDTH(12), .RESET(LIMIT_RESET)) u_limit0 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (perform && reg_addr == ADDR_LIMIT0[11:2]),
        .data    (reg_wdata[11:0]),
        .value   (cfg_limit0)
    );

    dsch_regs_field #(.WIDTH(12), .RESET(LIMIT_RESET)) u_limit1 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (perform && reg_addr == ADDR_LIMIT1[11:2]),
        .data    (reg_wdata[11:0]),
        .value   (cfg_limit1)
    );

    dsch_regs_field #(.WIDTH(12), .RESET(LIMIT_RESET)) u_limit2 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (perform && reg_addr == ADDR_LIMIT2[11:2]),
        .data    (reg_wdata[11:0]),
        .value   (cfg_limit2)
    );

    dsch_regs_field #(.WIDTH(12), .RESET(LIMIT_RESET)) u_limit3 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (perform && reg_addr == ADDR_LIMIT3[11:2]),
        .data    (reg_wdata[11:0]),
        .value   (cfg_limit3)
    );

    dsch_regs_field #(.WIDTH(12), .RESET(12'd0)) u_reserve (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (perform && reg_addr == ADDR_RESERVE[11:2]),
        .data    (reg_wdata[11:0]),
        .value   (cfg_reserve)
    );

    // Counters
    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        dsch_regs_counter u_counter (
            .clk   (clk),
            .rst_n (rst_n),
            .pulse (events[i]),
            .clear (perform && counter_hit[i]),
            .count (counts[i])
        );
    end

    // Indirect address and data
    dsch_regs_field #(.WIDTH(15), .RESET(15'd0)) u_ind_addr (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (perform && reg_addr == ADDR_IND_ADDR[11:2]),
        .data    ({reg_wdata[31:28], reg_wdata[10:0]}),
        .value   (ind_addr)
    );

    dsch_regs_field #(.WIDTH(32), .RESET(32'd0)) u_ind_data_lo (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   ((perform && reg_addr == ADDR_IND_DATA_LO[11:2]) || read_done),
        .data    (read_done ? indirect_rdata[31:0] : reg_wdata),
        .value   (ind_data_lo)
    );

    dsch_regs_field #(.WIDTH(32), .RESET(32'd0)) u_ind_data_hi (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   ((perform && reg_addr == ADDR_IND_DATA_HI[11:2]) || read_done),
        .data    (read_done ? indirect_rdata[63:32] : reg_wdata),
        .value   (ind_data_hi)
    );

    // Indirect request
    // The request is a one-cycle pulse, because the units take a new request
    // whenever theirs is high and they are idle. The waiting flops qualify
    // the acknowledge and steer its data.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            win_ind_req    <= 1'b0;
            sh_ind_req     <= 1'b0;
            qs_ind_req     <= 1'b0;
            window_wait    <= 1'b0;
            shaper_wait    <= 1'b0;
            queue_wait     <= 1'b0;
            indirect_write <= 1'b0;
        end else begin
            win_ind_req <= indirect_start && ind_target[3:1] == 3'd0;
            sh_ind_req  <= indirect_start && ind_target == TARGET_SHAPER;
            qs_ind_req  <= indirect_start && ind_target == TARGET_QUEUE;
            if (indirect_start) begin
                window_wait    <= (ind_target[3:1] == 3'd0);
                shaper_wait    <= (ind_target == TARGET_SHAPER);
                queue_wait     <= (ind_target == TARGET_QUEUE);
                indirect_write <= command_write;
            end else if (indirect_done) begin
                window_wait    <= 1'b0;
                shaper_wait    <= 1'b0;
                queue_wait     <= 1'b0;
            end
        end
    end

    assign indirect_done  = (window_wait && win_ind_ack)
                         || (shaper_wait && sh_ind_ack)
                         || (queue_wait && qs_ind_ack);

    assign read_done      = indirect_done && !indirect_write;

    assign indirect_rdata = (win_ind_rdata & {64{window_wait}})
                          | (sh_ind_rdata & {64{shaper_wait}})
                          | (qs_ind_rdata & {64{queue_wait}});

    // Indirect fields, held until the acknowledge
    assign win_ind_table = ind_target[0];
    assign win_ind_index = ind_index[7:0];

    assign sh_ind_write  = indirect_write;
    assign sh_ind_index  = ind_index[7:0];
    assign sh_ind_wdata  = {ind_data_hi, ind_data_lo};

    assign qs_ind_index  = ind_index[9:0];

endmodule
