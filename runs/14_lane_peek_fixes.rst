.. ==========================================================================
.. 14_lane_peek_fixes.rst    Run 53: lane, peek and opening buffer fixes
.. ==========================================================================

====================================================================
Run 53: the lane's POP, peeks across a dequeue and the held-grant edge
====================================================================

Run 53 is ``make signoff`` with ``--record`` for both revisions, from a
clean checkout of commit cda8f52 into an empty build folder, with the
lock beside it. It lays out the RTL changes of commits 111b910 and
0801656 in both revisions, on the frozen floorplan, with the same limits
and flow settings as run 52. A first start of the same run stopped when
the machine's disk filled, and the run was started again from an empty
folder.

1 Cases and fixes
=================

Each fix has a case in the top-level bench that failed on the RTL of
run 52 (commit d6affca adds them). The causes and fixes are summarized
in the following table, with the result of each case before and after.

==================  ==========================================  ===============================  ===============
Case                Cause and fix                               Before (RTL of run 52)           After
==================  ==========================================  ===============================  ===============
lane_pop_taken      The lane chose a root in cycle 1 of an      the arbiter's assertion fires    pass, both
(stall run)         edge, the arbiter POPped it as closed in    (a grant-stage POP of a flow     revisions
                    cycle 2, and the lane's POP, loaded later,  without its own entry); with
                    took the next root, a surplus entry of the  assertions off, handle 246 of
                    holding flow. The lane now gives up its     ONU 89 transferred twice
                    choice when the arbiter POPs a closed or
                    surplus root before the lane's POP is
                    loaded.
first_after_close   A flow granted in a row until its window    ONU 30 first granted in cycle 15 pass, both
(window_merge run)  closed had every peek of its next window    of its opening edge, in 32 of 96 revisions
                    refused, since its flow was dequeued        rounds
                    before each answer. A peek across a
                    dequeue now answers with that dequeue's
                    result, and a staged claim that meets the
                    scheduled bit is asked again.
held_edge, d = 16,  An entry shown again after its window       first opening grant four cycles  pass, both
17, 32, 33 (stall   closed kept that window's end and was       after the transfer               revisions
run)                hidden at every later edge. The buffer now
                    follows each entry's ONU through the
                    tick's eligibility events and keeps such
                    an entry shown when its ONU stays open.
random seeds 7,     An enqueue INSERT of cycle 0 was fetched    first grant in cycle 5           105 and 168
105, 168            by the lane and held the opening head                                        pass; 7 now
                    back. Such an entry holds nothing back in                                    misses the
                    cycle 2.                                                                     order (base)
rekey_pair, both    A root ranked by its lookup lost the root   ONU 163 (key 48) granted while   pass, in
forms (heap_order)  to a later-keyed INSERT, and the lane       ONU 161 waits with 42            heap_order
                    entry or buffer head then went first. A
                    one-entry record keeps the covered root's
                    key and holds later candidates back.
boundary unit       A counter load left staged windows in       7 errors ("offers flow with no   pass
bench, seed 1       their admission state, and one was          such open window")
                    rechecked and put into the buffer. The
                    load now drops every staged window.
==================  ==========================================  ===============================  ===============

A refused recheck of a staged window is now asked again (two lines in
the staging's arrival flag). The boundary unit bench's seed 3, which
failed with the new peek rule ("flow 52 of open ONU 13 is backlogged and
not scheduled"), passes with it.

The first form of the opening buffer's fix looked each re-shown entry
up in the next edge's eligibility bits through a 256-way select. It
passed the same cases and cost 1,359 cells and 165 um2 of synthesis
area, so it was replaced by the per-entry event form (about 650 cells).

Not fixed:

* The late answer of a released window (the final revision's renew
  after a release): the case release_renew, written from the traced
  sequence, passed all 160 rounds on the RTL of run 52, so no case
  shows it at the ports. A change that drops an ONU's late entries when
  one of its windows is reached was tried and not kept, since it made
  the final revision's edge_intake form b take 73 of 128 descriptors
  late (up to 16 cycles).
* The intake figures of the listed misses (bank_load and release_five):
  three attempts on the order of fills and write-backs restored neither
  without failing edge_intake form b or random seed 69 (row
  ``queue-state-duty``). The peek change of this run moves them to the
  figures of section 3. In the queue unit bench's bank_load test, the
  two patterns gave 201.0 to 202.7 and 212.4 to 212.7 M/s, with 7 to 8
  and 23 to 26 edge peeks refused, without the rule that a fill goes
  ahead of a write-back. With the fill ahead only after a refused fill
  they gave 206.2 to 207.4 and 210.9 to 211.5 M/s, with 7 to 8 and 28
  to 30 refused, but edge_intake form b then took 104 and 54 of 128
  descriptors late. These figures stood in the pending list from
  commit d5727fd on, in row ``queue-state-duty``.
* last_place, written for mutant 102 of the final revision, fails on
  the design in both revisions: with 32 windows open, 8 closing and 8
  opening at one edge, a descriptor is offered again after its
  transfer. It runs as a long run and is listed.

2 Run 53, base
==============

The base's sign-off gives SIGNOFF PASS (28 passed), and its own scripts
pass except the cell share: the cells fill 60.5% of the core outside
the macros against the flow's 60%, since the fixes add about 1,370 cells
after synthesis (row ``base-layout-utilization``, added after the run). The
layout routes with no global-route overflow and no router violation.
The figures are given in the following table.

=============================  ==================  ==================
Figure                         Base, run 52        Base, run 53
=============================  ==================  ==================
Cells after synthesis          71,250              72,621
Cells, final layout            86,874              87,792
Utilization, final layout      59.9%               60.5%
Setup, sign-off (worst)        n/r                 +30.5 ps
Hold, sign-off (worst)         n/r                 +13.0 ps
Setup at SS, flow's figure     +24.0 ps            +22.8 ps
Hold, flow's figure            +37.0 ps            +35.6 ps
Global-route overflow markers  0                   0
Router violations              0                   0
Routed margin, eligibility     +165.9 ps           +187.4 ps
and grant registers            +138.1 ps           +139.2 ps
Workload run                   n/r                 258.2 M desc/s
Mutants, all and control       26 of 30, 15 of 20  26 of 30, 16 of 20
=============================  ==================  ==================

The base's ECO stage reports a setup slack of -6.1 ps after its hold
repair, on its own timing with both corners loaded; the final stage and
sign-off read +22.8 and +30.5 ps, and sign-off's slack check passes at
every corner. The mutant check's survivors are 9, 16, 25 and 27 (all)
and 92, 99, 101 and 105 (control), the known terms of the
testbench notes, section 5. The long runs fail only as listed
(rekey_after_head, keys_moved, random_seed7, last_place).

3 Run 53, final revision, and run 53b
=====================================

Run 53's final revision passed every check of its sign-off but
``electrical``: ``port_buffers`` found the input port desc_valid meeting
an inverter and an AND gate with no buffer between, since the routing
stage's timing repair had rebuilt its fanout. The ECO stage moved a
port's logic loads only behind an existing buffer, so it left this one.
Its mutant check passed at the bars (26 of 30 and 14 of 20; the cases
late_heir and rekey_pair catch survivors 21 and 96 of run 52). Setup
was +40.9 ps and hold +5.8 ps by sign-off, 95,008 cells after routing,
with 5 global-route overflow markers that the router cleared (0
violations), and 65.4% utilization (listed).

Commit 0d5e102 makes the ECO stage put a BUFx2 in front of such a
port's logic loads, next to the first of them, leaving inverters on the
port. Run on run 53's databases, the stage writes byte-identical
databases for the base in both modes, and for the final revision one
buffer in each mode (shift: 616 cells added; func: setup 15.8 ps, 0
router violations). Run 53b is a copy of run 53's build folder in a
checkout of 0d5e102, in which ``make final-rev-signoff-revision
FINAL_SIGNOFF_ARGS="--record -j 4"`` redid the final revision's ECO,
final and GDS stages, its sign-off and its own scripts.

::

    ECO func 952 registers capture the inputs
    ECO func hold -40.2 to 10.1 setup 93.6 to 15.8 cells added 11 drc 0 port loads moved 1
    ECO port load moved behind its buffer: desc_valid to rebuffer2319
    FINAL wns 32.4 tns 0.0 hold 27.7

Not run in this release: the hand-off views, DRC with other seeds, and
``signoff run --release`` (the pending list is not empty).

Run 53b's final revision gives SIGNOFF PASS (29 passed) and passes every
own script: setup +40.9 ps and hold +5.8 ps by sign-off, 95,008 cells,
65.4% utilization (listed), routed margins +207.9 and +140.6 ps, mutants
26 of 30 and 14 of 20 (survivors 9, 16, 26, 27, 92, 99, 101, 102, 106
and 108), coverage 99.0% and 98.3%. ``make compare`` in the same folder
passes (die, 1390 pins and 21 macros identical); it redid the base's ECO
stages with the new script, with byte-identical output.
