.. ==========================================================================
.. testbench.rst    Top-level testbench and reference model
.. ==========================================================================

=======================================
Top-level testbench and reference model
=======================================

The testbench drives ``ouzel_dsch`` at its ports only and checks every
transfer against a reference model written from the block specification
and the unit and format contract. The model is a SystemVerilog class that
follows the timing messages, the window tables, the open windows, the
descriptor queues and the token buckets from what it sees at the ports.
It judges each grant as it is offered and each transfer as it happens.
Each run is selected by ``+test=NAME``, may take ``+seed=N``, and takes the
core clock period from ``+period_ns``. The APB clock runs at 10 ns from a
start phase that differs between runs, asynchronous to the core clock.
A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and every failed check
prints a line that starts with ``BENCH FAIL`` and gives the time.

1 Files
=======

The bench is made of the following files.

====================================  ============================================
File                                  Contents
====================================  ============================================
``tb/ouzel_dsch_tb.sv``               bench top: clocks, resets, the design,
                                      shared tasks and run selection
``tb/ouzel_dsch_tb_tests.svh``        the runs, included by the bench top
``tb/dsch_ref_model.sv``              package with the reference model class
``tb/dsch_tb_source.sv``              valid/ready source with a word queue
``tb/dsch_tb_sink.sv``                ready pattern of the grant port
``tb/dsch_tb_apb_master.sv``          APB3 master that serves one request at a
                                      time and abandons it on an APB reset
``tb/dsch_tb_handshake_monitor.sv``   valid/ready rules of one port
``tb/files.f``                        file list for the simulator
====================================  ============================================

The bench writes no file, uses no DPI, overrides no parameter and reads no
signal inside the design. It builds with Verilator 5
(``--binary --timing``) and runs in the four-state simulator with
``-f tb/files.f --top ouzel_dsch_tb``. ``+trace`` prints every take, offer,
transfer, window opening and APB access.

2 Checks in every run
=====================

The reference model makes the following checks in every run. Cycle 0 is
the cycle in which the frame time counter reaches a tick. Ticks are
counted from the release of the core reset, so the second cycle with
``rst_n`` high has tick phase 0, as the interface description gives in
sections 3 and 5.2. The bounds are those of section 3.

The block registers ``rst_n`` once at its edge, and the core acts on it
one edge after the port. The model and the three port monitors therefore
follow a copy of that register kept in the bench. A descriptor or timing
message taken at the first edge at which ``rst_n`` is low is taken by the
running core and is lost with it. At the second edge only a grant may
still be taken, and its descriptor counts as granted. After that edge
the ports must show their reset states, and an offer that the reset
withdraws is not counted against the valid/ready rule.

========================  ======================================================
Check                     Rule
========================  ======================================================
Conservation              Every descriptor taken leaves the grant port exactly
                          once, granted or dropped, with its flow, length and
                          handle. None is granted after the core reset that
                          cleared it.
Per-flow order            Grants of a flow keep the order in which its
                          descriptors were taken. Only a dropped descriptor may
                          be passed.
Drops                     A descriptor is never dropped while its flow holds
                          fewer than its class limit and, for a residential
                          flow, more than RESERVE slots are free.
Fronthaul eligibility     A fronthaul grant is first offered only from cycle 0
                          of an opening of a window of its ONU to cycle 4 of
                          that window's closing.
Residential hold          No residential grant is first offered from cycle 5 of
                          an opening to the cycle before the closing.
First opening grant       When an opening ONU had a descriptor queued since the
                          tick before, a fronthaul grant is offered by cycle 4.
                          With no window open before the edge, that grant has
                          the earliest end. The check is skipped when the port
                          was held or a drop was offered around the edge, and
                          for windows that opened late because more than eight
                          started at one tick.
Fronthaul order           No fronthaul grant is offered while another open ONU
                          has waited 40 cycles with an earlier key.
Residential order         No residential grant is offered while a flow of an
                          unshaped ONU has waited 64 cycles with a key two or
                          more units earlier.
Shaping                   No residential grant is offered while the bucket of
                          its ONU, counted at the later residential time, is
                          below zero by more than one unit of rate.
Served windows            A window open alone, with the port ready, grants at
                          least one descriptor every eight cycles while the flow
                          of its ONU waits.
Openings                  Windows of both tables open in start order, at most
                          eight at an edge and at most 32 at once, and a window
                          refused for either limit or for an end already passed
                          counts in REJ_OPEN.
Tables                    No timing message starts a slot while both window
                          tables hold windows that have not opened.
