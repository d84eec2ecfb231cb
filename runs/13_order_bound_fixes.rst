.. ==========================================================================
.. 13_order_bound_fixes.rst    Runs 51 and 52: order, bound and intake fixes
.. ==========================================================================

======================================================================
Runs 51 and 52: the root lane, opening buffer, re-key and intake fixes
======================================================================

Runs 51 and 52 are ``make signoff`` with ``--record`` for both
revisions, each from a clean checkout into an empty build folder, with
the lock beside it. They lay out the RTL changes of commits 5f9fa33 to
94f083b in both revisions, on the frozen floorplan, with the same limits
and flow settings as run 50. Run 51 (commit 6ac25d2) failed the base's
mutant check, and run 52 (commit fe1d559) adds the bench case that
catches the survivor, with the same RTL.

1 Cases and fixes
=================

Each defect had a case in the top-level bench that failed on the RTL of
run 50, most of them long runs listed in ``signoff/pending``. The causes
and fixes are summarized in the following table, with the result of each
case before and after.

==================  ==========================================  ===============================  ===============
Case                Cause and fix                               Before (RTL of run 50)           After
==================  ==========================================  ===============================  ===============
heap_order          An edge's late INSERTs behind a held port   ONU 229 granted while ONUs 230   pass, both
+short_hold         each took the root, and the lane stepped    and 231 wait with earlier keys   revisions
                    back for each, so they went in one every
                    four cycles. The step-back now waits while
                    a boundary INSERT waits.
closed_claim        A closed buffer entry behind seven others   first opening grant in cycle 15  pass
                    was cleared only after its ONU's next
                    claims, which were refused. A refused
                    claim whose ONU has only closed entries
                    now puts a hidden copy, and those retire.
stale_key form 5    The edge re-key went to the lowest staging  ONU 142 granted while ONU 140    pass, in
                    index. It now goes to the skipped nested    waits with key 40                heap_order
                    window that ends first.
stale_key form 7    A re-key took the ONU's one surplus place,  ONU 142 granted while ONU 140    pass, in
                    so the next was a duplicate. The arbiter    waits with key 40                heap_order
                    now allows two surplus entries in all.
random seeds 69,    A settling POP sent a losing fronthaul      first grant in cycles 5 to 8     pass
98, 103, 116, 120,  holding flow back through the heap, and
198                 an enqueue INSERT of cycle -1 reached an
                    idle lane a cycle late. The holding flow
                    goes into the freed lane, and the lane
                    fetches a flagged fronthaul INSERT a cycle
                    early while a root is in the heap.
lookup_wait         as above (the lane entry's lookup wait no   8 of 32 edges miss the bound     pass
                    longer holds the head)
edge_intake b       The event stage held the intake while its   55 of 128 taken late, up to 11   pass, worst 4
                    event waited for its INSERT, and a refused                                   cycles
                    fill lost its turn to a write-back. Events
                    now queue behind the stage, and a fill
                    that waited for its line keeps its turn.
==================  ==========================================  ===============================  ===============

The early lane fetch first applied into an empty heap too, where it
brought a POP forward that the arbiter then refused behind enqueue and
boundary INSERTs. With the intake change beside it, form b took 84 of
128 descriptors late, up to 16 cycles. The fetch now needs a root in the
heap (commit 94f083b); the link from the POP timing to the intake's
stalls is seen in a trace and not proven. In the final revision's bench
the drain's windows of 60 ticks still held two places at the fourth edge
of +short_hold, so two of its windows were refused as the 33rd and 34th,
and the case now waits until no window is open (commit c39c8b2).

2 Mutant survivors
==================

