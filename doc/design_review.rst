.. ==========================================================================
.. design_review.rst    Faults found in the Ouzel-DSCH plan
.. ==========================================================================

============================
Ouzel-DSCH design review
============================

The plan of Ouzel-DSCH, the downstream xhaul scheduler of one 50G-PON
port, was worked through on concrete cases to break it: area and pins
against the floorplan, timing budgets, the clock and power plans, and the
design's own hazards. Rows 1 to 12e are the faults found in the plan,
rows 13 to 18 those found when the fixed plan was worked through again,
rows 19 and 20 those that bench runs showed after the RTL freeze,
rows 21 to 30 those found in the plan of the final revision's early
window release, rows 31 to 36 those found when the residential key
time, the re-key and the return-queue bound were worked through, and
rows 37 to 49 those found in the final revision's second plan, in which
a released window keeps its place until its end.
Each fix is part of the block specification, which also lists the
cases left open. A cover marked "run" gives the result of the sign-off
bench run ``--only lock,design,bench`` on commit ``0a201b1``, or of the
commit, unit bench or layout run that it names. A cover marked "planned" names
the test or run that will show it.

1 Findings
==========

The findings are listed in the following table.

+------+------------------------------------+----------+----------------------------------+--------------------------------+
| No.  | Failing case                       | Severity | Fix, or reason for none          | Cover                          |
+======+====================================+==========+==================================+================================+
| 1    | Keys 1 to 5 lie down the left      | serious  | A POP never issues in the slot   | run: heap unit bench passes    |
|      | spine, and POPs issue at cycles 0, |          | right after a POP, so forwarding | with five and six flop levels  |
|      | 2 and 4. The third POP rebuilds    |          | comes only from an INSERT's      | (POP-POP-POP and INSERT-POP-   |
|      | the second one's minimum from      |          | registered carried entry and     | POP down the left spine, heap  |
|      | registers that still hold the      |          | node, a three-way minimum.       | order and entry set checked    |
|      | first one's hole, writes 3 into    |          | REPLACE is removed. Throughput   | every cycle); top bench        |
|      | the root and returns 3 twice.      |          | stays 225 M/s, since each        | heap_order: the stall passes   |
|      | INSERT, POP, POP on one path loses |          | descriptor costs one INSERT and  | now come out in key order, and |
|      | the inserted entry. Forwarding     |          | one POP.                         | the run passes (run 35);       |
|      | through three compares needs about |          |                                  | level-0 and level-6 compare    |
|      | 1,050 ps against 880 ps at SS.     |          |                                  | paths (make heap-paths, run    |
|      |                                    |          |                                  | 35, SS): placed +233.9 and     |
|      |                                    |          |                                  | +214.3 ps, routed and          |
|      |                                    |          |                                  | extracted +112.3 and +125.9 ps |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 2    | A 100-kB window due 50 ticks into  | serious  | The boundary engine reads both   | run: testbench run             |
|      | slot n+1 starts about 850 ticks    |          | tables and merges them by start. | window_merge passes            |
|      | before that slot, while a 1-kB     |          | A table returns to the compiler  |                                |
|      | window of slot n starts 29 ticks   |          | only after its last window has   |                                |
|      | before its end. No time for a      |          | opened, and ``tmsg_ready`` is    |                                |
|      | table swap serves both, so one     |          | low while no table is free.      |                                |
|      | window never opens and its flow    |          |                                  |                                |
|      | misses every deadline.             |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 3    | A fronthaul descriptor reaches its | serious  | One scheduled bit per flow,      | run: testbench run             |
|      | empty queue two cycles before its  |          | tested and set as an INSERT      | window_merge passes (arrivals  |
|      | window opens. The boundary INSERT  |          | issues and cleared when the      | from 40 cycles before to 8     |
|      | and the enqueue INSERT both issue, |          | entry leaves. A fronthaul        | after the opening edge, each   |
|      | the second entry later grants from |          | enqueue INSERT issues only while | handle granted once)           |
|      | an empty queue, and the handle     |          | the ONU's window is open.        |                                |
|      | leaves twice.                      |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 4    | All 1,024 flows are backlogged, a  | serious  | The offered or last granted flow | run: testbench run stall       |
|      | fronthaul root is offered while    |          | waits in the grant stage's       | passes (every flow backlogged, |
|      | ``gnt_ready`` stays low, and the   |          | holding register, outside the    | port held while 256 windows    |
|      | other ONUs' windows open. 768 and  |          | tree. Fronthaul entries of       | open and close, CNT_EXPIRED    |
|      | 256 entries need 1,024 places in a |          | closed windows are removed       | 171); heap unit bench fills to |
|      | 1,023-entry tree, and an INSERT is |          | without a grant even while an    | 1,023 and refuses the next     |
|      | lost.                              |          | offer waits.                     | INSERT                         |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 5    | An opening flow enters the heap    | serious  | The boundary engine fetches the  | run: the reference model       |
|      | only through its boundary INSERT,  |          | opening flows' heads a tick      | checks the bound in every run; |
|      | which waits behind grant-stage     |          | ahead into an opening buffer     | in run 35 all twelve bench     |
|      | operations and then for the head   |          | sorted by window end, through a  | runs pass, heap_order with     |
|      | descriptor, so its first grant     |          | peek port of its own on the      | eight windows at one edge      |
|      | comes 6 to 8 cycles after the      |          | queue. The grant stage chooses   | included, on both netlists and |
|      | crossing. With eight windows at    |          | among the buffer's head, its     | from every start; a probe of   |
|      | one edge the earliest deadline can |          | holding register and the root,   | random seeds 1 to 48 passes    |
|      | come last.                         |          | tests eligibility as it commits  |                                |
|      |                                    |          | a grant, and offers the grant in |                                |
|      |                                    |          | the next cycle.                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 6    | With 13-bit keys in units of 16    | serious  | Fronthaul keys in units of 4     | run: testbench run shaper      |
|      | ticks (284 ns), an ONU shaped to   |          | ticks and residential keys in    | passes (second grant 63 units  |
|      | 10 Mb/s with an empty bucket and a |          | units of 64 ticks. The           | after the first); its +clamp   |
|      | 1,518-byte frame gets a key 1.21   |          | residential lead is clamped to   | form (2,340 units) passes when |
|      | ms ahead, past half the range. It  |          | 2^11 units with a check again at | run by hand                    |
|      | reads as due and runs at line      |          | the root, and the residential    |                                |
|      | rate. Two fronthaul ends 15 ticks  |          | key time of row 18 keeps the     |                                |
|      | apart can share a key.             |          | live keys within half the range  |                                |
|      |                                    |          | however long protection lasts.   |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 7    | Nine windows with one start tick   | serious  | The compiler rejects and counts  | run: testbench run rejects     |
|      | lose one. A window whose end is    |          | those windows, and the boundary  | passes, each counter read over |
|      | not after its start never closes   |          | engine a 33rd open one. Windows  | APB                            |
|      | and holds residential traffic for  |          | close when their end is at or    |                                |
|      | the 298-ms counter period. An APB  |          | before the edge, and a counter   |                                |
|      | load of the counter past open ends |          | load closes every open window.   |                                |
|      | leaves those windows open.         |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 8    | The open-window list and the       | serious  | Every gate enable is also        | run: testbench run             |
|      | configuration registers are gated  |          | asserted during reset.           | reset_traffic passes; every    |
|      | by write enables that are low      |          |                                  | run checks that valid, ready   |
|      | during ``rst_n``. They keep        |          |                                  | and offered data are known     |
|      | unknown or stale values,           |          |                                  | after reset, in both           |
|      | ``any_open`` is unknown after      |          |                                  | simulators                     |
|      | reset, and stale windows survive a |          |                                  |                                |
|      | reset in traffic.                  |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 9    | A flow shaped to 100 Mb/s and      | serious  | Per-class descriptor limits and  | run: testbench run limits      |
|      | offered 1 Gb/s fills all 2,048     |          | a reserved fronthaul share, set  | passes                         |
|      | descriptors in 28 ms, after which  |          | over APB. A descriptor over its  |                                |
|      | the whole port, fronthaul          |          | limit is taken and returned at   |                                |
|      | included, runs at that flow's      |          | once with the dropped bit.       |                                |
|      | rate.                              |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 10   | One flow, or a set of flows whose  | serious  | The queue state is organized so  | run: single_flow passes, a     |
|      | state is in one queue-state bank,  |          | that no flow or set of flows     | fronthaul flow at 300.0 and a  |
|      | uses 4 of every 4 cycles of that   |          | uses more than 75% of a bank's   | residential flow at 225.2 M/s  |
|      | bank at 225 M/s. An APB read of    |          | cycles, and an APB access waits  | with queue-state reads         |
|      | queue state never completes, and   |          | at most 16 cycles. A flow        | completing; workload gives     |
|      | any boundary or re-key operation   |          | granted again in a row costs no  | 260.1 M/s (run 35); queue unit |
|      | drops the rate below 225.          |          | heap operation, and the budget   | bench meets 75% but for a      |
|      |                                    |          | lists the boundary and APB       | queue growing from empty:      |
|      |                                    |          | loads.                           | 83.3% by three, 87.5% by two   |
|      |                                    |          |                                  | (listed)                       |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 11   | 25 macro clock pins of 25 fF each, | serious  | Each macro clock pin is driven   | run: skew of each macro clock  |
|      | about 625 fF, joined after the     |          | from the register tree beside    | pin to the registers that it   |
|      | tree is balanced, clock the macros |          | its macro and balanced with the  | meets (make clock-report, run  |
|      | 150 to 250 ps early or skew their  |          | registers of its channel. The    | 35, both modes at SS, TT and   |
|      | branches.                          |          | design has 27 such pins on 21    | FF): all 27 within 25.4 ps     |
|      |                                    |          | macros.                          |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12a  | The plan counted 243 pins on the   | minor    | Corrected to 242.                | run: the floorplan check       |
|      | west edge, where its ports give    |          |                                  | counts 242 pins west and 90    |
|      | 242.                               |          |                                  | east (run 4)                   |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12b  | The frozen table of the sign-off   | minor    | The project's own script         | planned: that script on the    |
|      | configuration has no macro item,   |          | compares pin and macro positions | final revision (not built yet) |
|      | so the macro positions of the two  |          | of the two databases.            |                                |
|      | revisions would go unchecked.      |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12c  | Allocation of slots from the banks | minor    | Allocation skips such a bank.    | run: testbench run limits      |
|      | in turn stalls on a bank whose     |          |                                  | (other flows go on with one    |
|      | free list is empty.                |          |                                  | bank full) and the queue unit  |
|      |                                    |          |                                  | bench pass                     |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12d  | Power straps on M5 over the macros | minor    | The M5 straps take at most a     | run: the floorplan check       |
|      | could leave too few tracks for the |          | fifth of the M5 tracks over the  | measures 14.1% of the M5       |
|      | burst bus.                         |          | burst pins.                      | tracks under straps over the   |
|      |                                    |          |                                  | burst pins and 21.0% over the  |
|      |                                    |          |                                  | whole width (run 25); routed   |
|      |                                    |          |                                  | nets across the rows' middle   |
|      |                                    |          |                                  | (run 35): north M5 14.7%, M7   |
|      |                                    |          |                                  | 16.8%, south M5 25.2%, M7      |
|      |                                    |          |                                  | 26.6% of the free tracks;      |
|      |                                    |          |                                  | global route without overflow  |
|      |                                    |          |                                  | and 0 router violations (run   |
|      |                                    |          |                                  | 35)                            |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 12e  | The plan put 1,024 entries in the  | minor    | The tree holds 1,023 entries and | run: testbench run stall       |
|      | tree and kept a late bit in the    |          | the holding register the         | passes; heap unit bench fills  |
|      | grant.                             |          | 1,024th. Bit 39 of the grant     | to 1,023                       |
|      |                                    |          | became the dropped bit.          |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 13   | Two windows of one ONU follow each | serious  | The scheduled bit covers the     | run: the boundary unit bench's |
|      | other. At the second edge the flow |          | heap, the holding register and   | two back-to-back cases pass;   |
|      | still sits in the heap, the        |          | the opening buffer, and the      | in top bench heap_order the    |
|      | holding register or the opening    |          | boundary engine does not fetch a | back-to-back part raises no    |
|      | buffer with its head descriptor,   |          | scheduled flow. A fronthaul root | error, and the run passes      |
|      | and the boundary engine fetches    |          | entry whose ONU has an open      | (commit a2607b3)               |
|      | that head again, so one descriptor |          | window is eligible whatever its  |                                |
|      | is granted twice. An entry keyed   |          | key.                             |                                |
|      | by the first window's end would    |          |                                  |                                |
|      | also be removed while the second   |          |                                  |                                |
|      | window is open.                    |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 14   | A holding flow that loses while    | serious  | A losing holding flow that is    | run: grant unit bench case2    |
|      | backlogged but not eligible, such  |          | still backlogged is INSERTed,    | passes; testbench run          |
|      | as a residential flow during       |          | eligible or not, except a        | window_merge (a residential    |
|      | protection or with a short bucket, |          | fronthaul flow whose ONU has no  | flow held over two windows     |
|      | is not INSERTed. Its queue never   |          | open window, which the next      | resumes) passes                |
|      | goes from empty to non-empty       |          | window's prefetch finds.         |                                |
|      | again, so it is never scheduled.   |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 15   | A descriptor reaches an empty      | serious  | After the edge, each opened      | run: testbench run             |
|      | fronthaul queue after the prefetch |          | fronthaul flow that was found    | window_merge passes; the       |
|      | and before the edge. Its enqueue   |          | empty and is not scheduled is    | boundary unit bench's race     |
|      | event is dropped because the ONU   |          | peeked again and INSERTed if its | case passes                    |
|      | is still closed, and the prefetch  |          | queue is no longer empty.        |                                |
|      | found the queue empty, so the      |          |                                  |                                |
|      | descriptor waits for a later       |          |                                  |                                |
|      | window.                            |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 16   | An APB load of the counter moves   | serious  | A counter load discards both     | run: testbench run rejects     |
|      | residential keys and bucket        |          | window tables and the slot being | (counter loads with both       |
|      | timestamps with it. A step forward |          | compiled. Residential keys and   | tables busy, backward and      |
|      | makes every residential key due    |          | bucket timestamps come from the  | across the wrap) passes        |
|      | and refills every bucket, and a    |          | free-running TIMEBASE, which a   |                                |
|      | step back holds residential        |          | load does not change.            |                                |
|      | traffic or inverts its order.      |          |                                  |                                |
|      | Windows compiled against the old   |          |                                  |                                |
|      | value open at the wrong ticks.     |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 17   | A residential descriptor under its | serious  | It is returned at once with the  | run: testbench run limits      |
|      | flow's limit finds only reserved   |          | dropped bit, so fronthaul        | (RESERVE of 256, the rest held |
|      | slots left. Waiting at the port,   |          | descriptors are never blocked.   | by residential flows during a  |
|      | it would hold every fronthaul      |          |                                  | window) passes                 |
|      | descriptor behind it.              |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 18   | Over repeated protection stretches | serious  | Residential keys are given in a  | run: make long-bench, run      |
|      | with short gaps, residential       |          | key time rkey, which follows     | key_wrap (720 flows, three     |
|      | entries age until the live keys of |          | rtime but does not step into a   | stretches of 2.28 ms with      |
|      | their class span more than half    |          | new octant (key[12:10]) while a  | 45-tick gaps, 6.2 million      |
|      | the 13-bit range. The oldest then  |          | live residential key lies in the | cycles) fails on the RTL       |
|      | compare as later than new ones and |          | octant before. The tree's keys   | before the fix in its third    |
|      | as not yet due.                    |          | are counted by octant, and the   | gap and passes after it;       |
|      |                                    |          | grant stage and the shaper       | protection and its +full form  |
|      |                                    |          | report the keys that they hold.  | pass                           |
|      |                                    |          | Every live key then lies less    |                                |
|      |                                    |          | than 2^11 units behind rkey and  |                                |
|      |                                    |          | at most 2^11 ahead, whatever the |                                |
|      |                                    |          | length or repetition of          |                                |
|      |                                    |          | protection and any stall of the  |                                |
|      |                                    |          | grant port (block specification, |                                |
|      |                                    |          | section 2.3).                    |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 19   | At full residential load the grant | serious  | A boundary or enqueue INSERT     | run: the workload run takes    |
|      | stage's INSERT and POP pairs take  |          | that has waited two cycles goes  | seed 12, on which the bound    |
|      | every heap slot. An enqueue INSERT |          | ahead of a grant-stage INSERT,   | was missed before the return   |
|      | then waits 40 to 50 cycles, the    |          | never of a POP. The grant        | queue was bounded (commit      |
|      | queue manager's commit into an     |          | stage's return queue is bounded: | 39a3cad) and which passes      |
|      | empty queue waits behind its       |          | a grant from the lane waits from | after it; a probe of workload  |
|      | event, and a fronthaul descriptor  |          | four returning flows, and from   | seeds 1 to 200 on the RTL of   |
|      | taken well before its window is    |          | six the grant stage's INSERT     | that commit has no bound miss, |
|      | still outside its queue when the   |          | goes first again (block          | against 9 before; its two      |
|      | boundary engine peeks it, so the   |          | specification, section 4.8).     | failures of the final STATUS   |
|      | first grant misses the five-cycle  |          |                                  | check (seeds 102 and 160) were |
|      | bound.                             |          |                                  | the bench's check reading      |
|      |                                    |          |                                  | across an opening or a         |
|      |                                    |          |                                  | closing, and pass since the    |
|      |                                    |          |                                  | check compares one cycle of    |
|      |                                    |          |                                  | the read (testbench notes,     |
|      |                                    |          |                                  | section 4)                     |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 20   | A fronthaul entry keeps the key of | serious  | The opening buffer keys a flow   | run: heap_order's stale_key    |
|      | its INSERT. When a window of its   |          | by its ONU's earliest open end,  | case fails before the re-key   |
|      | ONU with an earlier end opens, the |          | the grant stage corrects the     | (commit 547dc5e, ONU 142       |
|      | entry ranks too late, and a flow   |          | heap root's key from that end,   | granted while ONU 140 waits    |
|      | with a later end is granted ahead  |          | and transit entries follow the   | with the earlier key) and      |
|      | of it.                             |          | lookups. An entry below the root | passes after it; random seeds  |
|      |                                    |          | is re-keyed by an INSERT of the  | 5, 26, 30, 32 and 39 pass; a   |
|      |                                    |          | nested window's end, and its old | probe with six ONUs and nested |
|      |                                    |          | entry stays as a surplus entry   | windows still fails on 5 of 24 |
|      |                                    |          | that the arbiter POPs without a  | seeds (section 13)             |
|      |                                    |          | grant (block specification,      |                                |
|      |                                    |          | section 4.6).                    |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 21   | An insert in the cycle in which a  | serious  | Each place holds its own byte    | planned: final revision bench  |
|      | grant is first offered shifts the  |          | counter and flags, which move    | run release_shift (an insert,  |
|      | list. The count finds its place in |          | with it in the same cycle. The   | and a removal, in t and in     |
|      | that cycle, but its counter file   |          | match of cycle t sets the        | t+1)                           |
|      | follows the shifts a cycle late,   |          | counted flag through that        |                                |
|      | so the write-back lands on the new |          | cycle's shift, t+1 reads the     |                                |
|      | window's counter and the reach one |          | counter that the flag marks, and |                                |
|      | place off, which releases the new  |          | t+2 writes back through its own  |                                |
|      | window while the reached one keeps |          | shift.                           |                                |
|      | taking bytes.                      |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 22   | A 9,000-byte drop that the output  | serious  | The byte register has an enable  | planned: final revision bench  |
|      | register takes at the transfer     |          | of its own, the commit of a      | run release_drop (fronthaul    |
|      | edge of a 1,000-byte fronthaul     |          | class-0 grant, and holds the     | grant followed at once by a    |
|      | grant also loads the byte          |          | grant's length until the next    | drop, gnt_ready high)          |
|      | register, which shared its enable, |          | such commit.                     |                                |
|      | so a window expecting 5,000 bytes  |          |                                  |                                |
|      | reaches after 1,000.               |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 23   | ONU 7's only window W1 (end 1,000) | serious  | Released and dead places and the | planned: final revision bench  |
|      | is marked in phase 1 and W4 (end   |          | marked place are left out of the | run release_latest (mark       |
|      | 500) is inserted in phase 2. W1    |          | insert's same-ONU term. The mark | before, after and in the cycle |
|      | still counts in the insert's       |          | clears the released window's     | of the insert)                 |
|      | same-ONU term, so W4 is not made   |          | latest flag and passes it on or  |                                |
|      | latest, W1 keeps the flag, and     |          | clears the ONU. A mark and an    |                                |
|      | after W4 closes at 500 fh_open[7]  |          | insert of one ONU may share a    |                                |
|      | stays set with no window open.     |          | cycle, with the rules of the     |                                |
|      |                                    |          | block specification, section     |                                |
|      |                                    |          | 12.2.                            |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 24   | Dead B (end 900) is at place 0 and | serious  | The place count and the scan     | planned: final revision bench  |
|      | open A (end 400) at place 1. At    |          | pointer are kept apart from the  | run release_count (cases A and |
|      | E_200 the places and the scan      |          | open count. At the edge the      | B)                             |
|      | pointer are set to the open count  |          | places take the pointer, the     |                                |
|      | of 1, which drops A, so any_open   |          | open count falls only for        |                                |
|      | never clears. A dead place met at  |          | closing places that are not      |                                |
|      | the tail is also subtracted again, |          | released, dead or being marked,  |                                |
|      | and the count reaches 0 with A     |          | and a removal lowers the places, |                                |
|      | open.                              |          | and the pointer too when the     |                                |
|      |                                    |          | removed place lies before it.    |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 25   | Eight openings and five reaches a  | serious  | A mark falls in t+2 and a        | planned: final revision bench  |
|      | tick leave removals 2 of 15        |          | removal in any non-edge cycle,   | run release_budget (both       |
|      | cycles, and 29 dead places after   |          | both sharing cycles with         | profiles)                      |
|      | E_10 leave room for 6 of the 8     |          | inserts. An insert waits only    |                                |
|      | windows of E_11. With eight        |          | when 40 places are taken and the |                                |
|      | reaches a tick the marks alone     |          | only dead places are under the   |                                |
|      | need 8 of 7 free cycles.           |          | tail scan, at most once a tick,  |                                |
|      |                                    |          | so 8 inserts take at most 9 of   |                                |
|      |                                    |          | the 14 insert cycles.            |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 26   | The plan's 6,150 cells fill 55.5%  | serious  | None that fits. Re-estimated by  | planned: final revision        |
|      | of the core outside the macros on  |          | part at about 8,500 cells,       | synthesis and the cell share   |
|      | the scan netlist and about 61%     |          | partly from synthesis of models  | check on its layout; no bench  |
|      | after routing, against the         |          | of the largest parts. On a base  | run shows size                 |
|      | specification's 54% and the flow's |          | of about 51.4% after the         |                                |
|      | 60% check.                         |          | residential key time this gives  |                                |
|      |                                    |          | 57.8%, about 63.8% after         |                                |
|      |                                    |          | routing. The change fits 54%     |                                |
|      |                                    |          | below about 3,460 cells and 60%  |                                |
|      |                                    |          | after routing below about 3,920. |                                |
|      |                                    |          | Listed as a miss (block          |                                |
|      |                                    |          | specification, section 12.5).    |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 27   | The place-to-counter path of about | moderate | The count is split into t+1      | planned: final revision first  |
|      | 16 levels needs 850 to 1,020 ps    |          | (select and compare, about 11    | placement, list and new paths  |
|      | against the 880 ps that a cycle    |          | levels) and t+2 (subtract and    | reported; make routed-margin   |
|      | leaves, the mark's 12 levels into  |          | write-back, about 10). The       |                                |
|      | fh_next leave as little as 110 ps, |          | mark's clear is registered and   |                                |
|      | and the list's existing paths were |          | reaches fh_next through one gate |                                |
|      | said to gain no level.             |          | on its feedback. Every changed   |                                |
|      |                                    |          | term of the list is listed with  |                                |
|      |                                    |          | its levels (block specification, |                                |
|      |                                    |          | section 12.4).                   |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 28   | A reach six cycles before a load   | moderate | CNT_RELEASED counts a release in | planned: final revision bench  |
|      | of FTC waits for its mark behind   |          | the edge cycle in which the      | run release_load (reaches from |
|      | inserts, the load flushes it, and  |          | window closes. A load closes     | 2 to 20 cycles before a load)  |
|      | CNT_RELEASED misses a window that  |          | every window, and no window that |                                |
|      | the interface counts. The two      |          | it closes is counted, reached or |                                |
|      | cycles of the exception are not    |          | not.                             |                                |
|      | visible at the ports.              |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 29   | A zero-byte message and a release  | minor    | A clearing write keeps the       | planned: final revision bench  |
|      | are counted in the cycle of a      |          | events of its own cycle, so the  | run release_counter            |
|      | clearing write of CNT_RELEASED.    |          | counter then reads their number, |                                |
|      | The access type leaves the counter |          | 2 here.                          |                                |
|      | at 1 and the field counts 2.       |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 30   | Up to six grants after the         | minor    | A mark never waits, so the edge  | planned: final revision bench  |
|      | reaching one holds only while no   |          | falls 3 to 18 cycles after t and | run release_bound; make        |
|      | insert delays the mark (nine with  |          | at most six more grants of the   | routed-margin                  |
|      | inserts in phases 8 to 15). The    |          | flow are offered. The 110 ps is  |                                |
|      | 110 ps rule names no stage, and    |          | held at SS on the final routed   |                                |
|      | run 35's 110 ps figures are        |          | layout with sign-off's           |                                |
|      | placement figures.                 |          | parasitics (make routed-margin). |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 31   | A nested window's re-key issues in | serious  | None in this release. Hiding the | run: stale_key form 6 (+form=6 |
|      | cycle 1 of its edge and reaches    |          | opening buffer's later-ending    | +release=0, make long-bench)   |
|      | the root in cycle 3, while the     |          | heads while a re-key waits left  | fails on the RTL of commit     |
|      | opening buffer's head, compared    |          | stale_key form 6 failing through | 212ebcb, head ONU 154 offered  |
|      | only with the root and the holding |          | the lane. A record of the        | in cycle 4 and ONU 140 in      |
|      | register, commits in cycle 2, so a |          | waiting re-key in the grant      | cycle 9; listed in             |
|      | head with a later end is granted   |          | stage, holding back every later  | signoff/pending                |
|      | before the re-keyed flow.          |          | candidate, passes form 6 but     |                                |
|      |                                    |          | gives such an edge its first     |                                |
|      |                                    |          | grant in cycle 7 or 8, and was   |                                |
|      |                                    |          | not laid out (block              |                                |
|      |                                    |          | specification, section 13).      |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 32   | With the tree full and surplus     | serious  | The issue arbiter allows three   | run: grant unit bench fulltree |
|      | entries in it, each surplus entry  |          | surplus entries at once, of one  | stalls with 13 flows outside   |
|      | keeps one more flow outside the    |          | ONU or of up to three, so at     | (as twelve surplus entries     |
|      | tree. With six or more outside,    |          | most four flows stand outside a  | allowed) and with six, and     |
|      | the four transit entries fill with |          | full tree (block specification,  | passes with two to five; it    |
|      | returning flows, no INSERT can     |          | section 4.6).                    | runs with four                 |
|      | issue and no POP frees a place, so |          |                                  |                                |
|      | grants stop until the root's       |          |                                  |                                |
|      | window closes.                     |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 33   | A window that nests in an open one | moderate | The issue arbiter allows three   | run: stale_key form 7 (make    |
|      | of its ONU but ends after the      |          | surplus entries in all, of one   | long-bench) fails on the RTL   |
|      | ONU's earliest open end still      |          | ONU or of up to three, within    | of commit 5a28687, ONU 142     |
|      | re-keys, and takes a surplus       |          | row 32's bound, so a window      | (key 48) granted while ONU 140 |
|      | place. A re-key that finds no      |          | nested in a nested one still     | waits with key 40, and passes  |
|      | place is a duplicate, and its      |          | re-keys (block specification,    | with the change                |
|      | entry keeps the later key.         |          | section 4.6). A fourth re-key is |                                |
|      |                                    |          | a duplicate.                     |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 34   | A lane grant at four returning     | serious  | Not changed. Neither the grant   | run: no construction reached   |
|      | flows two cycles before an edge    |          | unit testbench (three            | it; a top-bench probe (twelve  |
|      | leaves the lane's entry waiting on |          | constructions) nor a probe of    | runs, random seeds 1 to 200)   |
|      | its threshold, and an enqueue      |          | the top-level bench reproduced   | saw the lane on its threshold  |
|      | INSERT that has waited two cycles  |          | the case, so the candidate fix   | near an edge 118 times, never  |
|      | takes the slot in cycle 1, so the  |          | (raise gs_first while a lane     | with an opening head, no bound |
|      | first fronthaul grant could come   |          | entry waits on its threshold)    | miss; listed in                |
|      | in cycle 5.                        |          | was not made.                    | signoff/pending                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 35   | Sections 6.2 and 7.1 gave rtime    | moderate | Both sections, the interface     | text: sections 6.2 and 7.1,    |
|      | for the residential due test and   |          | specification and the contract   | the interface specification    |
|      | the enqueue INSERT's key, where    |          | give the residential key time.   | and the contract give rkey     |
|      | the design uses rkey, so a checker |          |                                  | since commit da05804; no run   |
|      | written from them disagrees while  |          |                                  |                                |
|      | the hold engages.                  |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 36   | The claim that no limit on a stall | moderate | Section 2.3 states that an ONU   | text only, no run; the         |
|      | of the grant port is needed fails  |          | not tested for longer is         | interface specification takes  |
|      | for the token refill, which counts |          | refilled for the remainder only, | the elapsed time modulo 2^13   |
|      | time modulo 9.32 ms.               |          | so its shaping is stricter than  |                                |
|      |                                    |          | its rate, never looser.          |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 37   | A window reached after the tail    | serious  | The mark sets the released flag  | run: boundary unit bench       |
|      | scan has found it closing is not   |          | in that case too and skips only  | release_after_scan (final      |
|      | marked, so it is not released and  |          | the count and the handover       | revision), seen to fail with   |
|      | takes the ONU's bytes again from   |          | (block specification, section    | the fault put back; release    |
|      | the third grant on; a second       |          | 12.2).                           | case 1 (run 43)                |
|      | window of the ONU then reaches and |          |                                  |                                |
|      | closes a tick late.                |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 38   | A window of the ONU inserted in    | serious  | The insert compares its ONU with | run: boundary unit bench       |
|      | cycle t + 1 misses the same flag,  |          | the byte register's and loads    | release_insert_behind (final   |
|      | so the mark finds no candidate and |          | the new place's same flag        | revision), seen to fail with   |
|      | registers a clear that lands after |          | (section 12.1).                  | the fault put back; release    |
|      | the insert's set; the ONU is not   |          |                                  | run (run 43)                   |
|      | eligible for the new window.       |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 39   | A grant whose ONU has no unreached | serious  | The reach is set only when the   | run: boundary unit benches     |
|      | open window, or whose place the    |          | counted flag marks a place still | release_dropped and            |
|      | edge drops, selects a counter of   |          | in the list, and the mark and    | release_counts (final          |
|      | 0, reaches and marks, so           |          | write-back need it too (section  | revision); release cases 8 and |
|      | CNT_RELEASED counts up to seven    |          | 12.1).                           | 11 (run 43)                    |
|      | for one release and counts windows |          |                                  |                                |
|      | that closed at their end.          |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 40   | A counter load does not clear the  | serious  | The load clears them and wins    | run: boundary unit benches     |
|      | byte register's valid bit, the     |          | over a mark in its cycle         | release_load and               |
|      | registered reach or the second     |          | (section 12.2).                  | release_counts (final          |
|      | cycle of a mark in an edge cycle,  |          |                                  | revision); release case 7 (run |
|      | so a window that the load closes   |          |                                  | 43)                            |
|      | is counted in CNT_RELEASED.        |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 41   | A nested window inserted after a   | serious  | The nested report keeps released | run: boundary unit bench       |
|      | later window of its ONU was        |          | and dead places; only the latest | release_nested (final          |
|      | released is not reported nested,   |          | flag's term leaves them out      | revision), seen to fail with   |
|      | so no re-key is made and the flow  |          | (section 12.2).                  | the fault put back             |
|      | keeps the released window's end as |          |                                  |                                |
|      | its key.                           |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 42   | Converted by cell type, the change | moderate | The size is taken from the       | run: synthesis of the final    |
|      | fills about 873 um^2, not 740, so  |          | synthesis of the final revision  | revision, 76,455 cells         |
|      | the scan netlist would fill about  |          | (section 12.5), and the miss of  | (+6,308), and its final layout |
|      | 57% and the final layout about     |          | 54% is listed for sign-off.      | at 63.9% (run 47); listed in   |
|      | 63%, above the specification's 54% |          |                                  | signoff/pending as final-      |
|      | and the flow's 60%.                |          |                                  | utilization                    |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 43   | Write-backs and flag writes open   | minor    | The counter and the flags have a | run: boundary unit bench       |
|      | the place's clock gate, so the ONU |          | clock gate of their own in each  | release_write_shift (final     |
|      | and end fields of a place that     |          | place (section 12.1).            | revision), seen to fail with   |
|      | does not move would load the place |          |                                  | the fault put back             |
|      | before it.                         |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 44   | The rule that of two windows of    | minor    | Section 12.1 states that an      | run: boundary unit bench       |
|      | one ONU with one end the later-    |          | insert places a new window       | release_equal_ends (final      |
|      | opened counts first rests on the   |          | behind equal ends.               | revision); release case 6 (run |
|      | insert's tie rule, which section   |          |                                  | 43)                            |
|      | 12 did not state.                  |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 45   | A shown opening-buffer entry of    | minor    | The buffer is left unchanged and | text only                      |
|      | the ONU cannot exist at a mark,    |          | the two cases are removed        |                                |
|      | since the ONU's fronthaul flow is  |          | (section 12.2).                  |                                |
|      | held by the grant stage from its   |          |                                  |                                |
|      | commit until its dequeue answers,  |          |                                  |                                |
|      | so the buffer's flags serve no     |          |                                  |                                |
|      | case.                              |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 46   | STATUS and any_open formed from    | minor    | Both are loaded at the edge from | run: boundary unit bench       |
|      | the counts at every cycle would    |          | the counts after it, and the     | release_lone_dead (final       |
|      | show a lone dead place found       |          | path is in section 12.4.         | revision); release case 14     |
|      | during a tick as open until the    |          |                                  | (run 43)                       |
|      | edge, holding residential grants,  |          |                                  |                                |
|      | and the timing table had no path   |          |                                  |                                |
|      | for them.                          |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 47   | A mark in an edge cycle whose      | minor    | The scan lowers the count once   | run: boundary unit bench       |
|      | place the scan finds closing in    |          | for each place that it finds     | release_counts (final          |
|      | phase 1 is both released and being |          | (section 12.2).                  | revision), a mark in an edge   |
|      | marked, and two terms would lower  |          |                                  | cycle that meets the tail scan |
|      | the count twice and wrap it.       |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 48   | A byte valid bit held while        | minor    | byte_valid is the commit delayed | run: release case 13, a        |
|      | gnt_ready holds the grant would    |          | one cycle, high in cycle t alone | reaching grant held by         |
|      | match again before the reach is    |          | (section 12.1).                  | gnt_ready across its release   |
|      | registered, so the grant would     |          |                                  | edge (run 43)                  |
|      | count more than once.              |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
| 49   | A window without bytes that        | minor    | It changes none of that state    | run: boundary unit bench       |
|      | updated the compiler's order,      |          | (section 12.3).                  | release_no_bytes_order (final  |
|      | same-tick or table state would     |          |                                  | revision); release case 4 (run |
|      | make a later window of its slot    |          |                                  | 43)                            |
|      | fail REJ_ORDER.                    |          |                                  |                                |
+------+------------------------------------+----------+----------------------------------+--------------------------------+
