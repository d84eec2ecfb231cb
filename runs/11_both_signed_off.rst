.. ==========================================================================
.. 11_both_signed_off.rst    Run 48 and the attempts on the open cases
.. ==========================================================================

=====================================================================
Run 48: both revisions signed off, and the attempts on the open cases
=====================================================================

Run 48 is ``make signoff`` with ``--record`` for both revisions, from a
clean checkout of commit e09f2fa into an empty build folder, with the
lock beside it. Its design is that of run 47 (commit 851857f). The bench
adds release case 17 to the final revision's release run, and the
documents changed. Only light bench runs ran beside it.

1 Run 48
========

The flow rebuilt both layouts from nothing, at the same thread count as
run 47, and gave the same layouts: every figure that sign-off recorded
in ``signoff.csv`` equals run 47's, and so do the own scripts' figures.
The verdicts (excerpt in ``signoff_run48.txt``):

::

    base   SIGNOFF PASS ouzel_dsch: 28 passed; not applicable: frozen,
           antenna, rebuilt, levels, faults, record
    base   final-scan-shift PASS, four-state PASS, long-bench PASS,
           cell-share PASS (58.6%), clock-report PASS, routed-margin PASS,
           image-final PASS
    final  SIGNOFF PASS ouzel_dsch_final: 29 passed; not applicable:
           antenna, rebuilt, levels, faults, record
    final  final-scan-shift PASS, four-state PASS, long-bench PASS,
           cell-share PASS (utilization 63.9%, a listed miss),
           clock-report PASS, routed-margin PASS, image-final PASS
    both   compare PASS: die, 1390 pins and 21 macros identical

The make took 174 minutes. The final revision's mutant check drew the
same set as in run 47, and release case 17 now catches survivor 1 of run
47 (lookup b counting a dead place 0 as a hit of its ONU). It caught 26
of 30 against its 85%, and its control set 14 of 20, at its bar. So both
revisions pass every check of the sign-off command, and the pending row
``final-mutants`` was taken out. The survivors of the final revision's
whole set are the base's survivor 9 (the resident flow behind the lane,
``dsch_grant.sv``), survivor 16 (the second record of recent INSERTs in
the transit table held at 0), survivor 26 (bit 12 of a return-queue key)
and survivor 27 (the residential key time), which are the base's
survivors 9, 16, 25 and 27 and are treated in the testbench notes. Its
control survivors are the base's four and two more, a released
bit of place 39 held at 1 and the shaper's second key register's valid
bit inverted, neither traced.

The figures of both revisions against run 47 are given in the following
table. Only the mutant count changed.

=============================  ==================  ==================  ==================
Figure                         Base, run 48        Final, run 47       Final, run 48
=============================  ==================  ==================  ==================
Sign-off verdict               PASS                FAIL (mutants)      PASS
Mutants, all and control       26/30, 16/20        25/30, 14/20        26/30, 14/20
Cells after synthesis          70,147              76,455              76,455
Cells, final layout            84,355              92,385              92,385
Utilization, final layout      58.6%               63.9%               63.9%
Setup at SS                    +52.3 ps            +43.5 ps            +43.5 ps
Hold at FF                     +12.8 ps            +8.5 ps             +8.5 ps
Routed margin, eligibility     +211.7 ps           +245.0 ps           +245.0 ps
and grant registers            +154.0 ps           +145.9 ps           +145.9 ps
Static drop, VSS               1.19%               1.19%               1.19%
Power at TT                    146.6 mW            147.8 mW            147.8 mW
Workload                       258.2 M desc/s      243.8 M desc/s      243.8 M desc/s
Coverage, lines and branches   98.6%, 97.4%        98.6%, 97.5%        98.6%, 97.5%
=============================  ==================  ==================  ==================

The block is still not signed off as a whole, since ``signoff/pending``
holds items of the specification that the command does not judge. For
that reason ``signoff run --release`` was not run.

The design-rule deck reads 69 of the die's 345 windows a run, so it was
also run with seeds 2 and 3 on both of run 48's layouts
(``signoff run --only drc --seed N``, each into a folder of its own).
The results are given in the following table.

