.. ==========================================================================
.. 18_buffer_head_rank.rst    Runs 57 and 58: closing ONUs at an opening edge, a released window's late answer, a buffer head offered again
.. ==========================================================================

=====================================================================
Runs 57 and 58: the edge fixes and a buffer head offered again
=====================================================================

Run 58 is ``make signoff`` with ``--record`` for both revisions, from a
clean checkout of commit 33ef391 into an empty build folder, with the
lock beside it. It lays out, on the frozen floorplan and with the same
limits and flow settings as run 56, the RTL changes of commits bf4915f
and 33ef391 in both revisions. After it, ``make handoff`` wrote the
hand-off views of both revisions, and sign-off's drc check ran alone
with ``--seed 2`` on each final layout.

Run 57 was the same command on commit a4b719f (the RTL of bf4915f). It
was stopped before the final revision's sign-off ended, because the RTL
changed again. Its base sign-off passed 21 checks, and its four timing
audit checks (sdc, exceptions, clocks, constrained) failed with a
time-out: the audit's openroad run had not finished after 60 minutes
while bench builds and simulations ran beside it on the machine (in run
56 the same checks passed, 3,414 s into the base's sign-off). Run 57 gives no
result of this release. Run 58 ran with only niced simulations and the
project's CI beside it.

1 Cases and fixes
=================

Three faults are mended in both revisions; the first two are items 1
and 2 of the release's list, the third is the case of its item 3 where a
grant port is held over many edges.

* Two or more ONUs whose windows close at an opening edge (commit
  bf4915f, test ``close_pair``): an enqueue INSERT issued in cycle 0 or 1
  of an edge was counted as a later fronthaul INSERT ranking ahead of the
  opening head, so the closed entries held the head back to cycle 9 or
  10. Such an INSERT is now left out of the taken-root record.
* A released window's late answer (final revision, commit bf4915f, test
  ``late_release``): the late answer of a window already reached by its
  bytes renewed the opening buffer's entry, or INSERTed its flow, with
  its closed window's end after the ONU's next window had claimed the
  flow, so the flow was not granted in that next window. The open-window
  list now reports each reach with its ONU and end, and such an answer
  neither renews nor INSERTs while a staged entry of its ONU holds a
  claim.
* A buffer head offered again (commit 33ef391, the random run's held
  form ``+hold=1``): an opening buffer entry whose window closed while
  its ONU stays open is offered again with that window's end, which
  ranked it ahead of flows that end before the ONU's next window, and a
  port held over the edge was released to it first (seed 1: ONU 39
  granted with key 142 while ONU 55 waited with 137). The grant stage
  now ranks such a head by a lookup of its ONU, asked in the cycle of the
  buffer's check, and takes it into its return queue when the entry
  behind it ranks ahead (seed 7: ONU 50's head, 238, hid ONU 37's entry,
  234).

=========================  ============================  ============================
Run (two-state bench)      Before                        After
=========================  ============================  ============================
close_pair (9 forms)       cycle 9 or 10 (both)          pass (both)
late_release (4 forms)     no grant in W3 (final)        pass (both)
held form, seeds 1 to 60   1, 7, 24, 42, 52 miss (base)  52 misses (base), all pass
                                                         (final)
=========================  ============================  ============================