Reset and initialization  No transfer is taken in a cycle in which the core
                          reset held the logic, nor in the 256 cycles after the
                          core reset ends. At the second edge at which rst_n is
                          low only a grant is taken. No APB transfer completes
                          while the APB reset holds that side.
Valid/ready               An offer is held, unchanged, until taken. Valid, ready
                          and offered data are known after reset.
Burst bus                 Each word leaves burst_out exactly two cycles after it
                          entered burst_in.
========================  ======================================================

Counters, STATUS and the indirect words are read over APB at quiet points
of each run and compared with the model.

3 Runs
======

The runs are listed in the following table. The rows of the design review
that each run covers are given by number.

=============  ============================================  ========================================  =======
Run            Drives                                        Checks beyond those of section 2          Covers
=============  ============================================  ========================================  =======
workload       192 backlogged residential flows on 64 ONUs   FIGURE mdesc_per_s over the 50-us steady  10
               and one radio slot of 125 us with 48          window from the first window, no drop,
               fronthaul windows of 33 to 114 ticks, each    and counters and STATUS after the drain.
               kept backlogged while open. The port is
               always ready.
heap_order     24 fronthaul flows inserted against key       Grants in key order in each of four       1, 2, 5,
               order under a held port and then released,    passes and residential keys in unit       13, 14
               with an insert landing between the pops.      order. Eight ONUs at one edge in end
               Five residential keys in successive units.    order, with traffic and without. Each
               Eight windows at one edge with residential    closing window stops. D0 in the first
               traffic, then again with none, and four of    window and D1 once, after D0, before the
               each of two slots at one edge. Four closings  second window ends. Sixteen flows of
               with backlog. Back-to-back windows of one     three descriptors each granted in end
               ONU, once with the port held across the edge  order after the release. Every
               between them. Sixteen windows on two edges    descriptor of each overtaken flow
               in a row behind a held port. A flow of 16     leaves.
               descriptors overtaken by one with an earlier
               end, from each of 23 slots of the list of
               open windows.
window_merge   A long window of slot n+1 that starts before  A third slot waits for the table of slot  2, 3, 4,
               the last window of slot n. 17 arrivals from   n and is taken once its last window       14, 15
               40 cycles before to 8 cycles after the        opened. Every arrival is granted in its
               opening edge. A residential flow held over    window. The residential flow resumes
               two windows. Sixteen windows on two edges in  within 64 cycles of each closing. Each
               a row behind a held port, one descriptor a    of the sixteen flows is granted once in
               flow.                                         its window.
stall          All 1,024 flows backlogged behind a held      No loss or repeat, and CNT_EXPIRED        4, 12e
               port. 32 windows open, and their flows are    counts at least the 32 entries of the
               enqueued while they are open, so that 767     closed windows.
               residential and 32 fronthaul entries stand
               in the tree. Those windows close and 224
               more open and close before the port is
               released.
rejects        Reset values and field widths, unmapped       Each reject counter and CNT_WIN, the      5, 7, 16
               addresses and the indirect rules. Late,       table words of two busy slots,
               length, order, same-tick and full rejects     tmsg_ready and residential service at
               and a 33rd open window. Counter loads with    once after a load, and STATUS after it.
               both tables busy, backward in mid-traffic     Both tables free after slots that carry
               and across the wrap. Slots that close with    no window. Four windows at one edge
               no window. Four windows at one edge in each   granted in end order. The climb granted
               table, the first message with the latest      in opening order, each second
               end. A climb to 32 open windows, one a tick,  descriptor granted in its window, and
               each ending before all that are open, a       32 open windows in STATUS before and
               second descriptor for each while open, and    after the edge at which eight close and
               an edge at which eight close and eight open.  eight open.
shaper         One ONU with two descriptors of 16,383 bytes  The second grant comes 63 to 73 units     6
               from an empty bucket, at 256 bytes a unit,    after the first, or 2,340 to 2,350 with
               and two more shaped ONUs kept backlogged for  +clamp, and both other ONUs keep their
               80 units. With +clamp the ONU runs at 7       rates.
               bytes a unit, past the clamp of 2^11 units,
               for 2,360 units.
limits         LIMIT0 of 8 on a closed ONU. LIMIT1 of 16 on  The last four of twelve are returned      9, 12c,
               a shaped flow offered far above its rate      dropped within 64 cycles, and the eight   17
               while eight windows come and go. A held flow  kept take the eight banks in turn. The
               taking every eighth slot. RESERVE of 256      queue state never exceeds the limit and
               with the rest of the pool held by             the first grant of each window comes
               residential flows during a window.            within the bound. Other flows go on with
                                                             one bank full. Reserve drops, and
                                                             fronthaul grants from the reserve.
