.. ==========================================================================
.. integration.rst    Ouzel-DSCH integration notes for the chip level
.. ==========================================================================

==============================
Ouzel-DSCH integration notes
==============================

Ouzel-DSCH is delivered as one flat hard block, ``ouzel_dsch``, in the
ASAP7 kit. It measures 229.554 x 143.64 um, routes its signals on M2 to
M7, carries its supply mesh on M8 and M9, and has its supply pins on M9.
It is timed for 900 MHz at SS. The OLT carries eight copies, one for each
50G-PON port. Unless a row says otherwise, the figures below are those of
run 35, the base revision's signed-off layout, and of the hand-off views
written from that layout. The final revision keeps the outline, the pins
and the macro placement.

1 Block
=======

The main figures of the block are given in the following table.

========================  ====================================================  =======
Figure                    Value                                                 Source
========================  ====================================================  =======
Outline                   229.554 x 143.64 um, 32,973 um^2, origin at (0, 0)    run 35
Cells                     80,536 placed and routed, with 21 SRAM macros         run 35
Signal layers             M2 to M7 used by the router, of M1 to M7 allowed      run 35
Supply                    VDD and VSS on M9, 21 straps each                     run 35
Core clock                1.111 ns at SS, setup slack +27.9 ps                  run 35
Hold                      +11.6 ps worst, at FF                                 run 35
Power                     146.0 mW at TT, an estimate (section 7)               run 35
Static drop               1.17% on VDD, 1.19% on VSS (section 6)                run 35
========================  ====================================================  =======

2 Pins
======

2.1 Signal pins
---------------

The signal pins are listed in the following table. The span is the range
along the edge of the pins' centres. Each budget is the external delay
allowed outside the block, measured from the mean clock arrival at the
block's own port registers, with a minimum of 0 for hold. A register of
the level above that talks to the block should therefore be clocked
about as late as the block's port registers, whose insertion delay is
given in section 3. Every input is driven in sign-off by a
BUFx2_ASAP7_75t_R, and every pin carries a load of 5 fF.

===========================  =====  ===  =====  ======  ================  =====  =========
Pins                         Count  Dir  Edge   Layers  Span (um)         Clock  Budget
===========================  =====  ===  =====  ======  ================  =====  =========
``clk``                      1      in   west   M6      y 72.784
``pclk``                     1      in   west   M6      y 78.928
``rst_n``                    1      in   west   M4      y 82.812          clk    500 ps
``apb_rst_n``                1      in   west   M4      y 86.364          pclk   4 ns
``desc_valid``, ``_data``    65     in   west   M4, M6  y 45.648 to       clk    500 ps
                                                        98.384
``desc_ready``               1      out  west   M4      y 73.788          clk    500 ps
``tmsg_valid``, ``_data``    65     in   west   M4, M6  y 43.644 to       clk    450 ps
                                                        99.996
``tmsg_ready``               1      out  west   M6      y 98.640          clk    450 ps
``apb_sel``, ``_enable``,    47     in   west   M4, M6  y 45.660 to       pclk   4 ns
``_write``, ``_addr``,                                  89.148
``_wdata``
``apb_rdata``, ``_ready``,   34     out  west   M4, M6  y 54.300 to       pclk   4 ns
``_slverr``                                             85.980
``scan_en``                  1      in   west   M4      y 56.796          shift  3 ns
``scan_in``                  24     in   west   M4, M6  y 44.316 to       shift  3 ns
                                                        45.564
``gnt_valid``, ``_data``     65     out  east   M4, M6  y 69.840 to       clk    445 ps
                                                        87.996
``gnt_ready``                1      in   east   M4      y 73.116          clk    445 ps
``scan_out``                 24     out  east   M4, M6  y 68.028 to       shift  3 ns
                                                        75.804
``burst_in``                 528    in   north  M5, M7  x 64.336 to       clk    610 ps
                                                        165.328
``burst_out``                528    out  south  M5, M7  x 64.336 to       clk    610 ps
                                                        165.328
===========================  =====  ===  =====  ======  ================  =====  =========

