// ==========================================================================
// dsch_grant_enqueue.sv    Heap INSERT of flows that became backlogged
// ==========================================================================

module dsch_grant_enqueue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    // Queue events
    input  logic        ne_valid,
    input  logic [9:0]  ne_flow,
    output logic        ne_ready,

    // Fronthaul key lookup, lent while no event is offered
    input  logic [7:0]  idle_onu,
    output logic [7:0]  lkb_onu,
    input  logic        lkb_open,
    input  logic [12:0] lkb_key,
    input  logic [12:0] rtime,

    // Flow whose scheduled bit may still be clearing
    output logic [9:0]  event_flow,
    input  logic        event_blocked,

    // Enqueue INSERT
    output logic        eq_valid,
    output logic [9:0]  eq_flow,
    output logic [12:0] eq_key,
    input  logic        eq_ready
);

    // ----------------------------------------------------------------------
    // Declarations
    // ----------------------------------------------------------------------

    logic        event_valid;
    logic        event_looked;
    logic        event_fronthaul;
    logic        event_ready;
    logic        event_drop;
    logic        event_done;
    logic        request_free;
    logic        stage_free;
    logic        event_take;
    logic        event_bypass;
    logic        event_push;

    localparam int WAITING = 3;

    logic [WAITING-1:0][9:0] waiting_flow;
    logic [1:0]              waiting_count;
    logic [1:0]              waiting_read;
    logic [1:0]              waiting_write;

    // ----------------------------------------------------------------------
    // Event stage
    // ----------------------------------------------------------------------

    // The lookup follows the incoming event while the stage is empty, so
    // its answer is ready in the first cycle that the event is held
    assign lkb_onu         = event_valid ? event_flow[9:2] : (ne_valid ? ne_flow[9:2] : idle_onu);
    assign event_fronthaul = (event_flow[1:0] == 2'd0);
    assign request_free    = !eq_valid || eq_ready;
    assign event_ready     = event_valid && event_looked && !event_blocked;
    assign event_drop      = event_ready && event_fronthaul && !lkb_open;
    assign event_done      = event_drop || (event_ready && request_free);
    assign stage_free      = !event_valid || event_done;

    // Events queue behind one that waits for its INSERT slot, so that the
    // queue manager's commits into empty queues do not wait for the heap
    // while the boundary engine's INSERTs of an edge go first. The ready
    // is taken from the count alone and stays off the heap's issue path.
    assign ne_ready        = run && (waiting_count != 2'(WAITING));
    assign event_take      = stage_free && (waiting_count != 2'd0);
    assign event_bypass    = stage_free && (waiting_count == 2'd0) && ne_valid && ne_ready;
    assign event_push      = ne_valid && ne_ready && !event_bypass;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_valid  <= 1'b0;
            event_flow   <= '0;
            event_looked <= 1'b0;
        end else begin
            if (event_take || event_bypass) begin
                event_valid  <= 1'b1;
                event_flow   <= event_take ? waiting_flow[waiting_read] : ne_flow;
                event_looked <= !event_valid;
            end else if (event_done) begin
                event_valid  <= 1'b0;
            end else if (event_valid) begin
                event_looked <= 1'b1;
            end
        end
    end

    // Waiting events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting_count <= 2'd0;
            waiting_read  <= 2'd0;
            waiting_write <= 2'd0;
        end else begin
            waiting_count <= waiting_count + {1'b0, event_push} - {1'b0, event_take};
            if (event_push) begin
                waiting_write <= (waiting_write == 2'(WAITING - 1)) ? 2'd0 : waiting_write + 2'd1;
            end
            if (event_take) begin
                waiting_read <= (waiting_read == 2'(WAITING - 1)) ? 2'd0 : waiting_read + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (event_push) begin
            waiting_flow[waiting_write] <= ne_flow;
        end
    end

    // ----------------------------------------------------------------------
    // INSERT request
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eq_valid <= 1'b0;
            eq_flow  <= '0;
            eq_key   <= '0;
        end else begin
            if (event_done && !event_drop) begin
                eq_valid <= 1'b1;
                eq_flow  <= event_flow;
                eq_key   <= event_fronthaul ? lkb_key : rtime;
            end else if (eq_ready) begin
                eq_valid <= 1'b0;
            end
        end
    end

endmodule