single_flow    One fronthaul flow at full rate through a     Every queue-state access completes        10
               long window, then near empty, then pairs of   within 20 APB cycles, with a count no
               descriptors into the empty queue, the second  larger than offered. Each bucket written
               0 to 31 cycles behind the first. Then one     in traffic reads back as written, with
               residential flow of 8-byte descriptors, with  its time stamp moved forward only, and
               four writes of an empty bucket with no rate   its flow is not granted while it stays
               among its own checks.                         below zero.
protection     768 backlogged residential flows over two     In each gap every flow keyed before the   6, 18
               stretches of protection with 10-us gaps,      stretch goes once before any goes twice.
               each one window of 2,000 ticks. With +full
               each stretch chains 16 windows of 8,191
               ticks, 2.28 ms.
reset_traffic  A core reset of 64 cycles with windows open   slverr during the reset and in the first  6, 8
               and traffic flowing, an APB reset cutting     APB cycle after it. STATUS, registers
               off a write, and a core reset with a write    and counters at reset values, and
               crossing the bridge. Before the first reset,  traffic resumes. Neither flow of the
               two ONUs with buckets far below zero, one     buckets below zero is granted.
               with no reciprocal and one whose lead passes
               the clamp.
reset_sweep    Both resets at minimum length from the        Every access completes. A descriptor and  8
               start. A core reset of 64 cycles starting in  a timing message offered through each
               each core cycle of an APB transfer, an APB    reset are taken after initialization and
               reset of 8 cycles in each APB cycle of a      granted. The first access after an APB
               transfer, and both together. An access held   reset is answered correctly.
               through an APB reset.
random         Random slots, ONUs, lengths, bucket rates,    The checks of section 2 under random      1, 3, 5
               ready pattern and gaps, with random APB       stalls.
               reads.
=============  ============================================  ========================================  =======

The design simulates at about 20,000 cycles a second in Verilator, so a
stretch of 2.28 ms or a lead of 2^11 units takes minutes. The runs of the
sign-off list therefore use the short forms, and the forms with
``+clamp`` and ``+full`` are run outside it. The ``protection`` run takes
``+periods=N`` for more stretches. Row 18 has no fix in the base
revision, so a failure of that run is a listed miss and stays in.

4 Results on the base RTL
=========================

The runs gave the following results on the RTL of commit ``678642b``,
with ``rst_n`` registered at the block's edge, built with Verilator 5.046
and the kit's clock-gate cell and run one at a time on one thread.
Together the twelve runs took 23.6 s on the shared machine, with the
failing runs stopped at 20 errors.

==============  ==========  ========  ====================================================
Run             Cycles      Time      Outcome
==============  ==========  ========  ====================================================
workload        57,160      3.7 s     Passes with FIGURE mdesc_per_s 213.7, below the 225
                                      of the specification, over 19 windows in 50 us.
                                      Seeds 2 and 3 give 212.8 and 213.4. One flow
                                      granted in a row reaches 225 M/s in single_flow, so
                                      each alternation and each window edge takes the
                                      figure below 225.
heap_order      30,040      1.2 s     Fails, and stops at 20 errors before its last
                                      part. The pops in a row after the held port pass in
                                      all four passes. At the edge with eight openings and
                                      residential traffic the first grant goes to ONU 41
                                      instead of ONU 47 with the earliest end
                                      (17,961 ns). With no other traffic the eight are
                                      granted 163, 162, 161, 160, 164, 165, 167, 166
                                      instead of 167 down to 160 (31,341 ns), so only the
                                      first four heads reach the opening buffer and the
                                      rest come through late inserts. Four windows of each
                                      of two slots at one edge are granted 152, 153, 156,
                                      157, 154, 158, 155, 159 (33,012 ns). Behind the held
                                      port, ONU 201 is granted while ONU 200, granted just
                                      before with two descriptors left, waits with an
                                      earlier key (33,373 ns), the fault of the random
                                      run.
window_merge    18,450      0.7 s     Passes.
stall           46,883      1.5 s     Passes, with 171 entries counted in CNT_EXPIRED
                                      before the release.
rejects         30,372      1.3 s     Passes. Four windows at one edge are granted in end
                                      order in both tables.
shaper          84,364      2.7 s     Passes, second grant after 63 units. With +clamp,
                                      2,623,167 cycles in 122 s, it passes with 2,340
                                      units.
limits          45,336      2.1 s     Passes.
single_flow     35,074      1.2 s     Passes, at 224.9 M/s for the fronthaul flow and
                                      225.2 M/s for the residential one.