========  ======  ==============================  ====================================
Revision  Seed    Result                          Markers in the unjudged stock rules
========  ======  ==============================  ====================================
Base      own     PASS drc, 3 of 3 items          72,410 in 15 rules
Base      2       PASS drc, 3 of 3 items, 1981 s  73,443 in 14 rules
Base      3       PASS drc, 3 of 3 items, 1135 s  69,209 in 15 rules
Final     own     PASS drc, 3 of 3 items          75,787 in 14 rules
Final     2       PASS drc, 3 of 3 items, 1992 s  75,464 in 15 rules
Final     3       PASS drc, 3 of 3 items, 1163 s  72,261 in 14 rules
========  ======  ==============================  ====================================

2 Bench changes after run 48
============================

The commits after e09f2fa change the bench and the heap unit bench, not
the RTL, and were not part of run 48's sign-off.

* The heap unit bench drives the arbiter's ``gs_first`` input, which it
  had left open. Verilator read it as 0 and the four-state simulator as
  ``z``, which made the arbiter section fail there from cycle 299,663. It
  now passes in both, and a new step checks the grant stage's first
  INSERT and fails on a copy of the arbiter without that term.
* The random run takes ``+nested=1``: six ONUs and windows of 5 to 150
  ticks, so that windows of one ONU nest. Seeds 11, 16, 20, 34 and 35 of
  1 to 48 fail on the base RTL, and seed 20 is the long run
  ``keys_moved``, listed in ``signoff/pending``.

* The run ``lookup_wait`` and the grant unit test ``lookupwait`` reach a
  lane entry's wait for its own lookup at an edge (section 3). Both fail
  on the base RTL and are listed.

With these changes the twelve runs of each revision's list passed on
its RTL, the final revision's also release cases 16 and 17, and the
heap unit bench passed in Verilator, all from builds of the working tree
of commit c08da6c, and the base's twelve runs again on a build of
commit c5eeb85, with the run ``lookup_wait``. Run 48's verdicts do not
cover them.

Commit c08da6c also added to the top bench a check of review row 34's
cycle: the lane waiting on its return threshold in cycle 1 of an edge,
with a head in the opening buffer, while an enqueue INSERT issues. It
fired on random seed 19 with the lane's room forced low near edges, and
in no run of either revision's list, their long runs or random seeds 1
to 100. The sign-off's design check then failed on the clean clone's CI
run (``bench/inside``: the bench may not read signals inside the block),
so the check was taken out again, and the case keeps no committed
check.

3 Attempts on the open cases
============================

Each attempt below was made on the RTL of e09f2fa in a build of its own,
and its runs and figures are those of that build. None was laid out, so
none is on main. Their changes are kept on the branches named in the
table, and their results in the rows of ``signoff/pending`` and in
section 13 of the specification. The attempts are given in the following
table.

=========================  =====================================  ====================================================
Open case                  Attempt                                Result
=========================  =====================================  ====================================================
Re-key after the head and  a nested window lends its flow to the  forms 5, 6 and 7 and the base's runs pass; the
re-key places (rows 31     opening buffer before the edge, and    final revision's heap_order fails a check, and it
and 33), third each        the tree's entry is marked surplus     adds 891 cells (``trial/rekey-loan``)
Second nested window,      the other skipped nested windows go    form 5 passes from a release in cycle 4, and the
second                     to their INSERT at the edge            runs pass; a mutant that heap_order catches on the
                                                                  base survives
Second nested window,      the edge takes the earliest-ending     form 5 passes from a release in cycle 2, about 100
third                      skipped nested window first            cells; the same mutant survives
                                                                  (``trial/second-nested-earliest``)
Keys moved at an edge,     a lookup after every edge before the   seeds 16, 34, 35 pass; six other nested seeds and
first                      lane or holding flow commits           random seeds 10 and 45 fail
Keys moved, second         records of the boundary's re-keys      seed 35 and stale_key form 6 pass; seeds 39, 46 fail
Keys moved, third          a surplus table of four entries        seeds 11, 20 and form 7 pass; seed 9 fails; with the
                                                                  second, 403 cells
                                                                  (``trial/keys-moved-records-surplus``)
Release burst, second to   fills ahead of peeks; a bitmap of      the fifth passes the run and the final revision's
fifth                      empty fronthaul queues; with the       runs, but drops a re-ask of section 4.5 and adds
                           late-path rules; with a late answer    1,125 cells (``trial/release-peek-bitmap``)
                           in an edge cycle going to its INSERT