The changes moved three mutants of the sign-off's draw out of reach of
the twelve runs. Mutants 1 (staged entry 6 never takes its peek answer)
and 96 (the root's lookup on lookup a never shown open) lost the cases
that caught them when the edge re-key went to the earliest-ending
window, and mutant 6 is the new hand-over term of the opening buffer.
The bench case full_buffer in window_merge catches mutant 1. The case
rekey_pair, written for mutant 96, fails on the design too (a later key
granted from the lane while ONU 161 waits at the root with an earlier
one), so it runs outside the list as ``long-bench-rekey_pair`` and
mutant 96 stays a survivor of the control draw. Run 51 showed that the
check inverts mutant 6's term in entry 0 only, which no closed_claim
form reaches, and the case closed_first (commit fe1d559) puts a closed
entry in the first place and catches it. The mutant check alone
(``signoff run --only mutants``) on the sources of each commit gave the
following, against bars of 26 of 30 and 14 of 20.

==========  ==============  ===========  ==========================================
Commit      All             Control      Survivors added since run 50
==========  ==============  ===========  ==========================================
7f90393     24 of 30        passed       1, 6 (all), 96 (control)
6ac25d2     25 of 30        passed       6 (all), 96 (control)
fe1d559     26 of 30        15 of 20     96 (control)
==========  ==============  ===========  ==========================================

3 Runs 51 and 52
================

Run 51 is commit 6ac25d2. Its base laid out with no global-route
overflow and no router violation, and its sign-off failed only the
mutant check (25 of 30). The run was stopped during the final revision's
sign-off, since run 52 lays out the same RTL.

Run 52 is commit fe1d559, with the same RTL as run 51. The layout
figures of the flow are given in the following table.

=============================  ==================  ==================  ==================  ==================
Figure                         Base, run 50        Base, run 52        Final, run 50       Final, run 52
=============================  ==================  ==================  ==================  ==================
Cells after synthesis          71,285              71,250              77,407              77,623
Scan netlist outside macros    53.2%               53.3%               58.0%               58.1%
Cells, final layout            85,149              86,874              92,561              94,522
Utilization, final layout      58.8%               59.9%               64.1%               see below
Setup at SS, flow's figure     +17.2 ps            +24.0 ps            +21.5 ps            +39.0 ps
Hold, flow's figure            +33.0 ps            +37.0 ps            +35.6 ps            +29.3 ps
Global-route overflow markers  1                   0                   0                   0
Router violations              0                   0                   0                   0
Routed margin, eligibility     +216.7 ps           +165.9 ps           +201.4 ps           see below
and grant registers            +148.4 ps           +138.1 ps           +142.5 ps           see below
=============================  ==================  ==================  ==================  ==================

The base's own scripts all passed in run 52 (final-scan-shift,
four-state, long-bench, cell-share at 59.9% against 60.0%, clock-report,
routed-margin at +165.9 and +138.1 ps against 110, image-final). Its
``signoff run`` was stopped by the kernel's out-of-memory killer at 1,488
s, after lock to corners had passed, while two CI clones and the final
revision's sign-off ran beside it, so the base's sign-off was started
again on the same build folder with the same command (``make
signoff-revision SIGNOFF_ARGS="--record -j 4"``). The verdicts of run
52 are given in section 5 when they were read.

4 Probes outside the sign-off list
==================================

On the RTL of commit fe1d559 the random run misses the five-cycle bound
on seeds 7, 105, 142 and 168 of 1 to 200 and the order on none, against
six misses before (row ``random-seeds``). The nested form fails seeds 1,
28 and 36 of 1 to 48, against 2, 16, 28 and 36, and the listed run
moves to seed 28. The long runs short_hold, second_nested, rekey_places,
lookup_wait, edge_intake form b, closed_claim, random_settle (seed 98)
and random_insert (seed 69) pass on both revisions, and key_wrap passes
on the base; rekey_after_head and rekey_pair (both forms) fail as
listed, and the final revision's release_five gives 31 errors, against
23 in run 50. The grant, heap, boundary and APB unit benches pass, and
the queue unit bench fails only its listed growth, growth_two and
bank_load tests. ``.ci/run`` on a clean clone of fe1d559 with an empty
home folder gave ``ci: 18 passed, 0 failed`` in 15.6 minutes.

Two changes were tried and not kept. One issued a boundary re-key
together with a grant-stage INSERT of the same flow, with the earlier
key, which fixed nested seed 16 alone but changed none of the nested
form's failures on top of the kept changes. The other gave the lookups
to a waiting fronthaul lane entry ahead of residential users and
fronthaul grant-stage INSERTs ahead of enqueue INSERTs in cycles -8 to
-2, which passed lookup_wait but added random misses on seeds 99, 104,
121 and 178; the kept grant-stage change passes lookup_wait without it.

5 Verdicts, not checked, and open
=================================

The verdicts of run 52 (the base's from its second start):

::

    base   SIGNOFF PASS ouzel_dsch: 28 passed; not applicable: frozen,
           antenna, rebuilt, levels, faults, record
    base   final-scan-shift, four-state, long-bench, cell-share (59.9%),
           clock-report, routed-margin, image-final: PASS
    final  SIGNOFF FAIL ouzel_dsch_final (not signed off): 28 passed;
           failed: mutants
    final  final-scan-shift, four-state, long-bench, cell-share (64.9%,
           a listed miss), clock-report, routed-margin (+224.5 and
           +163.1 ps), image-final: PASS
    both   compare PASS

The final revision's mutant check caught 25 of 30 (bar 26) and 13 of 20
in control logic (bar 14). Against run 50 its new survivors are 21, a
prefix bit of the open-window list's heir pick held at 0
(``dsch_boundary_pick`` line 29, in ``u_boundary.u_list.u_heir_pick``),
and 96, the root's lookup on lookup a never shown open, which the base
also keeps. Neither has a catching case yet, so the final revision of
the present RTL is not signed off. Its bench runs took 53 s together on
the loaded machine, over the 40 s that the check advises. The hand-off
views and the design-rule deck with other seeds were not run on run
52's layouts.
