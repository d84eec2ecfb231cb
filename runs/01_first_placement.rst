.. ==========================================================================
.. 01_first_placement.rst    First placements of the integrated RTL
.. ==========================================================================

==================================
Run 1 to 4: first placed design
==================================

1 Size and the flop levels
==========================

The first synthesis of the integrated RTL, with six heap levels in flops,
gave 61,529 cells (13,443 registers) and 9,966 um2 of standard cells
after the scan swap. With five levels it gave 60,944 cells and 12,755
registers. Five levels come nearer the planned 48,000 cells, so
``HEAP_FLOP_LEVELS`` is 5 and level 5 takes a sixth register file
(fakeregfile_32x46). Both counts are well over the plan's estimate. The
largest units by the unit engineers' own synthesis estimates are the
boundary engine (about 17,700 cells, of which the 40-slot sorted
open-window list is 8,300), the queue manager (about 13,200, with its
eight-line state cache), the heap (about 10,700 with five levels) and the
heap arbiter (about 8,300, mostly the 1,024 scheduled bits with two read
ports).

2 Run 1: outline too small, reset port on the critical path
============================================================

At the interim outline of 195 x 122 um the placed cells filled 88% of the
core outside the macros, and placement reached WNS -114.8 ps, TNS
-828.5 ps. The worst path ran from the ``rst_n`` port to ``desc_ready``:

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: desc_ready (output port clocked by clk)
    500.00  500.00 ^ input external delay
    ...
            -114.8   slack (VIOLATED)

The queue manager gated ``desc_ready`` with ``rst_n`` directly, and the
same port fed the synchronous reset of about 13,000 flops, so the path
crossed the reset buffer tree with 81 ps left after the two port budgets.
The next paths ran from ``rst_n`` into the boundary engine through the same
tree.

3 Runs 2 and 3: reset register
==============================

``rst_n`` is registered once in the top level before it reaches the core.
Run 2 kept three output handshakes gated by the raw port so that no
transfer could complete on an edge at which ``rst_n`` is low. The gate on
``gnt_valid`` sits at the east edge, 226 um from the ``rst_n`` pin, and
missed by 47.5 ps. Run 3 kept only the two west-edge gates, and the
``rst_n`` to ``desc_ready`` path still missed by 30.7 ps: the port
buffers that the electrical rules want, one AND gate and the port's own
transition take 111 ps against 81 ps.

::

     26.58  526.58 ^ rst_n (in)
     26.21  552.79 ^ input640/Y (BUFx6f_ASAP7_75t_SL)
     31.83  584.62 ^ _089845_/Y (AND2x4_ASAP7_75t_SL)
     26.64  611.26 ^ output1257/Y (BUFx6f_ASAP7_75t_SL)
            -30.67   slack (VIOLATED)

4 Run 4: registered reset only
==============================

The port gates were removed. The core now enters reset at the second clk
edge at which ``rst_n`` is low, and the interface description states
that a transfer on the first such edge is taken by the running core and
cleared with it. The outline is 226.1 x 141.7 um, the 50% size of the
scan netlist, and the macro rows were rebuilt so that every pin edge
faces a 6 um channel (the floorplan check had found a 7.2 um channel
between ``u_desc_ram5`` and ``u_level9a``).

The comparison of the runs is given in the following table.

======================  ===========  ===========
Figure                  Run 1        Run 4
======================  ===========  ===========
Outline (um)            195 x 122    226.1 x 141.7
Utilization             88.3%        51.6%
WNS (ps)                -114.8       +31.3
TNS (ps)                -828.5       0.0
Hold (ps)               +30.4        +33.9
Placed cells            65,978       68,161
SLVT share              7.0%         7.9%
======================  ===========  ===========

The worst path of run 4 is inside the shaper (``k1_recip`` to the second
multiply stage, +31.3 ps); the next is the ``gnt_ready`` input (+59 ps).
Equivalence of the placed netlist with the RTL, the early sign-off
(lock, placement taps, exceptions, constrained, sdc) and the floorplan
check passed on run 4.

5 Not checked
=============

The paths into the eligibility and grant registers were not reported
apart, so the 110 ps margin that the final revision needs is not shown.
Hold is with ideal clocks. Nothing was routed, and the outline is an
interim one until RTL freeze.
