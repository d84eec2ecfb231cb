// ==========================================================================
// dsch_queue_free.sv    Descriptor free lists and slot allocation
// ==========================================================================

module dsch_queue_free (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            enable,

    // Bank requests, one access per bank and cycle
    output logic [7:0]      push_request,
    input  logic [7:0]      push_grant,
    output logic [7:0][7:0] push_index,
    output logic [7:0][7:0] push_next,
    output logic [7:0]      alloc_request,
    input  logic [7:0]      alloc_grant,
    output logic [7:0]      alloc_index,
    input  logic [7:0][7:0] read_next,

    // Prefetched slot for the next descriptor
    output logic            spare_valid,
    output logic [10:0]     spare_slot,
    input  logic            spare_take,

    // Slot returned by a dequeue
    input  logic            return_valid,
    input  logic [10:0]     return_slot,
    output logic            return_overflow
);

    logic [7:0][7:0] head;
    logic [7:0][8:0] length;
    logic [2:0]      turn;
    logic [7:0]      returned_valid;
    logic [7:0][7:0] returned_index;
    logic [7:0]      waiting_valid;
    logic [7:0][7:0] waiting_index;
    logic [7:0]      reading;
    logic [2:0]      next_bank;
    logic            next_found;
    logic [2:0]      alloc_bank;
    logic            alloc_found;
    logic [7:0]      nonempty;

    // Bank choice in turn, empty lists skipped
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            nonempty[b] = (length[b] != 9'd0);
        end
    end

    always_comb begin
        logic [2:0] bank;
        next_bank  = turn;
        next_found = 1'b0;
        for (int step = 0; step < 8; step++) begin
            bank = turn + step[2:0];
            if (!next_found && nonempty[bank]) begin
                next_bank  = bank;
                next_found = 1'b1;
            end
        end
    end

    // The choice is registered a cycle ahead. It stays valid, because only
    // an allocation empties a list and no allocation follows one directly.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_bank  <= 3'd0;
            alloc_found <= 1'b0;
        end else begin
            alloc_bank  <= next_bank;
            alloc_found <= next_found && !(|alloc_grant);
        end
    end

    // Requests
    // A push in the cycle after an allocation read would link to the old
    // head, because the new head arrives from the macro only in that cycle.
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            push_request[b]  = enable && returned_valid[b] && !reading[b];
            push_index[b]    = returned_index[b];
            push_next[b]     = head[b];
            alloc_request[b] = enable && !spare_valid && alloc_found
                               && (alloc_bank == b[2:0]);
        end
    end

    assign alloc_index = head[alloc_bank];

    // List heads, lengths and returned slots
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int b = 0; b < 8; b++) begin
                head[b]           <= 8'd0;
                length[b]         <= 9'd256;
                returned_valid[b] <= 1'b0;
                returned_index[b] <= 8'd0;
                waiting_valid[b]  <= 1'b0;
                waiting_index[b]  <= 8'd0;
                reading[b]        <= 1'b0;
            end
            turn        <= 3'd0;
            spare_valid <= 1'b0;
            spare_slot  <= 11'd0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                reading[b] <= alloc_grant[b];

                if (reading[b]) begin
                    head[b] <= read_next[b];
                end else if (push_grant[b]) begin
                    head[b] <= returned_index[b];
                end

                if (push_grant[b] && !alloc_grant[b]) begin
                    length[b] <= length[b] + 9'd1;
                end else if (alloc_grant[b] && !push_grant[b]) begin
                    length[b] <= length[b] - 9'd1;
                end

                // Two returned slots per bank, the older one pushed first
                if (return_valid && return_slot[10:8] == b[2:0]) begin
                    if (!returned_valid[b] || (push_grant[b] && !waiting_valid[b])) begin
                        returned_valid[b] <= 1'b1;
                        returned_index[b] <= return_slot[7:0];
                    end else if (push_grant[b]) begin
                        returned_index[b] <= waiting_index[b];
                        waiting_index[b]  <= return_slot[7:0];
                    end else begin
                        waiting_valid[b]  <= 1'b1;
                        waiting_index[b]  <= return_slot[7:0];
                    end
                end else if (push_grant[b]) begin
                    returned_valid[b] <= waiting_valid[b];
                    returned_index[b] <= waiting_index[b];
                    waiting_valid[b]  <= 1'b0;
                end
            end

            if (|alloc_grant) begin
                turn        <= alloc_bank + 3'd1;
                spare_valid <= 1'b1;
                spare_slot  <= {alloc_bank, head[alloc_bank]};
            end else if (spare_take) begin
                spare_valid <= 1'b0;
            end
        end
    end

    assign return_overflow = return_valid
                             && waiting_valid[return_slot[10:8]]
                             && !push_grant[return_slot[10:8]];

endmodule