In the functional mode ``scan_in`` and ``scan_out`` are also timed, with
the descriptor port's budget of 500 ps, because each chain head reaches a
flop's scan input and each chain end drives its port from a core
register.

The pin shapes sit at the die edge and are given in the following table.
The pins on one layer of an edge lie at least two tracks apart.

======  ===========================  ===================================
Layer   Shape (um)                   Pins
======  ===========================  ===================================
M4      0.084 x 0.024                west and east pins
M6      0.069 x 0.032                west and east pins
M5      0.024 x 0.084                ``burst_in``, ``burst_out``, 264 each
M7      0.032 x 0.070                ``burst_in``, ``burst_out``, 264 each
======  ===========================  ===================================

The burst bus pins of the two edges lie over the same x range, at a
pitch of 0.384 um on each layer, so that each bit can run straight
across the block.

2.2 Unread inputs
-----------------

Fourteen inputs reach no cell: ``apb_addr[1:0]`` (byte lanes of the
word-wide APB address), ``desc_data[39]`` (reserved) and
``tmsg_data[34:24]`` (reserved). They carry no timing arc in the views
and may be tied or left to the driver's value.

3 Clocks
========

The clocks of the two signed-off modes are given in the following table.
In the shift mode the tester drives both clock pins from one source, so
``scan_clk`` and ``scan_pclk`` are timed together.

=======  ==============  =======  =========  ==========================================
Mode     Clock           Pin      Period     Relation
=======  ==============  =======  =========  ==========================================
func     ``clk``         clk      1.111 ns   core clock
func     ``pclk``        pclk     10 ns      APB clock, asynchronous to ``clk``
shift    ``scan_clk``    clk      10 ns      ``scan_en`` is 1
shift    ``scan_pclk``   pclk     10 ns      same source and phase as ``scan_clk``
=======  ==============  =======  =========  ==========================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with
5% on-chip variation. The only crossings between ``pclk`` and ``clk``
are inside the APB bridge, through two-flop synchronizers, so the level
above needs no relation between the two clocks in the functional mode.

The insertion delay from each clock pin to the registers is given in the
following table, as the early and late clock tree paths that the timing
views give at a clock slew of 0. The 27 macro clock pins hang on the
same register tree, and the port registers' skew was 14.8 ps at SS in
run 35.

========  =================  =================  =================
Clock     SS (ps)            TT (ps)            FF (ps)
========  =================  =================  =================
``clk``   237.5 to 291.0     181.9 to 225.4     149.6 to 188.8
``pclk``  270.6 to 282.0     200.4 to 209.2     158.7 to 166.3
========  =================  =================  =================

The views give a minimum period on ``clk`` of 1,090.7 ps at SS, 847.2 ps
at TT and 744.9 ps at FF.

4 Resets
========

Both resets are synchronous and active low, and each clears one domain
only. The minimum lengths are derived in the block specification,
section 9.3, and are given in the following table.

=============  =======  ==========================  ==================================
Reset          Clock    Minimum length              Clears
=============  =======  ==========================  ==================================
``rst_n``      clk      64 ``clk`` cycles, 71.1 ns  the core: queues, heap, windows,
                                                    registers; macros keep their data
``apb_rst_n``  pclk     8 ``pclk`` cycles, 80 ns    the APB slave and the ``pclk``
                                                    half of the bridge
=============  =======  ==========================  ==================================

The clock of a domain must run during its reset. After ``rst_n`` rises,
an initialization pass of 256 ``clk`` cycles runs, and during it
``desc_ready`` and ``tmsg_ready`` stay low and every APB access to a core
register completes with ``apb_slverr`` and no effect. After
``apb_rst_n`` rises, the APB side waits two ``pclk`` cycles before it
starts an access. ``apb_ready`` depends on ``apb_rst_n`` through logic
alone, so the views carry a combinational arc between those two pins.

5 Scan
======

Full scan runs in 24 chains of 13,259 flops. Chain ``n`` runs from
``scan_in[n]`` on the west edge to ``scan_out[n]`` on the east edge. The
chain lengths are given in the following table.

