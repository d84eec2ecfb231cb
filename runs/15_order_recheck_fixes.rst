.. ==========================================================================
.. 15_order_recheck_fixes.rst    Run 54: order and stale recheck fixes
.. ==========================================================================

===============================================================
Run 54: the covered-root tie, the holding bypass and the recheck
===============================================================

Run 54 is ``make signoff`` with ``--record`` for both revisions, from a
clean checkout of commit a294564 into an empty build folder, with the
lock beside it. It lays out the RTL changes of commit 766699f in both
revisions, on the frozen floorplan, with the same limits and flow
settings as run 53. After it, ``make handoff`` wrote the hand-off views
of both revisions from the run's build folder, and sign-off's drc check
ran alone with ``--seed 2`` on each final layout.

1 Cases and fixes
=================

Each fix ends a listed miss of run 53, whose run failed on the RTL of
that run. The causes and fixes are summarized in the following table.

==================  ==========================================  ===============================  ===============
Run                 Cause and fix                               Before (RTL of run 53)           After
==================  ==========================================  ===============================  ===============
random seed 7       A late INSERT carried its window's end      ONU 29 (key 137) granted while   pass, both
                    (149), and an INSERT that tied the root's   ONU 21 waits with 136            revisions
                    looked-up key (136) took the root without
                    a covered-root record. The record is now
                    also set on a tie.
random seed 1,      A lookup answer for the holding flow that   ONU 2 (key 221) granted while    pass, both
+nested=1           arrived in the cycle in which that flow     ONU 4 waits with 217             revisions
(keys_moved)        moved to the lane was lost. The lane now
                    takes that answer as its key.
last_place          A recheck of a staged entry left from the   handle 1 offered again after     pass, both
                    tick before, at or above the staging        its transfer (1,748 ns)          revisions
                    count, claimed the window that took its
                    index in the same cycle. Its answer is now
                    ignored.
==================  ==========================================  ===============================  ===============

The second check of last_place, a later descriptor of ONU 100 granted
in W2, now applies only to a grant offered while W1 is open, since an
earlier grant counts against W2 alone (block specification, section
12.1). The check fails on a copy of the final revision whose list
leaves place 39 out of the byte match: "ONU 100 granted 512 bytes in cycle 1567 in the last tick of
W1, then not in W2". Sign-off's mutant 102 of the final revision, the
same place's release, still survives, since last_place is a long run
outside the sign-off list.

On the RTL of this run the base's probe of random seeds 1 to 200 misses
only 123 and 142 (bound), now long runs of their own, and the nested
form misses seeds 31 and 39 of 1 to 48 (listed runs keys_moved_31 and
keys_moved_39) and 27 of seeds 49 to 200. The final revision passes
random seeds 1 to 200 and the nested form's seeds 1 to 200 (seeds 25
to 200 and nested 49 to 200 run after the layout, on the same RTL).
Not fixed, each with its trace in ``signoff/pending``:

* Nested seeds 31 and 39: a boundary re-key of a flow in a transit
  entry is dropped as a duplicate, and a lookup answer that arrives in
  the cycle of its holding flow's commit is lost. A change for both
  passes them in a copy but moves the misses of seeds 49 to 200 (26
  against 27), and was not laid out.
* Seeds 123 and 142: the lane steps back only on the registered root
  compare, in cycle 1 of the edge. A step-back in cycle 0 for an INSERT
  flagged at the root in the tick's last cycle passes both in a copy,
  and moves the nested misses of seeds 1 to 48 from 31 and 39 to 20,
  26, 33, 45 and 46. It was not laid out.
* The late answer of a released window in the final revision: a new
  form with one ONU, three windows, both early windows released and
  0 to 3 single-cycle stalls in 80 rounds passed on this RTL, and a
  trace showed the second window's late peek answered in the tick after
  the first release in every round.
* A probe of that form beside a second ONU whose window closes at W3's
  edge found a five-cycle miss, now release case 19 (a long run of the
  final revision, listed as ``release_rival``): with that ONU's
  descriptors arriving 10 or 11 cycles before the edge, no fronthaul
  grant is offered by cycle 4 in 40 of 80 rounds, and the opening
  buffer's head, claimed in cycle -2, is taken only in cycle 5. The
  second ONU's INSERT takes the empty heap's root with an earlier key,
  is known closed only in cycle 2 and is still shown in cycles 3 and 4,
  and the closed-root rule holds the head back meanwhile. The base
  misses the same way without released windows (case rival_close, 40 of
  80 rounds, a long run of both revisions). A change that ignores a
  closed root alone in the heap passes both cases in copies and was not
  laid out. The form without the second ONU is release case 18 and
  passes.