Final revision size,       counter select in stored polarity;     each passes the final revision's runs; together
first to third             unused terms out; release clear        75,629 cells after synthesis against 76,455, within
                           merged into the tail scan's clear      synthesis's spread of about 350 (``trial/final-size``)
=========================  =====================================  ====================================================

The trace of the release burst gave its open part a cause: peeks of
empty queues take the queue-state couples ahead of the intake's fills,
so the intake takes 3.7 descriptors a tick where section 8 counts on one
every 1.99 cycles, and a descriptor taken after its window's peeks costs
an enqueue INSERT and a POP. The same case at 225 M desc/s throughout
passes on the unchanged final RTL.

The final revision's size was measured by function: about 4,880 cells
serve only the release, in line with section 12.5 of the specification,
and the plan's 4,000 left out about 2,520 cells that rules of section 12
need. By an estimate scaled from the layout, 60% needs a change under
about 1,670 cells.

A grant unit bench search found a lane entry that waited ten cycles for
a lookup of its own ONU. The bench's new run ``lookup_wait`` reaches it
at the top: four fronthaul flows of one end alternate through the heap
while 24 first descriptors of empty residential queues arrive 40 or 50
cycles before an edge, and the opening head misses the five-cycle bound
at 8 of 32 edges (4 on the final revision). Three attempts each gave the
waiting lane entry a lookup first (lookup a, both lookups, or lookup b)
for at most 87 cells. Each removed the wait, but the run still missed at
4 edges, where a returning flow's INSERT waits behind enqueue INSERTs
past cycle -2, and each made random seed 24 miss the bound. The rows
``long-bench-lookup_wait`` and ``unit-grant-lookupwait`` list it.

4 Run 49: the earliest-ending re-key laid out
=============================================

The third attempt at the second nested window passed its runs, so it was
laid out and signed off in run 49: ``make signoff --record`` from a clean
checkout of commit 2ae56d4 on a branch, main's commit a18fde2 with the
change. At an edge the boundary stage keeps the earliest end among the
refused nested answers, and takes the lowest staged index only when that
window no longer waits for its re-key. It passed stale_key form 5, both
revisions' twelve runs, random seeds 1 to 48, the nested form as before,
key_wrap and the boundary unit bench, and every long run as listed.

The base's layout kept its place in the flow: 69,989 cells after
synthesis (70,147 before, within synthesis's spread), 84,331 in the final
layout, setup +36.8 ps and hold +12.8 ps (FF), 146.8 mW, 258.2 M desc/s.
Global routing left 4 overflow markers at x = 99 um, two at capacity and
two one track over, against none in run 48, and detailed routing ended
with no violation. The base's sign-off failed one check:

::

    FAIL  mutants      1 of 2 items passed, 5442 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
        note: survivor 5 (all): rtl/dsch_boundary_pick.sv:29: u_boundary.u_stage.u_edge_pick.prefix[18] stuck at 0 ...
    SIGNOFF FAIL ouzel_dsch (not signed off): 27 passed; failed: mutants; ...

The change moved the draw. Its new survivor 5 lies in the lowest-index
pick that the change keeps for a window no longer waiting, which no run
reaches, and the control set's new survivors are the root's lookup on
lookup a held at 0, which the change had already let through when
applied by hand, and the
edge's re-key condition held at 1. The control set caught 14 of 20, at
its bar. The final revision's sign-off was stopped once the base had
failed. The change is kept on the branch ``rc/second-nested`` and main
keeps run 48's RTL, so the row ``long-bench-second_nested`` stays listed.

5 Open and not checked
======================

The pending list keeps every row it had except ``final-mutants``, with
``keys-moved-at-edge`` now the long run ``long-bench-keys_moved`` and the
new rows ``long-bench-lookup_wait`` and ``unit-grant-lookupwait``. For
the lane threshold case a directed form of 1,260 runs did not reach it,
and three changes at its cause by reading (``gs_first`` raised while the
lane waits on its threshold, late lane grants of a tick held from three
returning flows, a same-cycle ``gs_first`` term) pass the bench's runs
but can't be shown to fix a case that no run reaches.
