// ==========================================================================
// dsch_tb_sink.sv    Ready pattern of the grant port
// ==========================================================================

module dsch_tb_sink (
    input  logic clk,
    output logic ready
);

    timeunit      1ns;
    timeprecision 1ps;

    localparam int MODE_READY  = 0;
    localparam int MODE_STALL  = 1;
    localparam int MODE_RANDOM = 2;

    int              mode;
    int              ready_percent;
    longint unsigned random_state;

    initial begin
        ready         = 1'b1;
        mode          = MODE_READY;
        ready_percent = 100;
        random_state  = 64'h9E37_79B9_7F4A_7C15;
    end

    function automatic void seed(longint unsigned value);
        random_state = value | 64'h1;
    endfunction

    function automatic int next_percent();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return int'(random_state % 100);
    endfunction

    always @(posedge clk) begin
        case (mode)
            MODE_READY:  ready <= 1'b1;
            MODE_STALL:  ready <= 1'b0;
            MODE_RANDOM: ready <= (next_percent() < ready_percent);
            default:     ready <= 1'b1;
        endcase
    end

endmodule
