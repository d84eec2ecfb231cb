.. ==========================================================================
.. 04_first_signoff_ir.rst    First whole sign-off run and the static drop
.. ==========================================================================

=================================================
Runs 15, 17 and 18: first whole sign-off, IR drop
=================================================

1 The whole sign-off run on run 15
==================================

Run 15 (commit 88c57d3's flow on the RTL of commit 678642b) was taken
through the final stage and the GDS merge, and ``signoff run`` was run on
it in full, from a checkout of that commit (so the lock check had no
locked folder beside it and printed N/A). It ended SIGNOFF FAIL after 31
minutes, with these results:

=============  ==========  ===============================================
Check          Result      Cause
=============  ==========  ===============================================
bench          open        heap_order and random seed 7 fail (listed)
coverage       error       stops on the first failing run
mutants        error       needs every run to pass with no mutant on
gatesim        fail        the same two runs fail on both netlists; the
                           other ten pass from three random starts and
                           from all ones
structure      fail        the lock-up latch and 14 unread inputs were
                           not listed under [[allow]]
crossings      fail        the bridge's synchronizers and held words had
                           no [[crossing]] entry
ir             fail        drop 5.13% on VDD, 5.26% on VSS (limit 3%)
goals          open        213.7 M descriptors/s against 225 (listed)
record         error       no row in runs/signoff.csv yet
all others     pass        design, size, equiv, rtl, placement, macros,
                           grid, routing, drc, lvs, power, parasitics,
                           corners, slack, electrical, clocks, sdc,
                           constrained, exceptions
=============  ==========  ===============================================

Excerpts of that report:

::

    PASS  slack        36 of 36 items passed, 513 s
    PASS  drc          3 of 3 items passed, 1066 s
            note: 50652 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 529 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, ...
    FAIL  ir           0 of 2 items passed, 1288 s
            fail drop/VDD: 5.1273 % (at most 3), 35.9 mV at u_heap.u_level6.g_32x46.u_macro (210.346, 9.12)
    figures: die_area_um2=31988 cell_area_um2=10680 power_mw=144.21 setup_slack_ns=0.042049
             hold_slack_ns=0.008619

The unread inputs are the two byte-lane bits of ``apb_addr``, the
descriptor's reserved bit 39 and the timing message's reserved bits 34:24,
all of which the interface ignores; they, the lock-up latch and the
bridge's crossings (the request, acknowledge and live flag through two
flops each, and the access and answer words held while they cross) are
now listed in the configuration with their reasons.

2 The static drop
=================

Sign-off feeds each supply at its M9 pin shapes and spreads 144 mW over
the layout at TT: 68 mW from the macros' Liberty views, 57 mW more from
the limits' macro figures, and the rest from the cells. The four register
files of the heap's south-east corner draw about 7 mW each on a sixth of a
RAM's area, beside the heap's flop levels. A map of the worst drop over
15 x 10 um tiles of run 15 was 0.1% to 1% over most of the die and rose
to 2.1 to 3.2% in that corner, with 5.1% at the level-6 register file.

The path from M9 to that macro was estimated with the platform's wire
values: the M6 straps (0.288 um wide) carried the corner's current up to
10.8 um to the next M7 strap, about 37 squares at 0.38 ohm each, which is
the largest term; the M5 straps over the macro came next.

* Run 17 gave the register files a macro grid of their own, with M5 straps
  every 0.9 um joined to their M4 pins and to the core's M6. The drop fell
  only to 4.79% on VDD and 4.76% on VSS.
* Run 18 kept that and halved the pitch of M7, M8 and M9 to 10.8 um. M8
  and M9 carry no signals, and the M7 straps then cover twice the tracks
  (the burst pins avoid them as before). The drop fell to 1.90% on VDD and
  1.71% on VSS, and both items pass.

Both runs routed with 0 violations. Run 18 routed at WNS +20.8 ps, hold
+9.8 ps at SS, with 73,366 cells.
