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
                          unshaped ONU has waited 64 cycles with a key three or
                          more units earlier. Keys are given in the residential
                          key time (section 7).
Residential due           No residential grant whose key the model knows from
                          its bucket is offered while that key is two or more
                          units later than the residential key time.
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
               and one radio slot of 125 us with 48          window from the first window, which
               fronthaul windows of 33 to 114 ticks, each    fails below the 225 of the
               kept backlogged while open. The port is       specification, no drop, and counters
               always ready.                                 and STATUS after the drain.
heap_order     24 fronthaul flows inserted against key       Grants in key order in each pass and      1, 2, 5,
               order under a held port and then released,    residential keys in unit order. Eight     13, 14
               with an insert landing between the pops,      ONUs at one edge in end order, with
               four passes, and two more after a counter     traffic and without. Each closing window
               load that sets bits 13 and 14 of the window   stops. D0 in the first window and D1
               ends. Five residential keys in successive     once, after D0, before the second window
               units. Eight windows at one edge with         ends. Sixteen flows of three
               residential traffic, then again with none,    descriptors each granted in end order
               and four of each of two slots at one edge.    after the release. Every descriptor of
               Four closings with backlog. Back-to-back      each overtaken flow leaves. The flow
               windows of one ONU, once with the port held   with the earlier end goes first behind
               across the edge between them. Sixteen         an expired root, over an opening that
               windows on two edges in a row behind a held   beats the holding flow, and over an
               port. A flow of 16 descriptors overtaken by   opening that beats a root just taken.
               one with an earlier end, from each of 23      A root whose ONU opened a second window
               slots of the list of open windows, with a     with an earlier end goes before a later
               later flow kept backlogged. A held port       opening that ends between its two ends.
               released in each cycle around the closing of
               an expired root, and before openings that
               beat the holding flow or a root just taken.
               A fronthaul root keyed by the first of two
               windows of its ONU while two ONUs with
               earlier ends take turns at the port, and an
               opening with an end between its two ends.
window_merge   A long window of slot n+1 that starts before  A third slot waits for the table of slot  2, 3, 4,
               the last window of slot n. 17 arrivals from   n and is taken once its last window       14, 15
               40 cycles before to 8 cycles after the        opened. Every arrival is granted in its
               opening edge. A residential flow held over    window. The residential flow resumes
               two windows. Sixteen windows on two edges in  within 64 cycles of each closing. Each
               a row behind a held port, one descriptor a    of the sixteen flows is granted once in
               flow. 24 openings, one an edge, of ONUs       its window. Each of the 24 openings
               whose class 2 or 3 flow takes a descriptor    grants its fronthaul descriptor by
               just before the peek, with other flows in     cycle 4.
               between.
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
stale_key      ONU 140 keyed in the heap by the end of a     ONU 140 is granted before each of ONUs    20
               long window W2, below ONU 142 in the root     142 to 145, by the run's own check and
               lane and ONUs 143 to 145 at the root, behind  the model's fronthaul order.
               a held port. A window W1 of ONU 140 with an
               end before that of ONU 142 opens, and the
               port is released 20 cycles after its edge.
key_wrap       720 backlogged residential flows on 240 ONUs  No flow keyed after the first stretch     18
               over three stretches of protection of 16      began is granted while a flow keyed
               chained windows of 8,191 ticks (2.28 ms),     before it waits. Each gap gives at least
               with gaps of 45 ticks. Four fresh flows of    one grant in 16 cycles while flows wait.
               ONUs 240 to 255 take one descriptor in each
               gap. Outside the sign-off list.
=============  ============================================  ========================================  =======

The design simulates at about 20,000 cycles a second in Verilator, so a
stretch of 2.28 ms or a lead of 2^11 units takes minutes. The runs of the
sign-off list therefore use the short forms, and the forms with
``+clamp`` and ``+full`` are run outside it. The ``protection`` run takes
``+periods=N`` for more stretches. Row 18 has no fix in the base
revision, so a failure of that run is a listed miss and stays in.

The ``key_wrap`` run takes 6.25 million cycles, so it is not in the
sign-off list. ``make long-bench`` builds the bench with Verilator and
runs it, and ``make signoff`` runs that target with its own scripts. It
takes ``+periods=N`` and ``+gap=N`` (ticks). With three stretches the
keys of the flows that wait from before the first stretch are about
6,000 units behind ``rtime`` in the third gap, past half the key range.
The sign-off command allows twelve runs, so the two cases of section 5
that fit its list go into runs that it already has. The ``workload`` run
takes ``+seed=12``, the seed on which the five-cycle bound was missed, in
place of seed 1, which the probe of seeds 1 to 200 still runs. The
``heap_order`` run ends with the ``stale_key`` case, which can also be
run alone as ``+test=stale_key``.

4 Results on the base RTL
=========================

