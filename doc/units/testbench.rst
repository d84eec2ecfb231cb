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
of each run and compared with the model. A window can still open or close
while STATUS is read, for example one of the workload's timing profile,
which goes on after the drain, and the core takes the value in one cycle
of the transfer that the ports do not show. A window is shown in STATUS from the
cycle after its opening edge up to the edge cycle in which it closes
(block specification, section 7.2), so ``any_open`` and the open windows
must equal the model's count of one cycle of the transfer's span.

3 Runs
======

The runs are listed in the following table. The rows of the design review
that each run covers are given by number.

==================  ============================================  ========================================  =======
Run                 Drives                                        Checks beyond those of section 2          Covers
==================  ============================================  ========================================  =======
workload            192 backlogged residential flows on 64 ONUs   FIGURE mdesc_per_s over the 50-us steady  10
                    and one radio slot of 125 us with 48          window from the first window, which
                    fronthaul windows of 33 to 114 ticks, each    fails below the 225 of the
                    kept backlogged while open. The port is       specification, no drop, and counters
                    always ready.                                 and STATUS after the drain.
heap_order          24 fronthaul flows inserted against key       Grants in key order in each pass and      1, 2, 5,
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
                    released in each cycle around the closing of  The thirty-two flows granted in end
                    an expired root, and before openings that     order after the release.
                    beat the holding flow or a root just taken.
                    A fronthaul root keyed by the first of two
                    windows of its ONU while two ONUs with
                    earlier ends take turns at the port, and an
                    opening with an end between its two ends.
                    Thirty-two windows on four edges in a row
                    behind a held port after the counter load,
                    each edge ending before the one ahead of it,
                    the last edge's inserts given 14 ticks. With
                    +short_hold the same before the load,
                    released three ticks after the fourth edge.
window_merge        A long window of slot n+1 that starts before  A third slot waits for the table of slot  2, 3, 4,
                    the last window of slot n. 17 arrivals from   n and is taken once its last window       14, 15
                    40 cycles before to 8 cycles after the        opened. Every arrival is granted in its
                    opening edge. A residential flow held over    window. The residential flow resumes
                    two windows. Sixteen windows on two edges in  within 64 cycles of each closing. Each
                    a row behind a held port, one descriptor a    of the sixteen flows is granted once in
                    flow. 24 openings, one an edge, of ONUs       its window. Each of the 24 openings
                    whose class 2 or 3 flow takes a descriptor    grants its fronthaul descriptor by
                    just before the peek, with other flows in     cycle 4.
                    between.
stall               All 1,024 flows backlogged behind a held      No loss or repeat, and CNT_EXPIRED        4, 12e
                    port. 32 windows open, and their flows are    counts at least the 32 entries of the
                    enqueued while they are open, so that 767     closed windows. Every descriptor of the
                    residential and 32 fronthaul entries stand    refill leaves.
                    in the tree. Those windows close and 224
                    more open and close before the port is
                    released. After the drain, a refill of 288
                    residential flows of ONUs with bit 5 clear,
                    one descriptor each, three cycles apart,
                    behind a held port (section 5).
rejects             Reset values and field widths, unmapped       Each reject counter and CNT_WIN, the      5, 7, 16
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
shaper              One ONU with two descriptors of 16,383 bytes  The second grant comes 63 to 73 units     6
                    from an empty bucket, at 256 bytes a unit,    after the first, or 2,340 to 2,350 with
                    and two more shaped ONUs kept backlogged for  +clamp, and both other ONUs keep their
                    80 units. With +clamp the ONU runs at 7       rates.
                    bytes a unit, past the clamp of 2^11 units,
                    for 2,360 units.
limits              LIMIT0 of 8 on a closed ONU. LIMIT1 of 16 on  The last four of twelve are returned      9, 12c,
                    a shaped flow offered far above its rate      dropped within 64 cycles, and the eight   17
                    while eight windows come and go. A held flow  kept take the eight banks in turn. The
                    taking every eighth slot. RESERVE of 256      queue state never exceeds the limit and
                    with the rest of the pool held by             the first grant of each window comes
                    residential flows during a window.            within the bound. Other flows go on with
                    Two held flows taking the first two slots of  one bank full. Reserve drops, and
                    every turn until both of their banks are      fronthaul grants from the reserve.
                    full.                                         The slot after the two full banks comes
                                                                  from the bank after them.
single_flow         One fronthaul flow at full rate through a     Every queue-state access completes        10
                    long window, then near empty, then pairs of   within 20 APB cycles, with a count no
                    descriptors into the empty queue, the second  larger than offered. Each bucket written
                    0 to 31 cycles behind the first. Then one     in traffic reads back as written, with
                    residential flow of 8-byte descriptors, with  its time stamp moved forward only, and
                    four writes of an empty bucket with no rate   its flow is not granted while it stays
                    among its own checks.                         below zero. A flow granted in a row
                    Then a fronthaul flow granted in a row        beside an open root with a later end
                    beside an open fronthaul root with a later    takes a grant every three cycles while
                    end, in eight forms of the root's arrival.    the port is ready.
protection          768 backlogged residential flows over two     In each gap every flow keyed before the   6, 18
                    stretches of protection with 10-us gaps,      stretch goes once before any goes twice.
                    each one window of 2,000 ticks. With +full
                    each stretch chains 16 windows of 8,191
                    ticks, 2.28 ms.
reset_traffic       A core reset of 64 cycles with windows open   slverr during the reset and in the first  6, 8
                    and traffic flowing, an APB reset cutting     APB cycle after it. STATUS, registers
                    off a write, and a core reset with a write    and counters at reset values, and
                    crossing the bridge. Before the first reset,  traffic resumes. Neither flow of the
                    two ONUs with buckets far below zero, one     buckets below zero is granted.
                    with no reciprocal and one whose lead passes
                    the clamp.
reset_sweep         Both resets at minimum length from the        Every access completes. A descriptor and  8
                    start. A core reset of 64 cycles starting in  a timing message offered through each
                    each core cycle of an APB transfer, an APB    reset are taken after initialization and
                    reset of 8 cycles in each APB cycle of a      granted. The first access after an APB
                    transfer, and both together. An access held   reset is answered correctly. After
                    through an APB reset.                         power-up, 16 shaper words from ONU 0 to
                                                                  255 read as a full bucket at the
                                                                  highest rate.
random              Random slots, ONUs, lengths, bucket rates,    The checks of section 2 under random      1, 3, 5
                    ready pattern and gaps, with random APB       stalls.
                    reads. With +nested=1 the windows go to six
                    ONUs with lengths of 5 to 150 ticks, so that
                    windows of one ONU nest. With +hold=1 the
                    windows go to 64 ONUs and the grant port is
                    held low for 3 to 40 ticks at a time, every
                    100 to 1,200 cycles, so that windows open
                    and close behind a held grant.
stale_key           ONU 140 keyed in the heap by the end of a     ONU 140 is granted before each of ONUs    20
                    long window W2, below ONU 142 in the root     142 to 145, by the run's own check and
                    lane and ONUs 143 to 145 at the root, behind  the model's fronthaul order.
                    a held port. A window W1 of ONU 140 with an
                    end before that of ONU 142 opens, and the
                    port is released 20 cycles after its edge.
                    ``+form=N`` (1 to 7) places W1 among other
                    windows at its edge and ``+release=N`` sets
                    the release cycle (section 5).
key_wrap            720 backlogged residential flows on 240 ONUs  No flow keyed after the first stretch     18
                    over three stretches of protection of 16      began is granted while a flow keyed
                    chained windows of 8,191 ticks (2.28 ms),     before it waits. Each gap gives at least
                    with gaps of 45 ticks. Four fresh flows of    one grant in 16 cycles while flows wait.
                    ONUs 240 to 255 take one descriptor in each
                    gap. Outside the sign-off list.
lookup_wait         Four fronthaul flows of one end alternate     A fronthaul grant is offered by cycle 4   none
                    through the heap while a later-ending window  of each opening.
                    opens, and 24 first descriptors of empty
                    residential queues arrive 40 or 50 cycles
                    before the edge. The alternation's phase
                    moves by one cycle in each of 16 rounds for
                    each lead. Outside the sign-off list.
