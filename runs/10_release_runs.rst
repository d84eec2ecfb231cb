.. ==========================================================================
.. 10_release_runs.rst    Clean sign-offs of both revisions, runs 44 to 47
.. ==========================================================================

==================================================================
Runs 44 to 47: clean sign-offs, a hold miss at the inputs
==================================================================

Run 44 is ``make signoff`` of commit a1b9d3c (the design of run 43) into
an empty build folder. Run 45 is the same with ``--record`` on commit
374b665, after the changes of section 1. Run 46 tried the ECO change that
run 45's hold miss called for on a copy of run 45's folder, and run 47 is
``make signoff --record`` of commit 851857f into an empty build folder,
the figures of the README. Each was made from a clean clone of its commit
beside the lock.

1 Changes before run 45
=======================

* The bench read STATUS over APB and compared it with the model's count
  at the end of the transfer, while a window of the timing profile opened
  or closed inside it, which made the workload run fail its last STATUS
  check on seeds 102 and 160 of the probe (open-window counts one apart).
  The check now takes the value of one cycle of the read, the count of
  that cycle and no range (testbench notes, section 4). A model that
  leaves out closed windows makes seed 102 fail it again. The row
  ``workload-status`` left ``signoff/pending``.
* stale_key forms 6 and 7 (review rows 31 and 33) and the final
  revision's release case 16 joined the long runs of ``make long-bench``.
  Forms 6 and 7 fail on the RTL as listed.
* Final revision: a descriptor that reaches its empty queue after the
  grant that reached its ONU's last open window gave an enqueue INSERT
  keyed by the released window's end. The entry is POPped without a
  grant after the release edge, and until then its scheduled bit made
  the peek of the ONU's next window pass the flow over, so release case
  16 offered ONUs 234 and 238 in cycle 15 of their next window. The
  enqueue now drops that event (block specification, section 12.2), and
  case 16 passes, with a grant and a boundary unit case that fail before
  the change. The final revision's twelve runs, case 16 and random seeds
  1 to 48 pass on it.

2 Run 44
========

Run 44 built both revisions from nothing. The base passed every check of
the sign-off command and every own script in 108 minutes:

::

    base   SIGNOFF PASS ouzel_dsch: 29 passed; not applicable: frozen,
           antenna, rebuilt, levels, faults
    base   final-scan-shift PASS, four-state PASS, long-bench PASS,
           cell-share PASS, clock-report PASS, routed-margin PASS,
           image-final PASS
    both   compare PASS

The final revision's sign-off was stopped twice by the kernel, which
killed its process for want of memory (about 10 GB) while bench builds of
four other jobs ran beside the two sign-offs, so the make ended with no
verdict for it. Its ``signoff-revision`` target was then run alone on
the same build folder, with its stages already made: SIGNOFF PASS
ouzel_dsch_final, 30 passed, and every own script PASS, in 69 minutes.
Its figures equal run 43's, since the layouts are the same.

3 Run 45 and the hold at the inputs
===================================

Run 45's base passed the checks it reached before it was stopped. The
final revision, laid out again for its changed RTL (76,455 cells after
synthesis, 92,025 in the final layout), failed one item:

::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -6e-05 ns (at least 0), burst_in[302] to u_burst.stage1[302]$_DFF_P_/D; 2 of 31564 endpoints miss
        fail hold/shift/FF: -6e-05 ns (at least 0), burst_in[302] to u_burst.stage1[302]$_DFF_P_/D; 3 of 31566 endpoints miss

The paths are the block's inputs to the registers that capture them
(``burst_in[302]``, ``tmsg_data[14]``). The ECO stage had repaired hold
to at least 13.5 ps with a margin of 10 ps, so sign-off read those paths
at least 13.5 ps lower than the repair. The base's worst hold at FF, 4.7
ps since run 41, was such a path too (``burst_in[77]``). The constraints
time the inputs from the register whose clock arrival lies nearest the
mean, and the repair of ``repair_timing`` times on estimated wires.

4 Run 46
========

On a copy of run 45's folder, reading the ECO stage's constraints again
after the extraction alone changed nothing (hold -38.8 to 13.5 ps, no
cell added, as in run 45). A probe that reported ``burst_in[302]`` after
that extraction read -14.7 ps at FF, where the ECO's own figure after
the repair read at least 13.5 ps. The ECO stages therefore give the 951
registers that capture the block's inputs (scan enable, resets and clocks
left out) 14 ps more hold uncertainty than the constraints' 8 ps. The
final revision's ECO then added 384 cells in the shift stage and 12 in
the functional one, the base's 478 and 8, and sign-off's slack check
passed on both: the final revision at +43.5 ps setup and +8.5 ps hold,
the base at +52.3 ps and +12.8 ps.

