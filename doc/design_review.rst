.. ==========================================================================
.. design_review.rst    Faults found in the Ouzel-DSCH plan
.. ==========================================================================

============================
Ouzel-DSCH design review
============================

The plan of Ouzel-DSCH, the downstream xhaul scheduler of one 50G-PON
port, was worked through on concrete cases to break it: area and pins
against the floorplan, timing budgets, the clock and power plans, and the
design's own hazards. Rows 1 to 12e are the faults found in the plan, and
rows 13 to 18 those found when the fixed plan was worked through again.
Each fix is part of the block specification, which also lists the one
case left open. A cover marked "planned" names the test or run that will
show it, and its result is entered once that has run.

1 Findings
==========

The findings are listed in the following table.

+------+------------------------------------+----------+----------------------------------+--------------------------------+
| No.  | Failing case                       | Severity | Fix, or reason for none          | Cover                          |
+======+====================================+==========+==================================+================================+
| 1    | Keys 1 to 5 lie down the left      | serious  | A POP never issues in the slot   | planned: heap order assertion  |
|      | spine, and POPs issue at cycles 0, |          | right after a POP, so forwarding | after every operation,         |
|      | 2 and 4. The third POP rebuilds    |          | comes only from an INSERT's      | testbench run heap_order (POPs |
|      | the second one's minimum from      |          | registered carried entry and     | in a row, an INSERT between    |
|      | registers that still hold the      |          | node, a three-way minimum.       | POPs on one path), run random, |
|      | first one's hole, writes 3 into    |          | REPLACE is removed. Throughput   | and placed slack of the        |
|      | the root and returns 3 twice.      |          | stays 225 M/s, since each        | level-0 and level-6 compare    |
|      | INSERT, POP, POP on one path loses |          | descriptor costs one INSERT and  | paths                          |
|      | the inserted entry. Forwarding     |          | one POP.                         |                                |
|      | through three compares needs about |          |                                  |                                |
|      | 1,050 ps against 880 ps at SS.     |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 2    | A 100-kB window due 50 ticks into  | serious  | The boundary engine reads both   | planned: testbench run         |
|      | slot n+1 starts about 850 ticks    |          | tables and merges them by start. | window_merge, a long window of |
|      | before that slot, while a 1-kB     |          | A table returns to the compiler  | slot n+1 that starts before    |
|      | window of slot n starts 29 ticks   |          | only after its last window has   | the last window of slot n      |
|      | before its end. No time for a      |          | opened, and ``tmsg_ready`` is    |                                |
|      | table swap serves both, so one     |          | low while no table is free.      |                                |
|      | window never opens and its flow    |          |                                  |                                |
|      | misses every deadline.             |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 3    | A fronthaul descriptor reaches its | serious  | One scheduled bit per flow,      | planned: testbench run         |
|      | empty queue two cycles before its  |          | tested and set as an INSERT      | window_merge, arrivals around  |
|      | window opens. The boundary INSERT  |          | issues and cleared when the      | the opening edge, with the     |
|      | and the enqueue INSERT both issue, |          | entry leaves. A fronthaul        | check that no handle leaves    |
|      | the second entry later grants from |          | enqueue INSERT issues only while | twice                          |
|      | an empty queue, and the handle     |          | the ONU's window is open.        |                                |
|      | leaves twice.                      |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 4    | All 1,024 flows are backlogged, a  | serious  | The offered or last granted flow | planned: testbench run stall,  |
|      | fronthaul root is offered while    |          | waits in the grant stage's       | every flow backlogged and the  |
|      | ``gnt_ready`` stays low, and the   |          | holding register, outside the    | port held while windows open   |
|      | other ONUs' windows open. 768 and  |          | tree. Fronthaul entries of       | and close, with an occupancy   |
|      | 256 entries need 1,024 places in a |          | closed windows are removed       | assertion at 1,023             |
|      | 1,023-entry tree, and an INSERT is |          | without a grant even while an    |                                |
|      | lost.                              |          | offer waits.                     |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 5    | An opening flow enters the heap    | serious  | The boundary engine fetches the  | planned: the reference model's |
|      | only through its boundary INSERT,  |          | opening flows' heads a tick      | checks in every run that       |
|      | which waits behind grant-stage     |          | ahead into an opening buffer     | residential and closed-window  |
|      | operations and then for the head   |          | sorted by window end. The grant  | grants stop, and the first     |
|      | descriptor, so its first grant     |          | stage chooses among the buffer's | opening grant is offered,      |
|      | comes 6 to 8 cycles after the      |          | head, its holding register and   | within five cycles of each     |
|      | crossing. With eight windows at    |          | the root, tests eligibility as   | edge, and testbench run        |
|      | one edge the earliest deadline can |          | it commits a grant, and offers   | heap_order, eight windows at   |
|      | come last.                         |          | the grant in the next cycle.     | one edge granted in end order  |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 6    | With 13-bit keys in units of 16    | serious  | Fronthaul keys in units of 4     | planned: testbench run shaper, |
|      | ticks (284 ns), an ONU shaped to   |          | ticks and residential keys in    | a slowly shaped ONU with       |
|      | 10 Mb/s with an empty bucket and a |          | units of 64 ticks. The           | 16,383-byte descriptors keeps  |
|      | 1,518-byte frame gets a key 1.21   |          | residential lead is clamped to   | its rate, and run protection,  |
|      | ms ahead, past half the range. It  |          | 2^11 units with a check again at | protection held near its limit |
|      | reads as due and runs at line      |          | the root, and protection is      |                                |
|      | rate. Two fronthaul ends 15 ticks  |          | limited to 2.33 ms at a stretch. |                                |
|      | apart can share a key.             |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 7    | Nine windows with one start tick   | serious  | The compiler rejects and counts  | planned: testbench run         |
|      | lose one. A window whose end is    |          | those windows, and the boundary  | rejects, one case each, with   |
|      | not after its start never closes   |          | engine a 33rd open one. Windows  | the counters read over APB     |
|      | and holds residential traffic for  |          | close when their end is at or    |                                |
|      | the 298-ms counter period. An APB  |          | before the edge, and a counter   |                                |
|      | load of the counter past open ends |          | load closes every open window.   |                                |
|      | leaves those windows open.         |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 8    | The open-window list and the       | serious  | Every gate enable is also        | planned: the four-state        |
|      | configuration registers are gated  |          | asserted during reset.           | simulation shows no unknown    |
|      | by write enables that are low      |          |                                  | control output after reset,    |
|      | during ``rst_n``. They keep        |          |                                  | and testbench run              |
|      | unknown or stale values,           |          |                                  | reset_traffic, a core reset in |
|      | ``any_open`` is unknown after      |          |                                  | mid-traffic with windows open  |
|      | reset, and stale windows survive a |          |                                  |                                |
|      | reset in traffic.                  |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 9    | A flow shaped to 100 Mb/s and      | serious  | Per-class descriptor limits and  | planned: testbench run limits, |
|      | offered 1 Gb/s fills all 2,048     |          | a reserved fronthaul share, set  | a slowly shaped flow offered   |
|      | descriptors in 28 ms, after which  |          | over APB. A descriptor over its  | far above its rate, with       |
|      | the whole port, fronthaul          |          | limit is taken and returned at   | fronthaul windows still        |
|      | included, runs at that flow's      |          | once with the dropped bit.       | granted in time                |
|      | rate.                              |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 10   | One flow, or a set of flows whose  | serious  | The queue state is organized so  | planned: testbench run         |
|      | state is in one queue-state bank,  |          | that no flow or set of flows     | workload prints                |
|      | uses 4 of every 4 cycles of that   |          | uses more than 75% of a bank's   | ``mdesc_per_s`` of at least    |
|      | bank at 225 M/s. An APB read of    |          | cycles, and an APB access waits  | 225, and run single_flow, one  |
|      | queue state never completes, and   |          | at most 16 cycles. A flow        | flow at full rate with APB     |
|      | any boundary or re-key operation   |          | granted again in a row costs no  | reads of its queue state       |
|      | drops the rate below 225.          |          | heap operation, and the budget   | completing                     |
|      |                                    |          | lists the boundary and APB       |                                |
|      |                                    |          | loads.                           |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 11   | 25 macro clock pins of 25 fF each, | serious  | Each macro clock pin is driven   | planned: clock tree report of  |
|      | about 625 fF, joined after the     |          | from the register tree beside    | the macro pins against their   |
|      | tree is balanced, clock the macros |          | its macro and balanced with the  | channel registers, and the     |
|      | 150 to 250 ps early or skew their  |          | registers of its channel.        | project's skew script          |
|      | branches.                          |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12a  | The plan counted 243 pins on the   | minor    | Corrected to 242.                | planned: the project's         |
|      | west edge, where its ports give    |          |                                  | floorplan check of pin sides   |
|      | 242.                               |          |                                  | on the placed design           |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12b  | The frozen table of the sign-off   | minor    | The project's own script         | planned: that script on the    |
|      | configuration has no macro item,   |          | compares pin and macro positions | final revision                 |
|      | so the macro positions of the two  |          | of the two databases.            |                                |
|      | revisions would go unchecked.      |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12c  | Allocation of slots from the banks | minor    | Allocation skips such a bank.    | planned: a flow whose          |
|      | in turn stalls on a bank whose     |          |                                  | descriptors fill bank 0 is     |
|      | free list is empty.                |          |                                  | held while other flows         |
|      |                                    |          |                                  | continue                       |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12d  | Power straps on M5 over the macros | minor    | The M5 straps take at most a     | planned: global-route          |
|      | could leave too few tracks for the |          | fifth of the M5 tracks.          | congestion over the macro rows |
|      | burst bus.                         |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12e  | The plan put 1,024 entries in the  | minor    | The tree holds 1,023 entries and | planned: testbench run stall   |
|      | tree and kept a late bit in the    |          | the holding register the         | with the occupancy assertion   |
|      | grant.                             |          | 1,024th. Bit 39 of the grant     | at 1,023, and the grant format |
|      |                                    |          | became the dropped bit.          | checked on every grant by the  |
|      |                                    |          |                                  | reference model                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 13   | Two windows of one ONU follow each | serious  | The scheduled bit covers the     | planned: testbench run         |
|      | other. At the second edge the flow |          | heap, the holding register and   | heap_order, back-to-back       |
|      | still sits in the heap, the        |          | the opening buffer, and the      | windows of one ONU with its    |
|      | holding register or the opening    |          | boundary engine does not fetch a | flow backlogged and the port   |
|      | buffer with its head descriptor,   |          | scheduled flow. A fronthaul root | held across the edge between   |
|      | and the boundary engine fetches    |          | entry whose ONU has an open      | them, with the check that no   |
|      | that head again, so one descriptor |          | window is eligible whatever its  | handle leaves twice            |
|      | is granted twice. An entry keyed   |          | key.                             |                                |
|      | by the first window's end would    |          |                                  |                                |
|      | also be removed while the second   |          |                                  |                                |
|      | window is open.                    |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 14   | A holding flow that loses while    | serious  | A losing holding flow that is    | planned: testbench run         |
|      | backlogged but not eligible, such  |          | still backlogged is INSERTed,    | window_merge, a residential    |
|      | as a residential flow during       |          | eligible or not, except a        | flow in the holding register   |
|      | protection or with a short bucket, |          | fronthaul flow whose ONU has no  | when a window opens is served  |
|      | is not INSERTed. Its queue never   |          | open window, which the next      | after it closes, and run       |
|      | goes from empty to non-empty       |          | window's prefetch finds.         | heap_order, closings with      |
|      | again, so it is never scheduled.   |          |                                  | backlog                        |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 15   | A descriptor reaches an empty      | serious  | After the edge, each opened      | planned: testbench run         |
|      | fronthaul queue after the prefetch |          | fronthaul flow that was found    | window_merge, arrivals from    |
|      | and before the edge. Its enqueue   |          | empty and is not scheduled is    | before the prefetch to after   |
|      | event is dropped because the ONU   |          | peeked again and INSERTed if its | the opening edge, each granted |
|      | is still closed, and the prefetch  |          | queue is no longer empty.        | in that window                 |
|      | found the queue empty, so the      |          |                                  |                                |
|      | descriptor waits for a later       |          |                                  |                                |
|      | window.                            |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 16   | An APB load of the counter moves   | serious  | A counter load discards both     | planned: testbench run         |
|      | residential keys and bucket        |          | window tables and the slot being | rejects, a counter load with   |
|      | timestamps with it. A step forward |          | compiled. Residential keys and   | open windows and both tables   |
|      | makes every residential key due    |          | bucket timestamps come from the  | busy, and counter loads        |
|      | and refills every bucket, and a    |          | free-running TIMEBASE, which a   | forward and back in            |
|      | step back holds residential        |          | load does not change.            | mid-traffic, checking shaped   |
|      | traffic or inverts its order.      |          |                                  | rates and that no discarded    |
|      | Windows compiled against the old   |          |                                  | window opens                   |
|      | value open at the wrong ticks.     |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 17   | A residential descriptor under its | serious  | It is returned at once with the  | planned: testbench run limits, |
|      | flow's limit finds only reserved   |          | dropped bit, so fronthaul        | a reserve of 256 with          |
|      | slots left. Waiting at the port,   |          | descriptors are never blocked.   | residential traffic holding    |
|      | it would hold every fronthaul      |          |                                  | the rest of the pool while     |
|      | descriptor behind it.              |          |                                  | fronthaul descriptors are      |
|      |                                    |          |                                  | taken and granted              |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 18   | Over repeated protection stretches | serious  | None in the base revision. The   | planned: testbench run         |
|      | with short gaps, residential       |          | fix, a time base for residential | protection, 768 backlogged     |
|      | entries age until the live keys of |          | keys that stops short of 2^11    | residential flows over         |
|      | their class span more than half    |          | units past the oldest live       | repeated stretches of 2.28 ms  |
|      | the 13-bit range. The oldest then  |          | residential key, is deferred.    | with 10-us gaps, checking that |
|      | compare as later than new ones and |          | The specification states the     | each flow keyed before a       |
|      | as not yet due.                    |          | rule that holds, protection of   | stretch goes once before any   |
|      |                                    |          | at most 2.33 ms at a stretch     | goes twice, with the case      |
|      |                                    |          | with the residential backlog     | listed as open                 |
|      |                                    |          | drained between stretches, and   |                                |
|      |                                    |          | lists the case as open.          |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
