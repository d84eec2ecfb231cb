.. ==========================================================================
.. 07_handoff_compare.rst    Hand-off views and layout compare on run 35
.. ==========================================================================

=====================================================
Run record 7: hand-off views and compare on run 35
=====================================================

1 What was run
==============

The hand-off views were written from a copy of run 35's build folder
with ``make handoff HANDOFF_BUILD=<copy> -j3``, so that run 35's own
folder stayed untouched. It was run twice from an empty ``handoff/``
folder, with the same file sizes and figures. The whole target took
64 s: the abstract and the two netlists in 2 s, the two mode
constraints in 9 s each, each corner's extraction and timing view in 37
to 41 s, and the check in 14 s. The layout compare ran three times
through ``make compare``, with run 35's final DEF as the base.

2 Views
=======

The files written and their checks are given in the following table.

============================  ===========  =============================================
File                          Bytes        Check
============================  ===========  =============================================
``ouzel_dsch.gds``            138,805,646  equal to ``final/ouzel_dsch.gds``
``ouzel_dsch.lef``            217,743      1,390 of 1,390 pins with the DEF's layers and
                                           shapes; 84 obstructions of the 21 macros lie
                                           under its own, on M1 to M9 over the whole die
``ouzel_dsch.v``              10,868,710   no fill or tap cell, 431 tie cells
``ouzel_dsch_physical.v``     31,898,000   every cell with supply connections: 284,478
                                           fillers, 5,967 taps, 431 tie cells
``ouzel_dsch_ss.lib``         3,694,608    1,373 of 1,388 signal pins with arcs from
                                           ``clk`` or ``pclk``; the rest are the 14
                                           unread inputs and ``scan_en``
``ouzel_dsch_tt.lib``         3,646,242    as SS
``ouzel_dsch_ff.lib``         3,633,993    as SS
``ouzel_dsch_ss.spef``        122,261,634  83,199 nets; equal to the final stage's SPEF
``ouzel_dsch_tt.spef``        122,261,640  115 of 4,441,639 lines differ from SS, in
                                           the sixth digit or a node's number
``ouzel_dsch_ff.spef``        122,261,675  364 lines differ from SS, and others from TT;
                                           the counts were the same when the views
                                           were written again, and the cause was not
                                           traced
``ouzel_dsch_func.sdc``       625,058      written after the final layout was read
``ouzel_dsch_shift.sdc``      639,882      written after the final layout was read
============================  ===========  =============================================

The check's lines were these.

::

    HANDOFF abstract: 1390 of 1390 pins with the layout's layers and shapes
    HANDOFF abstract: 84 obstructions of 21 macros checked
    HANDOFF SS view: 1388 pins, 1373 with arcs from clk or pclk, 14 unread, held by case analysis: scan_en
    HANDOFF SS view: combinational arc from apb_rst_n to apb_ready
    HANDOFF SS view: clk to gnt_valid 513.64 ps (late rise, clock slew 0, load 14.21 fF)
    HANDOFF TT view: clk to gnt_valid 364.64 ps (late rise, clock slew 0, load 14.21 fF)
    HANDOFF FF view: clk to gnt_valid 281.70 ps (late rise, clock slew 0, load 14.21 fF)
    HANDOFF CHECK PASS: abstract pins and obstructions, arcs of three views, SS clock-to-output above FF

The first check failed on all three views with 14 pins that had no arc.
They were ``apb_addr[1:0]``, ``desc_data[39]`` and ``tmsg_data[34:24]``,
the inputs that sign-off lists as unread, so the check now takes the
ports whose net reaches no cell from the layout and lets them pass.

Read alone with the final database and its parasitics at SS, the
written ``ouzel_dsch_func.sdc`` gave WNS +20.3 ps, TNS 0 and hold +38.2
ps, the final stage's own figures (``FINAL wns 20.3 tns 0.0 hold 38.2``).
The check was also run on a folder with an abstract that lacked the pin
``scan_en`` and blocked M3 only up to y = 100 um, and with the SS view
standing in for FF. It failed with 12 faults: the missing pin, the ten
macros of the north row whose M3 obstruction was open, and the SS
clock-to-output not above FF.

The SS view was also written once from the unfiltered functional
constraints, with their ``set_driving_cell`` line. It came out the same
as the filtered one, line for line, so with this layout the filter
changes nothing in the views.

The clock-to-output of one arc at each corner is given in the following
table.

=====  ==============================  ==================
View   ``clk`` to ``gnt_valid``, late  Insertion of clk
=====  ==============================  ==================
SS     513.6 ps                        237.5 to 291.0 ps
TT     364.6 ps                        181.9 to 225.4 ps
FF     281.7 ps                        149.6 to 188.8 ps
=====  ==============================  ==================

3 Layout compare
================

Run 35's final DEF compared with itself passed, and a copy with the
macro ``u_heap.u_level6.g_32x46.u_macro`` moved east by one site (0.054
um) and the pin ``gnt_valid`` moved north by one M6 track (0.064 um)
failed, naming both.

::

    $ make compare BASE_BUILD=run35 FINAL_BUILD=run35
    COMPARE PASS: die, 1390 pins and 21 macros identical, run35/final/ouzel_dsch.def against run35/final/ouzel_dsch.def

    $ make compare BASE_BUILD=run35 FINAL_BUILD=moved
    COMPARE DIFF pin gnt_valid M6 (229.485 69.824) 0.069x0.032 -> M6 (229.485 69.888) 0.069x0.032
    COMPARE DIFF macro u_heap.u_level6.g_32x46.u_macro at (210.762 0.576) -> (210.816 0.576)
    COMPARE FAIL: 2 differences in die, 1390 pins and 21 macros, run35/final/ouzel_dsch.def against moved/final/ouzel_dsch.def

A third copy, with the die 0.054 um wider, the shaper RAM turned from
``MY`` to ``R0`` and the pin ``gnt_valid`` renamed, failed with four
differences: the die, the pin's shapes gone, the new pin and the
orientation.

4 Not checked
=============

No view was read at a level above: the abstract was not placed or
routed in a top, and the timing views and parasitics were not timed
against a top's netlist. The GDS copy was not run through DRC again.
The final revision does not exist yet, so the compare has only been run
against edited copies of the base.
