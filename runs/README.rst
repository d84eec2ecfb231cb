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
19   final      commit c116070, whole sign-off              226.1 x 141.7  +39.2     0.0       +10.2      14        0    78,409  11,608
20   final      first stage kept off the lock-up latch      226.1 x 141.7  +40.1     0.0       +10.1      2         0    78,539  11,611
21   scan       frozen RTL a2607b3, outline computed        n/a            n/a       n/a       n/a        n/a       n/a  n/a     n/a
22   final      frozen RTL on 229.6 x 143.9 um              229.6 x 143.9  +33.1     0.0       +9.2       18        0    78,286  11,580
23   route      hold margins 20 and 40 ps (stopped)         229.6 x 143.9  +29.2     0.0       +20.2      15        0    95,743  12,980
24   final      ECO stages on run 22's database             229.6 x 143.9  +33.1     0.0       +9.2       18        0    78,308  n/r
25   final      commit ef70304, make signoff                229.6 x 143.9  +46.5     0.0       +12.8      20        0    78,706  11,615
26   final      upper grid offset 2.7 um (not kept)         229.6 x 143.9  +28.6     0.0       +12.0      9         0    79,851  11,684
27   final      register files' own M7 straps               229.6 x 143.9  +23.5     0.0       +11.9      10        0    79,228  11,664
28   final      commit 6e979fc, make signoff                229.6 x 143.9  +23.5     0.0       +11.9      10        0    79,228  11,664
29   final      two-cycle slot, commit e6f853e, signoff     229.6 x 143.9  +23.7     0.0       +11.4      12        0    80,218  11,781
30   final      strip blockages and burst bands             229.6 x 143.9  +35.7     0.0       +11.9      1         0    79,651  11,729
31   route      repair against the 110 ps margin            229.6 x 143.9  +40.7     0.0       +9.7       0         0    79,460  11,770
32   route      root key correction, commit 2b9476f         229.6 x 143.9  +30.5     0.0       +13.4      1         0    80,177  11,805
33   final      guides of the global step, signoff          229.6 x 143.9  +31.5     0.0       +12.9      0         0    80,048  11,796
34   final      commit 0c5d6e9, grant and bench             229.6 x 143.9  +20.3     0.0       +8.4       0         0    80,536  11,835
35   final      commit fec95f4, make signoff --record       229.6 x 143.9  +20.3     0.0       +8.4       0         0    80,536  11,835
36   final      residential key time, commit ec55854        229.6 x 143.9  +44.0     0.0       +12.4      1         0    81,175  n/r
37   final      commit 39a3cad, make signoff                229.6 x 143.9  +23.6     0.0       +13.4      4         0    89,432  12,746
38   final      slew margin of the repairs, commit b1a2d4e  229.6 x 143.9  +34.0     0.0       +9.7       6         0    89,351  n/r
39   final      surplus table of two ONUs, commit c77baa6   229.6 x 143.9  +21.4     0.0       +10.1      3         0    84,319  n/r
40   final      commit 76abf91, make signoff --record       229.6 x 143.9  +23.7     0.0       +7.5       3         0    84,222  12,150
41   final      scan enable tree kept, commit eb882f0       229.6 x 143.9  +44.6     0.0       +7.2       0         0    83,900  12,116
42   final      commit 623b079, make signoff, base          229.6 x 143.9  +44.6     0.0       +7.2       0         0    83,900  12,116
42f  final      final revision on the base's floorplan      229.6 x 143.9  +35.3     0.0       +13.7      0         0    91,083  13,193
43   final      commit 212ebcb, make signoff, base          229.6 x 143.9  +44.6     0.0       +7.2       0         0    83,900  12,116
43f  final      final revision, port load moved by the ECO  229.6 x 143.9  +35.3     0.0       +13.7      0         0    91,083  13,193
44   final      commit a1b9d3c, clean make signoff, base    229.6 x 143.9  +44.6     0.0       +7.2       0         0    83,900  12,116
44f  final      final revision, sign-off run again alone    229.6 x 143.9  +35.3     0.0       +13.7      0         0    91,083  13,193
45f  final      commit 374b665, hold miss at two inputs     229.6 x 143.9  +28.1     0.0       -0.0       0         0    92,025  n/r
46   eco        input captures, on run 45's folder          229.6 x 143.9  +44.6     0.0       +7.2       0         0    84,355  n/r
47   final      commit 851857f, clean make signoff, base    229.6 x 143.9  +44.6     0.0       +7.2       0         0    84,355  12,156
47f  final      final revision                              229.6 x 143.9  +28.1     0.0       -0.0       0         0    92,385  13,260
48   final      commit e09f2fa, clean make signoff, base    229.6 x 143.9  +44.6     0.0       +7.2       0         0    84,355  12,156
48f  final      final revision, mutant check passes         229.6 x 143.9  +28.1     0.0       -0.0       0         0    92,385  13,260
49   final      commit 2ae56d4, earliest-ending re-key      229.6 x 143.9  +33.8     0.0       +11.6      4         0    84,331  n/r
50   final      commit 97d167a, grant and intake fixes      229.6 x 143.9  +17.2     0.0       +33.0      1         0    85,149  12,213
50f  final      final revision                              229.6 x 143.9  +21.5     0.0       +35.6      0         0    92,561  13,299
51   final      commit 6ac25d2, base mutant check 25 of 30  229.6 x 143.9  +24.0     0.0       +37.0      0         0    86,874  n/r
52   final      commit fe1d559, closed_first case           229.6 x 143.9  +24.0     0.0       +37.0      0         0    86,874  12,425
52f  final      final revision                              229.6 x 143.9  +39.0     0.0       +29.3      0         0    94,522  n/r
53   final      commit cda8f52, lane and peek fixes         229.6 x 143.9  +22.8     0.0       +35.6      0         0    87,792  12,548
53f  final      final revision, desc_valid left unbuffered  229.6 x 143.9  +32.4     0.0       +27.7      5         0    95,008  n/r
53b  final      final revision, 0d5e102, ECO port buffer    229.6 x 143.9  +32.4     0.0       +27.7      5         0    95,008  13,568
54   final      commit a294564, order and recheck fixes     229.6 x 143.9  +25.8     0.0       +35.1      1         0    87,286  12,483
54f  final      final revision                              229.6 x 143.9  +42.2     0.0       +27.0      1         0    96,115  13,662
55   final      commit d372445, cover, drop, rival fixes    229.6 x 143.9  +51.7     0.0       +30.0      0         0    87,377  12,509
55f  final      final revision                              229.6 x 143.9  +49.4     0.0       +23.3      0         0    96,390  13,732
56   final      commit 1fc1ef9, third surplus place         229.6 x 143.9  +30.4     0.0       +32.2      0         0    88,687  12,602
56f  final      final revision                              229.6 x 143.9  +38.2     0.0       +29.2      0         0    95,403  13,678
57   final      commit a4b719f, base, run stopped           229.6 x 143.9  +33.9     0.0       +33.5      1         0    87,446  n/r
58   final      commit 33ef391, buffer head offered again   229.6 x 143.9  +23.9     0.0       +33.1      0         0    89,119  12,641
58f  final      final revision                              229.6 x 143.9  +38.5     0.0       +35.3      0         0    97,931  13,978
59   final      commit 5e12dc0, earliest open end           229.6 x 143.9  +49.1     0.0       +35.4      0         0    89,059  12,737
59f  final      final revision                              229.6 x 143.9  +15.5     0.0       +26.1      4         0    99,172  14,054
===  =========  ==========================================  =============  ========  ========  =========  ========  ===  ======  ==========