The runs gave the following results on the RTL of commit ``e6f853e``,
built with Verilator 5.046 and run one at a time on one thread of the
shared machine. Together the twelve runs took 27.6 s of processor time
there, with other jobs running. In the bench check's own build they took
23.0 s, against 15.9 s before the additions of section 5. With the
case of the root behind a later window, on commit ``0c5d6e9``, heap_order
runs 62,625 cycles and the twelve runs took 25.6 s in that build, with
the workload's FIGURE mdesc_per_s at 260.1.

==============  ==========  ========  ====================================================
Run             Cycles      Time      Outcome
==============  ==========  ========  ====================================================
workload        65,486      2.8 s     Passes with FIGURE mdesc_per_s 257.9.
heap_order      59,204      2.2 s     Passes, also in both passes with the high key bits.
window_merge    25,461      0.9 s     Passes. Each of the 24 openings beside a busy
                                      residential pair grants by cycle 4.
stall           45,731      1.6 s     Passes, with 32 entries counted in CNT_EXPIRED
                                      before the release.
rejects         30,381      1.2 s     Passes.
shaper          84,364      3.6 s     Passes.
limits          45,318      1.8 s     Passes.
single_flow     35,074      1.9 s     Passes.
protection      125,217     5.4 s     Passes.
reset_traffic   20,646      0.8 s     Passes.
reset_sweep     64,695      3.0 s     Passes.
random          64,247      2.4 s     Passes with seed 7.
==============  ==========  ========  ====================================================

The three runs added for the open cases of section 13 of the block
specification fail on the RTL of commit ``3929f05``, as they must while
those cases stay open. They were run in the same way, with the results in
the following table. Every other run of the sign-off list passes on that
commit, and so do random seeds 1 to 48.

==================  ==========  ========  ================================================
Run                 Cycles      Time      Outcome
==================  ==========  ========  ================================================
workload +seed=12   62,965      2.8 s     Fails: no fronthaul grant offered by cycle 4 of
                                          the opening in cycle 13,474 (earliest key 228).
                                          FIGURE mdesc_per_s 254.2.
stale_key           4,658       0.3 s     Fails: ONU 142 (key 48) is granted while ONU 140
                                          waits with the earlier key 40, 23 cycles after
                                          the edge of W1, and ONU 140 only at 46, after
                                          ONUs 142 to 145.
key_wrap            6,253,127   270 s     Fails in the third gap: flow 213, keyed in the
                                          second gap, is granted while 362 flows keyed
                                          before the first stretch wait, the gap gives 10
                                          grants against a floor of 45, and 1,446
                                          descriptors are still queued after the drain.
==================  ==========  ========  ================================================

In the first two gaps of key_wrap, 179 grants each go to flows keyed
before the first stretch, in key order. In the third the oldest keys lie
about 6,010 units behind ``rtime`` and read as not yet due.

In the four-state simulator, workload (FIGURE mdesc_per_s 258.8),
heap_order and window_merge pass. Its other runs and the +clamp and +full
forms were not run on this revision of the bench. With the plain build, random also passes with
seeds 3 and 4. In the mutant check's own build, with no mutant selected
and its random start values, seeds 3 and 4 fail the first opening grant
(no fronthaul grant by cycle 4 of the opening in cycle 16,626 with seed 3,
and in cycle 7,858 with seed 4), while seeds 1, 2, 5 and 7 pass.

No run offers a timing message at the second edge at which ``rst_n`` is
low. ``tmsg_ready`` was seen high in that cycle in reset_traffic before
the additions (cycle 7,555, at 8,394 ns), so such a message would be
taken by a core that is entering reset. The model fails that transfer, because the interface
description, section 5.2, lets only a grant pass at that edge, but no
run exercises the check.

5 Coverage and mutants
======================

The sign-off coverage and mutant checks run the twelve runs of the
design description. Both were run on the RTL of commit ``e6f853e``, before
and after the additions of this section, and the mutant check again on
commit ``0c5d6e9`` for the last case of heap_order.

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
workload           The run fails when its figure is below 225 M descriptors/s.
heap_order         Two more passes of the pops in a row after a counter load
                   to 0x6800, so that the fronthaul keys carry bits 11 and 12
                   into every heap level. ONU 194 kept backlogged behind the
                   23 overtaken flows. Three parts with the port released in a
                   different cycle each time: around the closing of a window
                   whose entry stands ahead of the holding flow, before an
                   opening that beats the holding flow, and before an opening
                   that beats a root just taken. In each the flow with the
                   earlier end must go before the later one. ONU 130 at the
                   heap root with the end of its first window as key, while
                   ONUs 131 and 132 (48 descriptors each, earlier ends) take
                   turns at the port. A second window of ONU 130 opens with
                   an end 20 ticks earlier, then ONU 133 opens with an end
                   between the two. ONU 130 must be granted before ONU 133.
