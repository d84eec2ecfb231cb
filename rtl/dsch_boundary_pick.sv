// ==========================================================================
// dsch_boundary_pick.sv    Lowest set request as a one-hot grant
// ==========================================================================

module dsch_boundary_pick #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] request,
    output logic [WIDTH-1:0] grant,
    output logic             any
);

    localparam int LEVELS = (WIDTH <= 1)  ? 1 :
                            (WIDTH <= 2)  ? 1 :
                            (WIDTH <= 4)  ? 2 :
                            (WIDTH <= 8)  ? 3 :
                            (WIDTH <= 16) ? 4 :
                            (WIDTH <= 32) ? 5 :
                            (WIDTH <= 64) ? 6 : 7;

    // Prefix OR in log depth
    logic [WIDTH-1:0] prefix [LEVELS+1];

    assign prefix[0] = request;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            if (i >= (1 << level)) begin : g_or
                assign prefix[level+1][i] = prefix[level][i] | prefix[level][i - (1 << level)];
            end else begin : g_pass
                assign prefix[level+1][i] = prefix[level][i];
            end
        end
    end

    // Request with nothing set below it
    assign grant[0] = request[0];

    for (genvar i = 1; i < WIDTH; i++) begin : g_grant
        assign grant[i] = request[i] & ~prefix[LEVELS][i-1];
    end

    assign any = prefix[LEVELS][WIDTH-1];

endmodule
