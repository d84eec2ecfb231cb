.. ==========================================================================
.. 02_chains_tree_route.rst    Scan chains, clock trees and the first routes
.. ==========================================================================

===============================================
Runs 6 to 11: scan chains, clock trees, routing
===============================================

These runs take the placed design of run 4 on through chain stitching,
the clock trees, global routing and detailed routing. The RTL was changing
under them, so each run rebuilt the placement first, and the placed
figures moved by a few picoseconds between runs (WNS +47.0 to +48.1 ps).
Timing is the functional mode at SS with the margins of the constraints.
Every macro figure rests on the macros' typical-only views and is an
estimate.

1 Run 6: chains and the scan enable
===================================

The 12,757 scan flops are stitched into 24 chains of 531 and 532 flops.
The 82 pclk flops sit at the west edge and open chain 0, which then
passes to clk once through one lock-up latch (``DLLx1``, open while pclk
is low). No chain ends on a synchronizer's first stage, and none had to
be moved for it. Each scan flop has only QN, so a chain of odd length
inverts.

Placement's repair had left ``scan_en`` as a string of 643 to 657 buffers
and inverter pairs, up to 13 deep. The stage takes it down and builds a
tree by location instead: 541 leaf buffers of 24 loads each, 23 buffers
above them and the port buffer. The first stitched run had 83 slew
misses in the scan mode, all on the long links between regions and on
the chain ends at the east edge:

::

    _110647_/A                            320.00  930.07 -610.07 (VIOLATED)
    u_tmsg.u_compile.start[3]$_SDFF_PP0_/QN  320.00  754.50 -434.50 (VIOLATED)

``repair_design`` after stitching cleared all of them. With ideal clocks
the shift mode then had +3,787 ps of setup, +31.4 ps of hold and no
unconstrained endpoint.

The scan shift simulation (``make scan-shift``) ran the stitched netlist
with the kit's cell models in Icarus Verilog for 628 cycles, and every
chain returned its pattern (24 of 24, in 241 s). To see it fail, the SI
pin of ``u_grant.u_return.store_flow[4][4]`` was tied low in a copy of the
netlist. Chain 14 then failed with 48 errors and the script ended with
``SHIFT FAIL: 1 of 24 chains``.

2 Run 7: clock tree and the macro clock pins
=============================================

The 27 macro clock pins (21 macros, six of them register files with two
pins each, since five heap levels are in flops) are taken off before the
tree and joined to the register tree after it. The first attempt hung
each pin on the leaf net of the nearest ungated register. The heap's
flop levels are gated, so the nearest such register of ``u_level9a`` and
``u_level9b`` stood 36 um away, and the extra 25 to 50 fF slowed the
leaves:

::

    u_heap.u_level9a.g_128x64.u_macro   rclk   421.3   356.4   64.9
    u_queue.u_desc_ram5.u_macro         clk    400.6   357.1   43.4

Each macro now gets a leaf buffer of its own (BUFx12f), on the parent net
of that nearest leaf and placed at its clock pins. A copy of the leaf's
own cell was tried first and was still 63 ps late, because it drives two
pins of 25 fF on a register file. The following table gives the three
attempts.

===============================  ==========  ===========  ===========
Figure                           On leaf     Leaf's cell  BUFx12f
===============================  ==========  ===========  ===========
Register insertion (ps)          297 to 437  300 to 376   300 to 329
Register spread (ps)             139.6       76.0         28.5
Worst macro pin to its leaf      64.9        63.2         10.8
WNS (ps)                         +29.4       +19.8        +36.3
Hold (ps)                        +14.5       +13.8        +12.9
===============================  ==========  ===========  ===========

``report_clock_skew`` still reads 157.6 ps, between a register and a
clock gate's own clock pin, which sits ahead of its registers.

3 Run 8: pclk against clk in the scan mode
==========================================

The shift-mode check on the tree found hold misses of up to 120.7 ps. The
tester drives both clock ports from one source, and the small pclk tree
reached its flops about 80 ps after the port, against about 300 ps for
clk:

::

    Startpoint: u_apb.bridge_wdata[26]$_DFFE_PP_ (... clocked by scan_pclk)
    Endpoint: u_bridge.reg_wdata[26]$_DFFE_PP_ (... clocked by scan_clk)
      80.26   ^ clkbuf_leaf_5_pclk/Y (BUFx12f_ASAP7_75t_L)
     308.05   ^ clkbuf_leaf_249_clk/Y (BUFx4_ASAP7_75t_L)
    -120.73   slack (VIOLATED)

