.. ==========================================================================
.. 03_clean_route_hold.rst    Clean detailed route and hold in both modes
.. ==========================================================================

=================================================
Runs 13 to 15: clean detailed route, hold repairs
=================================================

Runs 13 to 15 take the RTL of commit 678642b through every layout stage
to the routed database. Run 13 repeats the scripts of run 11 as they were
committed, and its figures equal run 11's (WNS +18.6 ps, hold +22.9 ps,
115 router violations). Sign-off's timing group was then run on its routed
database, and runs 14 and 15 answer what it and run 11 found.

1 Run 14: the north register files
==================================

Every router violation of runs 9 to 11 lay on M4 or V4 at the west pin
edge of ``u_level9a`` (x 202.824 um) or ``u_level9b`` (x 217.188 um), with
the macro's own VDD and VSS stripes as the other party:

::

    violation type: Lef58EolKeepOut
        srcs: net:_014014_ net:VDD
        bbox = (217.2360, 107.8080) - (217.2720, 107.8080) on Layer M4

Each signal pin of a register file is a 24 nm square at the west edge, on
M4, and the supply stripes start 48 nm inside the edge. The M3 tracks lie
at 9 + 36k nm. Of the macros of that master, ``u_level8`` (x 178.686 um)
has its first M3 track 27 nm inside its edge, between pin and stripe, and
routes clean; the two north macros have theirs 9 nm inside, through every
pin. The router then reaches each pin by a via from M3, and that via's M4
cover ends on the stripe's keep-out. Track alignment in x had not been
compared before.

The floorplan now moves each register file west by up to three sites until
its first M3 track lies beyond the reach of its pins, and stops if it
cannot (``clear_of_pins`` in the floorplan script). Both north macros moved
west by one site (54 nm). Run 14 routed with 0 violations, WNS +21.9 ps,
TNS 0 and hold +13.5 ps at SS.

2 Run 14: hold in the shift mode
================================

Hold in the shift mode was not repaired before, because the flow timed the
functional constraints only, in which clk and pclk are asynchronous. A new
stage after the clock tree loads the shift constraints, in which the tester
drives both clocks from one source, and repairs hold there alone; setup in
that mode has over 3.7 us to spare, and the functional setup is repaired
again at global route. The stage took the shift-mode hold from -31.7 to
+14.1 ps with 14 buffers, and the routed shift-mode check read +17.9 ps.

The functional constraints also give ``scan_in`` and ``scan_out`` the
descriptor ports' budget now. Before, the 24 chain heads and 24 chain ends
were untimed in that mode (48 endpoints in runs 6 to 11).

3 Run 15: the fast corner
=========================

Sign-off's timing group on run 13's routed database failed hold at FF in
both modes (274 of 27,200 endpoints in func, by 2.05 ns in all), and hold
at SS and TT in shift mode (5 endpoints, -39.4 ps):

::

    fail hold/func/FF: -0.029708 ns (at least 0), scan_in[2] to u_shaper.s3_low[8]$_SDFF_PP0_/SI;
        274 of 27200 endpoints miss, by 2.053 ns in all
    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...

The worst were the chain heads (that run read the constraints as edited
for run 14, with the scan inputs' budget) and the data pins of the heap's
level-5 register file (-17.1 ps). The layout stages from the clock
tree on now load the FF views beside the SS views, so that hold repair
sees both corners. Run 15 ended the tree stage with 1,501 more cells than
run 14, and its repair at global route added 1,860 cells against 393 in
run 14.

Sign-off's timing group on run 15's routed database (before fill) then
passed every slack item (36 of 36, setup and hold in both modes at SS, TT
and FF; worst setup +33.1 ps, worst hold +8.0 ps), the electrical,
parasitics, corners, exceptions, clocks and constrained checks. The sdc
check failed on the scan ports alone, which the limits time in shift mode
only:

::

    fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 20 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0.5] ns against the mean clock arrival at SS)

The project's configuration now gives them functional entries with the
descriptor ports' budget, driver and load. That run took 29 minutes, most
of it in the exceptions and port census of each mode.

4 Figures
=========

Timing is the functional mode at SS, read by the flow; the last row is
sign-off's.

=====================  ==========  ==========  ==========
Figure                 Run 13      Run 14      Run 15
=====================  ==========  ==========  ==========
Placed WNS (ps)        +31.1       +22.0       +22.0
Tree WNS / hold (ps)   +39.7/+14.3 +36.1/+12.5 +14.5/+10.0
Shift hold, tree (ps)  n/r         +14.1       +10.0
Overflow (tracks)      13          5           12
Routed WNS (ps)        +18.6       +21.9       +23.8
Routed hold (ps)       +22.9       +13.5       +9.9
Routed shift hold (ps) n/r         +17.9       +28.2
Router violations      115         0           0
Cells, routed          70,887      70,080      73,198
Cell area (um2)        10,596      10,632      10,920
Sign-off slack items   32 of 36    n/r         36 of 36
=====================  ==========  ==========  ==========

The cell area is the flow's design area less the 11,815 um2 of the 21
macros.

5 Open
======

Global routing ahead of the detailed router still ends 5 to 13 tracks over
the capacity that it keeps for itself, on 4 to 12 gcell edges, nearly all
of them in the pin channel
between ``u_desc_ram6`` and ``u_desc_ram7`` (x 52 to 61 um, y 0 to 44 um)
and at the burst inputs near x 140 um on the north edge. The placed
database shows the burst pipeline's first stage registers placed in that
channel, beside the two RAMs' 278 pins. The router routes them clean in
each run, but the rule to enter detailed routing with no overflow is not
met.

Run 16 tried to keep the burst registers out of the channels: each stage
in a band of its own, 4 um deep over the span of the burst pins, along the
north and the south row. Global routing then left 5 tracks of overflow,
in another pin channel (x 99 um) and at the south edge, and the ideal-clock margin
into the eligibility registers fell from +145.0 to +69.3 ps, since the
bands took the middle band's edges from the boundary engine. The bands
were not kept. The ideal-clock margins of the grant stage's registers fell from
+45.2 to +40.3 ps with the new macro positions.
