.. ==========================================================================
.. 16_cover_drop_rival_fixes.rst    Run 55: covered root, drop turn, rival
.. ==========================================================================

===================================================================
Run 55: the covered-root record, the drop turn and the closing root
===================================================================

Run 55 is ``make signoff`` with ``--record`` for both revisions, from a
clean checkout of commit d372445 into an empty build folder, with the
lock beside it. It lays out the RTL changes of that commit in both
revisions, on the frozen floorplan, with the same limits and flow
settings as run 54. After it, ``make handoff`` wrote the hand-off views
of both revisions from the run's build folder, and sign-off's drc check
ran alone with ``--seed 2`` on each final layout.

1 Cases and fixes
=================

Each fix has a case of the top-level bench that failed on the RTL of
run 54. The causes and fixes are summarized in the following table.

==================  ==========================================  ===============================  ===============
Case                Cause and fix                               Before (RTL of run 54)           After
==================  ==========================================  ===============================  ===============
cover_tie           An INSERT that tied a covered root's        no grant for 557 cycles (1081    no stop; fails
                    looked-up key set the covered-root record;  to 1637), 23 of 48 descriptors   on the order of
                    entries with the covered flow's heap key    outside their windows            ONU 4 (listed)
                    were fetched into the lane behind it, and
                    the record kept the key of a window that
                    closed. The record now keeps the heap key,
                    a lane entry with that key steps back for
                    another one shown, and the record looks
                    its ONU up again after every edge.
drop_edge           A waiting drop took the port after the      10 of 32 edges give the first    pass, both
(inside rejects)    last grant under the old eligibility. In    opening grant in cycle 5 or 6    revisions
                    cycles 2 and 3 of an edge, until the first
                    commit under the new eligibility, the
                    opening head now goes ahead of the drop,
                    and no drop is loaded.
rival_edge,         A closing ONU's INSERT took the root in      8 of 56 and 40 of 80 rounds     pass, both
rival_close,        cycle -1 or -2 and held the opening head     give the first grant in cycle   revisions
release case 19     back until cycle 5. Such a root no longer    6
                    holds the head once ``fh_open`` shows it
                    closed, unless an entry behind it or the
                    holding flow ranks ahead of the head.
nested seeds 31     A transit entry missed the boundary re-key   order misses                    pass, both
and 39              of its own flow, and a commit of the                                         revisions
                    holding flow lost the lookup answer of its
                    cycle. Both are now taken.
==================  ==========================================  ===============================  ===============

cover_tie still fails after the fix: 16 fronthaul grants of key 24 are
offered while ONU 4 waits with its nested window's 17, and ONU 4's
first descriptor comes 99 cycles after its flow was due, against 96.
A trace after the run found the cause: the re-keys of ONUs 0 and 3 take
both places of the issue arbiter's table for surplus entries, so ONU
4's re-key in cycle 1075 is taken as a duplicate. Commit 1fc1ef9, after
this run, gives the table a third place, with which cover_tie passes in
both revisions.

On the RTL of this run the base's probe of random seeds 1 to 200 misses
only 123 and 142 (bound), and the nested form passes seeds 1 to 48 and
misses 26 of seeds 49 to 200 (27 before). The final revision passes
random seeds 1 to 200 and the nested form's seeds 1 to 200. These
probes ran on the same RTL beside the layout. Not fixed, each with its
trace in ``signoff/pending``:

* Seeds 123 and 142: the lane's step-back in cycle 0 for an INSERT
  flagged at the root in the tick's last cycle passes both in a copy,
  but the nested form then misses 13 of seeds 1 to 60. It was not kept.
* The late answer of a released window in the final revision: a case
  built from the input given for it (GUARD 8, OFFSET 0, one backlogged
  ONU with three windows, a second ONU granted between, single-cycle
  stalls about one in six) met the bound in every round of 66 forms on
  the RTL of run 54, so it cannot show a fix and is not committed. A
  change that cancels a late entry whose window has been released
  passes the twelve runs and release cases 1 to 18 in a copy, but fails
  edge_intake form b (73 of 128 descriptors late). It was not kept.
* The re-key after the head (stale_key form 6), unchanged.

2 Run 55, base
==============

The base's sign-off gives SIGNOFF PASS (28 passed), and its own scripts
pass except the cell share, whose utilization is 60.3% (listed as
``base-layout-utilization``). Global routing leaves no overflow marker,
and detailed routing ends with no violation. The figures are given in
the following table.

