.. ==========================================================================
.. 09_final_revision.rst    Scan enable tree and the final revision, runs 41 to 43
.. ==========================================================================

==================================================================
Runs 41 to 43: the scan enable tree and the final revision
==================================================================

Run 41 is the base revision with the scan enable tree kept as built, a
whole sign-off of commit eb882f0 from a clean checkout with the lock
beside it. Run 42 is ``make signoff`` from a clean checkout of commit
623b079, which builds the base, lays out the final revision with early
window release on the base's floorplan, signs off both and compares
their layouts. Run 43 is the same on commit 212ebcb, after the fixes
that run 42's final revision called for.

1 The scan enable tree
======================

Run 40 read 11 pins of one scan enable branch at 0.358 ns against the
0.32 ns limit at SS. The tree had been built in the stitch stage with
BUFx4f buffers, but both modes hold ``scan_en`` by case analysis, so its
nets carry no timing, and the setup repair after the tree, which sizes
every cell for slack and area, resized its buffers down (BUFx2 and BUFx3)
and hung the upper net on an INVx1 with ten inverters behind it. The
stitch stage now marks the tree's 622 cells and 623 nets dont_touch, and
the levels above the leaves use BUFx12f. On run 40's database rerun from
the stitch stage, and again in run 41, sign-off's electrical check
passes with a worst slew of 0.230 ns at SS, and the row leaves
``signoff/pending``.

======================  ==============  ==============
Figure                  Run 40          Run 41
======================  ==============  ==============
Worst slew at SS        0.358 ns, fail  0.230 ns
Setup at SS             +32.2 ps        +52.5 ps
Hold at FF              +9.9 ps         +4.7 ps
Cells, final layout     84,222          83,900
Utilization             58.5%           58.4%
======================  ==============  ==============

Hold at FF is smaller than in run 40. Its worst path is the burst bus's
input to its first stage (``burst_in[77]``), which the tree does not
touch, and it moves by a few picoseconds between runs with the routing.

Run 41 ended SIGNOFF OPEN with 27 checks passed and only the mutant check
open (24 of 30), since its bench was the one of run 40. Two bench checks
added after it catch mutants 0 and 22 (section 5 of the testbench
notes), and the mutant check then gave 26 of 30 and 16 of 20 on the
base.

2 The final revision
====================

The first plan of early window release freed a released window's place
at once and came to about 8,500 cells. The plan was changed so that a
released window keeps its place until its end (interface specification,
section 7.2), reviewed (rows 37 to 49 of the review table) and built as
``eco/final_rtl.patch`` and ``eco/final_tb.patch``, which make applies to
a copy of ``rtl/``, ``tb/`` and ``tests/unit/`` in
``build/final_rev/src``. The figures of the change are given in the
following table.

=========================================  =========================================
Figure                                     Value
=========================================  =========================================
Cells after synthesis                      76,350, against 70,147 for the base
                                           (+6,203, about 4,000 allowed)
Boundary unit bench                        38 cases on seeds 1 to 7, with the review
                                           rows' faults put back seen to fail
Sign-off bench of the final revision       16 of 16 items, workload 243.8 M
                                           descriptors/s
Random run, seeds 1 to 48                  48 pass (outside the sign-off list)
Coverage, lines and branches               98.6% and 97.5%
Mutants, all and control                   26 of 30 and 14 of 20
=========================================  =========================================

The workload announces the bytes that it sends (CPB 0x0010). At the line
rate's CPB its windows released after a few of its 1,200-byte grants and
the rate fell to 221.9 M descriptors/s, since residential service alone
runs at about 197 M descriptors/s in both revisions, the queue-state
duty of section 13 of the block specification.

3 Run 42
========

The base of run 42 passed every check of the sign-off command, with the
lock and both goals among them, and every one of the project's own
scripts (excerpt in ``signoff_run42.txt``):

::

    SIGNOFF PASS ouzel_dsch: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    base   final-scan-shift PASS, four-state PASS, long-bench PASS,
           cell-share PASS, clock-report PASS, routed-margin PASS,
           image-final PASS

Its layout is run 41's (the same final DEF), with setup +52.5 ps at SS,
hold +4.7 ps at FF, a worst slew of 0.230 ns, 1.17% and 1.19% of static
drop at 146.5 mW, 98.6% and 97.4% coverage and 26 of 30 and 16 of 20
mutants. The items of the specification that the command does not judge
stay open in ``signoff/pending`` with their causes.