circular_wait       ONU 106's flow granted in a row, ONU 90's in  No 96 cycles with the port free while an  none
                    the root lane, ONU 18 opening with a          open ONU has a fronthaul descriptor
                    backlog, and a descriptor reaching ONU 26's   queued. ONU 18 granted in its window, in
                    empty queue 2 to 16 cycles before its window  end order.
                    closes, in 30 rounds.
closed_hold         ONU 10 granted in a row until its window      The first grant after the edge goes to    none
                    closes, then reopened 1 to 12 ticks later at  ONU 140, and the grants follow in end
                    the edge of ONU 140's earlier-ending window,  order.
                    with and without a residential grant
                    between.
distinct_ends       Eight ONUs with one window each, ends 8       At least 225 M descriptors/s over 20,480  none
                    ticks apart, a 10-byte descriptor every 4     cycles, no open backlogged flow 200
                    cycles to each in turn, each to an empty      cycles without a grant, every grant in
                    queue.                                        its window.
edge_intake         Eight windows of four ticks open at every     Each descriptor taken within 8 cycles of  none
                    edge for 32 edges, four ONUs of each get a    its offer, granted in its window, and no
                    descriptor 2 to 8 cycles after the edge       grant while an earlier end has waited 16
                    (+form=a) or a tick before the window opens   cycles.
                    (+form=b).
drop_edge           LIMIT1 = 0, ONU 11 opening at edge E with     ONU 11's first grant by cycle 4 of E.     none
                    four queued, a residential flow granted in a
                    row until cycle 2 and a class-1 descriptor
                    every 3 cycles from 25 to 40 cycles before
                    E, with the port free or held in cycles -6
                    to -1.
drop_turn           LIMIT1 = 0 and 40 class-1 descriptors while   ONU 60's first grant two cycles after     none
                    ONU 60's window opens with four queued, a     the held drop's transfer, and no two
                    drop held by gnt_ready for 2 to 30 cycles.    drops in a row while it has grants.
held_edge           A grant held from cycle 2 of an opening edge  ONU 71's first grant by cycle 4 of that   none
                    and released in cycle 0 to 8 of the edge, 96  edge, or two cycles after the transfer.
                    cycles later, at which ONU 71's window
                    closes and its next opens.
row_edge            ONU 80's flow granted in a row every three    ONU 81's first grant by cycle 4 of the    none
                    cycles until its window of 2 to 4 ticks       edge.
                    closes at the edge of ONU 81's window, at 48
                    phases.
closed_claim        ONU 210's entry closes in the opening buffer  Each descriptor of ONU 210 leaves the     none
                    behind a held port with other entries ahead,  port once, and the first opening grant
                    and three windows of ONU 210 open at the      comes by cycle 4.
                    next edge behind 0 to 5 windows of empty
                    queues, the port released in cycle 0 or 2.
                    window_merge runs these 72 forms. The
                    closed_claim run adds 24 forms in which ONU
                    210 also has a window from the closing edge,
                    so that its closed entry is found open
                    again.
closed_first        One to three windows open behind a held port  Each descriptor of ONU 210 leaves the     none
                    one edge ahead of ONU 210's and end later,    port, and the first grant after the
                    so that ONU 210's entry is first in the       opening of its next windows comes by
                    opening buffer when its window closes. No     cycle 4.
                    window of ONU 210 opens at that edge, and
                    three open at the next, behind 0 or 3
                    windows of empty queues. The port is
                    released in cycle 0 or 9 of the closing
                    edge.
full_buffer         Two to four windows open behind a held port   ONU 190 is granted before each of the     none
                    one edge ahead of six fresh windows and then  six, as the INSERT at the edge of a flow
                    ONU 190's, which ends first, so that the      that found the buffer full (block
                    opening buffer is full when the seventh is    specification, section 4.5) requires.
                    answered. The port is released in cycle 8 or
                    12 of the edge.
rekey_pair          ONUs 160 and 161 in the heap keyed by long    ONU 161 is granted before ONU 163, since  none
                    windows, ONU 161 at the root and ONU 163 in   its nested end counts from cycle 4 and
                    the lane, ending between ONU 161's two ends.  the root ranks by its lookup (block
                    ONUs 160 and 161 each open a nested window    specification, section 7.1). With
                    at one edge. Eight empty windows of the next  ``+opening`` also before ONU 164.
                    edge delay ONU 161's late re-key to the tick
                    after. The port is held until cycle 4. With
                    ``+opening`` ONU 164 also opens a fresh
                    window with its flow queued, ending before
                    ONU 163.
lane_pop_taken      ONU 89 in the holding register with a         Every handle leaves the grant port once,  none
                    surplus entry in the heap, ONUs 234 and 50    and every descriptor of ONUs 120 and 89
                    through the lane and the heap, both closing   is granted.
                    at edge E, with the port released in cycles
                    -8 to 6 of E (45 rounds).
first_after_close   ONU 30 granted in a row in W1 until it        ONU 30's first grant by cycle 4 of W2's   none
                    closes, W2 one tick later, ONUs 31 and 32     edge, and before ONUs 31 and 32.
                    opening with it behind 0 to 2 windows, with
                    stalls of 1 to 4 cycles in W1 (96 rounds).
late_heir           ONU 120's W1 reached 12 to 32 cycles before   A descriptor of ONU 120 sent in W2 is     none
                    the edge of W2, nested in W1 and listed in    granted in W2.
                    place 16 or 23 behind fillers.
last_place          32 windows open, 8 closing and 8 opening at   Each handle leaves once, and ONU 100's    none
                    one edge, ONU 100 in place 39, its grant 19   later descriptor is granted in W2 when
                    to 40 cycles before the edge.                 the grant counted against W1.
rival_close         ONU 250 backlogged and opening at edge E      A fronthaul grant of either ONU by cycle  none
                    with an empty heap, ONU 248's window closing  4 of E.
                    at E and five of its descriptors from cycle
                    -9 to -12 of E (80 rounds).
rival_edge          ONU 246 with six queued opening at edge E,    ONU 246's first grant by cycle 4 of E.    none
                    ONU 244's window closing at E and five of
                    its descriptors every two cycles from 6 to
                    19 cycles before E (56 rounds).
cover_tie           ONUs 0 to 23 with two descriptors each,       Every descriptor granted in its window,   33
                    eight windows opening at each of three ticks  each flow within 96 cycles once due,
                    and ONUs 0 to 7 a second, nested window each  no 96 idle cycles on a free port.
                    from the fourth.
close_pair          ONU 20 backlogged and opening at edge E,      ONU 20's first grant by cycle 4 of E.     none
                    ONUs 140 and 200 (and 170 in one form)
                    closing at E, with 1 to 6 descriptors each,
                    the first offered 8 to 24 cycles before E (9
                    forms), and five forms (root behind 1 to 5)
                    in which one closing ONU's enqueue INSERT
                    issues before cycle 0 behind the other's
                    root. With +drawn=N, N more rounds draw 1
                    to 6 descriptors for each closing ONU, one
                    every 2 to 5 cycles, the first 1 to 30
                    cycles before E. With +idle=1, ONU 230 also
                    holds [27, 33) and no descriptor.
late_release        GUARD 8, ONU 30 with 80 queued and windows    A fronthaul grant by cycle 4 of W3's      none
                    W1, W2 and W3 from one slot, W1 and W2        edge, and ONU 30 granted within 96
                    reached by their first grants, ONU 140        cycles while W3 is open and its bytes
                    granted between them, single-cycle stalls,    are not yet granted.
                    s = 60, 57, 48 and 52. With +drawn=N, N
                    rounds draw s from 48 to 63, the slot's lead
                    from 68 to 78 cycles, stalls in about one
                    of six of the 48 cycles after the edge of
                    s, a trickle period of 4 to 9 cycles and a
                    first offer 5 to 8 cycles before that edge.
==================  ============================================  ========================================  =======