window_merge       24 openings, one an edge, each of an ONU whose class 2 or 3
                   flow takes a descriptor one tick before the edge, with up
                   to seven descriptors of other flows in between, so that the
                   residential pair of the opening ONU stands in each line of
                   the queue-state cache at the peek. Each opening grants its
                   fronthaul descriptor by cycle 4.
=================  ==========================================================

Each new check was seen to fail on a bad input. The pops with high key
bits fail on mutant 12 of the draw (level 7 passing key bit 11 as 0), with
38 errors of the fronthaul order. The openings beside a busy residential
pair fail on mutant 19 (a tag bit of line 4 held at 0), with a grant of a
handle never taken and a first opening grant after cycle 4. The three
release sweeps of heap_order fail when the two ends of each part are
swapped, and the sweep around an expired root also fails on mutant 8,
which never picks the lane. The root behind a later window fails on
mutant 97 (the root's lookup ``lka`` never shown open), with two errors
of the model's fronthaul order (ONU 133 granted with key 828 while ONU
130 waits with 825) and the run's own check (ONU 133 granted at cycle
246 of its edge, ONU 130 at cycle 248). The floor of workload fails with
``+period_ns=1.5``, at 190.9 M descriptors/s. Its figure at 1.111 ns was
257.9 before and after, and none of the survivors moves it.

The mutant figures of the sign-off check before and after the additions
are given in the following table.

=================================  ===========  ===========  ===========  ======
Figure                             First count  Before root  After root   Bar
=================================  ===========  ===========  ===========  ======
Mutants over all modules           25 of 30     27 of 30     27 of 30     26
Mutants in control logic           13 of 20     13 of 20     14 of 20     14
=================================  ===========  ===========  ===========  ======

The last two columns are on the RTL of commit ``0c5d6e9``, before and
after the case of the root behind a later window. Both bars are met. The
survivors of that count are listed in the following table with the
reason why no run shows them. The reasons for 92 and 93 were worked out
on an earlier revision of the grant stage, where every run was repeated
with the mutant and its grants were compared with those of the design,
offer by offer. There only mutant 93 changed any grant, in the random run
with seed 1, with no rule of the interface description broken. That
comparison was not repeated on this revision, and mutant 100 was not
analysed.

====================================  ========================================
Mutant                                Reason
====================================  ========================================
0, ``dsch_boundary_stage`` 449,       The claim of the scheduled bit and the
staged entry 6 never takes its        load of the opening buffer do not use
answer                                the entry's answer flag, so the flow is
                                      still buffered. The entry then goes to
                                      the late peek, whose insert finds the
                                      bit set. A difference needs an answer
                                      before admission, a full opening buffer
                                      or a recheck before the edge for the
                                      seventh window of an edge, which no run
                                      reaches.
1, ``dsch_queue_free`` 58, one step   No run shows a different bank. The
of the bank choice inverted           eight descriptors of limits still span
                                      the eight banks, and every grant and
                                      queue-state read is unchanged.
15, ``dsch_grant_transit`` 137,       Needs two fronthaul INSERTs two cycles
second record of a recent INSERT      apart while the choice could pick a
lost                                  later flow. No run changes a grant.
91, ``dsch_boundary_stage`` 510,      A late entry is loaded with its end in
reset value of a late entry's end     the cycle that leaves the idle state,
(control)                             before any use, so the reset value is
                                      never read.
92, ``dsch_grant`` 911, a             A residential lane entry is dropped as
residential lane entry ranked as      soon as the opening makes residential
fronthaul against the opening         flows ineligible, before the opening
buffer (control)                      buffer's head can be chosen. No run
                                      changes a grant.
93, ``dsch_grant`` 985, the root      Changes only when the root is popped
compared the wrong way with the       after a choice from the opening buffer,
opening buffer's head (control)       which costs a cycle or a swap of flows
                                      whose order is free.
100, ``dsch_grant_transit`` 104, an    Not analysed. No run changes an outcome
entry leaves whenever the POP's       that the model checks.
flow matches, with no POP
(control)
102, ``dsch_heap_ram_level`` 116,     The bypass word replaces read data in
bypass on a write with no read        the cycle after the write, and read
(control)                             data is used only in the cycle after a
                                      read, so the change is never used.
106, ``dsch_queue`` 1355, an extra    A read of the state macro in a cycle in
read of ``u_qstate_ram1`` on an       which it has no other access. Its data
intake fill of the other couple       is used only in the cycle after a read
(control)                             of its own, and no grant or queue-state
                                      read changes.
====================================  ========================================

The coverage points that the runs still miss are listed in the check's
own file ``coverage/uncovered.txt``. None has been shown to be out of reach
of the ports, so no exclusion is configured.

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

7 Residential key time
======================

