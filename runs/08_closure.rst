.. ==========================================================================
.. 08_closure.rst    Closure of the open items, runs 36 to 40
.. ==========================================================================

======================================================
Runs 36 to 40: closure of the open items of run 35
======================================================

Run 35 passed every check of the sign-off command with four items of
the specification still open. Runs 36 to 40 carry the RTL changes that
close three of them and the flow changes that their larger netlist
needed, and run 40 is the whole sign-off of commit 76abf91 from a clean
checkout with the lock beside it. Each RTL change is listed in section
11 of the block specification with its failing run, and each directed
case was seen to fail on the RTL before its fix.

1 The four items, before and after
==================================

The figures of the four items before and after are given in the
following table. The probes of seeds 1 to 200 ran on the RTL in
Verilator, outside CI, on commit 3929f05 (before) and 93b1f26 (after,
the RTL of run 40).

==========================  ==================================  ==================================
Item                        Before                              After
==========================  ==================================  ==================================
Five-cycle bound under      workload seed 12 fails, first       workload seed 12 passes (the
load                        grant in cycle 7; workload probe:   workload run of the bench); probe:
                            9 bound misses and 9 STATUS         no bound miss, 2 STATUS failures
                            failures; random probe: 5 bound     (seeds 102 and 160); random probe:
                            misses and 2 order errors           5 bound misses and 1 order error
Stale key below the root    heap_order's stale_key case         passes, with four more forms that
                            fails: ONU 142 (key 48) granted     catch mutants; form 5, a second
                            while ONU 140 waits with key 40     nested window at one edge, fails
Residential keys over       key_wrap (three stretches of 2.28   passes; protection +full passes
repeated protection         ms, 45-tick gaps) fails in its
                            third gap
Queue-state duty            83.3% and 87.5%, measured only      the unit tests fail against 75%
                                                                and the worst pattern per bank
                                                                falls to 201 and 212 M/s; open
==========================  ==================================  ==================================

The return queue now has a bound derived from the issue rate (section
4.8): a count of flows on their way back to the heap keeps within its
eight places, lane grants wait from four and the grant stage's INSERT
goes first from six. An assertion fires above eight, and was seen to
fire with the bound lowered in a scratch copy.

The stale key is fixed by a re-key: an INSERT of the nested window's end
issues although the flow's scheduled bit is set, and the old entry stays
as a surplus entry that the arbiter POPs without a grant (section 4.6).
Its first form kept an own bit and a surplus count for every ONU, which
took the arbiter from 6,592 to 12,829 cells and the scan netlist from
50.9% to 55.6% of the core outside the macros (run 37). A table of ONUs
replaced the counts, and a review then showed that each surplus entry
keeps one more flow outside a full tree, which stalls the grant stage
at six, so the table holds two ONUs of one entry each. The arbiter has
8,456 cells in run 40's RTL, and the scan netlist fills 52.7%.

The residential keys take a residential key time that stops short of
2^11 units past the oldest live residential key (section 2.3), at a
cost of 566 cells. It never engages in the twelve runs.

The queue-state duty stays open after three RTL attempts, listed in
``signoff/pending``, because every visit reads both words of a pair and
the word format has no room for a third slot pointer.

2 The flow
==========

Run 37 (commit 39a3cad) was the first whole sign-off of the new RTL. It
failed on the mutant check (22 of 30, 13 of 20) and on slew:

::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 25 pins over; worst load_slew21321/A 0.3504 ns (at most 0.32),
        u_boundary.u_list.g_slot[6].end_q[0]$_SDFF_PP0_/SE 0.3448 ns (at most 0.32)

All 25 pins lay on one branch of the scan enable tree across the middle
band. The flow's own extraction, without the via resistance that
sign-off adds, saw none. Run 38 kept 15% of the slew limit in hand in
the repairs of the tree and global-route stages, and its electrical
check passed. Run 39, with the smaller RTL, failed on one tree buffer at
0.322 ns, because the functional mode holds ``scan_en`` by case analysis
and its repairs pass the tree over. Run 40 repairs the tree's slew in
the shift stage, where it switches. Run 37's cell share also failed at
61.4%, over the flow's own 60%, which the smaller RTL brought down.

Run 40 went through two attempts that were stopped and taken back. The
first repaired the tree's slew in the shift stage on placement
estimates, which changed nothing, and its sign-off read 11 pins of one
branch at 0.358 ns, where repair had hung ten inverters and tree
buffers on an INVx1. The second repaired slew in the ECO stages on their
own extraction, which added 1,353 cells and left setup at -8.4 ps. Both
were reverted, so run 40's layout comes from the scripts of run 39, and
the slew of that branch stays open with the three attempts in
``signoff/pending``. The stages of run 40 are given in the following
table.

