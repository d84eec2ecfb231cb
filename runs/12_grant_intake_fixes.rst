.. ==========================================================================
.. 12_grant_intake_fixes.rst    Run 50: grant stage, port and intake fixes
.. ==========================================================================

===========================================================================
Run 50: the grant stage, root lane, port and intake fixes of both revisions
===========================================================================

Run 50 is ``make signoff`` with ``--record`` for both revisions, from a
clean checkout of commit 97d167a into an empty build folder, with the
lock beside it. It lays out the RTL changes of commits 38e5125 to
2e24327 in both revisions, on the frozen floorplan, with the same limits
and flow settings as run 48.

1 Cases and fixes
=================

Each defect first got a directed case in the top-level bench (commit
6fe6487), which failed on the RTL of run 48, and then its fix. The cases
run inside the sign-off list (section 3 of the testbench notes). The
causes and fixes are summarized in the following table, with the result
of each case before and after.

=================  ==========================================  ==================================  ==============
Case               Cause and fix                               Before (RTL of run 48)              After
=================  ==========================================  ==================================  ==============
circular_wait      A closed fronthaul root could leave only    3 of 30 rounds without a grant for  pass
                   by a lane fetch, while the lane's entry     about 440 cycles, ONU 18 never
                   waited for the buffer's head and the head   granted in its window
                   for that root. The issue arbiter now POPs
                   a root that the grant stage shows closed,
                   from tick phase 2 on, and the grant stage
                   clears and counts it.
closed_hold        A flow left in the holding register after   every gap: first grant to ONU 10    pass
                   its ONU closed kept the closed window's     with the closed window's key
                   key. It now goes to the return queue in
                   the first free cycle.
distinct_ends      The lane's POP took whatever root was       196.9 M desc/s, ONU 100 without a   225.0 M desc/s
                   shown at its issue, so an earlier INSERT    grant for 24,000 cycles
                   between choice and POP cost a second peek.
                   The heap flags an INSERT that takes the
                   root and the lane follows it.
edge_intake a      Peeks of empty queues took the queue-state  87 of 128 not granted in their      pass
                   couples ahead of the intake's fills, and a  windows, taken up to 52 cycles
                   late entry could be lost with its bank.     late
                   An empty queue is peeked again only after
                   an arrival, and the late path serves the
                   bank that the next edge replaces.
edge_intake b      as form a                                   27 of 128 not granted in their      fails (listed)
                                                               windows, 7 order misses
drop_turn          A waiting drop reloaded the output at each  every d: first grant four cycles    pass
                   drop's transfer. It now waits when a grant  after the transfer
                   is ready.
held_edge          The opening buffer showed an entry whose    d = 0 to 2: first grant in cycle 5  pass
                   window closed at the edge a cycle after
                   its lookup. It is now shown in that cycle.
row_edge           The last granted flow and transit entries   16 of 48 phases: first grant in     pass
                   counted as open until their own lookup.     cycle 5
=================  ==========================================  ==================================  ==============

Form b of edge_intake, with each descriptor offered a tick before its
window opens, still takes 55 of 128 descriptors more than 8 cycles after
their offer, up to 11, while every one is granted in its window and in
end order. A short trace puts the wait in the grant stage's event stage,
which holds each event until its enqueue INSERT is taken, while the
edge's boundary INSERTs go first at the heap. It is listed as
``long-bench-edge_intake_b`` and runs in ``make long-bench``.

The closed-root POP first used the lookups in every cycle. In cycles 0
and 1 of an edge they still show the windows before it, so a root whose
ONU opens at the edge would have been POPped as expired, which no run
reached. The expiry therefore waits for tick phase 2 (commit 2e24327),
found by reading the RTL, not by a failing run.

2 Run 50
========

The make took 152 minutes. The verdicts (excerpt in
``signoff_run50.txt``):

::

    base   SIGNOFF PASS ouzel_dsch: 28 passed; not applicable: frozen,
           antenna, rebuilt, levels, faults, record
    base   final-scan-shift PASS, four-state PASS, long-bench PASS,
           cell-share PASS (58.8%), clock-report PASS, routed-margin PASS,
           image-final PASS
    final  SIGNOFF PASS ouzel_dsch_final: 29 passed; not applicable:
           antenna, rebuilt, levels, faults, record
    final  final-scan-shift PASS, four-state PASS, long-bench PASS,
           cell-share PASS (utilization 64.1%, a listed miss),
           clock-report PASS, routed-margin PASS, image-final PASS
    both   compare PASS: die, 1390 pins and 21 macros identical

