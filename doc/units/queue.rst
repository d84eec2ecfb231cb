.. ==========================================================================
.. queue.rst    Unit note of the descriptor queue manager
.. ==========================================================================

================================================
Descriptor intake and queue manager (dsch_queue)
================================================

``dsch_queue`` takes descriptors from the buffer manager, keeps the 1,024
flow queues over 2,048 descriptor slots, and answers the peeks and
dequeues of the grant stage and the boundary engine. It holds the eight
descriptor banks ``u_desc_ram0`` to ``u_desc_ram7`` and the four
queue-state macros ``u_qstate_ram0`` to ``u_qstate_ram3``. The submodules
are ``dsch_queue_lines`` (the state cache), ``dsch_queue_free`` (free
lists and allocation) and ``dsch_queue_peek`` (the boundary peek port).

1 Queue state
=============

1.1 Flow pairs and words
------------------------

The state of a flow is split into an enqueue half and a dequeue half. The
fields are given in the following table.

=============  ====  ==============================================
Half           Bits  Fields
=============  ====  ==============================================
Enqueue        25    double, single, tail slot, enqueued count
Dequeue        34    head slot, second slot, dequeued count
=============  ====  ==============================================

The queue length is the enqueued count minus the dequeued count, modulo
4,096, so each half keeps its own counter and neither side writes the
other's. The flows ``{onu, c1, 0}`` and ``{onu, c1, 1}`` form a pair. A
pair owns one word in each of the two macros of its couple, the couple
being ``onu[0]`` (macros 0 and 1, or 2 and 3) and the word index
``{onu[7:1], c1}``. Word j holds the enqueue half of member j and the
dequeue half of the other member, so the two halves of every flow sit in
different macros. A word uses 59 of its 64 bits. The macros have no write
mask, and a pair is therefore always read and written as two whole words.

The flag ``single`` is set by an arrival at an empty queue and means that
the head is the tail. An arrival that finds ``single`` set writes the old
tail as head and the new tail as second into the dequeue half. An arrival
at a queue of one without ``single``, which a service has brought down to
one, sets ``double`` instead, which means that the second is the tail. Any
other arrival clears both. A queue that grows by one between services is
therefore never written on its dequeue side by an arrival, and a run of
arrivals writes it at most once.

1.2 State cache
---------------

Eight lines in flops each hold the two words of one pair, with a dirty bit
per word and an age matrix for replacement. Every operation works on a
line, and the macros are read only on a miss and written only when a
dirty line is written back. A write-back starts once five or fewer lines
are free, the least recently used dirty line first. A line is free when it
is clean, not being filled and held by no stage.

The lines are shared out as follows, so that a dequeue always finds one.
The intake takes a line only while more than three are free. A peek keeps
the pair it read only while more than two are free, and otherwise reads
through. A dequeue always keeps its pair. A boundary peek never takes a
line.

2 Descriptor banks and free lists
=================================

A slot is ``{bank[2:0], index[7:0]}``, and the stored word follows the
contract, section 2.2. Free slots of each bank are linked through the next
field, with the head and length of each list in flops. The initialization
pass links every bank in index order and clears the state words, in the
256 cycles after ``rst_n`` rises.

One spare slot is prefetched. It is taken from the banks in turn, starting
after the bank of the last one, and a bank whose list is empty is passed
over. The choice is registered a cycle ahead, so a list that has just
become non-empty may be passed over once. A freed slot waits in one of two
return registers of its bank until the bank has a free cycle, and is then
pushed on the list.

Every tail except a queue's head is linked to its successor in the bank.
An arrival at a queue of two or more reads the old tail and writes it back
with the new next field. The head's successor is held in the state as
``second``, so an arrival at a queue of one needs no link.

3 Access budget
===============

3.1 Descriptor banks
--------------------

The bank accesses of one descriptor are listed in the following table.
Eight banks give 32 accesses in four cycles.

==========================================  ============  ==============
Access                                      Empty queue   Backlogged
==========================================  ============  ==============
Allocation read of the spare slot           1             1
Descriptor write                            1             1
Read of the new head at dequeue             1             1
Free-list write                             1             1
Old tail read and write (two or more held)  0             2
Total                                       4             6
==========================================  ============  ==============