n/a: stage not reached. n/r: not recorded by that run. A run number with f is
the final revision's layout in that run.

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
* ``05_freeze_signoff.rst``: runs 19 to 27, the integrated and frozen
  RTL, the crossing at the lock-up latch, the hold ECO stages and the
  whole sign-off of the final layout, and the static drop on VSS and its
  fix. The
  sign-off report of run 25 is excerpted in ``signoff_run25.txt``.
* ``06_rates_routing_margin.rst``: runs 28 to 35, the RTL changes after
  the freeze for failing bench runs, the two-cycle request slot and the
  workload figure, the global-route overflow, the grant stage's margin
  and the whole sign-off of run 35. Its report is excerpted in
  ``signoff_run35.txt``, and ``signoff.csv`` holds the figures that
  sign-off recorded from it.
* ``07_handoff_compare.rst``: the hand-off views written from a copy of
  run 35's build folder, and the layout compare, which passes on run 35
  against itself and fails on a copy with one macro and one pin moved.
* ``08_closure.rst``: runs 36 to 40, the RTL changes for the open items of
  run 35 (the return-queue bound, the re-key below the heap root, the
  residential key time), the size they added and took back, the scan
  enable tree's slew, and the whole sign-off of run 40. Its report is
  excerpted in ``signoff_run40.txt``, and ``signoff.csv`` holds the
  figures that sign-off recorded from it.