5 Run 47
========

Run 47 is ``make signoff`` with ``--record`` for both revisions, from a
clean checkout of commit 851857f into an empty build folder, with no
other heavy job beside it until the base's sign-off had ended (a CI run
of commit 352d956, whose design is the same, ran beside the final
revision's sign-off). The ECO stages gave the base 478 cells in the
shift stage and 8 in the functional one, and the final revision 384 and
12, as in run 46. The verdicts (excerpt in ``signoff_run47.txt``):

::

    base   SIGNOFF PASS ouzel_dsch: 28 passed; not applicable: frozen,
           antenna, rebuilt, levels, faults, record
    base   final-scan-shift PASS, four-state PASS, long-bench PASS,
           cell-share PASS (58.6%), clock-report PASS, routed-margin PASS,
           image-final PASS
    final  SIGNOFF FAIL ouzel_dsch_final (not signed off): 28 passed;
           failed: mutants; not applicable: antenna, rebuilt, levels,
           faults, record
    final  final-scan-shift PASS, four-state PASS, long-bench PASS,
           cell-share PASS (utilization 63.9%, a listed miss),
           clock-report PASS, routed-margin PASS, image-final PASS
    both   compare PASS: die, 1390 pins and 21 macros identical

The make took 171 minutes. The final revision's mutant check drew its
set again from the changed RTL and caught 25 of 30, one short of its
85%: the new survivor 1 makes lookup b count a dead place 0 as a hit of
its ONU, and no bench run reached it (``final-mutants`` in
``signoff/pending``). Release case 17, added to the release run after
run 47, makes a dead place 0 its ONU's only listed window and checks that
a descriptor at the empty queue leaves CNT_EXPIRED at 0. It passes on the
final RTL and fails on the mutant applied by hand ("release case 17:
CNT_EXPIRED reads 1"); the mutant check itself was not run again. Every other check of the final revision passed,
hold at FF among them at +8.5 ps, so the ECO change closed run 45's
miss. The long runs gave the listed outcomes; release case 16 passes.

The figures of the final revision against the base are given in the
following table.

=============================  ==================  ==================
Figure                         Base                Final revision
=============================  ==================  ==================
Cells after synthesis          70,147              76,455
Scan netlist outside macros    10,949 um^2, 52.8%  11,932 um^2, 57.5%
Cells, final layout            84,355              92,385
Utilization, final layout      58.6%               63.9%
Setup at SS                    +52.3 ps            +43.5 ps
Hold at FF                     +12.8 ps            +8.5 ps
Routed margin, eligibility     +211.7 ps           +245.0 ps
and grant registers            +154.0 ps           +145.9 ps
Heap compare, levels 0 and 6   +126.7, +100.8 ps   +123.3, +138.6 ps
Static drop, VDD and VSS       1.17%, 1.19%        1.17%, 1.19%
Power at TT                    146.6 mW            147.8 mW
Workload                       258.2 M desc/s      243.8 M desc/s
Coverage, lines and branches   98.6%, 97.4%        98.6%, 97.5%
Mutants, all and control       26/30, 16/20        25/30 (fail), 14/20
Macro clock pins, worst skew   11.4 ps (FF)        22.3 ps (SS)
=============================  ==================  ==================


Both revisions' hand-off views were written by ``make handoff`` from run
47's layouts, and their check passed on each.

6 Open and not checked
======================

The items that stay open are listed in ``signoff/pending`` with their
figures, causes and attempts. The attempts made since run 43 that
were not kept are recorded there: three for the random run's misses, a third and
a fourth for the stalled port's late INSERTs, two for each of review
rows 31 and 33, one for the second nested window. The second attempts at
rows 31 and 33 and the fourth at the stalled port pass their runs, but
each changes the base RTL, and none was synthesized or laid out in this
release. The final revision's change has 6,308 cells against the about
4,000 of the block specification, and its layout fills more than the
flow's 60%. The release burst of five reached windows a tick fails in
the base's late path, as listed. ``signoff run --release`` was not run,
since the pending list is not empty.