===========================================  ======  ========================
Chains                                       Flops   Shifted out
===========================================  ======  ========================
0, 2, 4, 6, 8, 10, 12, 13, 15, 17, 19, 21,   552     the value shifted in
23
1, 3, 5, 7, 9, 11, 14, 16, 18, 20, 22        553     the inverse of it
===========================================  ======  ========================

Each scan flop passes the inverse of its state to the next one, since
the kit's scan flop has only an inverted output, so a chain of odd length
inverts. Chain 0 starts with the 82 ``pclk`` flops and passes to the
``clk`` flops once, through a lock-up latch (``scan_lockup_0``) that is
open while ``pclk`` is low. Both clock pins must therefore be driven from
one source in phase during shift. A pattern passes through every chain in
649 cycles, as the scan shift simulation of the final netlist showed in
run 35.

Shift timing follows the shift-mode constraints. ``scan_en`` is 1 for the
whole shift and is held static, with no timing of its own. Every other
input may arrive from 0 to 3 ns after the mean clock arrival at the port
registers, and every output has an external delay of 0 to 3 ns, with a
shift clock of 10 ns on both clock pins. Run 35 met setup by 4,735 ps
and hold by 11.6 ps at FF in the shift mode. ``scan_en`` must be 0 in
functional operation. Capture at speed is not one of the signed-off
modes.

6 Supply and static drop
========================

The supply pins are the block's M9 straps, 21 for each net, 1.6 um wide
and 142.578 um long, running north to south every 10.8 um. Each VSS
strap lies 3.2 um west of a VDD strap. The level above joins them from
its own grid above M9.

The specification's limit on static IR drop is 3% of the supply per
rail, counting 3 mW for each single-port macro and 2 mW for each two-port
macro. Sign-off computes it at TT (0.70 V), so the whole budget is 21 mV
from the supply to any cell. The drop inside the block was measured with
ideal supplies at all 21 straps of each net, and the drops of the two
levels add. The share left for the level above, from its supply to the
block's straps, is given in the following table.

=====  ===================  ============  =====================  =================
Rail   Block, run 35        Limit         Left for the level     Worst point
                                          above
=====  ===================  ============  =====================  =================
VDD    1.17%, 8.17 mV       3%, 21 mV     1.83%, 12.8 mV         level-5 register
                                                                 file, (225.9, 9.1)
VSS    1.19%, 8.33 mV       3%, 21 mV     1.81%, 12.7 mV         level-5 register
                                                                 file, (225.9, 8.4)
=====  ===================  ============  =====================  =================

The block's drop rests on the macros' power figures above, so it is an
estimate.

7 Power
=======

The power of one copy was computed by sign-off at TT in the functional
mode, with the activity of the testbench's sustained workload run. It is
given for one copy and for the eight copies of the OLT in the following
table.

==================  ========  ============
Part                One copy  Eight copies
==================  ========  ============
Macros              125.3 mW  1,002.4 mW
Rest of the block   20.7 mW   165.6 mW
Total               146.0 mW  1,168.0 mW
==================  ========  ============

The macros' power is what their typical Liberty and the specification's
macro figures state, so the total is an estimate, and glitch power is
left out because the activity comes from a run without cell delays.

8 Timing views and estimates
============================

The macros have a typical timing view only. The flow times them with it
at every corner, with a 10% derate on their own delays, so every figure
that rests on a macro path is an estimate. This holds for the slack of
the paths into and out of the SRAMs, the power and the static drop.

The timing views are of the functional mode and were written one corner
a session, with the standard cells of that corner and the macros' typical
view, which each view states in its library comment. They come from the
functional constraints less the ``set_driving_cell`` line, since the
level above drives the pins with its own cells. For run 35 the SS view
came out the same with that line, so no driver's delay is held in the
views. They keep the constraints' 5% derate and the macros' 10%, so the level above
should apply its own derate to its own cells only. The bounds on the
crossings between ``pclk`` and ``clk`` lie inside the block and are not
part of the views. ``scan_en`` has no arc, because the functional mode
holds it at 0.

The clock-to-output time of one output arc, from ``clk`` to
``gnt_valid``, is given in the following table for each view. It is the
late rising delay at a clock slew of 0 with no load beyond the pin's own
14.2 fF.