A peek adds one read. The request slot's read has priority in its bank,
the boundary peek port's read comes next, and every other access waits
for a free cycle.

3.2 State macros
----------------

A visit is the time a pair spends in a cache line. A visit reads both
words of the pair and writes back each word that changed. When the
arrival and the departure of a descriptor fall in different visits of its
flow, the two words of that flow see these accesses:

* the word with the enqueue half: arrival read, arrival write, departure
  read,
* the word with the dequeue half: arrival read, departure read, departure
  write.

That makes three accesses per descriptor on each of the two macros. A flow
uses only the macros of its couple, and on each macro either its enqueue
half or its dequeue half. At one descriptor every four cycles, any set of
flows therefore takes at most 3 of 4 cycles of a macro, which is 75 %.
Arrival and departure in one visit cost two accesses per word instead, and
a flow that stays in the cache costs nothing beyond its write-backs.

The bound fails when a queue grows by two or more from at most one before
its next service. One arrival of the run must then write the dequeue
half: the one that finds ``single`` set writes the head and the second
together, and the one that finds ``double`` set writes the second. The
line holds that word until it is written back, and the write-back is the
extra access. The dequeue-half word already takes three accesses per
descriptor, so the bound is exceeded, and over the pass in which every
arrival makes such a write its macro is busy in every cycle. The figures
are given in the following table, each arrival and each departure in its
own visit.

===============================  ==================  ========================
Run                              Dequeue-half word   Duty of its macro
===============================  ==================  ========================
one arrival, then its departure  3 per descriptor    75.0 %
three arrivals from empty        3 + 1/3             83.3 % (10 of 12 cycles)
two arrivals from empty or one   3 + 1/2             87.5 % (7 of 8 cycles)
===============================  ==================  ========================

These runs cannot be brought within the bound with four macros and this
word format. Every visit reads both words, because the limit check and
the commit need the length, which is the difference of the two counters,
and a departure needs the tail and the enqueued count. Each descriptor
changes each half once, which gives the three accesses per word with
nothing to spare. A queue grown by three from empty holds its head, its
second and its tail from the third arrival to the first departure. To
leave the dequeue half alone, the enqueue half would carry 33 bits of
slots and a count, and the word leaves it 30. A line can hold the slots
only until it is written back, and the 64 queues of a couple that grow at
once in ``growth`` need far more than eight lines. An enqueue half of
the head, the tail, two flag bits and a six-bit count would serve growth
by two, but it moves the write to the third arrival, so growth by three
stays at 83.3 %.

The bound also leaves less room than it was set for. A fill, a read of the
request slot, a boundary peek and an indirect read each take both macros
of a couple in one cycle. Write-backs are taken one line at a time, so a
line with one dirty word writes one macro and the couple can take no read
in that cycle. One arrival and its departure for each descriptor then
keep the couple busy in every cycle (a fill, the slot's miss and two
write-backs), although each macro is busy in 75 % of them. An indirect read
or a peek of that couple delays a fill, and the intake does not catch up.
The ``bank_load`` test measures this beside indirect reads and window
edges (section 8), and the rate falls below one descriptor every four
cycles for every macro and both patterns. Indirect reads go ahead of
write-backs and fills, so they keep their bound of 16 cycles.

4 Pipeline
==========

4.1 Request slot
----------------

Peeks and dequeues of the grant stage share one slot and one pipeline.
The stages are given in the following table, with cycle t as the request.

=====  ========  =====================================================
Cycle  Stage     Work
=====  ========  =====================================================
t      look      ``pk_*`` or ``dq_*`` shown, tag compare, line choice,
                 state read on a miss
t+1    fetch     state from the line or the macros, descriptor read of
                 the head (peek) or the second (dequeue)
t+2    answer    response from the descriptor bank, dequeue applied
=====  ========  =====================================================

The unit registers no copy of the request. The grant stage's peek and
dequeue registers are the request stage, and only a select on the peek's
register bit stands before the tag compare. Those registers sit at the
east end of the block, beside the heap macros, and the unit under the
descriptor banks, so the wire across the middle band is part of the look
cycle. In the placement of section 8 the worst path from them into this
unit, through the tag compare, the slot's miss, the intake's fill grant
and the state macro address, has +136.1 ps of slack.