The held form's seed 52 is a different fault, listed as
``long-bench-held_port_52``: at the edge where the port is released the
buffer's head expires with its window, the next head is known only a
cycle after it is shown, and in that cycle the lane's later entry
commits. Holding the lane and the holding flow back while a new head is
unknown failed row_edge, keys_moved, cover_tie and the held form's seed
69, and was not kept. A first form of the third fix, which sent every
such entry to the heap from cycle 4 of its edge, failed held_edge (a
held grant's successor must follow two cycles after the transfer) and
closed_claim, and was not kept either.

2 Probes outside the sign-off list
==================================

These ran on the RTL of commit 33ef391 in the project's two-state
builds, before and beside run 58.

==================================  =========================================================
Probe                               Result
==================================  =========================================================
base, random seeds 1 to 200         198 pass; 123 and 142 miss the bound (listed)
base, nested form seeds 1 to 200    1 to 48 pass; 22 of 49 to 200 miss, the same 22 seeds
                                    as on run 56's RTL (listed)
final, random seeds 1 to 200        200 pass
close_pair, 150 drawn rounds        base: 7 miss the bound (cycle 5 or 6; listed as
                                    ``long-bench-close_pair_drawn``); final: 14 miss (cycle 5
                                    to 7; listed in the same row)
late_release, 150 drawn rounds      base: pass; final: pass
==================================  =========================================================

The drawn forms are those of the release's list: close_pair draws 1 to
6 descriptors for each closing ONU, one every 2 to 5 cycles, the first
1 to 30 cycles before E; late_release draws s from 48 to 63, single-cycle
stalls in about one of six of the 48 cycles after the edge of s, a
trickle period of 4 to 9 cycles and a first offer 5 to 8 cycles before
that edge.

3 Run 58, base
==============

The base's sign-off gives SIGNOFF PASS (28 passed), and its own scripts
pass except the cell share, whose utilization is 60.9% (listed as
``base-layout-utilization``). Its timing audit for the functional mode
finished in 59 minutes 47 seconds, 13 seconds inside the command's
60-minute time-out. The figures are given in the following table.

=============================  ==================  ==================
Figure                         Base, run 56        Base, run 58
=============================  ==================  ==================
Cells after synthesis          73,582              73,625
Cells placed and routed        88,687              89,119
Cell area                      12,602 um2          12,641 um2
Utilization (cell share)       60.7%               60.9%
Setup, sign-off (worst)        +38.7 ps            +30.9 ps
Hold, sign-off (worst)         +12.9 ps            +13.1 ps
Setup at SS, flow's figure     +30.4 ps            +23.9 ps
Hold, flow's figure            +32.2 ps            +33.1 ps
Global-route overflow markers  0                   0
Router violations              0                   0
Routed margin, eligibility     +193.0 ps           +225.3 ps
and grant registers            +130.9 ps           +142.5 ps
Workload run                   258.2 M desc/s      258.2 M desc/s
Coverage, lines and branches   98.7%, 98.1%        98.8%, 98.2%
Mutants, all and control       26 of 30, 16 of 20  26 of 30, 15 of 20
Power at TT                    147.2 mW            147.5 mW
Static IR drop                 1.19%               1.19%
=============================  ==================  ==================

The clock report's worst skew from a macro clock pin to its registers
is 12.9 ps (FF). The draw of mutants changes with the RTL: the base's
survivors are 9, 16, 25 and 27 of the draw of all and 92, 99, 101, 105
and 108 of the control draw (28 set aside). Control mutant 108,
``~take`` stuck at 1 in ``remove_dead`` of the opening buffer, lets a
closed entry's clear issue in the cycle of a take, and no test was
written for it in this release.

4 Run 58, final revision
========================

The final revision's sign-off gives SIGNOFF FAIL, not signed off: 25
checks pass, and clocks, sdc, constrained and exceptions fail with
"openroad had not finished after 60 minutes" for the functional mode's
audit, which ran while the base's gatesim, drc, mutants and timing
audits, and then its own scripts, ran beside it on the machine. The final revision is therefore not signed off in
this run. Every other check passes; the figures that the command
recorded are in ``signoff.csv``.

=============================  ==================  ==================
Figure                         Final, run 56       Final, run 58
=============================  ==================  ==================
Cells after synthesis          79,632              80,877
Cells placed and routed        95,403              97,931
Cell area                      13,678 um2          13,978 um2
Setup, sign-off (worst)        +44.3 ps            +46.5 ps
Hold, sign-off (worst)         +13.3 ps            +13.0 ps
Setup at SS, flow's figure     +38.2 ps            +38.5 ps
Hold, flow's figure            +29.2 ps            +35.3 ps
Global-route overflow markers  0                   0
Router violations              0                   0
Workload run                   244.3 M desc/s      244.3 M desc/s
Coverage, lines and branches   98.8%, 98.1%        98.9%, 98.3%
Mutants, all and control       26 of 30, 14 of 20  26 of 30, 14 of 20
Power at TT                    148.4 mW            148.7 mW
=============================  ==================  ==================

The final revision's synthesis grew by 1,245 cells against run 56
(the base by 43), more than the spread of about 350 cells that earlier
syntheses of the same logic showed; not analysed. Its survivors are 9,
16, 26 and 27 of the draw of all and 92, 99, 101, 102, 106 and 108 of
the control draw; 102 (``released_now[39]`` stuck at 1 in the
open-window list) and 108 (``k2_valid`` inverted in the shaper's key
register) have no new test in this release.

Its own scripts pass: the final netlist's scan shift (24 chains of 636
and 637 flops, 733 cycles), four-state, long-bench (with its listed
misses), the cell share (utilization 67.3%, the listed
``final-utilization``; SLVT 12.0% of cells), the clock report (worst
skew from a macro clock pin to its registers 26.4 ps), the routed
margins (+250.2 ps into the eligibility and +156.8 ps into the grant
registers) and the picture. ``make compare`` passes. A run of the four
failed checks alone on this layout (``--only`` with its own ``--out``)
was started after run 58 and stopped unfinished for the landing.

5 Hand-off views
================

``make handoff`` wrote the GDS, LEF abstract, netlists, SS, TT and FF
timing views with their parasitics, and the constraints of both modes
for each revision, from run 58's build folder. Its check passed on
both; the final revision's lines are the following.

::

    HANDOFF abstract: 1390 of 1390 pins with the layout's layers and shapes
    HANDOFF abstract: 84 obstructions of 21 macros checked
    HANDOFF SS view: 1388 pins, 1373 with arcs from clk or pclk, 14 unread, held by case analysis: scan_en
    HANDOFF SS view: clk to gnt_valid 503.54 ps (late rise, clock slew 0, load 4.63 fF)
    HANDOFF FF view: clk to gnt_valid 269.24 ps (late rise, clock slew 0, load 4.63 fF)
    HANDOFF CHECK PASS: abstract pins and obstructions, arcs of three views, SS clock-to-output above FF

6 Not checked
=============

Sign-off's drc check with ``--seed 2`` was not run on either layout of
this release. The nested form of the random run was not run on the
final revision's present RTL. ``signoff run --release`` was not run,
since ``signoff/pending`` holds open items. The hand-off views were not
read into a level above.
