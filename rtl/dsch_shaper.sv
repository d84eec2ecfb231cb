// ==========================================================================
// dsch_shaper.sv    Per-ONU token buckets of residential traffic
// ==========================================================================

module dsch_shaper (
    input  logic        clk,
    input  logic        rst_n,

    // Residential time for refills, residential key time for keys
    input  logic [12:0] rtime,
    input  logic [12:0] rkey,

    // Check and commit
    input  logic        sh_req,
    input  logic [7:0]  sh_onu,
    input  logic        sh_commit,
    input  logic [13:0] sh_len,
    output logic        sh_done,
    output logic        sh_allow,
    output logic [12:0] sh_key,
    output logic        check_behind,

    // Indirect access
    input  logic        sh_ind_req,
    input  logic        sh_ind_write,
    input  logic [7:0]  sh_ind_index,
    input  logic [63:0] sh_ind_wdata,
    output logic        sh_ind_ack,
    output logic [63:0] sh_ind_rdata
);

    // ----------------------------------------------------------------------
    // Declarations
    // ----------------------------------------------------------------------

    // Table port
    logic        ram_ce;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;
    logic        read_check;
    logic        write_back;
    logic        ind_go;

    // Open check
    logic        check_open;
    logic [7:0]  check_onu;
    logic        check_stale;
    logic [12:0] check_key_time;
    logic        ind_hits_check;

    // Check stage 1
    logic        s1_valid;
    logic [7:0]  s1_onu;
    logic [12:0] s1_time;
    logic [63:0] s1_word;
    logic [12:0] s1_elapsed;

    // Check stage 2
    logic        s2_valid;
    logic [7:0]  s2_onu;
    logic [12:0] s2_time;
    logic [17:0] s2_tokens;
    logic [12:0] s2_rate;
    logic [11:0] s2_recip;
    logic [6:0]  s2_burst;
    logic [12:0] s2_elapsed;
    logic [19:0] s2_low;
    logic [18:0] s2_high;

    // Check stage 3
    logic        s3_valid;
    logic [7:0]  s3_onu;
    logic [12:0] s3_time;
    logic [17:0] s3_tokens;
    logic [12:0] s3_rate;
    logic [11:0] s3_recip;
    logic [6:0]  s3_burst;
    logic [19:0] s3_low;
    logic [18:0] s3_high;
    logic [27:0] s3_sum;

    // Check result
    logic        res_done;
    logic        res_allow;
    logic [7:0]  res_onu;
    logic [12:0] res_time;
    logic [24:0] res_refill;
    logic [12:0] res_rate;
    logic [11:0] res_recip;
    logic [6:0]  res_burst;

    // Commit arithmetic
    logic [24:0] cap;
    logic        over;
    logic [24:0] debit;
    logic [24:0] tokens_new;
    logic [24:0] deficit;

    // Write buffer
    logic        wb_valid;
    logic [7:0]  wb_onu;
    logic [63:0] wb_word;

    // Key stage 1
    logic        k1_valid;
    logic        k1_negative;
    logic [17:0] k1_deficit;
    logic [11:0] k1_recip;
    logic [12:0] k1_time;
    logic [23:0] k1_low;
    logic [23:0] k1_high;

    // Key stage 2
    logic        k2_valid;
    logic        k2_negative;
    logic        k2_no_rate;
    logic [12:0] k2_time;
    logic [23:0] k2_low;
    logic [23:0] k2_high;
    logic [30:0] k2_lead_sum;
    logic [20:0] k2_lead;
    logic [30:0] k2_key_sum;
    logic [12:0] k2_key;

    // Indirect access
    logic        ind_pending;
    logic        ind_write;
    logic [7:0]  ind_index;
    logic [63:0] ind_wdata;
    logic        ind_done;

    // ----------------------------------------------------------------------
    // Initialization pass
    // ----------------------------------------------------------------------

    // Every bucket starts full at the highest rate, so that an ONU that
    // software has not yet written is not held back.
    localparam logic [63:0] BUCKET_DEFAULT = {18'd130048, 13'h1FFF, 12'd1, 7'd127, 13'd0, 1'b0};

    logic       init_active;
    logic [7:0] init_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_index  <= 8'd0;
        end else if (init_active) begin
            init_index  <= init_index + 8'd1;
            init_active <= init_index != 8'd255;
        end
    end

    // ----------------------------------------------------------------------
    // Table port
    // ----------------------------------------------------------------------

    // Initialization first, then check reads, the write buffer and indirect access
    assign read_check = sh_req;
    assign write_back = wb_valid && !read_check;
    assign ind_go     = ind_pending && !read_check && !wb_valid;

    always_comb begin
        ram_ce    = read_check || write_back || ind_go;
        ram_we    = 1'b0;
        ram_addr  = sh_onu;
        ram_wdata = wb_word;
        if (init_active) begin
            ram_ce    = 1'b1;
            ram_we    = 1'b1;
            ram_addr  = init_index;
            ram_wdata = BUCKET_DEFAULT;
        end else if (write_back) begin
            ram_we   = 1'b1;
            ram_addr = wb_onu;
        end else if (ind_go) begin
            ram_we    = ind_write;
            ram_addr  = ind_index;
            ram_wdata = ind_wdata;
        end
    end

    dsch_sram_1p #(
        .WORDS (256),
        .BITS  (64)
    ) u_shaper_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

    // ----------------------------------------------------------------------
    // Open check
    // ----------------------------------------------------------------------

    // An indirect write inside a check keeps its word and cancels the
    // check's write-back, so the whole word is never mixed with a grant
    assign ind_hits_check = ind_go && ind_write && check_open && (ind_index == check_onu);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_open     <= 1'b0;
            check_onu      <= '0;
            check_stale    <= 1'b0;
            check_key_time <= '0;
        end else begin
            if (sh_req) begin
                check_open     <= 1'b1;
                check_onu      <= sh_onu;
                check_stale    <= 1'b0;
                check_key_time <= rkey;
            end else if (sh_commit) begin
                check_open  <= 1'b0;
                check_stale <= 1'b0;
            end else if (ind_hits_check) begin
                check_stale <= 1'b1;
            end
        end
    end

    // The next key is set from the check's key time, which therefore holds
    // the residential key time back while the check is open
    assign check_behind = check_open && (check_key_time[12:10] == (rkey[12:10] - 3'd1));

    // ----------------------------------------------------------------------
    // Check stage 1: word and elapsed time
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid   <= 1'b0;
            s1_onu     <= '0;
            s1_time    <= '0;
        end else begin
            s1_valid   <= sh_req;
            s1_onu     <= sh_onu;
            s1_time    <= rtime;
        end
    end

    // A commit in the cycle of the read, or one still in the write buffer,
    // is newer than the table
    assign s1_word    = (wb_valid && (wb_onu == s1_onu)) ? wb_word : ram_rdata;
    assign s1_elapsed = s1_time - s1_word[13:1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid   <= 1'b0;
            s2_onu     <= '0;
            s2_time    <= '0;
            s2_tokens  <= '0;
            s2_rate    <= '0;
            s2_recip   <= '0;
            s2_burst   <= '0;
            s2_elapsed <= '0;
        end else begin
            s2_valid   <= s1_valid;
            s2_onu     <= s1_onu;
            s2_time    <= s1_time;
            s2_tokens  <= s1_word[63:46];
            s2_rate    <= s1_word[45:33];
            s2_recip   <= s1_word[32:21];
            s2_burst   <= s1_word[20:14];
            s2_elapsed <= s1_elapsed;
        end
    end

    // ----------------------------------------------------------------------
    // Check stage 2: refill products
    // ----------------------------------------------------------------------

    // Split in two so that each product fits one cycle
    assign s2_low  = s2_rate * s2_elapsed[6:0];
    assign s2_high = s2_rate * s2_elapsed[12:7];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid  <= 1'b0;
            s3_onu    <= '0;
            s3_time   <= '0;
            s3_tokens <= '0;
            s3_rate   <= '0;
            s3_recip  <= '0;
            s3_burst  <= '0;
            s3_low    <= '0;
            s3_high   <= '0;
        end else begin
            s3_valid  <= s2_valid;
            s3_onu    <= s2_onu;
            s3_time   <= s2_time;
            s3_tokens <= s2_tokens;
            s3_rate   <= s2_rate;
            s3_recip  <= s2_recip;
            s3_burst  <= s2_burst;
            s3_low    <= s2_low;
            s3_high   <= s2_high;
        end
    end

    // ----------------------------------------------------------------------
    // Check stage 3: refilled tokens in eighths of a byte
    // ----------------------------------------------------------------------

    assign s3_sum = {{7{s3_tokens[17]}}, s3_tokens, 3'b000}
                  + {8'd0, s3_low}
                  + {2'd0, s3_high, 7'd0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_done   <= 1'b0;
            res_allow  <= 1'b0;
            res_onu    <= '0;
            res_time   <= '0;
            res_refill <= '0;
            res_rate   <= '0;
            res_recip  <= '0;
            res_burst  <= '0;
        end else if (s3_valid) begin
            res_done   <= 1'b1;
            res_allow  <= !s3_sum[27];
            res_onu    <= s3_onu;
            res_time   <= s3_time;
            res_refill <= s3_sum[27:3];
            res_rate   <= s3_rate;
            res_recip  <= s3_recip;
            res_burst  <= s3_burst;
        end else if (sh_req || sh_commit) begin
            res_done   <= 1'b0;
        end
    end

    // Tokens that were not negative allow the descriptor whatever the
    // refill, so the answer comes a cycle before the sum in that case
    assign sh_done  = (s3_valid && !s3_tokens[17]) || res_done;
    assign sh_allow = s3_valid || res_allow;

    // ----------------------------------------------------------------------
    // Commit: clamp, debit and write back
    // ----------------------------------------------------------------------

    // Both clamp outcomes are formed beside the compare
    assign cap        = {8'd0, res_burst, 10'd0};
    assign over       = $signed(res_refill) > $signed(cap);
    assign debit      = res_allow ? {11'd0, sh_len} : '0;
    assign tokens_new = over ? (cap - debit) : (res_refill - debit);
    assign deficit    = over ? (debit - cap) : (debit - res_refill);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
            wb_onu   <= '0;
            wb_word  <= '0;
        end else begin
            if (sh_commit && !check_stale && !ind_hits_check) begin
                wb_valid <= 1'b1;
                wb_onu   <= res_onu;
                wb_word  <= {tokens_new[17:0], res_rate, res_recip, res_burst, res_time, 1'b0};
            end else if (write_back) begin
                wb_valid <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Key stage 1: deficit times reciprocal rate
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            k1_valid    <= 1'b0;
            k1_negative <= 1'b0;
            k1_deficit  <= '0;
            k1_recip    <= '0;
            k1_time     <= '0;
        end else begin
            k1_valid    <= sh_commit;
            k1_negative <= tokens_new[24];
            k1_deficit  <= deficit[17:0];
            k1_recip    <= res_recip;
            k1_time     <= check_key_time;
        end
    end

    assign k1_low  = k1_deficit * k1_recip[5:0];
    assign k1_high = k1_deficit * k1_recip[11:6];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            k2_valid    <= 1'b0;
            k2_negative <= 1'b0;
            k2_no_rate  <= 1'b0;
            k2_time     <= '0;
            k2_low      <= '0;
            k2_high     <= '0;
        end else begin
            k2_valid    <= k1_valid;
            k2_negative <= k1_negative;
            k2_no_rate  <= (k1_recip == 12'd0);
            k2_time     <= k1_time;
            k2_low      <= k1_low;
            k2_high     <= k1_high;
        end
    end

    // ----------------------------------------------------------------------
    // Key stage 2: lead, clamp and key
    // ----------------------------------------------------------------------

    // The key is summed beside the lead rather than after it, to keep
    // one carry chain in the cycle
    assign k2_lead_sum = {7'd0, k2_low} + {1'b0, k2_high, 6'd0} + 31'd1023;
    assign k2_lead     = k2_lead_sum[30:10];
    assign k2_key_sum  = {8'd0, k2_time, 10'd0} + {7'd0, k2_low} + {1'b0, k2_high, 6'd0} + 31'd1023;

    // A zero reciprocal has no finite lead, so it takes the clamp
    always_comb begin
        if (!k2_negative) begin
            k2_key = k2_time;
        end else if (k2_no_rate || (k2_lead > 21'd2048)) begin
            k2_key = k2_time + 13'd2048;
        end else begin
            k2_key = k2_key_sum[22:10];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sh_key <= '0;
        end else if (k2_valid) begin
            sh_key <= k2_key;
        end
    end

    // ----------------------------------------------------------------------
    // Indirect access
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ind_pending <= 1'b0;
            ind_write   <= 1'b0;
            ind_index   <= '0;
            ind_wdata   <= '0;
            ind_done    <= 1'b0;
        end else begin
            ind_done <= ind_go;
            if (sh_ind_req && !ind_pending) begin
                ind_pending <= 1'b1;
                ind_write   <= sh_ind_write;
                ind_index   <= sh_ind_index;
                ind_wdata   <= sh_ind_wdata;
            end else if (ind_go) begin
                ind_pending <= 1'b0;
            end
        end
    end

    assign sh_ind_ack   = ind_done;
    assign sh_ind_rdata = ram_rdata;

endmodule