The response words leave the unit straight from the descriptor bank
through an 8-to-1 select, so the receiving unit must register them. The
worst path from a macro output in the synthesis of the unit alone has 14
gate levels (state read, fetch address, bank decode, free-list push grant)
and 96 ps of slack. A response word gives the true successor of the slot
that it returns in the next field, and 0 when there is none.

4.2 Boundary peek port
----------------------

Boundary peeks have their own pipeline beside the slot, so that eight
windows of one edge are peeked while the grant stage uses the slot at
full rate. ``bpk_ready`` is high whenever the core is out of reset and
initialization, and a peek answers in the fifth cycle after it is taken.
The port reads state and descriptors only in cycles that the slot leaves
free, and it goes ahead of indirect reads, write-backs, intake fills and
every other descriptor access. The stages are given in the following
table, with cycle t as the take.

=====  ==============================================================
Cycle  Work
=====  ==============================================================
t      tag compare; the view from a clean line, or a state read
t+1    view from the macros; the state read again if the slot took
       the couple at t
t+2    view of the second read; head read if the view is known
t+3    head read if not yet done, the word of t+2 held
t+4    last head read, the word held
t+5    answer
=====  ==============================================================

A peek is thus refused only when the slot misses on its couple in both
state cycles, or reads its bank in all three head cycles. It then
answers with ``bpk_rsp_valid`` low, and the boundary engine asks it
again. Two peeks of one couple read in turn, the older first, and those
of two couples at once. A write-back that the lines wait for, once no more
than two lines are free, goes ahead of a first state read.

A dequeue of the peeked flow applied between the take and the cycle
before the answer makes the answer empty. Only a scheduled flow is
dequeued, so the boundary engine's claim of it would fail, and the window
is looked at again after the edge. A clear that follows a dequeue in the
answer cycle reaches the scheduled bits after the claim. An enqueue
applied after the state read is not seen, which orders the peek before
it.

4.3 Intake
----------

The stages of a descriptor are given in the following table.

=========  ============================================================
Stage      Work
=========  ============================================================
buffer     two descriptors wait, and ``desc_ready`` is low when both
           are held or a drop waits
intake     pair lookup, and a fill of a new line when it misses
check      count registered, then limit and pool decision one cycle
           later
commit     descriptor written to the spare slot, then the queue state
           updated, ``ne_*`` set and the tail link started
link       old tail read, then written in the next free cycle of its bank
=========  ============================================================

A descriptor enters the check in the cycle in which the one before it
leaves for the commit, so the check takes one descriptor every two
cycles. It does so only when that commit needs neither ``ne_ready`` nor
``drop_ready``, because both come late from the grant stage. After a drop,
or behind a commit that waits for ``ne_ready``, the check stays empty for
one cycle. A fill may share its cycle with a request of the slot, unless
the request allocates a line or hit the line that the fill would take.

A descriptor is dropped when its flow holds at least its class limit, when
no slot is free, or when it is residential and at most ``cfg_reserve``
slots are free. The flow's count includes every earlier descriptor of the
flow that was not dropped, also one still waiting in the commit, and a
dequeue in the decision cycle is not yet subtracted. The check keeps the
limit compares of the registered count and of its two neighbours, since a
commit or a dequeue of the flow applied in the cycle in which the count is
taken, or a commit waiting in the decision cycle, moves the count by one.
The free count is that at the start of the decision cycle. A change of
``cfg_limit0..3`` or ``cfg_reserve`` reaches the decision one cycle later.
The drop leaves in grant format with bit 39 set. ``free_count`` counts
the slots not given to an accepted descriptor, so it includes the spare
slot and slots waiting to be returned.

Only an arrival at an empty queue needs the ``ne_*`` register, so other
commits go ahead while an event waits for ``ne_ready``. The events stay
in the order of the commits that raise them.

The intake rates measured by the ``intake_rate`` test are given in the
following table, as cycles per descriptor with a descriptor offered in
every cycle.

