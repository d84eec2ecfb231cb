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
the cycle in which the frame time counter reaches a tick, with ticks
counted from the release of ``rst_n`` as the interface description,
section 3, gives them. The bounds are those of that section.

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
                          core reset ends. No APB transfer completes while the
                          APB reset holds that side.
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
revision, built with Verilator 5.046 and the kit's clock-gate cell, on one
thread. The four-state simulator gives the same outcome for every run.
Together the twelve runs took 27.2 s, with the failing runs stopped at 20
errors. Run to their ends, heap_order and random take 1.3 s and 4.0 s.

==============  ==========  ========  ====================================================
Run             Cycles      Time      Outcome
==============  ==========  ========  ====================================================
workload        57,034      3.5 s     Passes in Verilator with FIGURE mdesc_per_s 213.2,
                                      below the 225 of the specification, over 19 windows
                                      in 50 us. Seeds 2 and 3 give 213.1. One flow granted
                                      in a row reaches 225.0 M/s in single_flow, so each
                                      alternation and each window edge takes the figure
                                      below 225. In the four-state simulator the run fails
                                      once on the corner given for reset_traffic.
heap_order      27,395      1.3 s     Fails. After the held port is released, the first
                                      grant goes to the second arrival, ONU 23, instead of
                                      ONU 1 with the earliest end, in all four passes
                                      (first at 3,079 ns). At the edge with eight openings
                                      the grants start 41, 40, 40, 42 instead of 47
                                      (17,960 ns).
window_merge    17,279      0.9 s     Passes.
stall           46,883      3.1 s     Passes, with 171 entries counted in CNT_EXPIRED
                                      before the release.
rejects         24,693      1.2 s     Passes.
shaper          84,364      3.4 s     Passes, second grant after 63 units. With +clamp,
                                      2,623,158 cycles in 124 s, it passes with 2,340
                                      units.
limits          45,336      2.4 s     Passes.
single_flow     21,104      1.0 s     Passes, at 224.9 M/s for the fronthaul flow and
                                      225.1 M/s for the residential one.
protection      123,354     6.1 s     Passes. With +full, 4,161,274 cycles in 192 s, and
                                      with +full +periods=3, 6,221,455 cycles in 261 s,
                                      each gap serves all 768 flows before any twice.
reset_traffic   21,420      1.4 s     Fails in Verilator at 5,517 ns. A window of ONU 0
                                      opens in cycle 4,961, a residential grant is first
                                      offered in cycle 3 and the first fronthaul grant in
                                      cycle 5, past the bound of cycle 4. Passes in the
                                      four-state simulator, where the timing differs.
reset_sweep     64,632      3.8 s     Passes.
random          64,256      4.0 s     Fails with seed 7. A fronthaul flow with a later
                                      end, or a residential flow granted again in a row,
                                      is offered while a flow with an earlier key has
                                      waited, 152 times (first at 7,650 ns, ONU 11 with
                                      key 119 while ONU 21 waits with key 112).
==============  ==========  ========  ====================================================

5 Limits of the model
=====================

The model sees only the ports, so some of its checks have room in them.

* A counter load takes effect somewhere inside its APB write, so windows
  compiled after a load are judged over the range of counter values that
  the write allows, and the opening check is not applied to them.
* A transfer taken in the cycle in which the core reset is first sampled
  is allowed, and is lost with the rest of the core state.
* Drops are checked one way in general, since the model cannot see the
  queue count at the moment of the check. The limits run checks the other
  way, where no dequeue can interfere.
* The bucket table keeps its words over a core reset, so the shaping and
  residential order checks of an ONU wait until the bench writes its
  bucket again.