The clock stage now delays pclk at its root until its mean insertion meets
that of clk. Nine BUFx4 cells took the gap from 215.4 ps to -11.3 ps, and
the worst shift-mode hold went from -120.7 to -42.7 ps. Four chain links
and a few capture paths (``u_queue.fetch_way[3]`` at -27.8 ps) still miss
hold in the scan mode, because the flow repairs hold in the functional
mode only.

4 Runs 9 and 10: global and detailed routing
============================================

Global routing on M2 to M7, with the clock trunk on M5 and M6, ends with 5
to 11 gcell edges over the capacity left after the share that it keeps
back for the detailed router (6 to 13 tracks in all), and every one of
them still has free tracks.
They lie at the west end of the burst-out pins on the south edge (x near
59 um) and at the burst-in pins on the north edge (x near 133 um). The
nets that cross the middle line of each macro row, against the tracks
there less the supply straps, are given in the following table (run 10).

=====  =====  =====  ======  ======  =====
Row    Layer  Nets   Tracks  Straps  Use
=====  =====  =====  ======  ======  =====
north  M5     390    3,898   414     11.2%
north  M7     390    2,923   162     14.1%
south  M5     850    3,928   420     24.2%
south  M7     840    2,946   162     30.2%
=====  =====  =====  ======  ======  =====

Detailed routing then left 223 violations in run 9, before the pclk
delay, and 109 in run 10 after it, in four rounds each, and ``check_wiring`` found no
fault. Nearly all of them lie on M4 at the pin edges of ``u_level9b``
(x 217.2 um) and ``u_level9a`` (x 202.8 um), between the signal wires at
the pins and the macro's own VDD and VSS stripes, which begin 48 nm inside
the pin edge:

::

    Violations left: 51 Metal Spacing on M4, 32 Lef58SpacingEndOfLine on M4,
    13 Short on M4, 4 Lef58EolKeepOut on M5, ...
    violation type: Lef58EolKeepOut
        srcs: net:_014005_ net:VDD
        bbox = (217.2360, 107.8080) - (217.2720, 107.8080) on Layer M4

``u_level8`` of the same master, in the south row, routes clean. Both
north macros sit on the M3 and M4 tracks as ``u_level8`` does, so track
alignment is not the cause. The cause is not found yet.

The figures of the runs are given in the following table.

==================  ==========  ==========  ==========  ==========  ==========
Figure              Run 6       Run 8       Run 10      Run 9       Run 10
Stage               stitch      tree        global      routed      routed
==================  ==========  ==========  ==========  ==========  ==========
WNS (ps)            +27.2       +34.1       +25.8       +45.3       +39.7
TNS (ps)            0.0         0.0         0.0         0.0         0.0
Hold (ps)           +31.4       +13.3       +21.9       +20.9       +20.2
Shift hold (ps)     +31.4       -42.7       n/r         n/r         n/r
Overflow (tracks)   n/a         n/a         13          8           6
DRC                 n/a         n/a         n/a         223         109
Cells               68,362      70,219      70,598      70,413      70,641
Area (um2)          10,228      10,441      10,494      10,479      10,499
==================  ==========  ==========  ==========  ==========  ==========

Run 11 is the last run of the scripts as they stand, on the RTL of that
hour (12,766 scan flops). It stitched 24 chains of 531 and 532 flops, and
its tree had 41.7 ps of register spread, 9.5 ps from each macro pin to its
leaf and -26.0 ps of shift-mode hold with four chain links missing. After
detailed routing it had WNS +18.6 ps, TNS 0, hold +22.9 ps, 12 tracks of
overflow at global route and 115 violations, 110 of them at the two north
heap macros, with 70,887 cells and 10,596 um2.

Stitched timing has ideal clocks. Global-route timing is estimated from
the routes and routed timing is extracted, both in one session at SS. Run
6 is the first tree of section 2 (WNS +29.4 ps, hold +14.5 ps, 70,632
cells).

5 Not done
==========

Hold is not repaired in the scan mode. The functional constraints give
``scan_in`` and ``scan_out`` no budget, so the 24 chain heads and 24 chain
ends are untimed in that mode. The fast corner was not loaded in any of
these runs, no sign-off check was run on the routed design, and the
violations at the north heap macros stand.
