// ==========================================================================
// scan_shift_tb.sv    Pattern shifted through every scan chain
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    // Chain lengths from the stitching stage
    `include "scan_chains.svh"

    localparam int CHAINS = 24;
    localparam int PERIOD = 10;
    localparam int EXTRA  = 96;
    localparam int DEPTH  = 4096;

    logic         clock;
    logic         scan_en;
    logic [23:0]  scan_in;
    logic [23:0]  scan_out;
    logic [527:0] burst_out;
    logic [63:0]  gnt_data;
    logic [31:0]  apb_rdata;
    logic         desc_ready;
    logic         tmsg_ready;
    logic         apb_ready;
    logic         apb_slverr;
    logic         gnt_valid;

    // The tester drives both clock ports from one source
    ouzel_dsch dut (
        .clk        (clock),
        .pclk       (clock),
        .rst_n      (1'b1),
        .apb_rst_n  (1'b1),
        .desc_valid (1'b0),
        .desc_data  (64'd0),
        .desc_ready (desc_ready),
        .tmsg_valid (1'b0),
        .tmsg_data  (64'd0),
        .tmsg_ready (tmsg_ready),
        .apb_sel    (1'b0),
        .apb_enable (1'b0),
        .apb_write  (1'b0),
        .apb_addr   (12'd0),
        .apb_wdata  (32'd0),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .gnt_valid  (gnt_valid),
        .gnt_data   (gnt_data),
        .gnt_ready  (1'b0),
        .burst_in   (528'd0),
        .burst_out  (burst_out),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    initial begin
        clock = 1'b0;
        forever #(PERIOD / 2) clock = ~clock;
    end

    // One pseudo-random bit stream a chain, from its own seed
    function automatic logic [31:0] next_state(logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    int          longest;
    int          cycles;
    int          errors [CHAINS];
    int          checked [CHAINS];
    int          failed;
    logic [31:0] state [CHAINS];
    logic        sent [CHAINS][DEPTH];
    logic        expected;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest        = (chain_length(chain) > longest) ? chain_length(chain) : longest;
            state[chain]   = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
            errors[chain]  = 0;
            checked[chain] = 0;
        end
        cycles  = longest + EXTRA;
        if (cycles > DEPTH) begin
            $display("SHIFT FAIL: chains of %0d flops are longer than the bench holds", longest);
            $fatal(1);
        end
        scan_en = 1'b1;
        scan_in = '0;

        // Inputs change at the falling edge and outputs are read just before the rising edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain]   = next_state(state[chain]);
                scan_in[chain] = state[chain][0];
                sent[chain][cycle] = state[chain][0];
            end
            #(PERIOD / 2 - 1);
            for (int chain = 0; chain < CHAINS; chain++) begin
                // Every scan flop of the kit has only QN, so a chain of odd length inverts
                if (cycle >= chain_length(chain)) begin
                    expected = sent[chain][cycle - chain_length(chain)] ^ (chain_length(chain) % 2);
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        errors[chain]++;
                        if (errors[chain] <= 3) begin
                            $display("SHIFT chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        end
                    end
                end
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SHIFT chain %0d length %0d checked %0d errors %0d", chain, chain_length(chain), checked[chain], errors[chain]);
            failed += (errors[chain] != 0 || checked[chain] == 0);
        end
        if (failed) begin
            $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        $finish;
    end

endmodule