The final revision's floorplan stage took the base's grid database and
checked die, 2,401 rows, 10 track grids, 1,390 pins, 21 macros, 5,967
taps, 92 routing blockages and 136,963 grid shapes against it. Its
layout routed with 0 overflow markers and 0 router violations, +35.3 ps
at the flow's own extraction, and its ``[frozen]`` check (pins, pin
order, outline) and the layout compare passed. Its sign-off then failed
on one item:

::

    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: desc_valid

The placement's setup repair, which rebuilds cones of logic, had made
an AND gate whose input was the port's own net, beside the port's
buffer. Its four-state run failed as well, because the simulator warned
about ``foreach`` over a selected array in the model's new code and
printed its closing warning after BENCH PASS. The final revision's
sign-off was stopped after that, with parasitics, slack, corners,
coverage and bench passed.

Two commits fix them. The model's loops over one ONU's outcomes count
an index (1f311db), and the ECO stages move a load that a repair put on
an input port's net behind the port's buffer and route both nets again
(212ebcb). On run 42's databases the base's final DEF came out unchanged
(no load moved, the same checksum), and the final revision's ECO moved
the one load of ``desc_valid`` with no router violation.

4 Run 43
========

Run 43 is ``make signoff`` from a clean checkout of commit 212ebcb with
the lock beside it. Its build folder was a copy of run 42's, whose stages
make takes as done when the content of their inputs is unchanged, so the
ECO, final and GDS stages of both revisions ran again and the rest was
kept; the base's final DEF came out the same as run 42's. Its verdicts
(excerpt in ``signoff_run43.txt``):

::

    base   SIGNOFF PASS ouzel_dsch: 28 passed; not applicable: frozen,
           antenna, rebuilt, levels, faults, record
    final  SIGNOFF PASS ouzel_dsch_final: 29 passed; not applicable:
           antenna, rebuilt, levels, faults, record
    base   own scripts: all PASS
    final  final-scan-shift PASS (24 chains of 621 and 622 flops),
           four-state PASS, long-bench PASS, cell-share PASS (utilization 63.6%, the miss
           listed as final-utilization), clock-report PASS (13.6 ps),
           routed-margin PASS, image-final PASS
    both   COMPARE PASS: die, 1390 pins and 21 macros identical

The final revision's cell share, clock report, routed margins and
picture were also made one by one with the same targets while its long
runs of the bench were still going, and make signoff then found them
done. Its long runs gave the listed outcomes: key_wrap and random pass,
and short_hold, second_nested and release_five fail as listed. The whole
make signoff took 127 minutes.

The figures of the final revision against the base are given in the
following table.

=============================  ==================  ==================
Figure                         Base                Final revision
=============================  ==================  ==================
Cells after synthesis          70,147              76,350
Scan netlist outside macros    10,949 um^2, 52.8%  11,938 um^2, 57.5%
Cells, final layout            83,900              91,083
Utilization, final layout      58.4%               63.6%
Setup at SS                    +52.5 ps            +44.7 ps
Hold at FF                     +4.7 ps             +9.8 ps
Routed margin, eligibility     +211.7 ps           +203.9 ps
and grant registers            +154.0 ps           +138.0 ps
Heap compare, levels 0 and 6   +126.7, +100.8 ps   +115.1, +122.1 ps
Static drop, VDD and VSS       1.17%, 1.19%        1.17% on VDD, 1.19% on VSS
Power at TT                    146.5 mW            148.5 mW
Workload                       258.2 M desc/s      243.8 M desc/s
Coverage, lines and branches   98.6%, 97.4%        98.6% and 97.5%
Mutants, all and control       26/30, 16/20        26 of 30, 14 of 20
=============================  ==================  ==================

The final revision's hand-off views build with ``make handoff
HANDOFF_BUILD=build/final_rev``, and their check passed on run 43's
layout.

5 Open and not checked
======================

The final revision's change has 6,203 cells against the about 4,000 of
the block specification, and its layout fills 63.6% of the core outside
the macros, over the flow's 60%, which the floorplan check and the cell
share report as a miss listed in ``signoff/pending``. Its release run
takes four reached windows a tick, the specified rate; the burst of five
a tick fails as listed, in the base's late path, and a probe's miss after
an INSERT between a reach and its release edge is listed without a
directed case that shows it. Random seeds 1 to 48 of the random run
pass on the final RTL; the probes of seeds 1 to 200 were not repeated on
it. CI took 23.5 minutes on commit 212ebcb (17 passed), over its
20-minute aim, with two sign-off runs beside it on the machine.
``signoff run --release`` was not run, since the pending list is not
empty.