The design simulates at about 20,000 cycles a second in Verilator, so a
stretch of 2.28 ms or a lead of 2^11 units takes minutes. The runs of the
sign-off list therefore use the short forms, and the forms with
``+clamp`` and ``+full`` are run outside it. The ``protection`` run takes
``+periods=N`` for more stretches. Row 18 has no fix in the base
revision, so a failure of that run is a listed miss and stays in. The
heap_order form with ``+short_hold`` is also run outside the list, for
its time (section 4).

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
``heap_order`` run ends with the ``stale_key`` case and then its forms 1
to 5 of section 5 with the port released in cycle 6 and form 7 with the
release in cycle 20, and each can also be run alone as
``+test=stale_key`` with ``+form`` and ``+release``. Form 4 runs with
every ONU of the case moved up by 89 (``+shift=89`` alone), so that W1
is a window of ONU 229. Form 6 fails on the design (section 4), so it is
run outside the list.

The directed cases of the grant stage, the port and the intake also run
inside the list: ``heap_order`` ends with ``rekey_pair`` in both forms, ``circular_wait``,
``closed_hold`` and ``edge_intake`` form a, ``workload`` with
``distinct_ends``, ``stall`` with ``held_edge``, ``row_edge`` and
``lane_pop_taken``, ``rejects`` with ``drop_turn``, ``drop_edge`` and ``late_heir``,
and ``window_merge`` with ``closed_claim``, ``closed_first``,
``full_buffer`` and ``first_after_close``. Each also runs alone by its
name. ``edge_intake`` form b, the ``closed_claim`` run with all its
forms, ``last_place``, ``rival_close``, ``rival_edge``, ``cover_tie``,
``close_pair``, ``late_release`` and the random run's held form with
seeds 1, 7, 24, 42 and 52 (``held_port``, ``held_port_7``,
``held_port_24``, ``held_port_42``, ``held_port_52``) run outside the
list. Each of the five failed the fronthaul order on the RTL of commit
``a4b719f``, and seed 52 still fails (signoff/pending,
long-bench-held_port_52). The drawn forms of ``close_pair`` and
``late_release`` with 150 rounds each (``close_pair_drawn``,
``late_release_drawn``) and ``close_pair`` with ``+idle=1``
(``close_pair_idle``) also run outside the list; the last fails in its
five root-behind forms (signoff/pending, long-bench-close_pair_idle). A grant of ``last_place``
offered before W1's edge counts against W2 alone (block specification,
section 12.1), so the check of the later descriptor applies only to a
grant offered while W1 is open.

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

On the bench of this revision, with the two cases that section 5 adds for
mutants 1 and 91 on the RTL of commit ``3929f05``, heap_order runs 66,054
cycles and limits 56,371, against 62,625 and 45,318 before. In the plain
build the twelve runs and random seeds 1 to 48 pass, two at a time beside
other jobs. In two passes of the bench check's own build the twelve runs
took 25.2 s and 23.7 s together, heap_order 2.7 s and 2.2 s of it and
limits 2.4 s and 1.5 s, and the workload's FIGURE mdesc_per_s stayed at
260.1. The sign-off list now runs random with seed 19 in place of seed 7
(section 5). Seed 19 runs 61,186 cycles, and with it the twelve runs took
24.0 s, random 2.6 s of it. It passes from six random start states and
from all ones in the mutant check's own build, with no mutant selected.

With ``+short_hold``, heap_order fails in the plain build. The port is
released three ticks after the fourth of four edges of eight windows, and
ONU 229 is granted first while ONUs 231 and 230 wait with earlier ends:

::

    BENCH FAIL 59697.919 ns: fronthaul grant of ONU 229 (key 854) while ONU 231 waits with the earlier key 852
    BENCH FAIL 60582.830 ns: heap_order thirty-two windows on four edges, short hold: grant order 207 229 230 231 228 ...

A copy of the boundary stage with a print of each late insert, kept
outside the repository, shows the fourth edge's late entries loaded for
insert one every four cycles, so that ONUs 229, 230 and 231 are loaded 40
to 48 cycles after their edge, and the port is released 49 cycles after
it. The three are then granted in the order of their inserts. The
interface description, section 3, puts every window in the fronthaul
order from cycle 5 of its edge, so this was a miss of the design and not
of the bench. The root lane now defers its step-back while a boundary
INSERT waits behind a held port, and the form passes on both revisions.
In the final revision it failed for another cause as well: the drain's
windows of 60 ticks still held two places at the fourth edge, so ONUs
230 and 231 were refused as the 33rd and 34th windows. The case now waits
until no window is open before it opens its 32.

The stale_key case with ``+form=5`` fails on the RTL of commit
``b1a2d4e``, in the plain build and in the mutant check's build with no
mutant selected. At the edge of W1 a window of ONU 146 nested in
its own, with its flow in the tree, is staged ahead of W1, while ONU 140
stands below the root. The first re-key of the edge is then ONU 146's,
and ONU 140 waits for its late entry. With the port released in cycle 6:

::

    BENCH FAIL 1541.513 ns: fronthaul grant of ONU 142 (key 48) while ONU 140 waits with the earlier key 40
    BENCH FAIL 1886.478 ns: stale_key form 5: ONU 142 granted at 9 cycles from the edge of W1, ONU 140 with the earlier end of W1 at 17

With the release in cycle 20 it passes. The interface description,
section 3, counts W1 in the fronthaul order from cycle 5 of its edge,
and the block specification, section 7.1, brings only the first re-key
of an edge to the root in time, so this is a miss of the design and not
of the bench. The boundary engine now re-keys the skipped nested window
that ends first at the edge, so the form passes and runs in the
``heap_order`` run.

Forms 6 and 7 of section 5, the cases of review rows 31 and 33, fail on
the RTL of commit ``212ebcb``. In form 6 the port is released so that
the held grant is taken in cycle 1. The re-key of W1 issues in cycle 1
and its entry is the root from cycle 3, and the opening buffer's head,
ONU 154, is committed in cycle 3 and offered in cycle 4:

::

    BENCH FAIL 1886.478 ns: stale_key form 6: opening head ONU 154 granted at 4 cycles from the edge of W1, ONU 140 with the earlier end of W1 at 9

In form 7 the middle window of ONU 140 re-keys its flow at its own edge
and takes a place of the issue arbiter's table, and its surplus entry
stays in the tree behind the held port. The re-key of W1 then finds the
ONU with a surplus entry and is taken as a duplicate, so ONU 140 keeps
the middle window's end and goes after ONUs 142 to 145:

::

    BENCH FAIL 1557.067 ns: fronthaul grant of ONU 142 (key 48) while ONU 140 waits with the earlier key 40

A build of the bench with a waveform of the issue arbiter, kept outside
the repository, shows both. In form 6 the re-key of flow 560 issues in
cycle 1 of the edge in cycle 1,378 and the root shows it from cycle 3.
In form 7 the re-key of the middle window issues in cycle 1 of its edge
with key 56 and takes place 0 for ONU 140, and at the edge of W1 the
re-key with key 40 leaves with ``bd_dup`` set and no operation issues.
The review row 33's fix, a re-key only for an end earlier than the
ONU's earliest open end, would not change form 7, since each of its
re-keys lowers that end. The issue arbiter now allows two surplus
entries of one ONU, so form 7 passes and runs in the ``heap_order`` run.
Form 6 stays outside the sign-off list and is reported for the RTL.

The ``lookup_wait`` run fails on the RTL of commit ``4dfee09`` at 8 of its
32 edges. In each, a fronthaul lane entry starts to wait in cycles -3 to 1
for a lookup of its own ONU, because ``lka`` serves the return queue's
issue stage and ``lkb`` serves queue events that wait behind enqueue
INSERTs, and the opening head and the holding flow, which rank after it,
wait behind it. A copy of the bench with a count of these waits, kept
outside the repository, gives a longest wait of 8 cycles, 6 of them with
the entry otherwise ready:

::

    BENCH FAIL 13534.758 ns: no fronthaul grant offered by cycle 4 of the opening in cycle 12178 (earliest key 199)
    BENCH FAIL: 8 errors in lookup_wait

With the grant stage's settle bypass and early lane fetch of a fronthaul
INSERT (block specification, sections 7.1 and 7.2) the run passes on
both revisions. It stays outside the sign-off list for its time.

The probe of the workload run over seeds 1 to 200 failed its final
STATUS check on seeds 102 and 160, with any_open and the open windows
one window away from the model. In both a window of the timing profile
opens or closes during the read of STATUS. With seed 102 ONU 22's
window closes at the edge of cycle 64,210, inside the read of cycles
64,171 to 64,234, and a waveform of the registers, kept outside the
repository, shows the core taking STATUS in cycle 64,201 with that window
still open. With seed 160 ONU 22's window opens at the edge of cycle
62,610, inside the read of cycles 62,578 to 62,641, and the core takes
STATUS in cycle 62,608, before the window is shown. The design showed
the count of the cycle in which it took the value, as the block
specification, section 7.2, gives, while the check compared it with the
model's count at the end of the read. The check now compares with the
count of each cycle of the read (section 2), and both seeds pass. With
the model's count of a cycle leaving out windows that have closed since,
seed 102 fails the new check again.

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
limits             Two held flows take the first two slots of every turn
                   until both of their banks are full. The next slot must
                   come from the bank after them.
heap_order         Thirty-two windows on four edges in a row behind a held
                   port after the counter load, each edge ending before the
                   one ahead of it, so that late entries of both banks insert
                   some cycles after their edge and a key of 0 ranks after
                   every end. The flows are granted in end order.
random             The sign-off list runs seed 19 in place of seed 7. It
                   catches the three mutants that seed 7 caught (4, 10 and
                   107 of the count of commit ``3929f05``) and also 93.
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
257.9 before and after, and none of the survivors moves it. The two full
banks of limits fail on mutant 1 of the count of commit ``3929f05``, and
the thirty-two windows of heap_order on mutant 91, with the lines given
in the table of survivors below. Without a mutant both pass in the
mutant check's own build. Random seeds 1 to 48 were run with each of the
survivors 0, 15, 92, 93 and 100, and only mutant 93 failed, with seeds
12, 19 and 46, each time on the first opening grant. Of the three, seed 19
also fails on mutants 4, 10 and 107.

The mutant figures of the sign-off check before and after the additions
are given in the following table.

=================================  ===========  ===========  ===========  ===========  ===========  ======
Figure                             First count  Before root  After root   Two cases    Seed 19      Bar
=================================  ===========  ===========  ===========  ===========  ===========  ======
Mutants over all modules           25 of 30     27 of 30     27 of 30     28 of 30     28 of 30     26
Mutants in control logic           13 of 20     13 of 20     14 of 20     15 of 20     16 of 20     14
=================================  ===========  ===========  ===========  ===========  ===========  ======

The third and fourth columns are on the RTL of commit ``0c5d6e9``, before
and after the case of the root behind a later window. The RTL of commit
``3929f05`` gives the fourth column's count with the same survivors, and
the fifth column is on that RTL after the two cases of limits and
heap_order above, in two whole runs of the check. The sixth column is not
from a whole run. It adds to the fifth the change of the random seed,
from single runs of mutants 4, 10, 93 and 107 with seed 19 in that
check's build. Both bars are met. The survivors of the fourth count are
listed in the following table with the check that catches each, or the
reason why none does. Mutants 102 and 106 cannot change an output, by the
argument given. For 0, 15, 92 and 100 no check was found that follows
from the interface description. Each moves the cycle of some peeks,
inserts or grants, and the reasons rest on reading the RTL, not on a
comparison of each run's grants with and without the mutant.

====================================  ========================================
Mutant                                Outcome
====================================  ========================================
0, ``dsch_boundary_stage`` 449,       Not caught. The claim and the load of
staged entry 6 never takes its        the opening buffer do not use the
answer                                entry's answer flag, so a flow found in
                                      time is still buffered, and the entry
                                      becomes a late entry whose peek finds
                                      the bit set and whose insert leaves as a
                                      duplicate. A flow that found the buffer
                                      full is inserted one peek later. The
                                      second peek of an empty queue is made
                                      only for a window peeked in phase 2 or
                                      3, which the seventh window of an edge
                                      never is, and an answer before the
                                      admission needs the admission held for
                                      five cycles, while the tail scan frees
                                      two places a cycle. What remains moves
                                      late peeks and inserts by a few cycles,
                                      for flows that the bound of the
                                      interface description, section 3, does
                                      not cover. No run reaches the branch for
                                      an answer before the admission (line 492
                                      in the coverage check's list of lines
                                      not reached).
1, ``dsch_queue_free`` 58, the third  Caught by limits. Two held flows fill
step of the bank choice counts as     two adjacent banks, and the next slot
found when its bank is empty          must come from the bank after them. With
                                      the mutant it comes from the one after
                                      that: "after full banks 4 and 5 the next
                                      slot is in bank 7, expected 6".
15, ``dsch_grant_transit`` 177,       Not caught, by reasoning only. The
second record of a recent INSERT      record keeps the key of a fronthaul
lost                                  INSERT issued two cycles after another
                                      until the heap root shows it. Without
                                      it, a candidate that ranks after that
                                      flow can be committed once in those
                                      cycles. At the ports this is the same as
                                      the flow's descriptor arriving a few
                                      cycles later, and the intake latency
                                      before the INSERT is not specified, so
                                      no check of the interface description
                                      tells them apart.
91, ``dsch_boundary_stage`` 510,      Caught by heap_order. The reset term is
late entry 8 cleared in every cycle   inverted, so the end of late entry 8
in which it is not loaded (control)   lasts only the cycle after its load.
                                      Behind a held port the fourth edge's
                                      first late entry inserts 20 cycles after
                                      its edge with key 0, which the high key
                                      bits rank after every end, and ONU 224
                                      goes after ONU 208 instead of after ONU
                                      225, with 17 errors of the model's
                                      fronthaul order.
92, ``dsch_grant`` 911, a             Not caught. In the choice a residential
residential lane entry ranked as      lane candidate needs any_open clear in
fronthaul against the opening buffer  the cycle before, and the buffer's head
(control)                             needs its ONU open in that cycle, so the
                                      changed terms never meet. The change
                                      reaches only the registered gate of the
                                      head in the two cycles after a
                                      residential root is POPped, which delays
                                      the head by one commit when that POP
                                      issues in the edge cycle and the head
                                      would be committed in cycle 3. In a
                                      trial case of 32 openings over
                                      residential flows taking turns through
                                      the root, with stalls of one to four
                                      cycles before each edge, the residential
                                      grants kept cycles -9, -5 and -1 of each
                                      edge and every first opening grant came
                                      in cycle 3, with and without the mutant,
                                      so the case was not kept.
93, ``dsch_grant`` 985, the root      Caught by random with seed 19. The lane
compared the wrong way with the       decides whether to POP the root in the
opening buffer's head (control)       cycle in which the buffer's head is
                                      committed the wrong way round, so a root
                                      that ranks no later than the head is
                                      POPped a decision late. The first grant
                                      of an opening then misses cycle 4: "no
                                      fronthaul grant offered by cycle 4 of
                                      the opening in cycle 9618 (earliest key
                                      158)".
100, ``dsch_grant_transit`` 104, an   Not caught, by reasoning only. A transit
entry leaves whenever the root shows  entry is a flow between the candidates
its flow, with no POP (control)       and its INSERT, so the heap does not
                                      hold it, and the root shows its flow
                                      only as the stale word of an empty heap.
                                      A losing holding flow with an empty heap
                                      and a free lane goes to the lane and
                                      makes no entry, so the case needs a busy
                                      lane, an empty heap and a stale root
                                      word of that flow at once. Its effect is
                                      then one grant of a later flow before
                                      the returning one, as for mutant 15.