===================================  ==============  ==============
Case                                 This revision   Revision before
===================================  ==============  ==============
every pair missing, slot idle        1.99            2.98
every pair missing, slot used every  3.98            3.98
second cycle by misses
one flow, descriptors in a row       2.88            3.90
===================================  ==============  ==============

Beside a slot that misses in every request, a fill finds only the idle
cycles of the slot, and the rate stays at one descriptor every four
cycles. One flow is bounded by its tail links, since a link takes a read
and a write and the next commit waits for it.

4.4 Indirect read
-----------------

A request is a one-cycle pulse on ``qs_ind_req`` while no read is pending.
The state is taken from the line when the pair is cached, and otherwise
read from the two macros in the next cycle in which the request slot does
not read that couple. The word is formatted one cycle later, and
``qs_ind_ack`` follows 3 cycles after the request on a hit and 4 on a
miss, plus any cycles in which the slot reads the couple.

5 Hazards
=========

The outcome of each hazard is given in the following table. Operations of
one flow are applied in the order of their update cycles: the answer cycle
for a dequeue and the commit cycle for a descriptor.

====================  ==========================================================
Case                  Outcome
====================  ==========================================================
Arrival and dequeue   A descriptor is taken in the cycle of a ``dq_req`` of its
                      flow, which holds one. The dequeue is applied first,
                      because a commit comes at least five cycles after the
                      descriptor is taken. It answers empty, and the new
                      descriptor then raises ``ne_valid``.
Last departure        A commit that finds fewer than three descriptors finds a
                      dequeue of its flow between state read and update. The
                      commit waits until the dequeue is applied, and the queue
                      goes empty and then non-empty, with ``ne_valid``.
Commit beside a       A commit that finds three or more descriptors does not
dequeue               wait for a dequeue of its flow. The dequeue changes only
                      the head, the second and the dequeued count, and the
                      commit only the tail, the enqueued count and the link of
                      a slot behind the second.
Link in flight        A peek or dequeue reads an old tail whose link is not
                      yet written. The new next field comes from the link
                      register, so the successor is always correct.
Peek after dequeue    A peek in the cycle after a dequeue of its flow takes
                      the new head from the dequeue before it is written.
Dequeue twice         A dequeue in the cycle after a dequeue of its flow is
                      not supported, and an assertion fires. The new head's
                      successor is only read in the answer cycle.
Tail leaves early     The old tail leaves before its link is written. The
                      link is cancelled, and the slot goes to the free list.
Push after read       A push to a bank in the cycle after an allocation read
                      of it waits one cycle for the new list head.
Check and dequeue     A limit check and a dequeue of its flow in one cycle.
                      The check counts the descriptor still queued.
Check behind commit   A limit check of a flow whose descriptor before it still
                      waits in the commit. The check counts that descriptor.
====================  ==========================================================

6 Limits of the request slot
============================

The response time is fixed for every request. The unit relies on free
cycles in the slot for write-backs and returned slots, and two assertions
mark a pattern that leaves too few: a dequeue that misses when no line is
free, and a third returned slot in one bank. Both hold for the patterns of
the testbench, which are bursts of up to three requests with an idle cycle
after each, at up to 70 % of cycles, and boundary peeks in ten cycles of
each tick beside a slot used in every second cycle or in pairs of cycles.
Denser use of the slot is not covered.

A peek has two cycles for its state read, and a retry goes ahead of the
next peek's first read of the same couple. Eight peeks of one couple in
eight cycles therefore have nine cycles for their reads, and a slot that
misses that couple every fourth cycle takes two of them, so at least one
peek of such an edge is refused at any load of the state macros. The
``bank_load`` test counts them, and the block specification gives its
figures in section 8 (Throughput budget).

7 Ports
=======

The ports are listed in the following table.