=============================  ==================  ==================
Figure                         Base, run 54        Base, run 55
=============================  ==================  ==================
Cells after synthesis          72,730              73,099
Cells, final layout            87,286              87,377
Utilization, final layout      60.1%               60.3%
Setup, sign-off (worst)        +34.9 ps            +54.1 ps
Hold, sign-off (worst)         +12.9 ps            +8.2 ps
Setup at SS, flow's figure     +25.8 ps            +51.7 ps
Hold, flow's figure            +35.1 ps            +30.0 ps
Global-route overflow markers  1                   0
Router violations              0                   0
Routed margin, eligibility     +240.1 ps           +226.6 ps
and grant registers            +152.0 ps           +168.4 ps
Workload run                   258.2 M desc/s      258.2 M desc/s
Coverage, lines and branches   98.7%, 98.0%        98.7%, 98.1%
Mutants, all and control       26 of 30, 16 of 20  26 of 30, 16 of 20
Power at TT                    147.3 mW            146.9 mW
=============================  ==================  ==================

The worst hold slack is at FF (+8.2 ps), against +19.1 at TT and +30.0
at SS. The mutant check's survivors are 9, 16, 25 and 27 (all) and 92,
99, 101 and 105 (control), the same terms as in run 54; no case was
added for them in this run. The long runs fail only as listed
(rekey_after_head, random_seed123, random_seed142, cover_tie). The
clock report's worst skew from a macro clock pin to its registers is
17.1 ps.

3 Run 55, final revision
========================

The final revision's sign-off gives SIGNOFF PASS (29 passed), and every
own script passes, the cell share with its listed utilization of 66.2%
(``final-utilization``). The figures are given in the following table.

=============================  ==================  ==================
Figure                         Final, run 54       Final, run 55
=============================  ==================  ==================
Cells after synthesis          79,509              79,348
Cells, final layout            96,115              96,390
Utilization, final layout      65.8%               66.2%
Setup, sign-off (worst)        +46.0 ps            +62.7 ps
Hold, sign-off (worst)         +11.4 ps            +12.8 ps
Setup at SS, flow's figure     +42.2 ps            +49.4 ps
Hold, flow's figure            +27.0 ps            +23.3 ps
Global-route overflow markers  1                   0
Router violations              0                   0
Routed margin, eligibility     +230.8 ps           +260.6 ps
and grant registers            +155.0 ps           +156.0 ps
Workload run                   244.3 M desc/s      244.3 M desc/s
Coverage, lines and branches   98.9%, 98.2%        98.8%, 98.1%
Mutants, all and control       26 of 30, 14 of 20  26 of 30, 14 of 20
Power at TT                    148.6 mW            148.9 mW
=============================  ==================  ==================

The survivors are 9, 16, 26 and 27 (all) and 92, 99, 101, 102, 106
and 108 (control), the same terms as in run 54. The long runs fail only
as listed (rekey_after_head, release_five, cover_tie). The clock
report's worst skew from a macro clock pin to its registers is 16.8 ps,
and ``make compare`` passes: die, 1,390 pins and 21 macros identical.
The run took 132 minutes.

4 Hand-off views and DRC draws
==============================

``make handoff`` wrote the GDS, LEF abstract, netlists, SS, TT and FF
timing views with their parasitics, and the constraints of both modes
for each revision. Its check passed on both, and the lines of the final
revision are the following.

::

    HANDOFF abstract: 1390 of 1390 pins with the layout's layers and shapes
    HANDOFF abstract: 84 obstructions of 21 macros checked
    HANDOFF SS view: 1388 pins, 1373 with arcs from clk or pclk, 14 unread, held by case analysis: scan_en
    HANDOFF SS view: clk to gnt_valid 490.48 ps (late rise, clock slew 0, load 0.59 fF)
    HANDOFF FF view: clk to gnt_valid 276.51 ps (late rise, clock slew 0, load 0.59 fF)
    HANDOFF CHECK PASS: abstract pins and obstructions, arcs of three views, SS clock-to-output above FF

The base's check gave the same pin and arc lines, with 607.92 ps at SS
and 322.98 ps at FF. Sign-off's drc check, which runs the deck on 69 of
the die's 345 windows, passed with ``--seed 2`` on the base (24 min)
and on the final revision (26 min). Other seeds were not run.

5 Not checked
=============

``signoff run --release`` was not run, since ``signoff/pending`` holds
open items. The hand-off views were not read into a level above.
