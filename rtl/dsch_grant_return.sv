// ==========================================================================
// dsch_grant_return.sv    Flows waiting to re-enter the heap
// ==========================================================================

module dsch_grant_return (
    input  logic        clk,
    input  logic        rst_n,

    // Two pushes a cycle
    input  logic        push_a,
    input  logic [9:0]  push_a_flow,
    input  logic [12:0] push_a_key,
    input  logic        push_b,
    input  logic [9:0]  push_b_flow,
    input  logic [12:0] push_b_key,
    output logic [4:0]  count,

    // Fronthaul key lookup, lent while the issue stage is empty
    input  logic [7:0]  idle_onu,
    output logic [7:0]  lka_onu,
    input  logic        lka_open,
    input  logic [12:0] lka_key,

    // INSERT request
    output logic        ins_valid,
    output logic [9:0]  ins_flow,
    output logic [12:0] ins_key,
    input  logic        ins_take,

    // Fronthaul flow left out
    output logic        out_valid,
    output logic [9:0]  out_flow,
    input  logic        out_take,

    // Residential key held here in an octant
    input  logic [2:0]  octant,
    output logic        behind
);

    localparam int DEPTH = 8;

    // ----------------------------------------------------------------------
    // Declarations
    // ----------------------------------------------------------------------

    // Store
    logic [9:0]   store_flow [DEPTH];
    logic [12:0]  store_key  [DEPTH];
    logic [3:0]   stored;
    logic [2:0]   head;
    logic [2:0]   tail;
    logic [2:0]   tail_next;
    logic         pop;
    logic         push_one;
    logic         push_two;
    logic [3:0]   stored_less;
    logic [3:0]   stored_more;
    logic [3:0]   stored_most;
    logic [3:0]   stored_next;

    // Issue stage
    logic         stage_valid;
    logic [9:0]   stage_flow;
    logic [12:0]  stage_key;
    logic         stage_looked;
    logic         stage_fronthaul;
    logic         stage_done;

    // ----------------------------------------------------------------------
    // Store
    // ----------------------------------------------------------------------

    assign tail_next = tail + 1'b1;
    assign push_one  = push_a || push_b;
    assign push_two  = push_a && push_b;
    assign pop       = (stored != 4'd0) && (!stage_valid || stage_done);

    // The pushes and the take are late, so they only select among counts
    // formed from the register
    assign stored_less = stored - 4'd1;
    assign stored_more = stored + 4'd1;
    assign stored_most = stored + 4'd2;

    always_comb begin
        case ({push_two, push_one, pop})
            3'b001:  stored_next = stored_less;
            3'b010:  stored_next = stored_more;
            3'b011:  stored_next = stored;
            3'b110:  stored_next = stored_most;
            3'b111:  stored_next = stored_more;
            default: stored_next = stored;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head   <= '0;
            tail   <= '0;
            stored <= '0;
        end else begin
            if (push_a) begin
                store_flow[tail] <= push_a_flow;
                store_key[tail]  <= push_a_key;
            end

            if (push_b) begin
                store_flow[push_a ? tail_next : tail] <= push_b_flow;
                store_key[push_a ? tail_next : tail]  <= push_b_key;
            end

            if (push_two) begin
                tail <= tail + 2'd2;
            end else if (push_one) begin
                tail <= tail_next;
            end

            if (pop) begin
                head <= head + 1'b1;
            end

            stored <= stored_next;
        end
    end

    assign count = {1'b0, stored} + {4'd0, stage_valid};

    // ----------------------------------------------------------------------
    // Issue stage
    // ----------------------------------------------------------------------

    // A fronthaul flow takes the earliest end among its ONU's open windows,
    // which the lookup returns one cycle after the ONU is presented
    assign stage_fronthaul = (stage_flow[1:0] == 2'd0);
    assign lka_onu         = stage_valid ? stage_flow[9:2] : idle_onu;

    assign ins_valid  = stage_valid && (!stage_fronthaul || (stage_looked && lka_open));
    assign ins_flow   = stage_flow;
    assign ins_key    = stage_fronthaul ? lka_key : stage_key;
    assign out_valid  = stage_valid && stage_fronthaul && stage_looked && !lka_open;
    assign out_flow   = stage_flow;
    assign stage_done = (ins_valid && ins_take) || (out_valid && out_take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid  <= 1'b0;
            stage_flow   <= '0;
            stage_key    <= '0;
            stage_looked <= 1'b0;
        end else begin
            if (pop) begin
                stage_valid  <= 1'b1;
                stage_flow   <= store_flow[head];
                stage_key    <= store_key[head];
                stage_looked <= 1'b0;
            end else if (stage_done) begin
                stage_valid  <= 1'b0;
                stage_looked <= 1'b0;
            end else if (stage_valid) begin
                stage_looked <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Residential keys held
    // ----------------------------------------------------------------------

    // A store entry is live when it lies within the count from the head
    always_comb begin
        behind = stage_valid && !stage_fronthaul && (stage_key[12:10] == octant);
        for (int index = 0; index < DEPTH; index++) begin
            if (({1'b0, 3'(index) - head} < stored) && (store_flow[index][1:0] != 2'd0) && (store_key[index][12:10] == octant)) begin
                behind = 1'b1;
            end
        end
    end

endmodule
