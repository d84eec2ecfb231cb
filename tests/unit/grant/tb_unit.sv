// ==========================================================================
// tb_unit.sv    One binary for the grant and shaper testbenches
// ==========================================================================

`timescale 1ns / 1ps

module tb_unit;

    tb_grant  u_grant_bench ();
    tb_shaper u_shaper_bench ();

endmodule