=====  =========================
View   ``clk`` to ``gnt_valid``
=====  =========================
SS     513.6 ps
TT     364.6 ps
FF     281.7 ps
=====  =========================

9 Hand-off files
================

Every hand-off file is written into the ``handoff/`` folder of a build
folder, and none is committed. The files are listed in the following
table.

===========================  ========================================================
File                         Contents
===========================  ========================================================
``ouzel_dsch.gds``           the final layout, with the kit's cells; each macro is an
                             empty cell with its outline, since the kit has no
                             layout of them
``ouzel_dsch.lef``           the abstract: every pin with its shapes, and every
                             layer that the block uses blocked over the whole die
``ouzel_dsch.v``             the netlist without fill and tap cells, tie cells kept
``ouzel_dsch_physical.v``    the netlist with every cell and the supply connections
``ouzel_dsch_ss.lib``        timing view at SS, standard cells at SS, macros typical
``ouzel_dsch_tt.lib``        timing view at TT, standard cells at TT, macros typical
``ouzel_dsch_ff.lib``        timing view at FF, standard cells at FF, macros typical
``ouzel_dsch_ss.spef``,      parasitics, one file for each corner
``_tt.spef``, ``_ff.spef``
``ouzel_dsch_func.sdc``,     the constraints of each mode as the final stage reads
``ouzel_dsch_shift.sdc``     them
===========================  ========================================================

The kit has one set of extraction rules, with a single model, so the
three parasitics files come from the same rules. Each corner is
extracted in its own session, with that corner's libraries loaded. For
run 35 the SS file equals the final stage's own, and the TT and FF files
differ from it in 115 and 364 of their 4.44 million lines, in the sixth
digit of a capacitance or in a node's number. The same counts came out
when the views were written again, so the differences follow the
corner's session rather than chance, but their cause was not traced.

The mode constraints are written from the final layout as the flow reads
them, with the clock trees built and propagated. Their port budgets refer
to the mean clock arrival at the port registers, so the written files name
the register nearest that mean as each budget's reference pin, and they
need nothing beside them. Read alone with run 35's final layout and
parasitics at SS, the functional file gives the final stage's own
figures, setup +20.3 ps and hold +38.2 ps. The sources are
``constraints/func.sdc`` and ``constraints/shift.sdc``.

The make targets that rebuild the views are given in the following
table. ``BUILD`` is the build folder of the revision.

===========================================  =============================================
Target                                       Result
===========================================  =============================================
``make gds``                                 the flow up to the final layout and its GDS
``make handoff``                             every file above for ``BUILD``, then a check
                                             of the abstract and the three timing views
``make handoff HANDOFF_BUILD=folder``        the same for another build folder, taken as
                                             it stands
``make compare BASE_BUILD=base``             die, pins and macros of the two final
``FINAL_BUILD=final``                        layouts, with one line for each difference
===========================================  =============================================

The check of ``make handoff`` reads the abstract against the final
layout and fails when a pin is missing or has other shapes, or when a
macro's own obstruction is open in the abstract. It also fails when a
pin of a timing view has no arc from ``clk`` or ``pclk``, unless the pin
is unread or held by the mode, and when the SS clock-to-output of
``gnt_valid`` is not above the FF one. For run 35's layout it passed with
1,390 of 1,390 pins, 84 macro obstructions of 21 macros covered, and 1,373
of 1,388 signal pins of each view with clock arcs, the rest being the
fourteen unread inputs and ``scan_en``.

10 Final revision
=================

The final revision is built in a build folder of its own from the same
scripts, on the same outline, pins and macro placement. Its hand-off
files come from ``make handoff`` with ``BUILD`` set to that folder, and
``make compare BASE_BUILD=build FINAL_BUILD=folder`` must then pass. The
compare reads the final DEF of each folder with the kit's and the macros'
LEF, and compares the die, every pin (name, layer, shape and place) and
every macro (instance, master, place and orientation). On run 35's DEF
against itself it passed, and on a copy with one macro moved by one site
and one pin moved by one track it failed with both named.
