.. ==========================================================================
.. 17_surplus_place.rst    Run 56: a third place for surplus entries
.. ==========================================================================

=============================================
Run 56: a third place for surplus entries
=============================================

Run 56 is ``make signoff`` with ``--record`` for both revisions, from a
clean checkout of commit 1fc1ef9 into an empty build folder, with the
lock beside it. It lays out that commit's change of the issue arbiter
in both revisions, on the frozen floorplan, with the same limits and
flow settings as run 55. The final revision's sign-off was stopped by
the machine's memory limit 5 minutes in, while run 55's final sign-off
and drc checks ran beside it, and was run again alone on the same build folder with
``make final-rev-signoff-revision``. After it, ``make handoff`` wrote
the hand-off views of both revisions, and sign-off's drc check ran
alone with ``--seed 2`` on each final layout.

1 Case and fix
==============

The cover_tie case opens the nested windows of ONUs 0 to 7 at one edge
while their flows wait in the tree among about 15 entries of one heap
key. On the RTL of run 55 the re-keys of ONUs 0 and 3 take both places
of the issue arbiter's table for surplus entries, and ONU 4's re-key in
cycle 1075 finds no room and is taken as a duplicate. ONU 4 then stays
ranked by its later key, so 16 grants of key 24 are offered while it
waits with 17, and its first descriptor comes 99 cycles after it was
due, against 96. The table now has three places, and ONU 4 is offered
in cycle 1084 (1205 before). The fourth re-key of that edge is still
dropped, and that flow is served through the covered-root record within
the bound. Four flows outside a full tree still grant at the full rate
in the grant unit bench's fulltree test (1,000 grants; five give 801,
and six stall), whose default now holds four outside.

=====================  ==================================  ==================
Run                    Before (RTL of run 55)              After
=====================  ==================================  ==================
cover_tie              17 errors, both revisions           pass, both
nested seeds 49-200    26 misses (base)                    22 misses (base)
=====================  ==================================  ==================

The nested seeds that now pass are 55, 91, 96 and 175, and none that
passed before fails. Random seeds 1 to 200 of the base still miss only
123 and 142 (bound), and the final revision passes random seeds 1 to
200 in both forms. These probes ran on the RTL of commit 1fc1ef9 in a
copy before the layout.

2 Run 56, base
==============

The base's sign-off gives SIGNOFF PASS (28 passed), and its own scripts
pass except the cell share, whose utilization is 60.7% (listed as
``base-layout-utilization``). The figures are given in the following
table.

=============================  ==================  ==================
Figure                         Base, run 55        Base, run 56
=============================  ==================  ==================
Cells after synthesis          73,099              73,582
Cells, final layout            87,377              88,687
Utilization, final layout      60.3%               60.7%
Setup, sign-off (worst)        +54.1 ps            +38.7 ps
Hold, sign-off (worst)         +8.2 ps             +12.9 ps
Setup at SS, flow's figure     +51.7 ps            +30.4 ps
Hold, flow's figure            +30.0 ps            +32.2 ps
Global-route overflow markers  0                   0
Router violations              0                   0
Routed margin, eligibility     +226.6 ps           +193.0 ps
and grant registers            +168.4 ps           +130.9 ps
Workload run                   258.2 M desc/s      258.2 M desc/s
Coverage, lines and branches   98.7%, 98.1%        98.7%, 98.1%
Mutants, all and control       26 of 30, 16 of 20  26 of 30, 16 of 20
Power at TT                    146.9 mW            147.2 mW
=============================  ==================  ==================

The mutant check's survivors are 9, 16, 25 and 27 (all) and 92, 99,
101 and 105 (control), as in run 55. The long runs fail only as listed
(rekey_after_head, random_seed123, random_seed142), and cover_tie
passes. The clock report's worst skew from a macro clock pin to its
registers is 13.7 ps.

3 Run 56, final revision
========================

The final revision's sign-off gives SIGNOFF PASS (29 passed), and every
own script passes, the cell share with its listed utilization of 65.9%
(``final-utilization``). The figures are given in the following table,
from the sign-off's record (``runs/signoff.csv``), the run table and the
project's own scripts.

=============================  ==================  ==================
Figure                         Final, run 55       Final, run 56
=============================  ==================  ==================
Cells after synthesis          79,348              79,632
Cells, final layout            96,390              95,403
Utilization, final layout      66.2%               65.9%
Setup, sign-off (worst)        +62.7 ps            +44.3 ps
Hold, sign-off (worst)         +12.8 ps            +13.3 ps
Setup at SS, flow's figure     +49.4 ps            +38.2 ps
Hold, flow's figure            +23.3 ps            +29.2 ps
Global-route overflow markers  0                   0
Router violations              0                   0
Routed margin, eligibility     +260.6 ps           +196.9 ps
and grant registers            +156.0 ps           +151.7 ps
Workload run                   244.3 M desc/s      244.3 M desc/s
Coverage, lines and branches   98.8%, 98.1%        98.8%, 98.1%
Mutants, all and control       26 of 30, 14 of 20  26 of 30, 14 of 20
Power at TT                    148.9 mW            148.4 mW
=============================  ==================  ==================

The clock report's worst skew from a macro clock pin to its registers
is 13.4 ps, and ``make compare`` passes: die, 1,390 pins and 21 macros
identical.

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
    HANDOFF SS view: clk to gnt_valid 528.36 ps (late rise, clock slew 0, load 0.18 fF)
    HANDOFF FF view: clk to gnt_valid 283.83 ps (late rise, clock slew 0, load 0.18 fF)
    HANDOFF CHECK PASS: abstract pins and obstructions, arcs of three views, SS clock-to-output above FF

The base's check gave the same pin and arc lines, with 565.24 ps at SS
and 302.58 ps at FF. Sign-off's drc check, which runs the deck on 69 of
the die's 345 windows, passed with ``--seed 2`` on the base (27 min)
and on the final revision (27 min). Other seeds were not run.

5 Not checked
=============

``signoff run --release`` was not run, since ``signoff/pending`` holds
open items. The hand-off views were not read into a level above.