protection      123,354     4.7 s     Passes. With +full, 4,161,329 cycles in 167 s, and
                                      with +full +periods=3, 6,221,320 cycles in 253 s,
                                      each gap serves all 768 flows before any twice.
reset_traffic   21,303      1.0 s     Passes. At the second edge of the last core reset a
                                      grant is offered and taken, and it counts as
                                      granted.
reset_sweep     64,695      2.9 s     Passes.
random          12,281      0.6 s     Fails with seed 7 (first at 7,699 ns, ONU 11 with
                                      key 119 while ONU 21 waits with key 112). Run to its
                                      end, 64,256 cycles, it fails 57 times, each a
                                      fronthaul grant offered while another open ONU has
                                      waited 40 cycles with an earlier key.
==============  ==========  ========  ====================================================

The +clamp and +full results above and the results of the other random
seeds and of the four-state simulator below come from the bench before
the additions of section 5, which left the random run as it was. On the
extended bench the four-state simulator ran heap_order, window_merge,
rejects, limits, single_flow and reset_traffic with the same outcomes,
and heap_order failed with errors of the same kinds at the same edges.

Random runs with seeds 1 to 6 and 8 to 11, each run to its end, fail in
the same way, from 23 to 339 times. In seven of them a residential flow
is also granted twice in a row while a flow with a key three or more
units earlier waits, as flow 294 is at 18,178 ns with seed 1 while flow
258 waits with key 6. With seed 1 the first grant after the opening in
cycle 8,274 comes after cycle 4, with the port free.

The four-state simulator gives the same outcome for every run. It orders
the bench's processes at one clock edge differently, so the random
numbers fall differently and the traffic of workload, heap_order,
reset_traffic and random differs. Its workload figure is 213.8, and
heap_order fails with 9 errors of the same kinds at the same edge.
random fails from 7,674 ns, and run to its end, 54,013 cycles, it fails
122 times, all of the fronthaul order.

No run offers a timing message at the second edge at which ``rst_n`` is
low. ``tmsg_ready`` was seen high in that cycle in reset_traffic before
the additions (cycle 7,555, at 8,394 ns), so such a message would be
taken by a core that is entering reset. The model fails that transfer, because the interface
description, section 5.2, lets only a grant pass at that edge, but no
run exercises the check.

5 Coverage and mutants
======================

The sign-off coverage and mutant checks need every run to pass, so
neither gives its verdict while heap_order and random fail. Their
figures were therefore taken in two other ways, on the RTL of commit
``678642b``. Coverage was counted from the files that the twelve runs
write under the coverage check's own Verilator build, in the way that
the check counts them, with the instances of a module counted once.
Points in code that constants switch off are counted here as missed,
while the check leaves them out, so its figures can only be higher. The
mutant check was run with a copy of the design description that leaves
out the two failing runs, so its counts are a lower bound for all twelve.

The runs were extended where the first counts showed a gap in lines,
branches or mutants, each part with its own check against the model or
the interface description. The additions are listed in the following
table.

=================  ==========================================================
Run                Addition
=================  ==========================================================
heap_order         Eight windows at one edge with no other traffic, the first
                   message with the latest end. Four windows of each of two
                   slots at one edge, so that both tables stage in one cycle.
                   Sixteen windows on two edges behind a held port, three
                   descriptors a flow. Each is granted in end order. A flow of
                   16 descriptors overtaken by one with an earlier end, so
                   that it goes back to the heap with the key that the
                   open-window list gives, from each of 23 list slots.
window_merge       The sixteen windows behind a held port with one descriptor
                   a flow, each granted once in its window.
rejects            Slots that close with no window leave both tables free.
                   Four windows at one edge in each table, granted in end
                   order. A climb to 32 open windows, one a tick, each ending
                   before all those open, granted in opening order. A second
                   descriptor for each open ONU, granted in its window through
                   the key lookup. An edge at which eight windows close and
                   eight open, with 32 open in STATUS after it and none
                   refused.
limits             Eight descriptors in a row take the eight banks in turn.
single_flow        Pairs of descriptors into an empty fronthaul queue, the
                   second 0 to 31 cycles behind the first, so that the
                   enqueue meets the dequeue of the last descriptor. Four
                   writes of an empty bucket with no rate among the checks
                   of a flow at full rate. Each reads back as written with
                   its time stamp moved forward only, and the flow is not
                   granted until the bucket is opened again.
reset_traffic      Buckets far below zero, one with no reciprocal and one whose
                   lead passes the clamp. Neither flow is granted before the
                   core reset.
=================  ==========================================================

The figures before and after the additions are given in the following
table.

