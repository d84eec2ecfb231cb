// ==========================================================================
// dsch_grant_transit.sv    Fronthaul flows on their way back to the heap
// ==========================================================================

module dsch_grant_transit (
    input  logic         clk,
    input  logic         rst_n,

    // Flows that leave the candidates
    input  logic         enter_a,
    input  logic [9:0]   enter_a_flow,
    input  logic [12:0]  enter_a_key,
    input  logic         enter_b,
    input  logic [9:0]   enter_b_flow,
    input  logic [12:0]  enter_b_key,
    input  logic         enter_a_open,
    input  logic         enter_b_open,
    output logic         room_one,
    output logic         room_two,

    // Where they leave scheduling or reach the heap
    input  logic         gone,
    input  logic [9:0]   gone_flow,
    input  logic         insert,
    input  logic [9:0]   insert_flow,
    input  logic [12:0]  insert_key,
    input  logic         pop,
    input  logic [9:0]   pop_flow,

    // Boundary re-key of a nested window
    input  logic         rekey,
    input  logic [9:0]   rekey_flow,
    input  logic [12:0]  rekey_key,

    // Window state and the lookup answers of this cycle
    input  logic [255:0] fh_open,
    input  logic [7:0]   answer_a_onu,
    input  logic         answer_a_open,
    input  logic [12:0]  answer_a_key,
    input  logic [7:0]   answer_b_onu,
    input  logic         answer_b_open,
    input  logic [12:0]  answer_b_key,

    // Entries that the choice must wait for
    output logic [5:0]   live,
    output logic [12:0]  key [6]
);

    localparam int DEPTH = 4;

    // ----------------------------------------------------------------------
    // Declarations
    // ----------------------------------------------------------------------

    logic [DEPTH-1:0] valid;
    logic [9:0]       flow [DEPTH];
    logic [12:0]      entry_key [DEPTH];
    logic [DEPTH-1:0] looked;
    logic [DEPTH-1:0] open_late;
    logic [DEPTH-1:0] from_b;
    logic [DEPTH-1:0] open_now;
    logic [DEPTH-1:0] leave;
    logic [1:0]       recent_valid;
    logic [12:0]      recent_key [2];
    logic [1:0]       recent_age [2];
    logic [DEPTH-1:0] slot_a;
    logic [DEPTH-1:0] slot_b;
    logic [2:0]       held;
    logic [12:0]      enter_a_rank;
    logic [12:0]      enter_b_rank;
    logic [DEPTH-1:0] refresh_rekey;
    logic [DEPTH-1:0] refresh_a;
    logic [DEPTH-1:0] refresh_b;

    // ----------------------------------------------------------------------
    // Free slots
    // ----------------------------------------------------------------------

    // First free slot for the first entry, the next one for the second
    always_comb begin
        slot_a = '0;
        slot_b = '0;
        for (int index = DEPTH - 1; index >= 0; index--) begin
            if (!valid[index]) begin
                slot_b = slot_a;
                slot_a = '0;
                slot_a[index] = 1'b1;
            end
        end
        if (!enter_a) begin
            slot_b = slot_a;
        end
    end

    always_comb begin
        held = '0;
        for (int index = 0; index < DEPTH; index++) begin
            held = held + {2'd0, valid[index]};
        end
    end

    assign room_one = (held <= 3'd3);
    assign room_two = (held <= 3'd2);

    // ----------------------------------------------------------------------
    // Entries
    // ----------------------------------------------------------------------

    // An entry leaves when its flow leaves scheduling or reaches the heap
    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            leave[index] = valid[index]
                        && ((gone && (gone_flow == flow[index]))
                         || (pop && (pop_flow == flow[index]))
                         || (insert && (insert_flow == flow[index])));
        end
    end

    // A window of the ONU that opens with an earlier end moves the flow's
    // rank, so an entry takes every lookup answer for its ONU, also in the
    // cycle in which it enters. The issue arbiter drops the boundary re-key
    // of a flow in transit as a duplicate, and the lookups can answer for
    // the ONU only cycles later, so the entry takes the re-key's key first.
    function automatic logic [12:0] ranked(
        input logic [9:0]  entry_flow,
        input logic [12:0] entry_rank
    );
        if (rekey && (rekey_flow == entry_flow)) begin
            ranked = rekey_key;
        end else if (answer_a_open && (answer_a_onu == entry_flow[9:2])) begin
            ranked = answer_a_key;
        end else if (answer_b_open && (answer_b_onu == entry_flow[9:2])) begin
            ranked = answer_b_key;
        end else begin
            ranked = entry_rank;
        end
    endfunction

    always_comb begin
        enter_a_rank = ranked(enter_a_flow, enter_a_key);
        enter_b_rank = ranked(enter_b_flow, enter_b_key);
        for (int index = 0; index < DEPTH; index++) begin
            refresh_rekey[index] = rekey && (rekey_flow == flow[index]);
            refresh_a[index] = answer_a_open && (answer_a_onu == flow[index][9:2]);
            refresh_b[index] = answer_b_open && (answer_b_onu == flow[index][9:2]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid  <= '0;
            looked <= '0;
            from_b <= '0;
            for (int index = 0; index < DEPTH; index++) begin
                flow[index]      <= '0;
                entry_key[index] <= '0;
            end
        end else begin
            for (int index = 0; index < DEPTH; index++) begin
                if (enter_a && slot_a[index]) begin
                    valid[index]     <= 1'b1;
                    flow[index]      <= enter_a_flow;
                    entry_key[index] <= enter_a_rank;
                    looked[index]    <= 1'b0;
                    from_b[index]    <= 1'b0;
                end else if (enter_b && slot_b[index]) begin
                    valid[index]     <= 1'b1;
                    flow[index]      <= enter_b_flow;
                    entry_key[index] <= enter_b_rank;
                    looked[index]    <= 1'b0;
                    from_b[index]    <= 1'b1;
                end else if (leave[index]) begin
                    valid[index] <= 1'b0;
                end else begin
                    looked[index] <= valid[index];
                    if (refresh_rekey[index]) begin
                        entry_key[index] <= rekey_key;
                    end else if (refresh_a[index]) begin
                        entry_key[index] <= answer_a_key;
                    end else if (refresh_b[index]) begin
                        entry_key[index] <= answer_b_key;
                    end
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Recent INSERTs
    // ----------------------------------------------------------------------

    // The heap root shows an INSERT two cycles after it issues, and the
    // grant stage's registered lookups and compares of that root take two
    // more. Its key is held for those cycles, open or not, since the return
    // stage found its ONU open just before. INSERTs issue at least two
    // cycles apart, so two records are enough.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recent_valid <= '0;
            for (int index = 0; index < 2; index++) begin
                recent_key[index] <= '0;
                recent_age[index] <= '0;
            end
        end else begin
            for (int index = 0; index < 2; index++) begin
                if (recent_valid[index] && (recent_age[index] == 2'd2)) begin
                    recent_valid[index] <= 1'b0;
                end else if (recent_valid[index]) begin
                    recent_age[index] <= recent_age[index] + 2'd1;
                end
            end
            if (insert && (insert_flow[1:0] == 2'd0)) begin
                if (!recent_valid[0] || (recent_age[0] == 2'd2)) begin
                    recent_valid[0] <= 1'b1;
                    recent_key[0]   <= insert_key;
                    recent_age[0]   <= 2'd0;
                end else begin
                    recent_valid[1] <= 1'b1;
                    recent_key[1]   <= insert_key;
                    recent_age[1]   <= 2'd0;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Open lookups
    // ----------------------------------------------------------------------

    // Until its own lookup is back, an entry counts as open by the lookup
    // that its candidate made in the entry cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_late <= '0;
        end else begin
            for (int index = 0; index < DEPTH; index++) begin
                open_late[index] <= fh_open[flow[index][9:2]];
            end
        end
    end

    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            open_now[index] = looked[index] ? open_late[index] : (from_b[index] ? enter_b_open : enter_a_open);
        end
    end

    assign live = {recent_valid, valid & open_now};

    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            key[index] = entry_key[index];
        end
        key[4] = recent_key[0];
        key[5] = recent_key[1];
    end

endmodule