The model follows the key rule of the block specification, section 2.3.
Its key time ``rkey`` advances with ``rtime`` at the tick edges at which
``timebase`` reaches a multiple of 64, unless the advance enters a new
octant while a live residential key lies in the octant before, or has
lain there in the 64 cycles before. A flow from empty takes ``rkey`` as
its key. After a grant the next key is ``rkey`` plus the lead that the
model's bucket gives after the debit, and the flow is due when that key
is not later than ``rkey``. The refill of the bucket stays on ``rtime``.
The model counts the live residential keys in eight counters by octant.

The model sees only the ports, so it keeps the lowest and the highest
value of ``rkey`` that the design can hold, and each key as a range
between the two. The points where the model and the design can see a
key at different cycles are given in the following table.

=====================  ================================  ====================================  ==========
Event                  Model                             Design                                Bound
=====================  ================================  ====================================  ==========
Key from empty         the descriptor is taken           the enqueue INSERT, after the commit  256 cycles
                                                         and the event                         later
Key after a grant      the grant is offered              the shaper's check, which starts      16 cycles
                                                         before the commit, one cycle before   either way
                                                         the offer
Key leaves             the grant that replaces it is     the commit, the POP or the dequeue    16 cycles
                       offered, or the last descriptor   that finds the queue empty            either way
                       leaves
Octant test            the tick edge of the advance      a registered test over 64 cycles      2 cycles
=====================  ================================  ====================================  ==========

The lower value refuses an advance when a key may lie in the octant
before. That is a live key whose range touches the octant, or one that
left it no more than 16 + 64 + 2 = 82 cycles before the advance. The
higher value refuses only when a key surely lies there. That is a live
key whose whole range lies in the octant, of an unshaped ONU and with a
descriptor that is surely queued, or one that left it at least 64 - 16 -
2 = 46 cycles before the advance. A shaped ONU's keys are never sure,
because the heap root gives them new keys without a grant, unseen at the
ports. Both values start at 0 with the design's at the core reset, and
all three advance in the same cycles. A value equal to the design's
refuses whenever the design can (lower) or only when it must (higher), so
the design's ``rkey`` stays between them. An advance comes at most once
in 1,024 cycles, longer than any of the bounds, so a key that leaves the
octant before parts the two values by at most one unit. While the octant
before holds only keys that may lie there, of shaped ONUs or with a range
across an octant edge, the lower value is held and the higher one is not,
and they part by one unit at each advance.

A key's low end is the lower value of ``rkey`` at the earliest cycle at
which the design can set it, and its high end is the higher value at the
latest, each plus the lead. When the bucket's word is not known exactly,
after an indirect write or a core reset, the lead is taken as 0 to 2^11
units. The checks fail only where every value in the ranges fails. The
order check compares the high end of the waiting flow's key with the low
end of the granted one, with a slack of three units. The due check
compares the low end of the key with the higher value of ``rkey``. The
model's tokens are never below the design's, since the design rounds each
refill down and also refills at checks that grant nothing, so the model's
lead is never above the design's, and the low end is never later than the
design's key. Its slack of two units covers the rounding up of the lead
and an advance of ``rtime`` between the design's check and the offer.

A descriptor that waits longer than 256 cycles between its take and its
enqueue INSERT, behind a full heap, can be keyed one unit later than the
range. Such a key matters only if it is still live 1,024 units later
across an octant edge, which no run reaches.

The hold engages in no run of the sign-off list, nor in random seeds 1 to
48, so there ``rkey`` equals ``rtime`` and the checks are those of the
base model. It engages in the protection run's +full form and in
key_wrap, where the model prints a note when ``rkey`` is held and when it
moves again.

The model was run against the RTL of commit ``3929f05``, which has no key
time of its own, with the results in the following table. Every run of
the sign-off list and random seeds 1 to 48 give the same outcome as with
the base model.

===========================  ==========  ======  ==========================================
Run                          Cycles      Time    Outcome
===========================  ==========  ======  ==========================================
protection +full             4,163,336   174 s   Passes. ``rkey`` is held at 3,071 in cycle
                                                 3,145,794 and moves again in cycle
                                                 4,151,362, 982 units behind ``rtime``.
protection +full +periods=3  6,223,372   260 s   Passes, with the same hold.
shaper +clamp                2,623,167   131 s   Passes, and ``rkey`` is never held.
key_wrap                     6,253,127   266 s   Fails in the third gap as before. ``rkey``
                                                 is held at 2,047 in cycle 2,097,218, and
                                                 the first error reads: residential flow
                                                 213 (key 2047) granted while flow 3 waits
                                                 with key 34.
===========================  ==========  ======  ==========================================

The due check was seen to fail on a bad input. With ``rkey`` taken 40
units lower in the check alone, the shaper run fails with five errors of
the check and random with seed 1 reaches the error limit with them.