The figures of both revisions against run 48 are given in the following
table.

=============================  ==================  ==================  ==================  ==================
Figure                         Base, run 48        Base, run 50        Final, run 48       Final, run 50
=============================  ==================  ==================  ==================  ==================
Sign-off verdict               PASS                PASS                PASS                PASS
Mutants, all and control       26/30, 16/20        26/30, 15/20        26/30, 14/20        26/30, 14/20
Cells after synthesis          70,147              71,285              76,455              77,407
Scan netlist outside macros    52.8%               53.2%               57.5%               58.0%
Cells, final layout            84,355              85,149              92,385              92,561
Utilization, final layout      58.6%               58.8%               63.9%               64.1%
Setup at SS                    +52.3 ps            +26.6 ps            +43.5 ps            +30.8 ps
Hold at FF                     +12.8 ps            +13.1 ps            +8.5 ps             +10.4 ps
Routed margin, eligibility     +211.7 ps           +216.7 ps           +245.0 ps           +201.4 ps
and grant registers            +154.0 ps           +148.4 ps           +145.9 ps           +142.5 ps
Global-route overflow markers  0                   1                   0                   0
Power at TT                    146.6 mW            146.9 mW            147.8 mW            148.3 mW
Workload                       258.2 M desc/s      255.9 M desc/s      243.8 M desc/s      242.3 M desc/s
Coverage, lines and branches   98.6%, 97.4%        98.8%, 98.1%        98.6%, 97.5%        98.8%, 98.0%
=============================  ==================  ==================  ==================  ==================

The base's setup margin fell from +52.3 to +26.6 ps, and the flow's
own routed figure from +44.6 to +17.2 ps. The global route left one
overflow marker on the base, against none in run 48, and detailed
routing ended with no violation. The layout picture is
``doc/layout_final.png``.

The hand-off views of both revisions were written from run 50's
layouts with ``make handoff`` and its check passed on each. The
clock-to-output time from ``clk`` to ``gnt_valid`` at SS is 526.1 ps in
the base and 626.5 ps in the final revision. The design-rule deck was
also run with seeds 2 and 3 on both of run 50's layouts (``signoff run
--only drc --seed N``, each into a folder of its own), and all four runs
passed (3 of 3 items each).

3 Probes outside the sign-off list
==================================

The bench of commit 97d167a was also run over more seeds, outside the
sign-off. The workload run passes seeds 1 to 200, against 198 before.
The random run misses the five-cycle bound on 6 of seeds 1 to 200 (69,
98, 103, 116, 120 and 198) and the fronthaul order on none, against 5
and 1 before (row ``random-seeds``). Random seeds 1 to 48 pass on both
revisions. The random run's nested form fails seeds 2, 16, 28 and 36 of
1 to 48, against 11, 16, 20, 34 and 35 before, so the listed long run
moves to seed 16. The other long runs fail as listed, and key_wrap
passes.

4 Not checked, and open
=======================

The grant bound outside the edges that the interface specification now
states is checked for fronthaul flows by the grant cases (96 cycles with
the port free), but no case checks the 256 cycles for a due residential
flow. The mutant check caught 26 of 30 on both revisions, and 15 and 14
of 20 in control logic, against bars of 26 and 14. Its survivors over
all modules are the four of run 48 (9, 16, 25 and 27, numbered 26 in
the final revision), treated in the testbench notes. In control logic
the base keeps the terms of run 48's survivors 92, 100, 102 and 106, and
the final revision adds a released bit of place 39 held at 1 and the
shaper's second key register's valid bit inverted, as in run 48. The
base's new survivor 109 in the opening buffer's removal of a closed
entry is caught by the closed_claim case of window_merge, added after
this run (commit d73182c), which run 50 does not cover. That case also
found a five-cycle bound miss on both revisions, listed as
``long-bench-closed_claim``: a closed entry behind a held port with seven
entries ahead of it leaves the buffer only after its ONU's next windows
are claimed, so the flow enters late and is first granted in cycle 15.
The defects that
``signoff/pending`` already listed (the late INSERTs behind a stalled
port, the second nested window, the re-key after the head, the re-key
places, keys that move at an edge, the lookup wait and the random
seeds) were not worked on in this run and stay open with their rows.

The branches named in run record 11 for the attempts of release 1.0
(``trial/`` and ``rc/second-nested``) are not in this repository, so
those attempts are described only by the records and ``signoff/pending``.
After run 50, commit d73182c adds the closed_claim case to window_merge
and its long run, which CI's function sign-off ran (18 passed), and the
commits after it change the documents only.