102, ``dsch_heap_ram_level`` 116,     No output can change. The entries of
bypass on a write with no read        level 5 are used only by stage 4 in its
(control)                             compare cycle, which is always the cycle
                                      after a read of level 5, and in such a
                                      cycle the bypass flag and word are those
                                      of the design. The flag differs only in
                                      the cycle after a write with no read,
                                      whose read data nothing uses, and the
                                      bypass word is read only in a cycle
                                      after it was written.
106, ``dsch_queue`` 1355, an extra    No output can change. The extra read
read of ``u_qstate_ram1`` on an       comes only in a cycle in which no reader
intake fill of the other couple       of couple 0 has a read, since every such
(control)                             read (look miss, peek, retry, indirect)
                                      comes ahead of it for ``u_qstate_ram1``
                                      and reads both macros of the couple.
                                      Every reader takes macro data only in
                                      the cycle after its own read, and the
                                      fill of that cycle takes the other
                                      couple's data, so the word read is never
                                      used.
====================================  ========================================

The mutant check of run 50 (run record 12, section 2)
draws the same terms under new numbers. Its base survivors in control
logic are 92, 99, 101, 105 and 109, of which 92, 99 and 101 are the terms
of 92, 100 and 102 above and 105 that of 106. The final revision adds
102 (a released bit of place 39 held at 1) and 108 (the shaper's second
key register's valid bit inverted), which were not traced. Mutants 109
and 105 are treated in the following table. The case for 109 was added
after run 50, in two of the 70 rounds of window_merge's form, so it
depends on the boundary engine's peek timing.

====================================  ========================================
109, ``dsch_boundary_obuf`` 122, a    Caught by window_merge. The scheduled
closed entry dropped in a cycle with  bit of a closed entry is cleared in a
a take (control)                      cycle in which another entry is taken,
                                      and the entry stays until a cycle with
                                      no take, which clears the bit again. A
                                      claim of a window of its ONU in the
                                      first cycle puts the flow into the
                                      buffer, and the second clear frees its
                                      bit, so the ONU's next window of the
                                      same edge claims the flow once more.
                                      Both entries are shown at the edge:
                                      "grant offer of handle 729, which
                                      already left the grant port". It fails
                                      in the rounds with four ONUs offered
                                      again, three closed, claims from place 1
                                      or 2 and the port released in cycle 0.
105, ``dsch_queue`` 1378, an extra    No output can change. This is the term
read of ``u_qstate_ram1`` on an       of mutant 106, and its argument still
intake fill of the other couple       holds. The fill priority of the intake
(control)                             only withholds the write-back grant, and
                                      the macro selection keeps every reader
                                      of couple 0 (look miss, peek, retry,
                                      indirect) and every write-back of its
                                      second macro ahead of the fill. The
                                      extra access is a read, and every reader
                                      takes macro data only in the cycle after
                                      its own read. The twelve runs print the
                                      same trace with and without the mutant.
====================================  ========================================

The mutant check on commit ``c8668ef``, after the residential key time,
the nested-window re-key and the return-queue bound, gave 22 of 30 over
all modules and 13 of 20 in control logic. Four of its survivors are
caught by forms of the stale_key case, which place W1 among other
windows at its edge, so that its re-key is or is not the first of the
edge. The interface description, section 3, counts W1 in the fronthaul
order for every grant offered after cycle 4 of its edge, and the block
specification, section 7.1, brings the first re-key of an edge to the
root by cycle 3 and ranks a root by its lookup. The forms are given in
the following table. Fresh windows are those of ONUs 147 to 152 with no
window open before and an empty queue.

=====  ===============================================================
Form   Windows at the edge of W1, in staging order
=====  ===============================================================
1      six fresh windows, a window of ONU 153 nested in its own with an
       empty queue, then W1
2      a window of ONU 146 nested in its own with two descriptors queued,
       then W1, with ONU 140 at the root (W2 ends before ONU 143's end)
3      two fresh windows, W1, two fresh windows, the nested window of
       ONU 146, two fresh windows
4      six fresh windows, then W1
5      as form 2, with ONU 140 below the root
6      a fresh window of ONU 154, ending 10 ticks after W1 and before ONU
       142, with two descriptors queued, then W1, with ONU 140 below the
       root, run with ``+release=0`` (review row 31), outside the sign-off
       list
7      W1 alone, after a window of ONU 140 that opened 20 ticks earlier
       nested in W2 and ending after ONUs 142 to 145, so that three nested
       windows of ONU 140 are open (review row 33)
=====  ===============================================================

Form 6 also requires ONU 140 to be granted before ONU 154. ONU 154 had no
window open before the edge, so its grant can only be chosen under the
windows after it, in which W1 ends first. The interface description,
section 3, counts W1 in the fronthaul order only after cycle 4 of its
edge, and read alone that would let ONU 154 go first. The block
specification, section 7.2, grants a flow that enters the heap with an
earlier end than the buffer's head first, and the form follows it.

Without a mutant, forms 1 to 4 pass with the port released in cycle 6
and in cycle 20, and form 2 also in cycles 3, 4, 5, 8, 10, 12 and 15.
heap_order runs these four with the release in cycle 6, then form 5
with the release in cycle 6 and form 7 with the release in cycle 20.
The survivors outside the issue arbiter's surplus block and the grant
stage's lane rules are listed in the following table with the check that
catches each, or the reason why none does. Mutants 16, 92 and 100 are the
mutants 15, 92 and 100 of the table above, at their new lines, and the
reasons given there still apply.

====================================  ========================================
Mutant                                Outcome
====================================  ========================================
1, ``dsch_boundary_stage`` 491,       Caught by heap_order in form 4. Entry 6
staged entry 6 never takes its        never becomes a skipped flow, so W1 is
answer                                not re-keyed at the edge and waits for
                                      its late entry: "fronthaul grant of ONU
                                      142 (key 48) while ONU 140 waits with
                                      the earlier key 40" and "stale_key form
                                      4: ONU 142 granted at 9 cycles from the
                                      edge of W1, ONU 140 with the earlier end
                                      of W1 at 22".
5, ``dsch_boundary_pick`` 29, the     Caught by heap_order in form 3. The
prefix of the edge re-key pick loses  prefix of entry 5 loses entries 1 and 2,
entries 1 and 2 for entry 5           so the nested entries 2 and 5 are picked
                                      together, the edge loads entry 7 (the OR
                                      of the two places), and the late entries
                                      of both lose their re-key: "fronthaul
                                      grant of ONU 142 (key 48) while ONU 140
                                      waits with the earlier key 40" and
                                      "stale_key form 3: ONU 142 granted at 9
                                      cycles from the edge of W1, ONU 140 with
                                      the earlier end of W1 at 32".
97, ``dsch_grant`` 594, the root's    Caught by heap_order in form 2. The
lookup on ``lka`` never shown open    first re-key of the edge is ONU 146's,
(control)                             so ONU 140 at the root is ranked by the
                                      lookup alone until its late re-key:
                                      "fronthaul grant of ONU 142 (key 48)
                                      while ONU 140 waits with the earlier key
                                      40" and "stale_key form 2: ONU 142
                                      granted at 9 cycles from the edge of W1,
                                      ONU 140 with the earlier end of W1 at
                                      14". With the port released in cycles 3
                                      to 10 the form fails on the mutant, and
                                      from cycle 12 on it passes.
108, ``dsch_boundary_stage`` 419,     Caught by heap_order in form 1. Entry 6
entry 6 taken as a re-key whenever    asks for a re-key with its empty queue,
it is nested (control)                so it is picked ahead of W1 in entry 7,
                                      which then waits for its late entry:
                                      "fronthaul grant of ONU 142 (key 48)
                                      while ONU 140 waits with the earlier key
                                      40" and "stale_key form 1: ONU 142
                                      granted at 9 cycles from the edge of W1,
                                      ONU 140 with the earlier end of W1 at
                                      31".
9, ``dsch_grant`` 1703, the lane      No run of the list can change an output,
term of the residential keys held     and no stimulus that the specification
outside the tree inverted             allows shortens it. ``resident_behind``
                                      reaches only the register that clears
                                      the quiet count of the key time, and
                                      that count is used only when an
                                      advance would take ``rkey`` into a new
                                      octant. ``rkey`` starts at 0 with the
                                      core reset and follows TIMEBASE[18:6],
                                      which APB cannot load, so the first such
                                      advance comes 1,024 advances, about
                                      1,048,576 cycles (1.17 ms), after the
                                      core reset. Every run of the list ends
                                      within 130,000 cycles of its last core
                                      reset. At about 20,000 cycles a second
                                      one run would need about 52 s to reach
                                      that edge, against 40 s for all twelve.
25, ``dsch_grant_return`` 172, key    Not reachable, for the reason given for
bit 12 of a return-queue entry read   mutant 9. ``behind`` feeds only
as 0 in its octant test               ``resident_behind``. In addition, the
                                      mutant changes the test only for a key
                                      with bit 12 set, and a key is at most
                                      2^11 units ahead of ``rkey``, so none
                                      has that bit before ``rkey`` reaches
                                      2,048, about 2.1 million cycles after
                                      the core reset.
27, ``dsch_residential_time`` 136,    Not reachable, for the reason given for
bit 3 of the quiet count held at 1    mutant 9. The count then passes 32
                                      values before it is done instead of 64,
                                      and it is read only at an octant edge.
                                      The long forms that reach the hold
                                      (protection with +full, key_wrap) take
                                      174 s to 270 s and were not run on this
                                      mutant.
22, ``dsch_heap_flop_level`` 93, bit  Not caught, and not argued in full. The
20 (flow bit 7) of the write bypass   bypass word of level 2 is taken only
of level 2, side 1, held at 1         when a node of that level is written in
                                      the cycle in which the operation behind
                                      reads its pair. Random seeds 1 to 48
                                      pass with it. Whether a run reaches a
                                      read that uses the bypass word with an
                                      ONU whose bit 5 is 0 was not measured.
====================================  ========================================

With the four forms heap_order runs 89,978 cycles, against 70,712
before. In the bench check's own build the twelve runs then took 30.9 s
together, two at a time beside other jobs, heap_order 2.8 s of it, and
the workload's FIGURE mdesc_per_s was 258.2. In the plain build the
twelve runs and random seeds 1 to 48 pass. Random seeds 1 to 48 also
pass with mutants 16 and 22 in the mutant check's build. The whole
mutant check on this bench, on the RTL of commit ``b1a2d4e``, gives 24 of
30 over all modules (bar 26) and 15 of 20 in control logic (bar 14).
Mutants 1, 5, 97 and 108 are caught by heap_order, and the survivors are
0, 9, 16, 22, 25, 27, 92, 94, 100, 102 and 106.

The mutant check of run 40, on the RTL of commit ``76abf91``, gave 24 of
30 over all modules and 16 of 20 in control logic. Its survivors are
listed in the following table with their treatment. Mutants 9, 25 and 27
are those of the table above, and 16, 92, 99, 101 and 105 are the
mutants 15, 92, 100, 102 and 106 of the first table, at their new lines.
The reasons given there still apply, except where the table says more.

====================================  ========================================
Mutant                                Outcome
====================================  ========================================
0, ``dsch_heap_issue`` 384, the own   Caught by heap_order in form 4, which
bit of ONU 229 never updated          now runs on ONUs 229 to 242. The bit
                                      stays 0, so the re-key of W1 finds no
                                      own entry and leaves as a duplicate,
                                      and ONU 229 keeps the end of W2:
                                      "fronthaul grant of ONU 231 (key 48)
                                      while ONU 229 waits with the earlier
                                      key 40" and "stale_key form 4: ONU 231
                                      granted at 9 cycles from the edge of
                                      W1, ONU 229 with the earlier end of W1
                                      at 32". The bit of another ONU is
                                      tested only where a run re-keys a
                                      flow of that ONU in the tree.
22, ``dsch_heap_flop_level`` 93, bit  Caught by stall. The bypass word of a
20 (flow bit 7) of the write bypass   node is read only when an operation
of level 2, side 1, held at 1         reads the node's pair in the cycle in
                                      which the operation ahead writes it,
                                      which takes operations three cycles
                                      apart. Node 1 of level 2 is on an
                                      INSERT's path only once the subtree of
                                      node 0 (255 entries) is full. The
                                      run's refill therefore sends 288
                                      residential flows of ONUs with bit 5
                                      clear behind a held port, one
                                      descriptor each and three cycles
                                      apart. With the mutant the first such
                                      read puts the flow with bit 7 set into
                                      the tree and the flow's entry is lost:
                                      "flow 602 still holds 1 descriptors"
                                      and "stall right branch: 1 descriptors
                                      never left the grant port". A copy of
                                      the level with a print of each bypass,
                                      kept outside the repository, shows
                                      nine reads of the bypass word of node
                                      1 in the run, all in the refill. Sent
                                      at the intake's own rate, the INSERTs
                                      came two cycles apart and no read used
                                      the bypass word.
9, 25 and 27, the residential key     Not reachable, as given above. The
time                                  first octant edge comes 1,048,576
                                      cycles after a core reset. The longest
                                      run of the list is protection with
                                      125,181 cycles, and the runs simulate
                                      at 16,000 to 26,000 cycles a second,
                                      so one run to that edge takes 40 to 65
                                      s, against 40 s for all twelve.
16, ``dsch_grant_transit`` 177, the   Not caught. A copy of the unit with a
second record of a recent INSERT      print of each use of the record, kept
lost                                  outside the repository, shows one use
                                      in the twelve runs, in stall, for two
                                      INSERTs of ONUs 118 and 119 with one
                                      key, which may go in either order.
                                      Two trial cases never used it: a
                                      holding flow and a root both beaten by
                                      an opening, with the port released in
                                      each of eight cycles around the edge,
                                      and a holding flow beaten by two
                                      openings with one end beside a third
                                      with a later end. In the edges traced,
                                      the lane takes one of the two losing
                                      flows with its head word, and it steps
                                      back, if at all, only after the
                                      other's INSERT has reached the root,
                                      so the INSERTs come at least seven
                                      cycles apart with the lane's POP
                                      between them. Neither case was kept.
92, 99, 101 and 105 (control)         Not caught, for the reasons given in
                                      the first table.
====================================  ========================================

Mutants 0 and 22 were also applied by hand to a copy of the RTL, and the
run that catches each failed there with the lines given. For mutant 0
the copy leaves out the issue arbiter's two assertions on the own bits,
since the mutant check reads the RTL without assertions and one of them
stops the run. With the refill, stall runs 48,495 cycles against 45,731,
and the other runs keep their cycles. In the plain build the twelve runs
took 32.2 s and 36.0 s together in two passes, two at a time beside
other jobs, with the workload's FIGURE mdesc_per_s at 258.2, and they
and random seeds 1 to 48 pass. The bench check's own build gives 22.9 s
of simulation for the twelve. In a build of the bench on the mutant
check's netlist of run 40, with its random start values, every mutant
caught in run 40 is still caught by the run that caught it there. The
whole mutant check on this bench then gives 26 of 30 over all modules
(86.7%, bar 26) and 16 of 20 in control logic (80%, bar 14), with
survivors 9, 16, 25, 27, 92, 99, 101 and 105.

With seed 19 the coverage check gives 98.8% of lines and 97.8% of
branches, as before. The coverage points that the runs still miss are
listed in the check's own file ``coverage/uncovered.txt``. None has been shown to be out of reach
of the ports, so no exclusion is configured.

The mutant check after the hand-over of a closed entry and the
earliest-ending edge re-key left three survivors in control logic. Each
was applied by hand to a copy of this revision's RTL and run with the
case given in the following table. Line numbers are those of this
revision.

====================================  ========================================
Mutant                                Outcome
====================================  ========================================
6, ``dsch_boundary_obuf`` 254, the    Caught by window_merge in closed_first.
hand-over term of the retire flags    The check inverts the term in entry 0
inverted in entry 0                   only. A closed entry in the first place
                                      then retires whenever the stage's
                                      answer register holds its ONU outside a
                                      hand-over, which it still does in cycle
                                      1 of the closing edge when that ONU's
                                      window was the last one peeked. The
                                      entry leaves without its clear and the
                                      flow's scheduled bit stays set, so the
                                      claims of its next windows are refused:
                                      "no fronthaul grant offered by cycle 4
                                      of the opening" and "closed_first, 1
                                      open ahead, claims from place 0, port
                                      released in cycle 0: 2 descriptors
                                      never left the grant port". The
                                      closed_claim forms keep ONU 210's entry
                                      behind two to seven others, so it never
                                      reaches the first place closed.
1, ``dsch_boundary_stage`` 560,       Caught by window_merge in full_buffer.
staged entry 6 never takes its        The edge re-key is now taken from the
answer                                answer itself, so a lost answer no
                                      longer costs W1 of form 4 its re-key.
                                      What remains is a seventh window that
                                      finds the opening buffer full. Its
                                      entry is not marked held, so its late
                                      entry peeks again before the INSERT:
                                      "full_buffer, 3 open ahead, port
                                      released in cycle 8: ONU 180 granted at
                                      11 cycles from the edge, ONU 190 with
                                      the earliest end at 15". The interface
                                      description, section 3, counts such a
                                      flow only after cycle 24, and the check
                                      follows the INSERT at once of the block
                                      specification, section 4.5.
96, ``dsch_grant`` 627, the root's    Not caught by the list. This is the
lookup on ``lka`` never shown open    term of mutant 97 above. The edge
(control)                             re-key now goes to the nested window
                                      that ends first, which in form 2 is
                                      W1, so the lookup is no longer needed
                                      there. rekey_pair leaves the second
                                      nested ONU at the root until its late
                                      re-key in the tick after, and it fails
                                      with the mutant, but it fails on the
                                      design too with the same lines, so it
                                      runs outside the list. A trial with
                                      ONU 163 ending after ONU 161's heap key
                                      passed with and without the mutant,
                                      with ONU 161 granted in cycle 14.
====================================  ========================================

Two faults of one line each, seen at the ports, are caught by the
checks given in the following table. Each was applied by hand to a copy
of the RTL of commit ``7100c9d``, and the table gives the runs that fail
with it. Line numbers are those of that commit.

====================================  ========================================
Fault                                 Outcome
====================================  ========================================
``dsch_shaper`` 148, the index of     Caught by the four-state reset_sweep
the initialization pass kept over     run: "reset_sweep after power-up:
the core reset                        shaper word of ONU 0 reads X". From
                                      a start of all zeros the fault cannot
                                      show, because every pass ends where the
                                      next begins and a whole pass wraps the
                                      index to 0. From an unknown or random
                                      start the pass begins inside the table
                                      and leaves the lowest words as they
                                      started. The two-state bench with
                                      random initial values fails with seeds
                                      1 to 6 and passes without the fault. It
                                      passed with every register started at
                                      ones, which is not explained.
``dsch_grant`` 631, the dequeue       Caught by single_flow in row_rate: "ONU
stage's hold taken from stage 1       90 granted in cycle 28 of its opening
instead of stage 0                    edge, 4 cycles after its grant before"
                                      in the first form. The holding flow's
                                      class is then stale in the cycle of a
                                      dequeue in a row, so an open fronthaul
                                      root with a later end holds the flow
                                      back one cycle. Throughput is not
                                      changed enough to show in the
                                      workload's figure.
====================================  ========================================

The four-state simulator was also run with the design's registers started
at random two-state values. The queue's assertion that no peek or dequeue
is requested before its initialization is done then fires at the first
clock edge, before the core reset has reached the queue. The assertion
does not allow for the state before the first reset, and no output
depends on it. It stays as it is.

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

8 Final revision
================

The final revision's bench is the base bench with the rules of the interface
description, section 7, added to the reference model, and one more run,
``release``, in place of ``random`` in the sign-off list. A released window keeps
its place among the 32 open windows of the REJ_OPEN test until its end, while
STATUS, ``any_open`` and the residential hold drop it at the edge at which it
closes.

8.1 Model
---------

Each fronthaul grant with the dropped bit clear counts its length in its cycle
``t``, the cycle of its first offer, against the window of its ONU that ends
first among those open in ``t`` and not yet reached. A window is open in ``t``
from the cycle after its opening edge up to the edge cycle at which it closes.
A window reached in ``t`` closes at the first edge after ``t + 2``, or at its end
if that comes first, and counts in CNT_RELEASED only in the first case. A window
without bytes is counted in CNT_RELEASED when its message is compiled and is not
written, so it sets no start for REJ_ORDER and takes no place for REJ_SAME.

Where the interface leaves the outcome free, the model keeps every allowed
outcome of each ONU's byte count as a list, at most 64 for one ONU. A list entry
holds the bytes counted against each window and the cycle that reached it. The
list forks when two windows of the ONU have one end tick and one opening edge,
and, after a counter load, when a window may or may not be open in ``t``. An
observation that one outcome forbids removes it: a fronthaul grant of an ONU
with no window open in that outcome, and a residential grant while the outcome
keeps a window of that ONU open. The checks of section 2 use, for each window,
the earliest and the latest close over the outcomes left. The fronthaul check
allows grants up to cycle 4 after the latest close, and a residential grant
fails only when every outcome of some ONU still holds one of its windows open.
STATUS is compared with the windows that can be shown in any cycle of the APB
read, and CNT_RELEASED with the range of its count over the outcomes and over
the span of the last clearing write.

The following points are judged over a range, since the ports do not show the
cycle inside.

* A clearing write lands somewhere in its APB transfer, about 60 core cycles, so
  the rule that it keeps the events of its own cycle is checked only as a range.
* A load of FTC beside a release edge in its span leaves that release counted or
  not.
* A window without bytes is counted within eight cycles of its message's take.

The base runs change in four places, each for a rule of section 7. The drain
gives fronthaul descriptors left after a release a window at 2,048 bytes a tick,
and does so by itself when only such descriptors are left. heap_order checks the
sixteen windows behind a held port as runs of one ONU each, because each window
is released by its first grant, and gives the overtaken and expired-root parts
256 bytes a tick so that their windows last to their ends. rejects compares the
open windows in STATUS with the model and skips the second descriptor of a
window released by its first. limits and single_flow give their windows 256 and
512 bytes a tick.

8.2 Release run
---------------

``+test=release`` works through cases 1 to 15 and 17, each from a power-up, so
that ``+case=N`` runs one alone, and cases 16, 18 and 19 run only alone. CPB is 1, so that no window below 64 KiB has work and
GUARD alone sets a window's duration. Each case reads the registers it concerns
against its own expected values and against the model, and every check of
section 2 runs throughout. The cases are given in the following table.

====  ==========================================  =================================================
Case  Drives                                      Checks
====  ==========================================  =================================================
1     Four windows reached at phases 1 to 13 of   CNT_RELEASED 0 and no window open after the ends;
      their last tick. A window of 1,500 bytes    the second window reached in that tick closes at
      reached in its last tick beside a later     the same edge and counts once.
      window of 4,500 bytes of the same ONU, six
      grants of 1,500 bytes.
2     Windows reached with ``t + 2`` in each of   Each ONU's window closed in STATUS two cycles
      phases 1 to 15, from a measured latency.    after its release edge, CNT_RELEASED one more
                                                  each time, every phase covered.
3     As case 2 with ``t + 2`` in an edge cycle.  Closed at the next edge.
4     A slot of windows without bytes alone,      CNT_RELEASED 12, CNT_WIN 10, no REJ_ORDER or
      then a slot where such windows lie between  REJ_SAME, ten windows open, no grant of the ONUs
      starts that would fail the order test and   of windows without bytes, both tables free.
      eight share a start tick with eight
      windows.
5     Windows without bytes with GUARD and        REJ_LENGTH 3, CNT_RELEASED 0.
      OFFSET 0, and with OFFSET above GUARD.
6     W1 of 500 bytes and W2 of ONU 40, W3 of     After W1's release ONU 41 goes first, STATUS 2,
      ONU 41 ending between them, both flows      CNT_RELEASED 1. The window opened later counts
      backlogged. Two windows of ONU 42 with one  first (STATUS 1 after one grant). Either order
      end tick opened at two edges, and two of    for one opening edge, CNT_RELEASED 5 at the end.
      ONU 43 opened at one edge.
7     Two windows released, one open, then a      CNT_RELEASED 2 before and after, no window open
      load of FTC, and a release after the load.  after the load.
8     LIMIT0 of 2: two kept descriptors of 900    The window stays open with CNT_RELEASED 0 until a
      bytes and a dropped one of 500 against      later grant reaches it; a reaching grant followed
      1,000 expected bytes; a reaching grant      by a drop releases once.
      followed at once by a drop.
9     32 windows open, ten released, a 33rd       REJ_OPEN 1, STATUS 22, CNT_RELEASED 10; the
      window, and one that opens at the end of    window at the end opens and grants.
      the first eight.
10    A release at the edge at which another      The ONU stays eligible across the edge; a flow
      window of the ONU opens, the next           with no other window waits and is granted by
      descriptor sent at the reaching offer; the  cycle 4 of its next window.
      next descriptor sent between the reach and
      the release edge with the next window one
      to four ticks later.
11    A backlogged flow granted in a row.         At most six grants after the reaching one,
                                                  residential grants resume within 64 cycles of the
                                                  release edge, CNT_RELEASED 1.
12    A flow reached behind a held port, beaten   CNT_EXPIRED 1 for its entry, CNT_RELEASED 1.
      by an earlier end when the port is free.
13    A held grant short of the bytes, then a     The short one counts once (window open,
      reaching grant held across its release      CNT_RELEASED 0); the held one closes the window
      edge.                                       at its edge, and the flow is not granted again.
14    Sixteen releases, each with a window        Each read inside the model's range; the sweep
      without bytes compiled at the same edge     reads 2 and 0.
      and a clearing write started 64 to 4
      cycles before the edge.
15    512 windows of four ticks, eight opening    Every descriptor granted by the end of its
      at every edge for 64 ticks, four reached    window, CNT_RELEASED 256, REJ_OPEN 0, STATUS in
      at every edge (``+five=N``: five in the     the burst against the model.
      first N ticks).
16    A window A of 100 bytes reached by a grant  The next descriptor granted by cycle 4 of B, or
      from the opening buffer or late in its      by cycle 4 of the release edge, when it was
      first tick, the ONU's next descriptor       taken before the release edge and at least 24
      taken 6 to 18 cycles before the release     cycles before B's edge.
      edge, two or three other ONUs with ends
      one key unit earlier and twelve
      descriptors each, and the ONU's next
      window B from A's end. Twelve parts.
17    W1 of 200 bytes of ONU 240, the last end    CNT_RELEASED 1 and STATUS 1 after W1's release;
      listed, and a window of ONU 241 ending      ONU 241's backlog granted in its window, the
      earlier. One grant reaches W1 and empties   descriptor of ONU 240 not granted and
      the queue, then ten descriptors of ONU 241  CNT_EXPIRED 0 while W1 stays listed, the
      with one of ONU 240 among them.             descriptor granted in a window of the drain.
18    ONU 250 backlogged, W1 [s, s+9) and W2      A fronthaul grant by cycle 4 of W3's edge and
      [s+1, s+10) of 110 bytes each, reached and  W3's bytes granted in W3, in every round where
      released by its grants, W3 at s+3 or s+4    W1 and W2 were released.
      to s+15; none to three single-cycle stalls
      at ten phases (80 rounds).
19    Case 18 with W3 at s+3 beside ONU 248's     As case 18, where a grant of either ONU by cycle
      window [s-10, s+3), five of its             4 meets the bound.
      descriptors from cycle -9 to -12 of W3's
      edge, and in half the rounds three at W1's
      and W2's edges (80 rounds).
====  ==========================================  =================================================

A release while the flow's head is shown in the opening buffer cannot be made
at the ports. The only flow whose grants count is the ONU's fronthaul flow, and
the reaching grant puts it in the grant stage, so case 10 takes the nearest
state, the next window opening at the release edge. Five reached windows a tick
need five descriptors a tick, 281 M descriptors/s, above the 225 of the
specification, so the sign-off list runs four a tick and ``make long-bench`` of
the final revision runs ``+case=15 +five=16``, which fails as listed for
sign-off: descriptors that arrive after their window's first peek miss the
window in the base's late path. The timing message port takes one message in seven cycles, so
eight openings at every edge can run only as long as the two tables last, 64
ticks.

In case 17 the released W1 holds the list's first place, that of the latest
end, until its end, and is hidden from the lookups from the edge after its
release. The descriptor of ONU 240 reaches its empty queue while the ONU has
no open window and none for the next edge, so it takes no enqueue INSERT and
waits in its queue. An INSERT there would leave an entry of a closed ONU,
which the heap root removes without a grant and counts in CNT_EXPIRED.

Case 16 is the pattern of a probe of case 15 with two windows reached a tick, in
which ONU 168's next descriptor arrived between its reaching grant and the
release edge and was not granted in its next window. Case 10 passes with the
pattern on an idle heap. The other ONUs of case 16 keep the flow's entry below
the root, and ``make long-bench`` of the final revision runs ``+case=16``, which
fails on the final RTL of commit ``212ebcb`` in two of its twelve parts, with
three other ONUs and the reaching grant late in A's first tick:

::

    BENCH FAIL 8326.390 ns: no fronthaul grant offered by cycle 4 of the opening in cycle 7490 (earliest key 117)
    BENCH FAIL 8428.046 ns: release case 16: ONU 234 reached in cycle 7456, next descriptor taken in cycle 7463, release edge 7474, next window 7490 to 7554, 3 rivals: not granted by cycle 4 of that window (offered in cycle 7505)

A waveform of the issue arbiter, kept outside the repository, shows the
enqueue INSERT of flow 936 with A's end as key waiting behind the other ONUs'
INSERTs and issuing in cycle 3 of the release edge, after A has closed. The
peek of B in the next tick finds the flow's bit set and its claim is refused,
the entry is POPped as expired two cycles later, and B's late entry INSERTs the
flow only in cycle 9 of B's edge, so its grant is offered in cycle 15. The
probe's miss of the whole window needs the expiry to come after that late
INSERT, which then leaves as a duplicate. It was not reproduced.

Cases 18 and 19 come from the late answer of a released window, in which a
flow backlogged through two released windows was traced without a grant in
its third. Case 18 builds that input at the ports and passes: while the ONU
is the only flow granted, its late peek of W2 is answered in tick s+1 in
every round, never in tick s+2, where the trace needs it.
``make long-bench`` of the final revision runs both. Case 19 fails in 40 of
its 80 rounds, every round whose rival descriptors start 10 or 11 cycles
before W3's edge, and is listed for sign-off. The base's ``rival_close``
case, the same input without W1 and W2, fails in the same rounds:

::

    BENCH FAIL 2015.910 ns: no fronthaul grant offered by cycle 4 of the opening in cycle 1810 (earliest key 30)
    BENCH FAIL 2241.998 ns: release case 19, round 1: W3 at s + 3, 0 drops at phase 0, 0 early rival descriptors, late ones from cycle -10: first grant of ONU 250 in cycle 6 of W3's edge, 10 grants in W3, expected a fronthaul grant by cycle 4 and 5 grants

8.3 Workload
------------

The workload keeps eight 1,200-byte descriptors queued on each fronthaul
flow, far above the line rate, and a DU announces the bytes that it
sends, so the final revision's workload compiles its windows at 4,096
bytes a tick (CPB 0x0010), which lets each window expect that traffic.
At the line rate's CPB every window was reached after a few grants, the
steady window held 362 fronthaul grants against 7,397, and the rate fell
to 221.9 M descriptors/s, since residential service alone runs at about
197 M descriptors/s in both revisions (section 13 of the block
specification, queue-state duty). With CPB 0x0010 the run gives 243.8.