* ``09_final_revision.rst``: runs 41 to 43, the scan enable tree kept as
  built, the final revision with early window release laid out on the
  base's floorplan (rows 42f and 43f), and the whole sign-offs of both
  revisions. The base's report of run 42 is excerpted in
  ``signoff_run42.txt`` and both of run 43 in ``signoff_run43.txt``, and
  ``signoff.csv`` holds the figures that sign-off recorded from run 43.
* ``10_release_runs.rst``: runs 44 to 47, the clean sign-offs of both
  revisions, the final revision's hold miss at two inputs in run 45 and
  the ECO stages' input-capture uncertainty that closed it, and run 47.
  Both revisions' reports of run 47 are
  excerpted in ``signoff_run47.txt``, and ``signoff.csv`` holds the
  figures that sign-off recorded from it.
* ``11_both_signed_off.rst``: run 48, the clean sign-off of commit
  e09f2fa in which both revisions pass every check of the sign-off
  command, the bench changes after it, and the attempts on the open
  cases, and run 49, the third attempt at the second nested window laid
  out, whose base failed the mutant check. Both revisions' reports of
  run 48 are excerpted in
  ``signoff_run48.txt``, and ``signoff.csv`` holds the figures that
  sign-off recorded from it, equal to run 47's.
* ``12_grant_intake_fixes.rst``: run 50, the clean sign-off of commit
  97d167a with the grant stage, root lane, port and intake fixes in both
  revisions, each with the directed case that failed before it, and the
  probes outside the sign-off list. Both revisions' reports of run 50
  are excerpted in ``signoff_run50.txt``, and ``signoff.csv`` holds the
  figures that sign-off recorded from it.
* ``13_order_bound_fixes.rst``: runs 51 and 52, the root lane, opening
  buffer, nested re-key, grant-stage and intake fixes in both revisions,
  the mutant survivors they left and the cases that catch them, and the
  probes outside the sign-off list.
* ``14_lane_peek_fixes.rst``: run 53, the clean sign-off of commit
  cda8f52 with the lane's POP, peek and opening-buffer fixes, the final
  revision's port buffer lost in routing repair, and run 53b, which
  redid the final revision's ECO to GDS and sign-off with the ECO stage's
  port buffer. Their reports are excerpted in ``signoff_run53.txt`` and
  ``signoff_run53b.txt``.
* ``15_order_recheck_fixes.rst``: run 54, the clean sign-off of commit
  a294564 with the covered-root tie, the holding bypass's lookup answer
  and the stale recheck fixed in both revisions, the hand-off views of
  both revisions and sign-off's drc check with a second seed. Both
  revisions' reports are excerpted in ``signoff_run54.txt``.
* ``16_cover_drop_rival_fixes.rst``: run 55, the clean sign-off of commit
  d372445 with the covered-root record, the drop turn at an edge, the
  closing root at an opening edge, the transit re-key and the commit's
  lookup answer fixed in both revisions, the hand-off views of both
  revisions and sign-off's drc check with a second seed. Both
  revisions' reports are excerpted in ``signoff_run55.txt``.
* ``17_surplus_place.rst``: run 56, the clean sign-off of commit 1fc1ef9
  with a third place for surplus entries in the issue arbiter, the final
  revision's sign-off run again alone after the machine's memory limit
  stopped it, the hand-off views of both revisions and sign-off's drc
  check with a second seed. Both revisions' reports are excerpted in
  ``signoff_run56.txt``, and ``signoff.csv`` holds the figures that
  sign-off recorded from it.
* ``18_buffer_head_rank.rst``: run 57, the stopped run of commit a4b719f
  (the closing-pair and late-answer fixes), and run 58, the clean run of
  commit 33ef391, which adds the grant stage's ranking of a buffer head
  offered again: the base's SIGNOFF PASS, the final revision's sign-off
  whose four audit checks timed out, the hand-off views of both
  revisions and the probes outside the sign-off list. Both revisions'
  reports are excerpted in ``signoff_run58.txt``, and ``signoff.csv``
  holds the figures that sign-off recorded from it.
* ``19_earliest_end.rst``: run 59, the clean run of commit 5e12dc0, which
  adds the earliest end among the open windows and its rule for the
  opening buffer's head in cycles 2 and 3 of an edge, with the sign-off
  command's patience doubled: SIGNOFF PASS on both revisions, the
  hand-off views of both revisions and the probes outside the sign-off
  list. Both revisions' reports are excerpted in ``signoff_run59.txt``,
  and ``signoff.csv`` holds the figures that sign-off recorded from it.
