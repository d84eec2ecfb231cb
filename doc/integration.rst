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
run 50 (``make signoff`` of commit 97d167a from a clean checkout into an
empty build folder), in which both revisions passed every check of the
sign-off command, and of the hand-off views written from its layouts.
Figures that run 50 did not measure again name the run that made them.
The block is not signed off as a whole while ``signoff/pending`` lists
items of the specification. The final revision keeps the outline, the
pins and the macro placement (section 10).

1 Block
=======

The main figures of the block are given in the following table.

========================  ====================================================  =======
Figure                    Value                                                 Source
========================  ====================================================  =======
Outline                   229.554 x 143.64 um, 32,973 um^2, origin at (0, 0)    run 50
Cells                     85,149 placed and routed, with 21 SRAM macros         run 50
Signal layers             M2 to M7 used by the router, of M1 to M7 allowed      run 50
Supply                    VDD and VSS on M9, 21 straps each                     run 50
Core clock                1.111 ns at SS, setup slack +26.6 ps                  run 50
Hold                      +13.1 ps worst, at FF (section 2)                     run 50
Power                     146.9 mW at TT, an estimate (section 7)               run 50
Static drop               1.19% on the worse rail (section 6)                   run 50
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
BUFx2_ASAP7_75t_R, and every pin carries a load of 5 fF. The west and
east pins are placed by the flow within the middle band, so their places
can move from one layout of the base to the next, and the final revision
takes them from the base's layout. The burst bus pins are fixed by the
floorplan.

===========================  =====  ===  =====  ======  ================  =====  =========
Pins                         Count  Dir  Edge   Layers  Span (um)         Clock  Budget
===========================  =====  ===  =====  ======  ================  =====  =========
``clk``                      1      in   west   M4      y 82.428
``pclk``                     1      in   west   M6      y 47.184
``rst_n``                    1      in   west   M4      y 85.500          clk    500 ps
``apb_rst_n``                1      in   west   M6      y 46.672          pclk   4 ns
``desc_valid``, ``_data``    65     in   west   M4, M6  y 50.000 to       clk    500 ps
                                                        95.484
``desc_ready``               1      out  west   M6      y 74.448          clk    500 ps
``tmsg_valid``, ``_data``    65     in   west   M4, M6  y 47.312 to       clk    450 ps
                                                        99.996
``tmsg_ready``               1      out  west   M6      y 53.712          clk    450 ps
``apb_sel``, ``_enable``,    47     in   west   M4, M6  y 43.644 to       pclk   4 ns
``_write``, ``_addr``,                                  50.128
``_wdata``
``apb_rdata``, ``_ready``,   34     out  west   M4, M6  y 44.220 to       pclk   4 ns
``_slverr``                                             47.292
``scan_en``                  1      in   west   M4      y 68.412          shift  static
``scan_in``                  24     in   west   M4, M6  y 48.252 to       shift  3 ns
                                                        49.980
``gnt_valid``, ``_data``     65     out  east   M4, M6  y 71.504 to       clk    445 ps
                                                        92.316
``gnt_ready``                1      in   east   M4      y 71.580          clk    445 ps
``scan_out``                 24     out  east   M4, M6  y 68.700 to       shift  3 ns
                                                        78.416
``burst_in``                 528    in   north  M5, M7  x 64.336 to       clk    610 ps
                                                        165.328
``burst_out``                528    out  south  M5, M7  x 64.336 to       clk    610 ps
                                                        165.328
===========================  =====  ===  =====  ======  ================  =====  =========

In the functional mode ``scan_in`` and ``scan_out`` are also timed, with
the descriptor port's budget of 500 ps, because each chain head reaches a
flop's scan input and each chain end drives its port from a core
register. ``scan_en`` is held by the mode constraints and has no budget
(section 5). The worst hold slack of the block, +12.8 ps at FF in run
47, is between two registers of the heap. The paths from the inputs to
the registers that capture them, at the hold budget's minimum of 0,
were the worst before run 47 (+4.7 ps from ``burst_in[77]`` in run 41);
the ECO stages now give those registers 14 ps more hold uncertainty than
the constraints.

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

The burst bus pins of the two edges lie over the same x range, and each
bit has its input and output pin on one layer at one x, so that each bit
can run straight across the block. On each layer the pins follow a pitch
of 0.384 um, and a pin whose place falls on a supply strap takes the
next free track to the east.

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
following table, as the early and late clock tree paths of a rising edge
that the timing views give at a clock slew of 0. The 27 macro clock pins
hang on the same register tree and lie within 11.4 ps of their registers
at every corner. The port registers' skew was 13.0 ps at SS in run 41.