======================  =========  =========  ========  =======================
Stage                   WNS (ps)   Hold (ps)  Cells     Note
======================  =========  =========  ========  =======================
synthesis               n/a        n/a        70,147    SLVT 6.7%
placement               +15.8      +31.0      78,086    margins +164.7, +132.1
clock tree              +20.3      +15.0      82,904
global route            +17.9      +15.0      84,178    3 overflow markers
detailed route          +23.7      +7.5       84,178    0 violations
ECO, shift then func    +11.6      +10.1      84,222    44 hold buffers
final                   +23.7      +31.4      84,222
======================  =========  =========  ========  =======================

Global routing leaves three gcell edges over their adjusted capacity,
each with free tracks, and detailed routing ends with no violation.

3 Sign-off of run 40
====================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
76abf91, with the lock beside it, ended as follows (excerpt in
``signoff_run40.txt``).

::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 11 pins over; worst scan_en_tree_113201/A 0.3578 ns (at most 0.32)
    OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN ouzel_dsch (not signed off): 26 passed; open: mutants, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record
    final-scan-shift   PASS
    four-state         PASS
    long-bench         PASS  (key_wrap passes; short_hold and second_nested fail as listed)
    cell-share         PASS  (SLVT 4.7% of 84,222 cells, utilization 58.5%)
    clock-report       PASS  (27 macro clock pins within 11.8 ps of their registers)
    routed-margin      PASS
    image-final        PASS

The lock and both goals pass (258.2 M descriptors/s and the frozen die
of 32,973 um^2). Setup is +32.2 ps at SS in the functional mode, hold
+9.9 ps at FF, the bench passes on the RTL and on both netlists from
every start, and the drop is 1.17% on VDD and 1.19% on VSS at 146.5 mW.
The control mutants are 16 of 20 and the whole set 24 of 30, whose
survivors are argued in the testbench notes.

4 Margins for the final revision
================================

The margins into the eligibility and grant registers are now measured on
the final layout with sign-off's SS parasitics (``make
routed-margin``), beside the heap's compare paths. The figures are given
in the following table.

=====================  =============  ==============  ==============
Endpoints              Run 35 routed  Run 37 routed   Run 40 routed
=====================  =============  ==============  ==============
Eligibility registers  +256.0 ps      +283.6 ps       +198.9 ps 
Grant registers        +150.6 ps      +132.4 ps       +135.1 ps 
Heap level 0 compare   +121.4 ps      +85.6 ps        +93.2 ps
Heap level 6 compare   +141.9 ps      +97.9 ps        +118.6 ps
=====================  =============  ==============  ==============

The worst hold in run 35, +11.6 ps at FF, is the scan link from
``u_boundary.u_eligible.fh_next[237]`` to ``fh_open[237]/SI``, with
nothing between Q and SI. The launch flop sits on an ungated leaf and
the capture flop behind the eligibility clock gate, 25.1 ps later, and
1,501 endpoints lie within 20 ps, the floor that the routed hold repair
leaves above its 10 ps margin. The final revision adds logic ahead of D
pins, not on these links, and the same repair runs again on its routed
database, so its cells are not likely to eat this margin.

The worst setup in run 35, +27.9 ps at SS, runs from
``u_shaper.s2_elapsed[1]`` to ``u_shaper.s3_low[19]``, the rate times
elapsed product of the token refill, 30 gates with 15 full-adder or
majority cells in the carry chain, dominated by cells rather than wire.
The final revision changes neither the shaper nor the window compiler,
whose multiply is next at +44.1 ps, but its cells go into the boundary
engine beside the shaper in the middle band, so a few picoseconds can
move either way with the placement.

5 Design rules on other windows
===============================

One run of the deck reads 69 of the die's 345 windows. It was run with
two other seeds on run 35's layout, with the results in the following
table.

======  ====================  =========================================
Seed    Result                Classes added to the unjudged stock ones
======  ====================  =========================================
2       PASS drc, 982 s       GATE.S.1, 11 markers at a half-site filler
3       PASS drc, 939 s       GATE.ACTIVE.S.4, 1 marker in an AO211x2
======  ====================  =========================================

On run 40's layout the deck ran with its own seed in the whole sign-off
and with seeds 2 and 3 alone, with the results in the following table.

======  ==============================  =========================================
Seed    Result                          Markers in the unjudged stock classes
======  ==============================  =========================================
own     PASS drc, 3 of 3 items          72,217 in 15 classes
2       PASS drc, 3 of 3 items, 1292 s  72,940 in 15 classes
3       PASS drc, 3 of 3 items, 866 s   69,339 in 14 classes
======  ==============================  =========================================

6 Not checked
=============

The probes of seeds 1 to 200 were also run on run 40's final netlist, in
the bench binary that the sign-off command built for its netlist runs,
from a random start, and gave the same misses as the RTL: the workload's
STATUS check on seeds 102 and 160, and the random run on seeds 102, 103,
116, 149, 167 and 196. The
queue-state duty, the misses of the random probe, the late INSERTs in a
stall, the second nested window and the three faults of the review that
are not fixed stay open (section 13 of the block specification).
