.. ==========================================================================
.. 05_freeze_signoff.rst    RTL freeze, hold ECO and the whole sign-off
.. ==========================================================================

======================================================
Runs 19 to 27: RTL freeze, hold ECO, whole sign-off
======================================================

Each of these runs took the whole flow from synthesis to GDS in a build
folder of its own. Runs 19 and 20 carry the RTL of commit c116070 on the
interim outline; runs 22 to 25 carry the frozen RTL of commit a2607b3 on
its own outline. Runs 26 and 27 change only the supply grid of run 25.

1 Run 19: whole sign-off of the integrated RTL
==============================================

``make signoff`` on commit c116070 (the queue's peek port and the grant
stage's transit entries) ended SIGNOFF FAIL with 21 checks passing. The
bench had one failing run (random seed 7, listed), so coverage, mutants
and that run's netlist simulations could give no verdict, and the record
had no row yet. The one new failure was a crossing:

::

    fail synchroniser/u_apb.bridge_req: u_bridge.core_live to u_bridge.u_core_up_sync.stage1:
        stage 1 of 2 (u_bridge.u_core_up_sync.stage1) must feed one flip-flop of its own clock
        and nothing else, and feeds scan_lockup_0, u_bridge.u_core_up_sync.stage2

The last pclk flop of chain 0 drives the lock-up latch, and there the
stitch had put a synchronizer's first stage. It now trades places with
the flop before it, as at a chain end. Run 20 passed crossings (5 of 5)
and structure (7 of 7) on the same RTL.

The project's own scripts all passed in run 19: the scan shift of the
final netlist (24 of 24 chains), the four-state reset sweep, the cell
share and the clock report (27 macro clock pins within 13.4 ps of their
registers in every mode and corner).

2 Run 22: the frozen RTL on its outline
=======================================

The RTL was frozen at commit a2607b3 (the queue's faster intake and the
grant stage's order fixes). Its scan netlist has 66,194 cells after
synthesis, 13,245 scan flops and 10,406 um2 of standard cells, and the
outline was sized for it: 229.6 x 143.9 um at 1.6:1, whose core outside
the 11,815 um2 of macros is twice that area. The floorplan rounds the
core to whole rows and sites, so the die measures 229.554 x 143.64 um.

Run 22 routed with 0 violations, WNS +33.1 ps at SS in the flow's own
extraction. Sign-off's timing then missed hold at two places:

::

    fail hold/func/FF: -0.001655 ns (at least 0), burst_in[96] to u_burst.stage1[96]$_DFF_P_/D;
        8 of 28158 endpoints miss, by 0.009922 ns in all
    fail hold/shift/SS: -0.017595 ns (at least 0), scan_in[0] to u_apb.apb_rdata[26]$_DFFE_PP_/SI;
        1 of 28160 endpoints miss, by 0.01759 ns in all

Both are port inputs, whose budgets count from the mean clock arrival,
and both were repaired before routing on estimated wires with a margin of
10 ps.

3 Runs 23 and 24: the hold margins and the ECO stages
=====================================================

Run 23 raised the margins to 20 ps in func and 40 ps in the shift mode.
Most chain links have about 30 ps of hold in the shift mode, so the shift
repair put a buffer on nearly every one: the cells went from 76,744 to
95,637 after that stage. The run was stopped and the margins taken back.

Run 24 added two ECO stages on the routed database of run 22 (``make
eco``). Each loads one mode's constraints with both corners, extracts the
routed wires, repairs hold with a margin of 10 ps, legalizes, and routes
the changed nets again. The shift stage added 22 buffers, routed them
with 0 violations, and sign-off's shift hold at SS and TT passed. The
func stage found no miss to repair, while sign-off still read the 8
burst inputs 1.6 ps short at FF; the functional margin before routing is
therefore 15 ps in run 25.

4 Run 25: the whole sign-off
============================

``make signoff SIGNOFF_ARGS=--record`` on commit ef70304 rebuilt the
whole flow in an empty build folder and ran the sign-off command from
the project's root. It ended SIGNOFF FAIL with 22 checks passing; the
excerpt of its report is in ``signoff_run25.txt`` beside this file and
its figures in ``signoff.csv``.

* Passing: lock, size, structure, placement, grid, design, crossings,
  macros, equiv, rtl, parasitics, electrical, slack (36 of 36: setup
  +54.7 ps and hold +1.1 ps worst over both modes at SS, TT and FF),
  corners, lvs, routing (0 violations), drc, power, exceptions, clocks,
  constrained and sdc.
* Open, as listed: bench (random seed 7), coverage and mutants (they stop
  on that run), goals (223.6 M descriptors/s).
* Failed: gatesim, on random seed 7 (listed) and on the workload run
  from the all-ones start alone, at 23,489 ns on both netlists; and ir
  on VSS, 3.254% at the level-5 register file against the east core
  edge. Both now stand in the pending list with what is known of their
  causes.

The project's own scripts all passed: the scan shift of the final
netlist (24 of 24 chains in 648 cycles), the four-state reset sweep, the
cell share (SLVT 3.5% of 78,706 cells, 55.1% of the core outside the
macros) and the clock report (27 macro clock pins within 23.6 ps of
their registers in both modes at every corner). The heap's compare paths
at levels 0 and 6 kept +120.3 and +103.0 ps at SS on the final layout
(+169.4 and +134.6 ps placed).

5 Run 26: the offset of the upper grid
======================================

The M7, M8 and M9 straps run in VSS and VDD pairs every 10.8 um, VSS
first and VDD 3.2 um east of it. On the frozen core the last pair lies
at x 221.94 um (VSS) and 225.14 um (VDD), and the level-5 register file
spans 222.86 to 228.94 um: its VDD strap lies over it, and its nearest
VSS strap lies west of its edge, up to 7 um from its far end. VDD passed
and VSS did not.

Run 26 moved the pairs 2.7 um west (offset 2.7 um), which brought the
last VSS strap to 219.24 um, further from that macro. Sign-off's ir
check then read 4.409% on VSS at the same place, against 3.254% in run
25, while slack (36 of 36), routing and power passed. The offset was
not kept.

6 Run 27: M7 straps over the register files
===========================================

Run 27 keeps the offset of run 25 and gives the register files' own grid
M7 straps of both nets over each macro (0.544 um, pitch 2.176 um),
joined to the core's M6 and M8. Sign-off's power, ir, routing and slack
checks ran on it (``--record`` renewed their figures in ``signoff.csv``):
the drop is 1.17% on VDD and 1.19% on VSS, routing has 0 violations, and
all 36 slack items pass (setup +31.8 ps, hold +6.4 ps worst). The flow
read WNS +23.5 ps at SS after routing, 79,228 cells. The other checks
were not run again on this layout; run 25's results stand for them.