=========================  =====  ===  ==========================================
Port                       Width  Dir  Use
=========================  =====  ===  ==========================================
``clk``, ``rst_n``         1      in   core clock, synchronous reset
``desc_valid``             1      in   descriptor offered
``desc_data``              64     in   descriptor, contract 2.1
``desc_ready``             1      out  taken, gated by ``rst_n``
``init_done``              1      out  initialization pass over
``ne_valid``               1      out  a queue became non-empty
``ne_flow``                10     out  its flow
``ne_ready``               1      in   event taken
``pk_req``, ``pk_flow``    1, 10  in   peek
``pk_rsp_valid``           1      out  answer, 2 cycles after the request
``pk_rsp_empty``           1      out  queue empty
``pk_rsp_word``            64     out  head word
``dq_req``, ``dq_flow``    1, 10  in   dequeue
``dq_rsp_valid``           1      out  answer, 2 cycles after the request
``dq_rsp_empty``           1      out  no descriptor left
``dq_rsp_word``            64     out  new head word
``bpk_req``                1      in   boundary peek
``bpk_flow``               10     in   its flow
``bpk_ready``              1      out  boundary peek taken
``bpk_rsp_valid``          1      out  answer, 5 cycles after the take, low
                                       when refused
``bpk_rsp_empty``          1      out  queue empty
``bpk_rsp_word``           64     out  head word
``drop_valid``             1      out  descriptor returned unsent
``drop_data``              64     out  grant format, bit 39 set
``drop_ready``             1      in   drop taken
``qs_ind_req``             1      in   indirect read, one-cycle pulse
``qs_ind_index``           10     in   flow
``qs_ind_ack``             1      out  one-cycle pulse
``qs_ind_rdata``           64     out  count, head, tail (contract 3)
``cfg_limit0..3``          12     in   descriptor limit per class
``cfg_reserve``            12     in   slots reserved for fronthaul
``free_count``             12     out  free descriptor slots
``ev_desc``                1      out  pulse a cycle after a descriptor is taken
``ev_drop``                1      out  pulse a cycle after a drop is taken
=========================  =====  ===  ==========================================

8 Verification
==============

The testbench ``tests/unit/queue/tb_queue.sv`` holds its own model of the
queues, and ``run.sh`` builds it with Verilator and runs each test. The
model follows every accepted descriptor through the decision and the
commit, and checks every response word, every drop, every ``ne_*`` event,
``free_count`` in every cycle, each indirect read against the states seen
while it waited, and that no slot is given while held or freed by a flow
that does not hold it. A boundary peek must answer in its fifth cycle with
a head word that the queue held in one of the cycles from its take, or
empty when the queue was empty or its flow was dequeued then, and the
refused ones are counted. A fill of all 2,048 slots and a drain back to
2,048 free slots end every test. The tests are given in the following
table.

================  ===========================================================
Test              Content
================  ===========================================================
``random``        eight rounds of random traffic over many or few flows,
                  random ``ne_ready`` and ``drop_ready``, indirect reads, a
                  class limit of 6 and a reserve of 1,900 in two rounds
``single_flow``   one flow, a descriptor in and out every four cycles,
                  an indirect read every 20 cycles
``in_a_row``      one flow granted in a row, a dequeue and an arrival
                  every three cycles, with 1,996 dequeues or more in 6,000
                  cycles
``class1``        all 256 class-1 flows backlogged, served round robin with
                  a peek and a dequeue, arrivals half a round ahead
``couple``        as ``class1`` on the 128 flows of one couple
``empty_flows``   each descriptor arrives at an empty queue and leaves at
                  once
``growth``        three arrivals from empty, section 3.2, which fails when
                  a state macro is busy in more than 75 % of the cycles
``growth_two``    two arrivals from empty, section 3.2, failing as
                  ``growth``
``bank_load``     each state macro in turn, with one arrival and its
                  departure for each flow, then two arrivals from empty, beside
                  an indirect read of its couple every 72 cycles and the
                  eight peeks of a window edge on the couple every 16 ticks;
                  fails below one descriptor every four cycles, above 75 %
                  of a macro from the traffic, on an indirect read of more
                  than 16 cycles and on any refused peek
``peek_rate``     boundary peeks in ten cycles of each tick, in ONU order,
                  beside the slot used every second cycle and then in pairs
                  of cycles; no peek may be refused in the first part
``limits``        class limits of 3 and 0, a reserve of 100, fronthaul
                  taking the reserve, a stalled drop output holding the port
``full_pool``     all 2,048 slots in use, drops with no slot, one flow
                  holding bank 0 while the others drain and refill
