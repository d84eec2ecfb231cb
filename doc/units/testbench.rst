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
heap_order     24 fronthaul flows inserted against key       Grants in key order in each of four       1, 5,
               order under a held port and then released,    passes and residential keys in unit       13, 14
               with an insert landing between the pops.      order. Eight ONUs at one edge in end
               Five residential keys in successive units.    order. Each closing window stops. D0 in
               Eight windows at one edge. Four closings      the first window and D1 once, after D0,
               with backlog. Back-to-back windows of one     before the second window ends.
               ONU, once with the port held across the edge
               between them.
window_merge   A long window of slot n+1 that starts before  A third slot waits for the table of slot  2, 3,
               the last window of slot n. 17 arrivals from   n and is taken once its last window       14, 15
               40 cycles before to 8 cycles after the        opened. Every arrival is granted in its
               opening edge. A residential flow held over    window. The residential flow resumes
               two windows.                                  within 64 cycles of each closing.
stall          All 1,024 flows backlogged behind a held      No loss or repeat, and CNT_EXPIRED        4, 12e
               port. 32 windows open, and their flows are    counts at least the 32 entries of the
               enqueued while they are open, so that 767     closed windows.
               residential and 32 fronthaul entries stand
               in the tree. Those windows close and 224
               more open and close before the port is
               released.
rejects        Reset values and field widths, unmapped       Each reject counter and CNT_WIN, the      7, 16
               addresses and the indirect rules. Late,       table words of two busy slots,
               length, order, same-tick and full rejects     tmsg_ready and residential service at
               and a 33rd open window. Counter loads with    once after a load, and STATUS after it.
               both tables busy, backward in mid-traffic
               and across the wrap.
shaper         One ONU with two descriptors of 16,383 bytes  The second grant comes 63 to 73 units     6
               from an empty bucket, at 256 bytes a unit,    after the first, or 2,340 to 2,350 with
               and two more shaped ONUs kept backlogged for  +clamp, and both other ONUs keep their
               80 units. With +clamp the ONU runs at 7       rates.
               bytes a unit, past the clamp of 2^11 units,
               for 2,360 units.
limits         LIMIT0 of 8 on a closed ONU. LIMIT1 of 16 on  The last four of twelve are returned      9, 12c,
               a shaped flow offered far above its rate      dropped within 64 cycles. The queue       17
               while eight windows come and go. A held flow  state never exceeds the limit and the
               taking every eighth slot. RESERVE of 256      first grant of each window comes within
               with the rest of the pool held by             the bound. Other flows go on with one
               residential flows during a window.            bank full. Reserve drops, and fronthaul
                                                             grants from the reserve.
single_flow    One fronthaul flow at full rate through a     Every queue-state access completes        10
               long window, then near empty, then one        within 20 APB cycles, with a count no
               residential flow of 8-byte descriptors.       larger than offered.
protection     768 backlogged residential flows over two     In each gap every flow keyed before the   6, 18
               stretches of protection with 10-us gaps,      stretch goes once before any goes twice.
               each one window of 2,000 ticks. With +full
               each stretch chains 16 windows of 8,191
               ticks, 2.28 ms.
reset_traffic  A core reset of 64 cycles with windows open   slverr during the reset and in the first  8
               and traffic flowing, an APB reset cutting     APB cycle after it. STATUS, registers
               off a write, and a core reset with a write    and counters at reset values, and
               crossing the bridge.                          traffic resumes.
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

The runs gave the following results on the integrated RTL of the base
revision, with ``rst_n`` registered at the block's edge, built with
Verilator 5.046 and the kit's clock-gate cell and run one at a time on
one thread. The grant stage was being changed while they were made, and
the table gives its state at the last run. Together the twelve runs took
27.5 s, with the failing runs stopped at 20 errors. Run to their ends,
heap_order and random take 1.7 s and 3.7 s.

==============  ==========  ========  ====================================================
Run             Cycles      Time      Outcome
==============  ==========  ========  ====================================================
workload        57,160      2.4 s     Passes with FIGURE mdesc_per_s 213.7, below the 225
                                      of the specification, over 19 windows in 50 us.
                                      Seeds 2 and 3 give 212.8 and 213.4. One flow
                                      granted in a row reaches 225 M/s in single_flow, so
                                      each alternation and each window edge takes the
                                      figure below 225.
heap_order      27,395      1.7 s     Fails with 12 errors. The pops in a row after the
                                      held port now pass in all four passes. At the edge
                                      with eight openings the first grant goes to ONU 41
                                      instead of ONU 47 with the earliest end
                                      (17,961 ns), and the order starts 41, 40, 40, 40,
                                      42 instead of 47, 47, 47, 46.
window_merge    17,279      1.0 s     Passes.
stall           46,883      2.4 s     Passes, with 171 entries counted in CNT_EXPIRED
                                      before the release.
rejects         24,693      1.2 s     Passes.
shaper          84,364      4.4 s     Passes, second grant after 63 units. With +clamp,
                                      2,623,167 cycles in 122 s, it passes with 2,340
                                      units.
limits          45,336      2.6 s     Passes.
single_flow     21,095      1.1 s     Passes, at 224.9 M/s for the fronthaul flow and
                                      225.2 M/s for the residential one.
protection      123,354     6.4 s     Passes. With +full, 4,161,329 cycles in 167 s, and
                                      with +full +periods=3, 6,221,320 cycles in 253 s,
                                      each gap serves all 768 flows before any twice.
reset_traffic   21,402      1.1 s     Passes. Its earlier failure at 5,517 ns came from a
                                      tick origin one cycle too early for the registered
                                      core reset. At the second edge of the last core
                                      reset (cycle 15,774) a grant is offered and taken,
                                      and it counts as granted.
reset_sweep     64,695      2.5 s     Passes.
random          12,281      0.6 s     Fails with seed 7 (first at 7,699 ns, ONU 11 with
                                      key 119 while ONU 21 waits with key 112). Run to its
                                      end, 64,256 cycles, it fails 57 times, each a
                                      fronthaul grant offered while another open ONU has
                                      waited 40 cycles with an earlier key.
==============  ==========  ========  ====================================================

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
low. ``tmsg_ready`` was seen high in that cycle in reset_traffic (cycle
7,555, at 8,394 ns), so such a message would be taken by a core that is
entering reset. The model fails that transfer, because the interface
description, section 5.2, lets only a grant pass at that edge, but no
run exercises the check.

5 Limits of the model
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
