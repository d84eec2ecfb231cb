// ==========================================================================
// dsch_tb_source.sv    Valid/ready source with a word queue
// ==========================================================================

module dsch_tb_source #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    output logic             valid,
    output logic [WIDTH-1:0] data,
    input  logic             ready
);

    timeunit      1ns;
    timeprecision 1ps;

    logic [WIDTH-1:0] words [$];
    int               gap_percent;
    longint unsigned  random_state;

    initial begin
        valid        = 1'b0;
        data         = '0;
        gap_percent  = 0;
        random_state = 64'h2545_F491_4F6C_DD1D;
    end

    function automatic void push(logic [WIDTH-1:0] word);
        words.push_back(word);
    endfunction

    function automatic int depth();
        return words.size() + (valid ? 1 : 0);
    endfunction

    function automatic void seed(longint unsigned value);
        random_state = value | 64'h1;
    endfunction

    function automatic int next_percent();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return int'(random_state % 100);
    endfunction

    // Offer held until taken, then the next word after an optional gap
    always @(posedge clk) begin
        if (!valid || ready) begin
            if (words.size() > 0 && (gap_percent == 0 || next_percent() >= gap_percent)) begin
                valid <= 1'b1;
                data  <= words.pop_front();
            end else begin
                valid <= 1'b0;
            end
        end
    end

endmodule