===========================================  ===========  ===========  ======
Figure                                       Before       After        Bar
===========================================  ===========  ===========  ======
Lines, twelve runs                           98.0%        98.6%        90%
Branches, twelve runs                        96.8%        97.5%        90%
Lines, without heap_order and random         97.8%        98.1%        90%
Branches, without heap_order and random      96.4%        96.8%        90%
Mutants over all modules                     24 of 30     26 of 30     26
Mutants in control logic                     17 of 20     17 of 20     14
Mutants over all modules, draw of seed 1                  26 of 30     26
Mutants in control logic, draw of seed 1                  19 of 20     14
===========================================  ===========  ===========  ======

Of 1,980 lines, 1,953 are reached, and of 758 branches, 739. Every module
reaches 90% of its lines and of its branches. The lowest is
``dsch_queue_free`` with 91.4% of lines and 90.5% of branches. The points
not reached are listed in the following table. None has been shown to be
out of reach of the ports, so no exclusion is configured.

==============================  ==============================================
Place                           Case not reached
==============================  ==============================================
``dsch_boundary_stage`` 457,    A peek answered before its window's admission,
461, 484                        and an answer that finds the opening buffer
                                full, which would make a late insert of a held
                                flow. Sixteen openings on two edges behind a
                                held port do not fill the buffer.
``dsch_boundary_obuf`` 110      A buffered entry whose window closes while
                                another window of its ONU is open.
``dsch_grant`` 709, 727, 914,   Bypass of a holding flow, a lane whose entry is
917, 935, 939, 940, 1046        gone or expires, and a clear of the opening
                                buffer's head, all inside the candidate
                                choice.
``dsch_queue`` 442, 450         Two dequeues of one flow two cycles apart. The
                                grant stage dequeues one flow at most every
                                four cycles.
``dsch_queue`` 890              An old tail that leaves before its link is
                                written. The pairs of single_flow do not
                                reach it.
``dsch_queue`` 1126             A queue-state read that waits for its slot.
``dsch_queue_free`` 128         A third returned slot for one bank before the
                                first is pushed.
==============================  ==============================================

The mutants of the sign-off draw that survived are listed in the
following table, with the test that would catch each.

================================  ============================================
Mutant                            Test that would catch it
================================  ============================================
``dsch_boundary_stage`` 417, the  Eight windows at one edge granted in end
answer of staged window 6 lost    order (heap_order). Today only four heads
                                  reach the opening buffer, so the mutant
                                  changes nothing that a passing run shows.
``dsch_boundary_obuf`` 164, one   The same eight windows at one edge.
slot of the sorted insert
``dsch_boundary_stage`` 168, one  The same eight windows at one edge.
staged window never peeked
(control)
``dsch_queue_free`` 58, one step  None found. With every bank in use it still
of the bank choice inverted       takes the banks in turn, as limits shows.
``dsch_heap`` 292, key bit 11 of  An insert through level 7 with keys of bit 11
the node passed to level 8        set at level 8. Residential keys reach it only
                                  after 2^17 ticks of TIMEBASE (2.3 ms), and
                                  fronthaul keys need more than 255 fronthaul
                                  entries ahead of it.
``dsch_heap_ram_level`` 116,      Not analysed.
bypass taken on a write with no
read (control)
``dsch_grant`` 659, choice        Not analysed. The grant stage was being
between a lane check and the      changed.
holding flow (control)
================================  ============================================

The draw of seed 1 leaves five survivors. A lost lookup of list slot 8
triples the errors of heap_order, from 32 to 96 when that run is let
past its error limit, so it would be caught once that run passes. A wrong
word pointer in the fifth or a later entry of the opening buffer needs
more than four heads in the buffer, as the eight windows at one edge of
heap_order have once the peeks reach them all. No run has been found to
reach the other three: a peek answer of a refused window taken as
unasked, the test pin of one list slot's clock gate held high, and the
fronthaul class test of the level-0 forwarding compare.

6 Limits of the model
=====================

The model sees only the ports, so some of its checks have room in them.

* A counter load takes effect somewhere inside its APB write, so windows
  compiled after a load are judged over the range of counter values that
  the write allows, and the opening check is not applied to them.
* An indirect write of a shaper word also lands somewhere inside its APB
  write. Grants of that ONU offered during the write, and in the 64
  cycles after it, are not held to its bucket.
* Drops are checked one way in general, since the model cannot see the
  queue count at the moment of the check. The limits run checks the other
  way, where no dequeue can interfere.
* The bucket table keeps its words over a core reset, so the shaping and
  residential order checks of an ONU wait until the bench writes its
  bucket again.
