.. ==========================================================================
.. 19_earliest_end.rst    Run 59: closing entries at an opening edge, the earliest open end
.. ==========================================================================

=====================================================================
Run 59: the earliest open end at an opening edge
=====================================================================

Run 59 is ``make signoff`` with ``--record`` for both revisions, from a
clean checkout of commit 5e12dc0 into an empty build folder, with the
lock beside it and only niced simulations of the probes below running
beside it. It lays out, on the frozen floorplan and with the same limits
and flow settings as run 58, the RTL change of commit 810d4ac in both
revisions. Commit 5e12dc0 sets the sign-off command's ``patience`` to 2
for both revisions, which doubles each tool's time-out; in run 58 the
functional timing audit took 59 min 47 s of the base's 60, and the final
revision's ran out of time. After run 59, ``make handoff`` wrote the
hand-off views of both revisions, and sign-off's drc check ran alone with
``--seed 2`` on each final layout (``--only drc``, own ``--out``).

1 Case and fix
==============

Two or more ONUs whose windows close at an opening edge E, with their
enqueue INSERTs issued before cycle 0 (test ``close_pair``, forms root
behind 1 to 5, commit 30ba438). On the RTL of e66021c one closing ONU's
INSERT is counted behind the other's root, reaches the root when that
root is POPped in cycle 0, is fetched into the lane in cycle 3 before a
lookup shows it closed, and holds the opening head back through
``block_ob`` and then ``root_before_ob`` until its POP; ONU 20's first
grant came in cycle 7, 7, 5, 6 and 5 of E on both revisions. The
drawn rounds (``close_pair_drawn``) missed in 7 of 150 rounds on the base
and 14 on the final revision for the same cause.

The open-window list now keeps the earliest end among the open windows
(``first_valid``, ``first_key``): in the cycle after an edge every used
slot is shown and nothing has moved the list, so the tail scan's first
slot holds it; it is valid from cycle 2. In cycles 2 and 3 a buffer head
whose key equals it ranks first, since any fronthaul entry that ranks
ahead of it by key carries a closed window's end, and nothing holds it
back. A first form of the rule, in every cycle from 2 to 15 of a tick,
changed the order of grants inside ticks and failed ``cover_tie`` (ONU 22
at key 24 granted while ONUs 3, 4, 6 and 7 waited at 17: a lane entry
fetched with its heap key before its lookup tied the head, and the tie
went to the buffer); it was restricted to cycles 2 and 3.

=============================  ============================  ============================
Run (two-state bench)          Commit e66021c                Commit 810d4ac
=============================  ============================  ============================
close_pair (14 forms)          5 forms miss (both)           pass (both)
close_pair_drawn (150 rounds)  7 miss (base), 14 (final)     pass (both)
random_seed123, 142            miss the bound (base)         pass (both)
cover_tie                      pass                          pass (after the restriction)
close_pair_idle                not in the bench              5 forms miss (both; listed)
=============================  ============================  ============================

The rule does not reach a head whose ONU is not at the earliest open
end. ``close_pair`` with ``+idle=1`` adds ONU 230 with a window [27, 33)
and no descriptor, which ends before ONU 20's: the five root-behind forms
then miss as before (cycle 7, 7, 5, 6, 5), listed as
``long-bench-close_pair_idle``. The grant stage cannot see that ONU 230
has no entry behind the closed ones.

2 Probes outside the sign-off list
==================================

These ran on the RTL of commit 810d4ac in the project's two-state
builds, beside run 59 (niced, three at a time).

==================================  =========================================================
Probe                               Result
==================================  =========================================================
base, random seeds 1 to 200         200 pass
base, nested form seeds 1 to 200    1 to 48 pass; 16 miss: order on 73, 76, 79, 109, 128,
                                    132, 142, 144, 160, 166, 169, 171 and 197, bound on 95,
                                    168 and 181 (listed under random-seeds)
final, random seeds 1 to 200        200 pass
final, nested form seeds 1 to 200   200 pass
==================================  =========================================================

On the RTL of e66021c the base's nested form missed 22 of seeds 49 to
200; with the rule 142, 166, 181 and 197 are new misses and ten of the
22 pass. None of the present misses is traced. The listed runs
``held_port_52`` and ``rekey_after_head`` still fail on the base as
listed, and the final revision's ``release_five`` gives 18 errors as
before.

3 Run 59, base
==============

The base's sign-off gives SIGNOFF PASS (28 passed), and its own scripts
pass except the cell share, whose utilization is 61.4% (listed as
``base-layout-utilization``). Its functional timing audit ended 3,502 s
into the run.

