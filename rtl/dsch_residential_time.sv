// ==========================================================================
// dsch_residential_time.sv    Residential key time and live key counts
// ==========================================================================

module dsch_residential_time (
    input  logic        clk,
    input  logic        rst_n,

    // Real residential time
    input  logic [12:0] rtime,

    // Heap operations as issued, and the root that a POP removes
    input  logic        op_valid,
    input  logic        op_pop,
    input  logic [1:0]  op_class,
    input  logic [2:0]  op_octant,
    input  logic        root_valid,
    input  logic [1:0]  root_class,
    input  logic [2:0]  root_octant,

    // Keys held outside the tree in the octant before
    input  logic        grant_behind,
    input  logic        check_behind,

    // Residential key time
    output logic [12:0] rkey
);

    // A live key must have been absent from the octant before for this
    // many cycles, so that a key between the tree, the grant stage and the
    // shaper is not missed
    localparam logic [5:0] QUIET_LAST = 6'd63;

    // ----------------------------------------------------------------------
    // Declarations
    // ----------------------------------------------------------------------

    // Issued operation
    logic        issued_q;
    logic        pop_q;
    logic [1:0]  op_class_q;
    logic [2:0]  op_octant_q;
    logic        root_valid_q;
    logic [1:0]  root_class_q;
    logic [2:0]  root_octant_q;

    // Counts by octant
    logic [9:0]  count [8];
    logic [7:0]  occupied;
    logic        insert_seen;
    logic        pop_seen;
    logic [2:0]  octant;
    logic [9:0]  selected;
    logic [9:0]  updated;

    // Key time
    logic        rtime_seen;
    logic        advance;
    logic        octant_end;
    logic        step;
    logic [2:0]  prior_octant;
    logic        prior_busy;
    logic [5:0]  quiet;
    logic        quiet_done;

    // ----------------------------------------------------------------------
    // Issued operation
    // ----------------------------------------------------------------------

    // Taken raw into flops, so that the counts stay off the arbiter's and
    // the root's paths
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued_q      <= 1'b0;
            pop_q         <= 1'b0;
            op_class_q    <= '0;
            op_octant_q   <= '0;
            root_valid_q  <= 1'b0;
            root_class_q  <= '0;
            root_octant_q <= '0;
        end else begin
            issued_q      <= op_valid;
            pop_q         <= op_pop;
            op_class_q    <= op_class;
            op_octant_q   <= op_octant;
            root_valid_q  <= root_valid;
            root_class_q  <= root_class;
            root_octant_q <= root_octant;
        end
    end

    // ----------------------------------------------------------------------
    // Counts by octant
    // ----------------------------------------------------------------------

    // The heap drops a POP of an empty tree
    assign insert_seen = issued_q && !pop_q && (op_class_q != 2'd0);
    assign pop_seen    = issued_q && pop_q && root_valid_q && (root_class_q != 2'd0);

    // At most one operation issues a cycle, so one adder serves all counts
    assign octant   = pop_q ? root_octant_q : op_octant_q;
    assign selected = count[octant];
    assign updated  = pop_q ? (selected - 10'd1) : (selected + 10'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int index = 0; index < 8; index++) begin
                count[index] <= '0;
            end
            occupied <= '0;
        end else if (insert_seen || pop_seen) begin
            count[octant]    <= updated;
            occupied[octant] <= (updated != 10'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!pop_seen || (selected != 10'd0));
            assert (!insert_seen || (selected != 10'h3FF));
        end
    end

    // ----------------------------------------------------------------------
    // Key time
    // ----------------------------------------------------------------------

    // rtime moves by one a step, so its low bit shows each step
    assign advance      = rtime[0] ^ rtime_seen;
    assign octant_end   = &rkey[9:0];
    assign quiet_done   = (quiet == QUIET_LAST);
    assign step         = advance && (!octant_end || quiet_done);
    assign prior_octant = rkey[12:10] - 3'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rtime_seen <= 1'b0;
            rkey       <= '0;
            prior_busy <= 1'b0;
            quiet      <= '0;
        end else begin
            rtime_seen <= rtime[0];
            prior_busy <= occupied[prior_octant] || grant_behind || check_behind;

            if (step) begin
                rkey <= rkey + 13'd1;
            end

            if (prior_busy || (step && octant_end)) begin
                quiet <= '0;
            end else if (!quiet_done) begin
                quiet <= quiet + 6'd1;
            end
        end
    end

endmodule