========  =================  =================  =================
Clock     SS (ps)            TT (ps)            FF (ps)
========  =================  =================  =================
``clk``   249.4 to 290.9     187.7 to 217.3     150.5 to 179.8
``pclk``  293.6 to 303.5     217.2 to 224.8     172.1 to 178.1
========  =================  =================  =================

The views give a minimum period on ``clk`` of 1,066.4 ps at SS, 848.1 ps
at TT and 736.1 ps at FF.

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

Full scan runs in 24 chains of 13,741 flops. Chain ``n`` runs from
``scan_in[n]`` on the west edge to ``scan_out[n]`` on the east edge. The
chain lengths are given in the following table.

===========================================  ======  ========================
Chains                                       Flops   Shifted out
===========================================  ======  ========================
0, 2, 4, 6, 8, 10, 11, 13, 15, 17, 19, 21,   573     the inverse of the value
23                                                   shifted in
1, 3, 5, 7, 9, 12, 14, 16, 18, 20, 22        572     the value shifted in
===========================================  ======  ========================

Each scan flop passes the inverse of its state to the next one, since
the kit's scan flop has only an inverted output, so a chain of odd length
inverts. Chain 0 starts with the 82 ``pclk`` flops and passes to the
``clk`` flops once, through a lock-up latch (``scan_lockup_0``) that is
open while ``pclk`` is low. Both clock pins must therefore be driven from
one source in phase during shift. Loading or unloading every chain takes
573 shift cycles. The scan shift simulation of run 41's final netlist
shifted 669 cycles, so that at least 96 bits left each chain, and found
no error in any chain.

Shift timing follows the shift-mode constraints. ``scan_en`` is 1 for the
whole shift and is held static, with no timing of its own. Every other
input may arrive from 0 to 3 ns after the mean clock arrival at the port
registers, and every output has an external delay of 0 to 3 ns, with a
shift clock of 10 ns on both clock pins. In the shift mode run 41 met
setup by 3,791.9 ps on the combinational path from ``apb_rst_n`` to
``apb_ready`` and by 4,700.1 ps between registers, and hold by 4.7 ps at
FF. ``scan_en`` must be 0 in functional operation. Capture at speed is
not one of the signed-off modes.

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
Rail   Block, run 41        Limit         Left for the level     Worst point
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
Macros              125.3 mW  1,002.2 mW
Rest of the block   21.2 mW   169.9 mW
Total               146.5 mW  1,172.1 mW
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
views. Run 41 did not repeat that comparison. The views keep the
constraints' 5% derate and the macros' 10%, so the level above should
apply its own derate to its own cells only. The bounds on the crossings
between ``pclk`` and ``clk`` lie inside the block and are not part of the
views. ``scan_en`` has no arc, because the functional mode holds it at 0.

The clock-to-output time of one output arc, from ``clk`` to
``gnt_valid``, is given in the following table for each view of run
50's base. It is the late rising delay at a clock slew of 0 with no load
beyond the pin's own 2.24 fF.

=====  =========================
View   ``clk`` to ``gnt_valid``
=====  =========================
SS     526.1 ps
TT     374.8 ps
FF     290.2 ps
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
run 41 the SS file equals the final stage's own, and the TT and FF files
differ from it in 308 and 320 of their 4,580,812 lines, within 28 and 29
nets. One net has one node more in the TT and FF files, which moves its
node numbers. In the other nets a resistance or a capacitance differs by
at most 0.5%, apart from one resistor of 0.26 ohm that differs by 1.6%
at TT and 3.9% at FF. When run 35's views were written twice, the same
counts of differing lines came out both times, so the differences follow
the corner's session rather than chance, but their cause was not traced.

The mode constraints are written from the final layout as the flow reads
them, with the clock trees built and propagated. Their port budgets refer
to the mean clock arrival at the port registers, so the written files name
the register nearest that mean as each budget's reference pin, and they
need nothing beside them. Read alone with run 35's final layout and
parasitics at SS, the functional file gave the final stage's own
figures, setup +20.3 ps and hold +38.2 ps. Run 41 did not repeat that
reading. The sources are ``constraints/func.sdc`` and
``constraints/shift.sdc``.

The make targets that rebuild the views are given in the following
table. ``BUILD`` is the build folder of the base revision, ``build``
unless it is set.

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
``gnt_valid`` is not above the FF one. For run 41's layout it passed with
1,390 of 1,390 pins, 84 macro obstructions of 21 macros covered, and 1,373
of 1,388 signal pins of each view with clock arcs, the rest being the
fourteen unread inputs and ``scan_en``.