2 Run 54, base
==============

The base's sign-off gives SIGNOFF PASS (28 passed), and its own scripts
pass except the cell share, whose utilization is now 60.1% (listed as
``base-layout-utilization``). Global routing leaves one overflow
marker, and detailed routing ends with no violation. The figures are
given in the following table.

=============================  ==================  ==================
Figure                         Base, run 53        Base, run 54
=============================  ==================  ==================
Cells after synthesis          72,621              72,730
Cells, final layout            87,792              87,286
Utilization, final layout      60.5%               60.1%
Setup, sign-off (worst)        +30.5 ps            +34.9 ps
Hold, sign-off (worst)         +13.0 ps            +12.9 ps
Setup at SS, flow's figure     +22.8 ps            +25.8 ps
Hold, flow's figure            +35.6 ps            +35.1 ps
Global-route overflow markers  0                   1
Router violations              0                   0
Routed margin, eligibility     +187.4 ps           +240.1 ps
and grant registers            +139.2 ps           +152.0 ps
Workload run                   258.2 M desc/s      258.2 M desc/s
Coverage, lines and branches   98.8%, 98.2%        98.7%, 98.0%
Mutants, all and control       26 of 30, 16 of 20  26 of 30, 16 of 20
=============================  ==================  ==================

The ECO stage reports a setup slack of +7.8 ps after its hold repair,
on its own timing with both corners loaded, and the final stage and
sign-off read +25.8 and +34.9 ps. The mutant check's survivors are 9,
16, 25 and 27 (all) and 92, 99, 101 and 105 (control), the same terms
as in run 53 (testbench notes, section 5). The long runs fail only as
listed (rekey_after_head, keys_moved_31, keys_moved_39, random_seed123,
random_seed142).

3 Run 54, final revision
========================

The final revision's sign-off gives SIGNOFF PASS (29 passed), and
every own script passes, the cell share with its listed utilization of 65.8% (``final-utilization``). The figures are given in the following table.

=============================  ==================  ==================
Figure                         Final, run 53b      Final, run 54
=============================  ==================  ==================
Cells after synthesis          78,889              79,509
Cells, final layout            95,008              96,115
Utilization, final layout      65.4%               65.8%
Setup, sign-off (worst)        +40.9 ps            +46.0 ps
Hold, sign-off (worst)         +5.8 ps             +11.4 ps
Setup at SS, flow's figure     +32.4 ps            +42.2 ps
Hold, flow's figure            +27.7 ps            +27.0 ps
Global-route overflow markers  5                   1
Router violations              0                   0
Routed margin, eligibility     +207.9 ps           +230.8 ps
and grant registers            +140.6 ps           +155.0 ps
Workload run                   244.3 M desc/s      244.3 M desc/s
Coverage, lines and branches   99.0%, 98.3%        98.9%, 98.2%
Mutants, all and control       26 of 30, 14 of 20  26 of 30, 14 of 20
=============================  ==================  ==================

The survivors are 9, 16, 26 and 27 (all) and 92, 99, 101, 102, 106
and 108 (control). The clock report's worst skew from a macro clock pin to its registers is 13.6 ps, and ``make compare`` passes: die, 1,390 pins and 21 macros identical.

4 Hand-off views and DRC draws
==============================

``make handoff`` wrote the GDS, LEF abstract, netlists, SS, TT and FF
timing views with their parasitics, and the constraints of both modes
for each revision, in about a minute each. Its check passed on both,
and the lines of the final revision are the following.

::

    HANDOFF abstract: 1390 of 1390 pins with the layout's layers and shapes
    HANDOFF abstract: 84 obstructions of 21 macros checked
    HANDOFF SS view: 1388 pins, 1373 with arcs from clk or pclk, 14 unread, held by case analysis: scan_en
    HANDOFF SS view: clk to gnt_valid 538.73 ps (late rise, clock slew 0, load 0.08 fF)
    HANDOFF FF view: clk to gnt_valid 294.69 ps (late rise, clock slew 0, load 0.08 fF)
    HANDOFF CHECK PASS: abstract pins and obstructions, arcs of three views, SS clock-to-output above FF

The base's check gave the same pin and arc lines, with 578.39 ps at SS
and 304.72 ps at FF. Sign-off's drc check, which runs the deck on 69 of
the die's 345 windows, passed with ``--seed 2`` on the base (23 min)
and on the final revision (26 min). Other seeds were not run.

5 Not checked
=============

``signoff run --release`` was not run, since ``signoff/pending`` holds
open items. The hand-off views were not read into a level above.
