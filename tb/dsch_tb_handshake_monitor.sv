// ==========================================================================
// dsch_tb_handshake_monitor.sv    Valid/ready rule checker of one port
// ==========================================================================

module dsch_tb_handshake_monitor #(
    parameter int    WIDTH = 64,
    parameter string NAME  = "port"
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             valid,
    input  logic             ready,
    input  logic [WIDTH-1:0] data,
    output logic             transfer,
    output logic             offer
);

    timeunit      1ns;
    timeprecision 1ps;

    import dsch_ref_model_pkg::*;

    logic             pending;
    logic [WIDTH-1:0] held;
    logic             released;

    initial begin
        pending  = 1'b0;
        held     = '0;
        released = 1'b0;
    end

    assign transfer = (valid === 1'b1) && (ready === 1'b1);
    assign offer    = (valid === 1'b1) && !pending;

    always @(posedge clk) begin
        // An offer not taken stays, unchanged, unless a reset cleared it
        if (pending) begin
            if (valid !== 1'b1)
                fail($sformatf("%s offer withdrawn before it was taken", NAME));
            else if (data !== held)
                fail($sformatf("%s data changed while its offer waited", NAME));
        end

        // Outputs known once the reset has acted
        if (released && rst_n === 1'b1) begin
            if ($isunknown(valid) || $isunknown(ready))
                fail($sformatf("%s valid or ready unknown after reset", NAME));
            else if (valid && $isunknown(data))
                fail($sformatf("%s data unknown while offered", NAME));
        end

        pending <= (valid === 1'b1) && (ready !== 1'b1) && (rst_n === 1'b1);
        held    <= data;
        if (rst_n !== 1'b1)
            released <= 1'b1;
    end

endmodule