10 Final revision
=================

The final revision adds early window release (the block specification,
section 12, and the interface specification, section 7). It is built in
a build folder of its own, ``build/final_rev``, with the base's scripts
on the base's floorplan. Its RTL and testbench are the base's with the
patches ``eco/final_rtl.patch`` and ``eco/final_tb.patch`` applied to a
copy in ``build/final_rev/src``, so that ``rtl/`` and ``tb/`` stay the
base revision. Its design file is ``design_final.json``, and its sign-off
configuration ``signoff/ouzel_dsch_final.toml`` holds the base's limits
and checks, with a ``[frozen]`` table that keeps the pins, the pin order
and the outline of the base's final layout.

The make targets of the final revision are given in the following table.
A target ``final-rev-NAME`` makes ``NAME`` in a make of its own, with
``REVISION=final`` and ``BUILD=build/final_rev``. Every such target
except ``final-rev-source`` and ``final-rev-synth`` first brings the
base's grid database, ``build/pdn/ouzel_dsch.odb``, up to date.

==============================================  ==============================================
Target                                          Result
==============================================  ==============================================
``make final-rev-source``                       the patched copy of ``rtl/``, ``tb/``,
                                                ``models/`` and ``tests/unit/``, which fails
                                                when a patch does not apply, a file of
                                                ``design_final.json`` is missing, or the two
                                                sign-off configurations differ beyond their
                                                design, folders, files and frozen table
``make final-rev-synth``                        synthesis of the patched RTL
``make final-rev-gds``                          the patched copy and its synthesis, the
                                                floorplan and grid taken from the base, then
                                                scan, placement, chains, clock trees,
                                                routing, hold repair, fill and the GDS
``make final-rev-signoff``                      the final revision's sign-off and the
                                                project's own scripts on its layout, with
                                                one verdict line each in
                                                ``build/final_rev/signoff/verdicts.txt``
``make handoff HANDOFF_BUILD=build/final_rev``  the files of section 9 in
                                                ``build/final_rev/handoff/``, with the same
                                                check
``make compare``                                die, pins and macros of ``build/final/`` and
                                                ``build/final_rev/final/``
``make signoff``                                both revisions: the base to GDS, the base's
                                                sign-off beside the final revision's layout
                                                and sign-off, then the compare
==============================================  ==============================================

The floorplan stage of the final revision reads the base's grid
database. It lists every object that a floorplan DEF cannot bring into
a new netlist: the die and core, rows, track grids, the supply nets with
their pins and every grid shape, the supply connection rules, the burst
bus bands, the blockages, and every macro, tap and pin with its place
and status. It then removes the standard cells, keeps of each signal
net only its port, and writes the rest as a floorplan DEF. The grid
stage reads the new netlist, makes the supply nets, taps and bands under
their base names, reads that DEF into it and restores each macro's and
tap's status. It then compares the die, core, rows, track grids, every pin,
every macro (master, place, orientation, status and halo), every tap,
the blockages, the bands and every grid shape with the base's list, and
fails on any difference or on a supply pin left on no net. The later
stages are the base's.

The frozen check of sign-off has no item for macros, so ``make
compare`` holds them to the base. It reads the final DEF of each folder
with the kit's and the macros' LEF, and compares the die, every pin
(name, layer, shape and place) and every macro (instance, master, place
and orientation). On run 35's DEF against itself it passed, and on a
copy with one macro moved by one site and one pin moved by one track it
failed with both named.

The final revision's figures from run 50 (``make signoff`` from a clean
checkout of commit 97d167a into an empty build folder), beside the
base's of the same run, are given in the following table. Its pins keep
the base's places, so section 2 holds for both. In run 50 the final
revision passed every check of the sign-off command.

=========================  ==========================  ==========================
Figure                     Base revision               Final revision
=========================  ==========================  ==========================
Cells, placed and routed   85,149                      92,561
Utilization outside the    58.8%                       64.1%
macros
Setup at SS                +26.6 ps                    +30.8 ps
Hold at FF                 +13.1 ps                    +10.4 ps
Static drop, worse rail    1.19%                       1.19%
Power at TT                146.9 mW                    148.3 mW
Eight copies               1,175 mW                    1,186 mW
``clk`` to ``gnt_valid``,  526.1, 374.8 and 290.2 ps   626.5, 439.5 and 333.8 ps
SS, TT and FF              at 2.24 fF                  at 0.24 fF
Hand-off check             pass                        pass
=========================  ==========================  ==========================

Both revisions' hand-off views were written by ``make handoff`` from run
50's layouts, and the check passed on each.
