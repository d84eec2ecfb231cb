// ==========================================================================
// tb_shaper.sv    Shaper against the reference arithmetic
// ==========================================================================

`timescale 1ns / 1ps

module tb_shaper;

    import tb_shaper_ref::*;

    // ----------------------------------------------------------------------
    // Device
    // ----------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic [12:0] rtime;
    logic        sh_req;
    logic [7:0]  sh_onu;
    logic        sh_commit;
    logic [13:0] sh_len;
    logic        sh_done;
    logic        sh_allow;
    logic [12:0] sh_key;
    logic        sh_ind_req;
    logic        sh_ind_write;
    logic [7:0]  sh_ind_index;
    logic [63:0] sh_ind_wdata;
    logic        sh_ind_ack;
    logic [63:0] sh_ind_rdata;

    dsch_shaper dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .rtime        (rtime),
        .rkey         (rtime),
        .sh_req       (sh_req),
        .sh_onu       (sh_onu),
        .sh_commit    (sh_commit),
        .sh_len       (sh_len),
        .sh_done      (sh_done),
        .sh_allow     (sh_allow),
        .sh_key       (sh_key),
        .check_behind (),
        .sh_ind_req   (sh_ind_req),
        .sh_ind_write (sh_ind_write),
        .sh_ind_index (sh_ind_index),
        .sh_ind_wdata (sh_ind_wdata),
        .sh_ind_ack   (sh_ind_ack),
        .sh_ind_rdata (sh_ind_rdata)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // ----------------------------------------------------------------------
    // Reference state
    // ----------------------------------------------------------------------

    logic [63:0] ref_word [256];
    int          cycle;
    int          errors;
    int          checks;
    int          commits;
    int          clamps;
    int          stale_commits;
    int          ind_reads;
    int          ind_writes;
    int          ind_start;
    int          ind_worst;

    // Open check
    bit          open_valid;
    int          open_onu;
    int          open_time;
    int          open_start;
    bit          open_allow;
    longint      open_refill;
    bit          open_stale;
    logic [63:0] open_word;

    // Keys due
    int          key_due_cycle;
    int          key_expect;

    // Indirect access in progress
    bit          ind_busy;
    bit          ind_was_write;
    int          ind_onu;
    logic [63:0] ind_expect;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, what);
        end
    endtask

    // ----------------------------------------------------------------------
    // Monitor
    // ----------------------------------------------------------------------

    always @(posedge clk) begin
        logic [63:0] next_word;
        int          key;
        if (rst_n) begin

            // Indirect access performed in this cycle
            if (dut.ind_go) begin
                if (dut.ind_write) begin
                    ref_word[dut.ind_index] = dut.ind_wdata;
                    if (open_valid && (open_onu == int'(dut.ind_index))) begin
                        open_stale = 1'b1;
                    end
                end else begin
                    ind_expect = ref_word[dut.ind_index];
                end
            end

            // Indirect answer
            if (sh_ind_ack) begin
                if (!ind_busy) begin
                    fail("indirect acknowledge without a request");
                end else if (!ind_was_write && (sh_ind_rdata !== ind_expect)) begin
                    fail($sformatf("indirect read of ONU %0d returned %h, expected %h", ind_onu, sh_ind_rdata, ind_expect));
                end
                ind_busy = 1'b0;
                if (cycle - ind_start > ind_worst) begin
                    ind_worst = cycle - ind_start;
                end
            end

            // The answer comes three cycles after the request when the
            // tokens read were not negative, four otherwise, and is held
            if (open_valid) begin
                if (sh_done !== (cycle >= open_start + ((word_tokens(open_word) >= 0) ? 3 : 4))) begin
                    fail($sformatf("done %b in cycle %0d of a check of ONU %0d", sh_done, cycle - open_start, open_onu));
                end else if (sh_done && (sh_allow !== open_allow)) begin
                    fail($sformatf("allow %b for ONU %0d, expected %b", sh_allow, open_onu, open_allow));
                end
            end

            // Key three cycles after the commit
            if (cycle == key_due_cycle) begin
                if (int'(sh_key) != key_expect) begin
                    fail($sformatf("key %0d, expected %0d", sh_key, key_expect));
                end
            end

            // Commit
            if (sh_commit) begin
                if (!open_valid) begin
                    fail("commit without an open check");
                end
                commit(open_word, open_time, open_allow, open_refill, int'(sh_len), next_word, key);
                if (!open_stale) begin
                    ref_word[open_onu] = next_word;
                end else begin
                    stale_commits++;
                end
                if ((word_tokens(next_word) < 0) && (((key - open_time) & 8191) == 2048)) begin
                    clamps++;
                end
                key_due_cycle = cycle + 3;
                key_expect    = key;
                open_valid    = 1'b0;
                commits++;
            end

            // Request
            if (sh_req) begin
                open_valid  = 1'b1;
                open_onu    = int'(sh_onu);
                open_time   = int'(rtime);
                open_start  = cycle;
                open_stale  = 1'b0;
                open_word   = ref_word[open_onu];
                tb_shaper_ref::check(open_word, open_time, open_allow, open_refill);
                checks++;
            end
        end
        cycle++;
    end

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------

    task automatic step(input int count);
        repeat (count) @(posedge clk);
        #0.1;
    endtask

    task automatic indirect(input bit write, input int onu, input logic [63:0] data);
        sh_ind_req    = 1'b1;
        sh_ind_write  = write;
        sh_ind_index  = onu[7:0];
        sh_ind_wdata  = data;
        ind_busy      = 1'b1;
        ind_start     = cycle;
        ind_was_write = write;
        ind_onu       = onu;
        if (write) begin
            ind_writes++;
        end else begin
            ind_reads++;
        end
        step(1);
        sh_ind_req = 1'b0;
    endtask

    function automatic logic [63:0] random_word(input int onu);
        int rate;
        int recip;
        int burst;
        int tokens;
        rate   = (onu % 4 == 0) ? $urandom_range(1, 40) : $urandom_range(1, 8191);
        recip  = (onu % 7 == 3) ? 0 : (8192 + rate / 2) / rate;
        if (recip > 4095) begin
            recip = 4095;
        end
        burst  = $urandom_range(0, 127);
        tokens = $urandom_range(0, 1) ? $urandom_range(0, 100000) : -$urandom_range(0, 131072);
        random_word = pack_word(longint'(tokens), rate, recip, burst, $urandom_range(0, 8191));
    endfunction

    int onus [6] = '{3, 4, 17, 18, 200, 255};

    initial begin
        int    seed;
        int    rounds;
        int    onu;
        int    gap;
        string test_name;
        rst_n = 1'b0;
        if (!$value$plusargs("test=%s", test_name) || (test_name != "shaper")) begin
            wait (1'b0);
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("rounds=%d", rounds)) begin
            rounds = 20000;
        end

        rst_n        = 1'b0;
        rtime        = 13'd100;
        sh_req       = 1'b0;
        sh_onu       = '0;
        sh_commit    = 1'b0;
        sh_len       = '0;
        sh_ind_req   = 1'b0;
        sh_ind_write = 1'b0;
        sh_ind_index = '0;
        sh_ind_wdata = '0;
        key_due_cycle = -1;
        step(8);
        rst_n = 1'b1;

        // Initialization pass: every word holds the full default bucket
        for (int index = 0; index < 256; index++) begin
            ref_word[index] = {18'd130048, 13'h1FFF, 12'd1, 7'd127, 13'd0, 1'b0};
        end
        step(258);
        for (int index = 0; index < 256; index++) begin
            indirect(1'b0, index, '0);
            while (ind_busy) step(1);
        end

        // Table written over the indirect port
        for (int index = 0; index < 256; index++) begin
            indirect(1'b1, index, random_word(index));
            while (ind_busy) step(1);
        end

        // Checks and commits in the grant stage's pattern
        for (int round = 0; round < rounds; round++) begin
            step($urandom_range(0, 2));
            onu    = onus[$urandom_range(0, 5)];
            sh_req = 1'b1;
            sh_onu = onu[7:0];
            step(1);
            sh_req = 1'b0;
            gap = 3 + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 6) : 0);
            for (int wait_cycle = 0; wait_cycle < gap; wait_cycle++) begin
                if (!ind_busy && ($urandom_range(0, 15) == 0)) begin
                    onu = onus[$urandom_range(0, 5)];
                    if ($urandom_range(0, 2) == 0) begin
                        indirect(1'b1, onu, random_word(onu));
                    end else begin
                        indirect(1'b0, onu, '0);
                    end
                end else begin
                    step(1);
                end
                if ($urandom_range(0, 7) == 0) begin
                    rtime = rtime + 13'($urandom_range(1, 3));
                end
                if ($urandom_range(0, 200) == 0) begin
                    rtime = rtime + 13'($urandom_range(100, 2000));
                end
            end

            // Commit, with the next check in the same cycle half the time
            sh_commit = 1'b1;
            sh_len    = ($urandom_range(0, 3) == 0) ? 14'd0 : 14'($urandom_range(1, 16383));
            if ($urandom_range(0, 1) == 0) begin
                step(1);
                sh_commit = 1'b0;
            end else begin
                onu    = onus[$urandom_range(0, 5)];
                sh_req = 1'b1;
                sh_onu = onu[7:0];
                step(1);
                sh_commit = 1'b0;
                sh_req    = 1'b0;
                step(3);
                sh_commit = 1'b1;
                sh_len    = 14'($urandom_range(0, 16383));
                step(1);
                sh_commit = 1'b0;
            end
        end

        // Every word read back
        step(8);
        for (int index = 0; index < 256; index++) begin
            indirect(1'b0, index, '0);
            while (ind_busy) step(1);
        end
        step(4);

        $display("FIGURE shaper_checks %0d", checks);
        $display("FIGURE shaper_commits %0d", commits);
        $display("FIGURE shaper_clamped_keys %0d", clamps);
        $display("FIGURE shaper_stale_commits %0d", stale_commits);
        $display("FIGURE shaper_indirect %0d reads %0d writes, worst %0d cycles from request to acknowledge", ind_reads, ind_writes, ind_worst);
        if (errors == 0) begin
            $display("PASS shaper");
        end else begin
            $display("FAIL shaper: %0d errors", errors);
        end
        $finish;
    end

endmodule