``same_cycle``    a descriptor and a dequeue of its flow at offsets from -6
                  to 8 cycles with 1 to 3 queued, peeks right after, and
                  peeks and dequeues around a tail link
``reset``         reset of 64 cycles in mid-traffic, a descriptor in the
                  first cycle of ``init_done``
``intake_rate``   descriptors offered in every cycle to 256 flows of pairs
                  not cached, beside an idle slot and beside a slot used every
                  second cycle, then 64 to one flow, with bounds of 2.10, 4.05
                  and 3.00 cycles per descriptor (section 4.3)
================  ===========================================================

Of the fifteen tests, the twelve other than ``growth``, ``growth_two`` and
``bank_load`` pass on seeds 1 to 5 in Verilator, each in well under a
second, with the request slot answering in two cycles, and those three
fail on every seed (section 3.2). The thirteen tests before ``in_a_row``
also passed on seed 1 in the four-state simulator with the three-cycle
slot, and that run was not repeated. No boundary peek is refused in
``peek_rate``, and up to two of about 2,900 in ``random``. The eight single
faults that the random test was shown to catch (link cancel, link and
dequeue forwarding, commit hold, flag select, limit compare, reserve
class, write-back) were not put in again after these changes, nor were
faults of the count neighbours or of the commit beside a dequeue.

The duty of a macro counts every cycle in which it is enabled, less the
peek and indirect reads, which ``bank_load`` reports beside it. The
busiest macro of each test, at one descriptor every four cycles, is given
in the following table.

================  ===================  =======
Test              Busiest macro        Duty
================  ===================  =======
``single_flow``   any                  0.0 %
``in_a_row``      any                  0.0 %
``class1``        all four             37.5 %
``couple``        ``u_qstate_ram0``    75.0 %
``empty_flows``   all four             25.0 %
``growth``        ``u_qstate_ram0``    83.3 %
``growth_two``    ``u_qstate_ram0``    87.5 %
================  ===================  =======

Before the second arrival of a run wrote the second with the head,
``growth`` measured 91.7 %. Before the check took a descriptor in the
cycle that the one before it left, ``empty_flows`` measured 31.2 %.
``in_a_row`` runs at one descriptor every three cycles, and its flow's
pair stays in a line, so it reads no state macro. Every duty case gives
the same figure with the two-cycle slot as with the three-cycle one.

The figures of ``bank_load`` on seed 1 are given once, in the block
specification, section 8 (Throughput budget). The traffic duty of both
patterns is below 75 % only because the intake falls behind.

After placement of the block at SS with the two-cycle request slot, the
worst setup slack into this unit is +40.6 ps, on the limit compare of the
check (from ``check_way`` through the line select and the count), and
the block's is +27.1 ps (shaper), with 73,550 cells. A placement of the
revision before, with the three-cycle slot and the same flow, gives
+33.5 ps into this unit on the same path and +10.1 ps for the block.

9 Contract points
=================

The points in the following table either fill a gap in the contract or
differ from what it states. Each needs to be carried into the contract.

====================================  =========================================
Point                                 Choice
====================================  =========================================
Next field of response words          true successor, 0 when none
``dq_rsp_word`` with empty            not defined
``qs_ind_req``                        one-cycle pulse, ignored while pending
``bpk_ready``                         high whenever the core is out of reset
                                      and initialization, whatever the slot
                                      does
Boundary peek timing                  answer 5 cycles after the take, not 3,
                                      beside the slot and not through it
``bpk_rsp_valid``                     low in the answer cycle of a refused
                                      peek, which is asked again
Boundary peek after a dequeue         empty when a dequeue of its flow was
                                      applied before the answer cycle
``desc_ready``                        gated by ``rst_n`` combinationally
Limit and reserve changes             reach decisions one cycle later
Request slot rate                     as in section 6, and no dequeue of
                                      one flow in two consecutive cycles
Response timing                       words straight from the bank macros
Limit                                 drop when the flow holds at least it,
                                      counting a descriptor still waiting in
                                      the commit
``ne_*`` and other commits            a commit that raises no event does not
                                      wait for ``ne_ready``
====================================  =========================================
