.. ==========================================================================
.. README.rst    Table of the layout runs of ouzel_dsch
.. ==========================================================================

===============
Ouzel-DSCH runs
===============

The runs of the flow that decided something are listed in the following
table, and each has a record beside this file. Timing is the functional
mode at the SS corner with 5% OCV and 30 ps setup uncertainty: with ideal
clocks up to the stitch stage, propagated clocks after the tree, and
extracted parasitics after detailed routing. Overflow is in global-route
tracks and DRC is the router's violation count. Cells are the placed
count with buffers, taps and tie cells; area is the placed standard-cell
area.

===  =========  ==========================================  =============  ========  ========  =========  ========  ===  ======  ==========
Run  Stage      Design state                                Outline (um)   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells   Area (um2)
===  =========  ==========================================  =============  ========  ========  =========  ========  ===  ======  ==========
1    placement  six flop levels, raw reset                  195 x 122      -114.8    -828.5    +30.4      n/a       n/a  65,978  n/r
2    placement  five levels, reset flop, three ports gated  226.1 x 141.7  -47.7     -71.9     +30.9      n/a       n/a  67,806  n/r
3    placement  two west ports gated                        226.1 x 141.7  -30.7     -30.7     +30.8      n/a       n/a  67,996  n/r
4    placement  registered reset only                       226.1 x 141.7  +31.3     0.0       +33.9      n/a       n/a  68,161  10,205
5    placement  commit 79811ea, clean CI clone              226.1 x 141.7  +47.0     0.0       +33.3      n/a       n/a  68,377  10,218
6    stitch     24 chains, one lock-up latch, scan_en tree  226.1 x 141.7  +27.2     0.0       +31.4      n/a       n/a  68,362  10,228
7    tree       macro clock pins on register leaves         226.1 x 141.7  +29.4     0.0       +14.5      n/a       n/a  70,632  n/r
8    tree       own macro leaves, pclk delayed to clk       226.1 x 141.7  +34.1     0.0       +13.3      n/a       n/a  70,219  10,441
9    routed     before the pclk delay                       226.1 x 141.7  +45.3     0.0       +20.9      8         223  70,413  10,479
10   routed     pclk delayed                                226.1 x 141.7  +39.7     0.0       +20.2      6         109  70,641  10,499
11   routed     stage scripts as committed, later RTL       226.1 x 141.7  +18.6     0.0       +22.9      12        115  70,887  10,596
12   placement  commit d2b2a5e, clean CI clone              226.1 x 141.7  +31.1     0.0       +33.5      n/a       n/a  68,227  10,238
13   routed     commit 678642b, scripts of run 11           226.1 x 141.7  +18.6     0.0       +22.9      13        115  70,887  10,596
14   routed     register files off the M3 tracks, shift     226.1 x 141.7  +21.9     0.0       +13.5      5         0    70,080  10,632
15   routed     hold repair at FF too                       226.1 x 141.7  +23.8     0.0       +9.9       12        0    73,198  10,920
16   groute     burst registers in bands (not kept)         226.1 x 141.7  +20.2     0.0       +10.1      5         n/a  72,497  n/r
17   routed     register files get their own M5 straps      226.1 x 141.7  +19.6     0.0       +9.7       1         0    73,145  10,935
18   routed     M7 to M9 every 10.8 um                      226.1 x 141.7  +20.8     0.0       +9.8       11        0    73,366  10,936
===  =========  ==========================================  =============  ========  ========  =========  ========  ===  ======  ==========

n/a: stage not reached. n/r: not recorded by that run.

Records:

* ``01_first_placement.rst``: runs 1 to 4, from the first placement of the
  integrated RTL to a placed design that meets the clock.

Runs 5 and 12 decided nothing new. They are the placements of the CI
runs on commits 79811ea and d2b2a5e (the README's figures); the setup
slack into the eligibility registers was +195.6 and +185.6 ps, and into
the grant stage's registers +73.2 and +45.2 ps.

* ``02_chains_tree_route.rst``: runs 6 to 11, scan chains, clock trees,
  global and detailed routing.
* ``03_clean_route_hold.rst``: runs 13 to 16, the clean detailed route,
  hold in the shift mode and at the fast corner, and sign-off's timing
  group on a routed database.

* ``04_first_signoff_ir.rst``: the first whole sign-off run (on run 15)
  and the static drop, runs 17 and 18.