=============================  ==================  ==================
Figure                         Base, run 58        Base, run 59
=============================  ==================  ==================
Cells after synthesis          73,625              73,409
Cells placed and routed        89,119              89,059
Cell area                      12,641 um2          12,737 um2
Utilization (cell share)       60.9%               61.4%
Setup, sign-off (worst)        +30.9 ps            +61.2 ps
Hold, sign-off (worst)         +13.1 ps            +13.3 ps
Setup at SS, flow's figure     +23.9 ps            +49.1 ps
Hold, flow's figure            +33.1 ps            +35.4 ps
Global-route overflow markers  0                   0
Router violations              0                   0
Routed margin, eligibility     +225.3 ps           +230.3 ps
and grant registers            +142.5 ps           +162.8 ps
Workload run                   258.2 M desc/s      258.2 M desc/s
Coverage, lines and branches   98.8%, 98.2%        98.8%, 98.2%
Mutants, all and control       26 of 30, 15 of 20  26 of 30, 15 of 20
Power at TT                    147.5 mW            148.0 mW
Static IR drop                 1.19%               1.19%
=============================  ==================  ==================

The clock report's worst skew from a macro clock pin to its registers
is 22.5 ps (SS). The final netlist's scan shift passes (24 chains of 586
and 587 flops, 683 cycles). The survivors of the mutant draws are 9, 16,
25 and 27 of all and 92, 99, 101, 105 and 108 of control, as in run 58;
no new test was written for them in this release.

4 Run 59, final revision
========================

The final revision's sign-off gives SIGNOFF PASS (29 passed), with every
check run to its end: its four timing-audit checks ended 5,166 s into
its run, beside the base's checks. This is the first sign-off of the
final revision with the repairs of commits bf4915f and 33ef391 and the
rule of 810d4ac.

=============================  ==================  ==================
Figure                         Final, run 58       Final, run 59
=============================  ==================  ==================
Cells after synthesis          80,877              80,435
Cells placed and routed        97,931              99,172
Cell area                      13,978 um2          14,054 um2
Utilization (cell share)       67.3%               67.7%
Setup, sign-off (worst)        +46.5 ps            +13.9 ps
Hold, sign-off (worst)         +13.0 ps            +13.5 ps
Setup at SS, flow's figure     +38.5 ps            +15.5 ps
Hold, flow's figure            +35.3 ps            +26.1 ps
Global-route overflow markers  0                   4
Router violations              0                   0
Routed margin, eligibility     +250.2 ps           +232.3 ps
and grant registers            +156.8 ps           +107.4 ps
Workload run                   244.3 M desc/s      244.3 M desc/s
Coverage, lines and branches   98.9%, 98.3%        98.9%, 98.3%
Mutants, all and control       26 of 30, 14 of 20  26 of 30, 14 of 20
Power at TT                    148.7 mW            148.9 mW
=============================  ==================  ==================

Two figures got worse and are listed. The global route ends with 4
overflow markers (GRT-9038: 4 tracks on 4 gcell edges, after an
incremental repair that began at an overflow of 497); detailed routing
then ends with no violation and sign-off's routing and drc checks pass
(``final-groute-overflow``). The routed-margin script fails on the grant
registers: the worst path starts at the ``gnt_ready`` input, runs through
the output register's load select and ends at ``gnt_data[3]`` after a
31 ps hold buffer that the routed database's hold repair placed on its D
pin, 107.4 ps against 110 (``final-routed-margin``). The congestion map
and the cause of the 49 ps drop against run 58 were not read or
analysed, and no ECO was tried.

Its other own scripts pass: the final netlist's scan shift (24 chains of
637 and 638 flops, 734 cycles), four-state, long-bench (``held_port_52``
passes on the final revision; ``rekey_after_head``, ``close_pair_idle``
and ``release_five`` fail as listed), the cell share (67.7%, the listed
``final-utilization``; SLVT 10.2% of cells), the clock report (worst skew
from a macro clock pin to its registers 15.5 ps, SS) and the picture.
``make compare`` passes. The mutant survivors are 9, 16, 26 and 27 of all
and 92, 99, 101, 102, 106 and 108 of control, as in run 58.

5 Hand-off views
================

``make handoff`` wrote the GDS, LEF abstract, netlists, SS, TT and FF
timing views with their parasitics, and the constraints of both modes
for each revision, from run 59's build folder. Its check passed on
both; the final revision's lines are the following.

::

    HANDOFF abstract: 1390 of 1390 pins with the layout's layers and shapes
    HANDOFF abstract: 84 obstructions of 21 macros checked
    HANDOFF SS view: 1388 pins, 1373 with arcs from clk or pclk, 14 unread, held by case analysis: scan_en
    HANDOFF SS view: clk to gnt_valid 581.90 ps (late rise, clock slew 0, load 20.66 fF)
    HANDOFF FF view: clk to gnt_valid 309.66 ps (late rise, clock slew 0, load 20.66 fF)
    HANDOFF CHECK PASS: abstract pins and obstructions, arcs of three views, SS clock-to-output above FF

6 Not checked
=============

Sign-off's drc check with ``--seed 2`` passed on both layouts (69 of
the die's 345 windows each, 763 s on the base and 807 s on the final
revision, the two side by side; SIGNOFF PARTIAL, as ``--only`` gives).
``signoff run --release`` was not run, since
``signoff/pending`` holds open items. The hand-off views were not read
into a level above.
