.. ==========================================================================
.. spec.rst    Ouzel-DSCH block specification
.. ==========================================================================

==================================
Ouzel-DSCH block specification
==================================

1 Design overview
=================

Ouzel-DSCH schedules the downstream traffic of one 50G-PON port.
Descriptors from the packet buffer manager are queued per flow, and a
pipelined deadline heap picks the flow to grant next. Fronthaul flows are
granted by deadline inside protected windows, which are compiled from the
DU's timing messages. Residential flows are shaped by per-ONU token
buckets and are held while any protected window is open. The upstream PON
MAC's 528-bit burst bus passes through the block in exactly two cycles.

The block is one flat level, ``ouzel_dsch``, in ASAP7, signed off at
900 MHz at the SS corner (0.63 V, 100 C). The base revision lacks early
window release. The final revision adds it on the same outline, pins and
macro placement (section 12). The main figures are given in the
following table.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
Core clock                  900 MHz, 1.111 ns
APB clock                   100 MHz, asynchronous to the core
Flows                       1,024, four for each of 256 ONUs
Descriptors                 2,048 in eight banks
Heap entries                1,024, of which 1,023 in the tree
Open windows                at most 32
Throughput                  225 M descriptors/s goal, 258.2 measured in
                            the base and 244.3 in the final revision
                            (section 8, run 59)
Cells                       73,409 after synthesis in the base (66,194 at
                            the RTL freeze) and 80,435 in the final
                            revision (run 59), against about 48,000 planned
Macros                      15 fakeram_256x64, 2 fakeregfile_32x46,
                            1 fakeregfile_64x64, 3 fakeregfile_128x64
Die                         229.6 x 143.9 um (section 10.1)
==========================  ==================================================

The units are listed in data-flow order in the following table.

==============================  ===========================  ===============================
Unit                            Module                       Macros
==============================  ===========================  ===============================
APB slave and bridge            ``dsch_apb``,
                                ``dsch_cfg_bridge``
Registers                       ``dsch_regs``
Descriptor intake and queues    ``dsch_queue``               8 descriptor banks,
                                                             4 queue-state banks
Timing intake and compiler      ``dsch_tmsg``                2 window tables
Boundary engine and counters    ``dsch_boundary``
Heap issue arbiter              ``dsch_heap_issue``
Residential key time            ``dsch_residential_time``
Deadline heap                   ``dsch_heap``,               5 two-port
                                ``dsch_heap_flop_level``,
                                ``dsch_heap_ram_level``
Shaper                          ``dsch_shaper``              1 shaper table
Grant stage                     ``dsch_grant``
Burst bus pipeline              ``dsch_burst_pipe``
==============================  ===========================  ===============================

SRAMs sit behind ``dsch_sram_1p`` or ``dsch_sram_2p``, clock gates behind
``dsch_clock_gate`` and synchronizers behind ``dsch_sync``.

2 Flows, descriptors and keys
=============================

2.1 Flows and descriptors
-------------------------

A flow identifier is ``{onu[7:0], class[1:0]}``, so each of the 256 ONUs
has four flows. Class 0 is the ONU's fronthaul flow, and classes 1 to 3
are its residential flows, which share the ONU's token bucket.

The 2,048 descriptor slots form one pool. Each flow may hold up to the
limit of its class, and RESERVE slots are kept for fronthaul. A
descriptor over its flow's limit, and a residential descriptor that finds
no unreserved slot, is taken and returned at once with the dropped bit.
The limits keep one flow from taking the whole pool, and because such a
descriptor does not wait at the port for a slot, no residential
descriptor can block a fronthaul descriptor behind it. The formats and the exact rules are in
the interface specification, sections 2 and 4.

2.2 Time
--------

A tick is 16 ``clk`` cycles (17.78 ns). The frame time counter ``ftc``
counts ticks in 24 bits and wraps every 298.3 ms. Windows are compiled
against it and open and close at its tick edges. APB can load it. The
free-running tick counter ``timebase`` counts the same ticks and is never
loaded. Residential keys and the shaper's timestamps are taken from it,
so a load of the counter does not move them. The tick edge is the cycle
in which ``tick_phase`` is 0 and both counters have just incremented.

2.3 Keys
--------

A heap key is 13 bits and is compared modulo 2^13 within its class: key
``a`` is earlier than key ``b`` when ``(a - b) mod 2^13 >= 2^12``.
Fronthaul entries order ahead of residential entries, and within a class
the earlier key wins. Equal keys may leave in either order. The units of
the two classes are given in the following table.

===========  ===================  ==========  =========  =============
Class        Key                  Unit        Range      Half range
===========  ===================  ==========  =========  =============
Fronthaul    ``end[14:2]``        4 ticks,    582.5 us   291.3 us
                                  71.1 ns
Residential  ``rkey``             64 ticks,   9.32 ms    4.66 ms
             at eligibility       1.138 us
===========  ===================  ==========  =========  =============

A compare is right while the live keys of a class span less than half the
range, 2^12 units.

Fronthaul keys are window ends. A window lasts at most 8,191 ticks, that
is 2,048 units, so the ends of open windows lie within 2,048 units ahead
of the counter. Entries of closed windows are removed as they reach the
root, which is soon because fronthaul orders first. The fronthaul span
stays well within 4,096 units.

Residential keys are given in the residential key time ``rkey``, 13 bits
in units of 64 ticks. It follows the residential time
``rtime = timebase[18:6]``. Both are 0 after reset, and ``rkey`` advances
by one in each cycle in which ``rtime`` does, with one exception. An
advance into a new octant, that is to a new value of ``rkey[12:10]``, is
refused while a live residential key lies in the octant before the
current one (``key[12:10] = rkey[12:10] - 1`` modulo 8), and also when
one has lain there in any of the last 64 cycles. A refused advance is
lost, so ``rkey`` then lags ``rtime`` by the time for which it was held,
and the first advance of ``rtime`` that is not refused takes it into the
new octant.

The enqueue INSERT of a residential flow takes ``rkey`` as its key. The
shaper's next key is the ``rkey`` at which its check started, plus a
lead of at most 2^11 units, and a residential flow is due when its key is
not later than ``rkey``. A residential flow that arrives in the grant
stage's holding register ranks at ``rkey``. The token refill counts real
time in ``rtime`` (section 4.7), so a hold delays shaped flows without
changing their refill.

A residential key is live from the cycle in which it is set until its
flow leaves scheduling or takes a new key, wherever the flow waits: in
the tree, in the grant stage's holding register, root lane, return
queue and INSERT requests, and on the way between them. The base of the
shaper's open check, the ``rkey`` at which the check started, is also a
live key until the check ends. The keys in the tree are counted in eight
counters by ``key[12:10]``, one up for each residential INSERT that the
heap issues and one down for each residential POP, with the key of the
root that the POP removes. No other path removes an entry from the tree,
and a reset clears the tree and the counters together. The grant stage
and the shaper report whether a key that they hold lies in the octant
before that of ``rkey``. The test is registered, and its window of 64
cycles covers a key on its way between these places, such as the next
key of a grant, which reaches the holding register a few cycles after
the commit.

Every live key ``k`` then satisfies ``rkey - k < 2^11`` and
``k - rkey <= 2^11``. Let ``o`` be the octant of ``rkey``. Counted back
from ``rkey``, no live key lies before the start of octant ``o - 1``. A
new key is never earlier than its base, which is ``rkey`` itself or the
base of an open check and so a live key, and ``rkey`` enters octant
``o + 1`` only when octant ``o - 1`` holds no live key, after which
octant ``o`` is the one before. Since ``rkey`` lies in octant ``o``, at
most 2,047 units after the start of octant ``o - 1``, ``rkey - k`` is at
most 2,047. A key is set at most 2^11 units after its base, which is not
later than ``rkey``, and ``rkey`` only advances after that, so
``k - rkey`` is at most 2^11. The live keys therefore span at most 4,095
units, less than half the range, and the heap, the grant stage's
compares and the due test order them right. A live key lies in octant
``o - 1``, ``o``, ``o + 1`` or ``o + 2``, so a key ahead of ``rkey`` is
never taken for one in the octant before.

The hold engages only when a live residential key is at least 1,024
units (1.17 ms) behind ``rkey``, since a key in octant ``o - 1`` is at
least that far behind when ``rkey`` reaches the end of octant ``o``.
That needs a due residential backlog that is not granted for so long,
under a long stretch of protection, under repeated stretches with gaps
too short to drain the backlog, or behind a grant port held by
``gnt_ready``. While ``rkey`` is held, flows whose keys lie after it
wait, and the backlog before them goes first once it can be granted.
Flows keyed while it is held share one key and may leave in either
order. In normal traffic a due key is granted within microseconds, long
before ``rkey`` moves two octants on, so the hold never engages and
``rkey`` stays equal to ``rtime``. The block therefore needs no limit on
the length or the repetition of protection, nor on a stall of the grant
port, for the order of residential keys. The token refill is another
matter. It counts the time since an ONU's last test modulo 2^13 units
(9.32 ms, interface specification, section 4.2), so an ONU that is not
tested for longer than that, behind a stall of the grant port or a
protection stretch of that length, is refilled for the remainder only
and waits longer than its rate needs. The shaping is then stricter than
the configured rate, never looser.

3 Formats and registers
=======================

The formats of the descriptor, the stored word, the grant, the timing
message and the window table word, the window compile rules, the register
map, the indirect access, the shaper word and the queue-state word are
given once, in the interface specification, sections 2 to 4. The
internal formats are the following.

The heap entry is ``{flow[9:0], key[12:0]}``, 23 bits, and its class is
``flow[1:0]``. The opening buffer holds eight entries of flow, key and
head descriptor (the stored word). The signals between the units are
fixed by the unit and format contract.

4 Units
=======

4.1 APB slave and bridge
------------------------

``dsch_apb`` holds one APB3 access on ``pclk`` and starts it in the first
cycle of its access phase. When the core is up it raises a request, and ``dsch_cfg_bridge``
carries the access to ``clk`` with a four-phase request and acknowledge,
each through a two-flop ``dsch_sync``. The address and data are held
stable from the request to the acknowledge, and the answer from the
acknowledge until the request falls, so they cross without
synchronizers. The bridge also carries ``core_up`` (``rst_n`` released
and the initialization pass ended) to ``pclk``. While ``core_up`` is low,
``dsch_apb`` answers every access itself with ``apb_slverr`` in the second
cycle of its access phase, one wait state.

The request passes its synchronizer and the core access in about 6 ns,
usually inside the ``pclk`` cycle in which it rose, and the acknowledge
then takes two ``pclk`` edges through its synchronizer. A direct access
therefore completes with 4 wait states. One that follows the previous
access back to back waits in its access phase for the acknowledge to fall
and takes 4 to 6, and an indirect access up to 7.

4.2 Registers
-------------

``dsch_regs`` decodes the access on ``clk`` and answers with an
acknowledge, read data and an error bit. Every configuration register is
a clock-gated field whose gate is also open during reset. The counters
are 32 bits and a write clears them. A write of IND_CMD starts the
indirect access, and its acknowledge is held until the target unit
answers. A write of FTC pulses ``ftc_load`` one cycle later, with the
written value.

4.3 Queue manager
-----------------

``dsch_queue`` holds two descriptors ahead of its limit check, so after an
idle stretch it takes up to three on consecutive cycles, and from then on
at most one every two cycles. It checks
the flow's count against its class limit and the free slots against the
reserve, then either commits the descriptor to its flow's queue or passes
it to the grant stage as a drop. The count includes a descriptor of the
flow that still waits in the commit. The queues are linked lists over the
2,048 slots of the eight descriptor banks (``u_desc_ram0`` to
``u_desc_ram7``). Each bank threads its free slots into a free list. The
slot for the next descriptor is taken ahead of time from the banks in
turn, skipping a bank whose free list is empty, and a slot that a dequeue
frees goes back on the list of its bank. The banks have no write mask, so
linking a new tail reads and writes the old tail.

The queue state is kept in pair words. Two flows share two words, one in
each bank of a couple of queue-state banks (``u_qstate_ram0`` and 1, or 2
and 3). Word ``j`` holds the enqueue half of member ``j`` (tail and
enqueue count) and the dequeue half of the other member (head, the slot
after it and dequeue count), so a flow's enqueue and dequeue use
different banks, and a queue's length is the difference of its two
counts. A cache of eight lines holds the pair words in use and writes
them back when its free lines run short. Together these keep each flow
and any set of flows within 75% of one bank's cycles, except a queue that
grows by two or more from at most one between services. That case cannot
be brought within the bound with this word format, and the bound does not
leave APB and the boundary peeks the room that it was set for (section 8).

The grant stage's request slot takes one peek or dequeue a cycle and
answers exactly two cycles later. The line lookup runs on the request as
the grant stage's request registers show it, the state is read in the
next cycle and the head descriptor in the answer cycle. A dequeue removes
the head and returns the new head. A dequeue whose answer is due in the
next cycle passes its new dequeue half to a lookup of the same flow that
reads the state in that cycle. Boundary peeks have their own port
(``dsch_queue_peek``) with its own pipeline, which uses the state and
descriptor cycles that the slot leaves free. Its ``bpk_ready`` is high
whenever the core is out of reset and initialization, and every peek
answers five cycles after it is taken. A peek that finds no free cycle
answers with ``bpk_rsp_valid`` low, and the boundary engine asks again.
A peek whose flow is dequeued before the answer cycle answers with that
dequeue's result (empty flag and new head word) when that dequeue was
the port's last one, and is refused otherwise. A staged claim that finds
the flow still scheduled after such a dequeue is asked again like a
refused peek, so a flow granted in a row, or one that leaves the holding
register at an edge, still enters at its next window's edge. The peeks'
state reads go ahead of the intake's fills, so the boundary engine reads
the state only for the first peek of a window and for a queue that the
``ne_*`` events have reported non-empty since its last peek. A fill
whose descriptor already waited for its line in the last cycle, because
the fill was refused, the request slot allocated a line or too few lines
were free, goes ahead of a write-back, unless the free lines are low or
the couple is read by another request.

A queue that goes from empty to non-empty is reported to the grant stage
(``ne_*``). Only the commit that raises the event waits for ``ne_ready``,
and other commits go ahead while it waits, so the events stay in commit
order. When an enqueue and a dequeue of one flow meet and the commit
finds fewer than three descriptors, the commit waits while the dequeue is
between its state read and its update, so both see the queue in one
order, and a dequeue that empties the queue is followed by the enqueue's
event. A commit that finds three or more goes ahead beside the dequeue,
since the two then change different fields and slots.

The intake rates, measured by the queue manager's unit testbench with a
descriptor offered in every cycle, are given in the following table.

=====================================================  ====================
Case                                                   Cycles a descriptor
=====================================================  ====================
every pair missing in the state cache, slot idle       1.99
every pair missing, slot used every second cycle       3.98
one flow, descriptors in a row                         2.88
=====================================================  ====================

4.4 Timing intake and window compiler
-------------------------------------

``dsch_tmsg`` compiles each timing message into a window and writes it
into the table of its radio slot (``u_win_ram0``, ``u_win_ram1``), with
the arithmetic and reject rules of the interface specification, section
3. A slot takes a free table with its first message and closes it with
the message that has ``last`` set. A closed table returns to free when
the boundary engine reports that its last window has opened. Writes and
boundary reads share each table, and the boundary read has priority. A
counter load discards both tables and the slot being compiled.

4.5 Boundary engine
-------------------

``dsch_boundary`` owns ``ftc``, ``timebase`` and ``tick_phase``, the
open-window list, the per-ONU fronthaul eligibility ``fh_open[255:0]``,
``any_open`` and the opening buffer. It works one tick ahead, and applies
the changes for an edge in the edge cycle itself (section 7.2). During
each tick it does the following:

* reads from both tables the windows that start at or before the next
  edge, in start order, into a staging buffer of eight, the first two in
  the last phase of the tick before and in its edge cycle,
* admits each staged window into the open-window list, one a cycle, or
  rejects it when 32 would be open or when its end has already passed,
* scans the list's tail two entries a cycle for windows that end at the
  edge,
* peeks the queue of each staged window's fronthaul flow through the
  queue's boundary peek port, eight windows in tick phases 2 to 9, and
  peeks again in phase 9 or 10 a window found empty in phase 2 or 3
  whose queue has since become non-empty (a recheck of an entry left
  from the tick before, at or above the staging count, is answered but
  ignored, because a new window takes its index in that cycle),
* in the answer cycle, puts the head of a non-empty queue into the
  opening buffer, sorted by window end, when it can claim the flow's
  scheduled bit.

The open-window list has 40 places, 32 for open windows and 8 for those
that open at the next edge, and is sorted by window end, so the windows
that close at an edge form its tail. Closing windows leave before opening
windows are counted against the 32. ``fh_open[u]`` is set while ONU ``u``
has at least one open window. The next edge's bits are built during the
tick and copied in the edge cycle, so all changes appear at once, and a
set wins over a clear of the same ONU. Two lookups give the earliest end
among an ONU's open windows as a fronthaul key, one cycle after the ONU
is presented.

The opening buffer holds eight flows with their head descriptors, sorted
by key. The key of a flow is the earliest end among its ONU's open
windows (section 6.2), and an entry stays hidden until the edge of its
window. A flow can already be in the buffer when another window of its
ONU with an earlier end is peeked. Its claim is then refused, and while
the buffer has a free place a hidden copy of the entry is put with the
earlier end. At that window's edge the copy is shown and the older entry
leaves without a clear, so the key changes exactly at the edge. If the
older entry is taken before the edge, the copy leaves with it. A window
whose peek is answered only after its edge renews the key in the answer
cycle, with a copy that is shown at once. An entry whose window closes
before it is taken is hidden at that edge, and its ONU is looked up from
cycle 1, one such entry a cycle. When the ONU has another open window the
entry is shown again from the next cycle with its old key, so a single
such entry is shown from cycle 2. The old key is a closed window's end,
which would rank the flow ahead of flows that end before the ONU's next
window, and a grant port held over the edge would be released to it
first. The grant stage therefore ranks such a head by the earliest end
among its ONU's open windows, from a lookup that it asks for in the
cycle of the buffer's check, so that the answer comes with the head's
first cycle, and the head is no candidate until it has that key. When
the entry behind the head ranks strictly ahead of that key, the head
leaves the buffer for the grant stage's return queue, which INSERTs the
flow into the heap, and the entry behind it becomes the head. Otherwise
it is removed in a later cycle and its scheduled bit cleared. A claim that is
refused while the ONU's only entries are such closed ones, before their
lookup or removal, puts a hidden copy with the claimed window's end, and
the closed entries then leave without a clear. One whose lookup still
finds the ONU open is shown as an older entry until the copy's edge.
Without the copy, the claims of the next edge's windows would come
before the clear, and the flow would wait for a late entry.

After the edge, each staged flow whose peek was not answered in time,
that was skipped because its bit was set, or that was found empty and
reported non-empty by cycle 1 of the edge, is peeked again, and INSERTed
with its window end as key if its queue is no longer empty. A later
event goes to the enqueue INSERT, whose lookup already sees the new
window. One that found the opening buffer full is INSERTed at once. These
late entries are kept in two banks of eight, filled at alternate edges,
so each has two ticks. The bank that the next edge replaces is served
first, and no late peek is asked in phase 10, whose answer would fall in
the edge cycle. The INSERT tests the scheduled bit, so a flow that has
meanwhile been scheduled is not inserted twice, and the answer of a flow
held in the opening buffer renews its key there instead. A late answer
in the edge cycle is asked again, since the buffer compares its entries
with the edge in that cycle. A descriptor that reaches an empty fronthaul
queue between the peek and the edge is therefore scheduled in its
window, although its empty-to-non-empty event came while its ONU was
still closed.

A window is nested when another open or opening window of its ONU ends
no earlier, which the open-window list reports as the window joins it.
The flow of a nested window can sit in the heap with the later end as
key, so its INSERT is marked as a re-key (section 4.6). Of the nested
windows of an edge whose flows were skipped, the one that ends first goes
to the INSERT register in the edge cycle itself and issues from cycle 1.
The engine keeps its place and end as the peeks are answered, with one
compare an answer. The others follow as late entries after their second
peek.

A counter load takes effect in the cycle after its pulse. It closes all
open windows, clears ``fh_open`` and ``any_open``, empties the staging
buffer and the late peeks, and marks all entries of the opening buffer
for removal, which clears their scheduled bits one a cycle. The tick
phase is not changed.

4.6 Heap and issue arbiter
--------------------------

``dsch_heap_issue`` starts at most one heap operation every two cycles.
An operation never issues in the cycle after another, and a POP never
two cycles after a POP. The grant stage (INSERT or POP) goes first, then
the boundary engine's INSERT, then the enqueue INSERT, and no INSERT
issues while the tree holds 1,023 entries. A boundary or enqueue INSERT
that has waited two cycles goes ahead of a grant-stage INSERT, but not of
a POP, because at full load the grant stage's INSERT and POP pairs would
otherwise hold back enqueue INSERTs and with them the queue manager's
commits into empty queues. It does so only while the grant stage's
``gs_first`` is low. The grant stage raises it when six flows are on
their way back to the heap, which only commits and step-backs that take
no issue slot can bring about, so that those flows drain at the full
INSERT rate (section 4.8). The arbiter also holds the
scheduled bits (section 5.1). A boundary or enqueue INSERT of a flow
whose bit is set is taken as a duplicate and not issued. A claim for the
opening buffer and an INSERT of the same flow in one cycle go to the
claim, and the INSERT leaves as a duplicate. A clear in the same cycle is
seen by both tests, and a set wins over a clear of the same flow.
``dsch_heap`` holds the tree (section 5).

A re-key INSERT of a flow whose bit is set issues when the flow's own
entry is in the tree, and the old entry stays there as a surplus entry.
The arbiter keeps an own bit for each ONU, set while the fronthaul flow's
scheduled entry is in the tree. The surplus entries are counted in a
table of three places, each holding an ONU, a count of one to three and
a copy of that ONU's own bit. The first re-key of an ONU takes a free
place, a second one raises its count, and the place is free again when
its count falls to zero. A POP of the flow
takes its own entry whichever of its entries reaches the root first,
since all of them name the same queue. A surplus entry that reaches the
root with no own entry left is POPped by the arbiter itself, without a
grant, a clear or a count, after the grant stage's operations and ahead
of the other INSERTs. It shows the grant stage such a root as
``root_surplus``, so that the lane never fetches it. A closed fronthaul
root that the grant stage shows as ``root_closed`` is POPped in the same
way, and the grant stage clears its scheduled bit and counts it (section
7.1). A re-key issues only
while the table holds fewer than three surplus entries, of one ONU or of
up to three. Each surplus
entry keeps one more flow outside a full tree, and with six flows
outside, the grant stage's four transit entries fill with flows on their
way back, which can only return once a POP frees a place, and no POP
comes (the grant unit testbench's ``fulltree`` test stalls with six or
more outside, passes with five at 801 of 1,000 grants, and keeps the
full grant rate with four). Three surplus entries keep at most four
flows outside. Otherwise, and when it finds the flow outside
the tree, it is taken as a duplicate and kept for a tick. A grant-stage
INSERT of that flow in the tick takes its key when it is earlier, since
that INSERT's key can have been looked up before the edge.

The own bit cannot be derived from the places where a flow waits outside
the tree, because the opening buffer holds scheduled flows that neither
the arbiter nor the grant stage sees, except the buffer's head. A flow
can leave scheduling with a surplus entry in the tree and then be claimed
into the buffer at its ONU's next window. Taken as the flow's own entry,
that surplus entry would be fetched by the lane while the buffer holds
the same head descriptor, and it would be granted twice. The re-key of a
skipped flow at an edge can also find its flow in the buffer. The 256 own
bits therefore stay, with one read at the INSERT. Only the counts, which
were the larger part of the state, move into the table. Few ONUs have
surplus entries at once, because a re-key needs a nested window that
opens while its flow waits in the tree, and each surplus entry leaves
when it reaches the root. The three entries cover three nested windows
that open while their flows wait in the tree, of one ONU or of up to
three, such as a window nested in one that is itself nested. A surplus
entry can stay long after its own entry has left, because it ranks by the
later end among entries of that key. With two places, the ``cover_tie``
run's re-key of ONU 4 found both taken by such entries of ONUs 0 and 3
and left as a duplicate, and ONU 4 was then ranked by its later key.
The twelve bench runs
and random seeds 1 to 48 issue 8 re-keys and never use more than one
place at once.

``root_surplus`` feeds the arbiter's POP decision and the grant stage's
lane fetch. It is computed from the heap's root register and from the
table's registers. The root's ONU is compared with the registered ONU of
each place, and the three results, each gated by a flag of its place
(count not zero, no own entry, after the pending update), are ORed. A
place that is taken in the same cycle has its own entry, so its old ONU
matches nothing. In a synthesis of the arbiter alone with two places this
was 8 gate levels after the root register and 10 after the table's
registers, against 10 after the root register through the 256-way read
before.

4.7 Shaper
----------

``dsch_shaper`` keeps one token bucket for each ONU in ``u_shaper_ram``,
in the shaper word of the interface specification, section 4.2. The grant
stage opens one check at a time for a residential candidate. The check
reads the word, refills it to ``rtime`` in three pipeline stages and
reports whether the descriptor may be granted (``sh_done``) three cycles
after the request when the tokens read were not negative, and four
otherwise. Every check ends with a commit, which debits the length when a
grant was made and writes the word back through a one-word write buffer.
The next key follows three cycles after the commit. It is counted from
the ``rkey`` of the request, which the check keeps while it is open, and
the last update in the word is the ``rtime`` of the request. A read of a
word that is still in the write buffer takes it from there. An indirect
access waits for the table port, after check reads and write-backs. An
indirect write to the ONU of an open check cancels that check's
write-back, so the written word stands whole.

``dsch_residential_time`` keeps ``rkey`` and the eight counters of
section 2.3. It takes each heap operation as issued, and for a POP the
root that it removes, into registers, and updates one counter in the
next cycle, so the counters stay off the arbiter's and the heap's paths.
The grant stage reports a residential key in the octant before that of
``rkey`` in its holding register, root lane, return queue or INSERT
requests, and the shaper reports the key time of its open check in that
octant. The decision to refuse an advance is taken from registers.

4.8 Grant stage
---------------

``dsch_grant`` owns the holding register, the root lane, the return
queue, the transit entries (``dsch_grant_transit``), the candidate
choice, the grant output register, the merge of drops and the enqueue
INSERT. Its POP and its INSERT wait in two request registers of their
own. ``gs_valid`` and ``gs_pop`` come from those registers, a POP is shown
ahead of a waiting INSERT, and ``gs_flow`` and ``gs_key`` always carry the
INSERT. The lookups ``lka`` and ``lkb`` serve the return queue and the
enqueue path first, and are asked in their idle cycles to refresh the
fronthaul keys of the last granted flow and of the lane's entry, and to
find the earliest end of a fronthaul root's ONU. Its peek
and dequeue registers are the request stage of the queue manager's
request slot (section 4.3), so no choice logic stands between them and
the queue.

An enqueue INSERT that has waited through an issue slot takes the next
one ahead of a residential INSERT of the grant stage, once for each such
INSERT. Flows that alternate at the full rate would otherwise fill every
slot, and the queue's intake, fronthaul arrivals included, would wait
behind the empty-to-non-empty event. The grant stage's POPs and its
fronthaul INSERTs never give way, and no INSERT gives way while
``gs_first`` is high. Section 7 gives its rules.

The return queue is bounded as follows. A flow on its way back is
counted from its grant's dequeue until its INSERT request is loaded, so
the count ``R`` covers the queue's entries, its issue stage and every
dequeue in flight. A commit adds its own dequeue and the holding flow
that it displaces, and a step-back of the lane adds its entry, so a
commit waits for ``R + h <= 7`` and a step-back for ``R + h <= 6``, where
``h`` is 1 while the holding register holds a flow, and ``R`` never
exceeds the queue's eight places. At full load the heap issues one
operation every two cycles, none in the cycle after another and no POP
two cycles after a POP, so the slots of four cycles carry one POP and
one INSERT. Each grant from the lane then displaces one flow, the next
grant-stage INSERT takes one back, and ``R`` stays level. Each waiting
boundary or enqueue INSERT that takes the INSERT slot leaves ``R`` one
higher, and a run of them would raise it until every commit waits, the
head of the opening buffer included.

A grant from the lane therefore waits while ``R`` is 4 or more. Its
POPs stop after at most one, and the returning flows and the waiting
INSERTs share the issue slots by the rule of section 4.6, so the queue
manager's commits into empty queues still move, and ``R`` falls again.
``R + h`` rises by one at a commit from the lane or the opening buffer
and at a step-back, and a commit of the holding flow or an answer that
fills the holding register leaves it unchanged. A lane grant made with
``R = 3`` therefore leaves ``R + h`` at most 5. A tick edge can then add
a lane entry that steps back because the edge makes it ineligible and a
second one that a later fronthaul root outranks, which gives 7, and the
head of the opening buffer still commits in cycle 2 or 3 (section 7.2).
The lane's threshold is therefore 8 - 4 = 4.

Traffic through the heap thus leaves ``R`` at most 5. Only the commits
of the opening buffer and step-backs, which take no issue slot, can
raise it further. From ``R = 6``, where only the two places of the
head's commit are left, the grant stage raises ``gs_first`` in the next
cycle, and no waiting INSERT goes ahead of its INSERT or of its
residential INSERTs until ``R`` is below 6 again.

4.9 Burst bus pipeline
----------------------

``dsch_burst_pipe`` passes ``burst_in`` to ``burst_out`` through two
rows of 528 flops, without reset or enable. The first row sits at the top
of the middle band and the second at its bottom (section 10).

5 Deadline heap
===============

5.1 Levels
----------

The heap holds 1,024 entries: 1,023 in a tree of ten levels and one in
the grant stage's holding register. Each node also has a count of free
slots in its subtree, which steers inserts. The levels are stored as in
the following table, one sibling pair a word in the macros.

=======  =====  ====================================  ==============================
Level    Nodes  Storage                               Word
=======  =====  ====================================  ==============================
0 to 4   31     flops                                 one entry and its count
5        32     ``u_level5``, fakeregfile_32x46       a pair, counts in flops
6        64     ``u_level6``, fakeregfile_32x46       a pair, counts in flops
7        128    ``u_level7``, fakeregfile_64x64       a pair and their counts
8        256    ``u_level8``, fakeregfile_128x64      a pair and their counts
9        512    ``u_level9a``, ``u_level9b``,         a pair and their valid bits
                fakeregfile_128x64
=======  =====  ====================================  ==============================

Level 9 is split by the top bit of the pair index, pairs 0 to 127 in
``u_level9a`` and 128 to 255 in ``u_level9b``. The initialization pass
writes all counts of levels 7 and 8 full and all valid bits of level 9
clear.

A flow has at most one own entry. A fronthaul flow can also have one
surplus entry in the tree, left by a re-key (section 7.1), which is
removed without a grant. At most three ONUs have surplus entries at once,
as many as the arbiter's table has places (section 4.6). A
scheduled bit for each flow covers each place where a flow waits to be
granted: the tree, the opening buffer and,
in the grant stage, the holding register, the root lane and the return
queue. A boundary or enqueue INSERT tests and sets it as it issues, and
when it is already set the INSERT is dropped. The boundary engine sets it
for a flow that it puts into the opening buffer. A grant-stage INSERT
moves a flow that already holds its bit. The bit is cleared when the flow
leaves scheduling. No descriptor can therefore be scheduled twice, by two
sources or by two windows.

5.2 Operations and spacing
--------------------------

INSERT and POP both run top-down, and each stage of the pipeline owns
one level. In its first cycle a stage reads the child pair of the level
below into registers. In its second it compares, writes its node and
passes a carried entry (INSERT) or a hole (POP) down. An INSERT steers
into the left child unless its subtree is full. Operations start at
least two cycles apart and so run at least one level apart, and the later
one must see what the earlier one writes into the pair that it reads.

An INSERT's write depends only on its registered carried entry and node.
An operation behind an INSERT therefore forms the three-way minimum of
the other child, the carried entry and the node from those registers in
its compare cycle. A POP's write depends on the level below it, so
forwarding behind a POP would chain through all operations in flight and
would not fit one cycle (three compares take about 1,050 ps at SS against
880 ps). The arbiter therefore does not issue a POP in the slot right
after a POP. A POP then forwards from an INSERT or from nothing, and the
compare-and-select stays one cycle at each level.

A macro read of the word written in the same cycle returns the old word.
The level detects the match and takes the write data through a bypass
ahead of its read register. After a macro read, about 240 ps of
clock-to-output leaves room for 10 to 12 gate levels of compare and
select.

5.3 Capacity
------------

At most 768 residential entries are live. Fronthaul entries come from at
most 32 open windows and from windows that have closed but whose entries
have not yet reached the root. Every flow is in at most one of the tree,
the opening buffer, the holding register, the root lane and the grant
stage's return queue, so the tree can be full only when all flows are
scheduled and almost none is outside it. The heap then shows
``heap_full``, and all INSERTs, including the grant stage's, wait until a
POP frees a place. The grant stage keeps issuing POPs while its INSERTs
wait. Surplus entries (section 7.1) also take places, one for each
re-key that issues. The arbiter's table bounds them at three in all,
from up to three ONUs, so at most three are in the tree at once. They
can fill the
tree a little earlier. A re-key waits for a place like any
INSERT, and the arbiter's own POPs of surplus roots free places while
INSERTs wait. A re-key that finds the table without a place for its ONU
is taken as a duplicate, as when it finds its flow outside the tree, so
the entry keeps its later key, as it did before re-keys were made.

6 Windows and eligibility
=========================

6.1 Tables
----------

A window gives an ONU, its expected bytes and its start and end ticks.
The two tables hold the windows of the current and the next radio slot.
Because a long window of the next slot can start before the current
slot's last window, the boundary engine reads both tables and merges
them by start, and a table returns to the compiler only after its last
window has opened. While both tables are closed, ``tmsg_ready`` is low.

6.2 Eligibility
---------------

The rules for candidates are these.

1. A fronthaul flow is eligible while its ONU has an open window. A
   fronthaul entry at the root whose ONU has an open window is eligible
   whatever its key, since the key may be the end of an earlier window of
   the same ONU.
2. A fronthaul entry at the root whose ONU has no open window is POPped
   without a grant and counted in CNT_EXPIRED, even while an offer waits
   on ``gnt_ready``. The flow keeps its descriptors and waits for its
   ONU's next window. The same holds for the head of the opening buffer.
3. A residential flow is eligible when ``any_open`` is clear and its key
   is not later than ``rkey``. A residential entry at the root whose
   bucket does not yet allow its descriptor is POPped and INSERTed again
   with the shaper's new key, without a grant.

Fronthaul flows rank by the earliest end among their ONU's open windows.
That end falls when a window of the ONU with an earlier end opens, and
rises when the earliest one closes, both at a tick edge. The lookups
follow both changes at the edge. The opening buffer follows a fall at
the edge, or in the cycle in which the late peek of the window is
answered (section 4.5). After a rise it offers the entry again with the
end of the closed window, which ranks it first. A heap entry keeps the
key that it was INSERTed with. A fall is carried into the tree by a
re-key INSERT of the flow, and the grant stage looks up an entry's ONU
before it commits the entry (section 7.1).

6.3 Counter load
----------------

A load of ``ftc`` closes all open windows and discards both tables and
the slot being compiled, because windows compiled against the old value
would open at the wrong ticks. Residential keys and bucket timestamps
come from ``timebase`` and are not changed.

7 Grant stage and boundary timing
=================================

7.1 Candidates
--------------

The grant stage chooses each grant among three candidates: the head of
the opening buffer, the holding register, and the root lane. The root
lane takes the heap root when it is eligible and ranks ahead of the
holding flow and of the buffer's head. It POPs the root and peeks its
queue, and the head descriptor arrives three cycles after the choice. An
INSERT that reaches the root before the POP issues changes the entry that
the POP removes. The heap flags such an INSERT in its compare at the
root, and the lane then takes the INSERTed entry in place of its choice.
When the INSERT issued in the cycle of the choice, the lane's peek and
lookup are redirected to the INSERTed flow as they go out, and the head
descriptor still arrives three cycles after the choice. An INSERT that
issues in the next cycle delays the POP, and the head descriptor then
arrives five cycles after the choice. A fronthaul root whose ONU is known
to have no open window is shown to the issue arbiter as ``root_closed``
and POPped there in the next free slot, whatever the candidates wait for
(section 4.6). The grant stage then clears its scheduled bit and counts
it in CNT_EXPIRED. The lane never fetches such a root, because a lane
entry can wait for the buffer's head while that root holds the head back.
A root chosen in cycle 1 of an edge is looked up again in cycle 2 and can
then be shown closed, and the arbiter POPs it before the lane's POP is
loaded. The lane gives up its choice whenever the arbiter POPs a closed
or surplus root before its own POP is loaded, and it chooses again. Its
POP would otherwise remove the next root, which can be the surplus entry
of the flow in the holding register. Once the lane's POP is loaded, the
arbiter POPs nothing ahead of it, because the grant stage's POP takes
every free slot first.

A grant is committed in one cycle from the candidates that are ready in
that cycle, and eligibility (section 6.2) is tested at the commit, with
the ``fh_open``, ``any_open`` and ``rkey`` of the cycle before, which the
grant stage registers to keep the choice within one cycle. A grant is
committed only into an empty output register and offered in the next
cycle, and at most one grant is committed every two cycles. ``gnt_ready``
therefore reaches only the loading of drops, and after a grant held by
``gnt_ready`` the next grant follows two cycles after the transfer.
Candidates rank by section 2.3, and ties go to the opening buffer, then
to the root lane, then to the holding register. While ``gnt_ready`` holds
the port, an entry waiting in the root lane goes back to the heap when an
eligible root ranks strictly earlier, so the first grant after a stall is
the earliest one. While a boundary INSERT waits at the issue arbiter,
the step-back waits too, because the root can still move and the
step-back's INSERT and POP would take the slots of an edge's late
INSERTs. An entry that steps back leaves for the return queue in
the same cycle when the queue has room, and the lane can take the root
in that cycle.

Some flows are not candidates but can rank ahead of them, and they hold
back every candidate that ranks strictly after them: a root still being
fetched that ranks at least as early as the holding flow, a fronthaul
root earlier than the buffer's head, an open fronthaul root in the heap
that ends before the buffer's head or the holding flow, and a due
residential root earlier than a residential holding flow. So do the last
granted flow while its dequeue is in flight, whose key is known, and a
fronthaul flow on its way back to the heap. Such a flow is kept in one of
four transit entries, with its flow and key, from the cycle in which it
stops being a candidate until its scheduled bit is cleared, it is POPped
into the lane or its INSERT issues. An entry takes every lookup answer
for its ONU as its key, also in the cycle in which it enters, so that a
window that opens with an earlier end while the flow is on its way back
ranks it by that end. A holding flow that moves into the lane takes a
lookup answer for its ONU of that cycle as the lane's key, and a commit
of the holding flow keeps the answer of its own cycle as the last granted
key. An entry also takes the key of a boundary re-key of its own flow,
which the issue arbiter drops as a duplicate while the flow is outside
the tree. Two
more records keep the key of each
fronthaul INSERT for the three cycles until the root and its registered
compares show it. A ready candidate that is held back still holds back
every candidate that ranks after it. A fronthaul key can be the end of a
window that has closed since, so a fronthaul lane entry is committed only
after a lookup of its own ONU, and a key that a lookup moves holds its
candidate back for one cycle. A lane key moved while the lane's own POP
settles holds it back for two, because the next root is shown only after
that cycle. The last granted flow and a flow that
enters a transit entry are open by the lookup that their candidate made
in the commit or entry cycle until their own lookup returns, so a flow
that leaves the candidates in cycle 1 of an edge at which its window
closed holds nothing back from cycle 2.

A fronthaul heap entry keeps the key it was inserted with, which ranks it
too late once a window of its ONU with an earlier end opens. The root's
ONU is therefore looked up in every other cycle in which ``lka`` is idle,
and an earlier answer ranks
the root in its registered compares and in the lane's decision to POP it
until the root changes. The lane entry then takes that key.

An INSERT that takes the root from a fronthaul root ranked by such an
answer ahead of the INSERT's key, or level with it, hides that rank, because the heap compares
heap keys and the covered flow's own re-key can come a tick later. The
covered flow is therefore kept with its answer in one more record, which
holds back every candidate that ranks after it, as a transit entry does,
until the flow is POPped, its ONU closes or it leaves scheduling. The
record asks for its ONU again after every edge, so that its key follows
the windows that are open. While the record is live, a free lane also
fetches a fronthaul root that ranks after the buffer's head and no later
than the covered flow's heap key, so that the covered flow is shown at the
root again. The fetched entry waits in the lane and steps back for it
there. Entries with equal heap keys are not kept in order, so a lane
entry with the covered flow's heap key also steps back when another
fronthaul entry with that key is shown, and the lane fetches that one,
until the covered flow comes up.

An entry below the root is corrected by a re-key. Windows of one ONU can
nest, since the compiler tests only their start order and length, so a
window can open with an earlier end than one already open while the
ONU's flow waits in the tree with the later end as key, for example
after its enqueue INSERT or on its way back. The boundary engine then
INSERTs the flow again with the new end, marked as a re-key (section
4.5), and the arbiter issues it beside the old entry when the flow's own
entry is in the tree (section 4.6). The new entry ranks the flow by the
new end. The old one stays as a surplus entry, and the arbiter POPs it
without a grant when it reaches the root with no own entry left. At
most three surplus entries stand in the tree at once (section 4.6). The grant stage never fetches a surplus
root and ranks it by its heap key, because every entry behind it ranks
no earlier. The re-key of the nested window that ends first at an edge
issues from cycle 1, so with a
free slot its key reaches the root in cycle 3 and holds later candidates
back from cycle 4. A flow outside
the tree needs no re-key, because the holding register, the lane and the
transit entries follow the lookups. A grant-stage INSERT whose key was
looked up before the edge takes the end of the re-key instead, when the
re-key found its flow on the way back within the tick.

A closed fronthaul root that ends before the buffer's head also holds the
head back until it is POPped, since an open entry that ends before the
head can sit right behind it. After such a root is POPped, the next root
is compared one cycle after it is first shown, and the head and the
holding flow wait for that cycle when the POPped root ranked ahead of
them. A root that the lane POPs as open can close at the edge before
its lane entry is looked up, and a closed lane entry holds nothing back.
The head therefore also waits behind any fronthaul root that ranks ahead
of it in the cycle after its POP issues and in the first cycle in which
the next root is shown.

A root taken by an INSERT from cycle -3 to cycle 1 of an edge is an
exception once ``fh_open`` shows its ONU closed. The grant stage keeps
the rank of the root that the INSERT displaced and of every later
fronthaul INSERT but an enqueue INSERT issued in cycle 0 or 1, which holds
nothing back from cycle 2 (below). Such a closed root, its POP and its
lane entry hold the head back only while one of those ranks ahead of the
head. A boundary INSERT, whose key the grant stage does not
see, an INSERT that takes the root while a POP settles, and a live
fronthaul flow granted last that ranks ahead of the head keep the hold.
Enqueue INSERTs of windows that close at the edge, issued from cycle -2
to cycle 1, therefore do not delay the first opening grant past cycle 4,
for any number of such ONUs, although the lookups show them open until
cycle 2 and the lane may fetch one in cycle 1.

The holding register keeps the flow granted last. The dequeue of a
fronthaul grant is requested in the cycle after its commit and returns
the flow's next head two cycles later, and a commit can use it in the
cycle it arrives. A fronthaul flow granted again in a row therefore takes
a grant every three cycles and costs no heap operation. The shaper's next
key of a residential grant, and the check of the flow's next descriptor,
are ready four cycles after the commit, so a residential grant's dequeue
is requested a cycle later and a residential flow granted again in a row
takes a grant every four cycles. One that alternates with others costs
one INSERT and one POP a descriptor. A flow that loses
the holding register, because another grant is committed before its next
head arrives or because it loses to another candidate, goes to a return
queue of eight entries. From there it is INSERTed into the heap whether
or not it is eligible, with the shaper's next key for a residential flow
and the earliest end among its ONU's open windows for a fronthaul flow. A
fronthaul flow whose ONU has no open window leaves scheduling instead,
and its scheduled bit is cleared. The prefetch of its ONU's next window
finds it. Without these INSERTs a backlogged flow would not be scheduled
again, since its queue does not go from empty to non-empty. A flow whose
dequeue finds its queue empty also leaves scheduling. A fronthaul holding
flow whose ONU has no open window goes to the return queue in the first
cycle without a commit or another return, and so leaves scheduling,
because no later grant may come to displace it and its key would still be
the end of the closed window when the ONU opens again.

A residential candidate is checked by the shaper, one check at a time,
and is granted only when its bucket allows it. A root fetched for a
residential flow that is no longer due, because protection has begun,
goes back to the heap with its key. One whose bucket does not allow its
descriptor goes back with the shaper's new key, without a grant. A
residential holding flow whose bucket does not allow waits in the holding
register for its new key.

On each empty-to-non-empty event the grant stage requests an enqueue
INSERT, with key ``rkey`` for a residential flow and the ONU's earliest
open end for a fronthaul flow whose ONU is open. The event of a fronthaul
flow whose ONU is closed is dropped, and the boundary engine finds that
flow at its next window. An event waits while a clear of its flow's
scheduled bit may still be on the way, that is while a dequeue of the
flow is in flight or its clear is being issued, since the INSERT would
otherwise be taken as a duplicate and lost. The events are served in
the order in which they arrive, and up to three wait behind the one
being served, so that the queue manager's commits into empty queues go
on while an enqueue INSERT waits for its issue slot behind the INSERTs of
an edge. ``ne_ready`` is low only while all three places are taken.

The output register takes a dropped descriptor in a cycle with no commit.
After a grant, a waiting drop goes first. After a drop, a grant that is
ready goes first, and so does the holding flow's next head when its
dequeue answer arrives in the next cycle. A waiting drop is then not
loaded when the drop ahead of it is taken, and the register stays empty
for the commit. Grants and drops therefore alternate while both wait.
At an edge the opening buffer's head goes ahead of a waiting drop in
cycles 2 and 3, until the first commit under the new eligibility, and no
drop is loaded in those cycles. A drop offered in cycle 3 or 4 would
otherwise push the first opening grant past cycle 4.

7.2 Boundary cycle table
------------------------

A window boundary reaches the grant port within five cycles of the
counter crossing it. Cycle 0 is the tick edge, in which ``tick_phase`` is
0 and ``ftc`` shows the new value. The cycles are given in the following
table, with the grant port free.

=========  ====================================================  ======================
Cycle      Boundary engine and grant stage                       Grant port
=========  ====================================================  ======================
-17 to -4  the windows that start at the edge are read from
           both tables into a staging buffer of eight, the
           first two in cycles -17 and -16, and each is staged
           two cycles after its read
-15 to -2  staged windows join the open-window list unseen, one
           a cycle, and the list's tail is scanned two a cycle
           for windows that end at the edge
-14 to -6  staged flows are peeked, eight windows in cycles -14
           to -7, a refused peek again in the next cycle, and a
           window found empty in cycle -14 or -13 again in -7
           or -6
-9 to -1   peek answers, five cycles after each peek; each
           non-empty flow that is not scheduled is claimed in
           its answer cycle and put into the opening buffer
           unseen, sorted by window end
0          the changes are applied at the end of the cycle, and
           a grant committed in this cycle uses the old
           eligibility
1          ``fh_open``, ``any_open`` and the buffer's head are   grant committed in
           valid; a commit in this cycle still tests the         cycle 0 offered
           registered old eligibility. Staged flows that were
           not claimed are peeked again from here on.
2          every commit from here on uses the new eligibility,   last grant under the
           and the buffer's head is committed                    old eligibility
                                                                 offered
3                                                                first opening grant
                                                                 when committed in
                                                                 cycle 2
4                                                                latest first opening
                                                                 grant
=========  ====================================================  ======================

The last residential grant, or grant of a closing window, is therefore
offered in cycle 2. The first grant of an opening window whose queue was
found non-empty is offered in cycle 3 while the port is free. A drop that
takes its turn first, a request slot still busy with the previous grant's
dequeue, or a head held back in its first known cycle by a flow that may
rank ahead of it can delay it, and the bound allows it no later than
cycle 4. The return queue keeps room for the head's commit, since a grant
from the lane leaves it at least three places (section 4.8). A grant
already offered when a boundary passes is held until ``gnt_ready`` takes
it, as the valid/ready rule requires, and the first opening grant then
follows two cycles after its transfer, or by cycle 4 when it is taken in
cycle 0 or 1 of the edge. The entries of windows that close at the edge
rank ahead of the opening head by their keys, and they can reach the
root or the lane before the lookups show them closed, from cycle 2. So in
cycles 2 and 3 a head whose key is the earliest end among the open
windows, which the open-window list keeps from cycle 2 of each tick, is
held back by no other entry: any entry that ranks ahead of it by key
carries the end of a closed window. A head with an open window of
another ONU ending earlier still waits behind such entries until they
are looked up or POPped. The boundary peeks have their own
port, which takes them whatever the grant stage does, so the heads of
eight windows at one edge reach the opening buffer before the edge and
are granted in end order. Only a peek that is refused too late to be
asked again leaves its window to the late entries after the edge. The
top-level testbench's ``heap_order`` run passes this case.

A fronthaul flow that enters the heap with an earlier end than the
buffer's head is granted first. An idle lane takes its entry in the cycle
in which the heap's compare flags the INSERT at the root, one cycle
before the root shows it, and peeks it in the next. Its grant is then
committed three cycles after the compare and offered in the cycle after,
so an INSERT issued by cycle -1 keeps the bound. An enqueue INSERT of a
fronthaul flow issued in cycle 0 or 1 cannot keep it, and in cycle 2 its
lane entry holds neither the buffer's head nor the holding flow back, so
the first grant of the edge is offered by cycle 4 and that flow follows
it. The root compares of cycle 2 still show the root from before the
INSERT, so an older flow that ranks ahead of the head keeps its place.
A dequeue answer of a losing flow that ranks after such an INSERT, issued
in the same cycle or reaching the root, goes to the return queue and
leaves the lane to it. A lane that holds a later
entry steps back first, one cycle after the root shows the INSERT, so
there the INSERT must issue by cycle -3.

At most eight windows open at one edge, from the two tables together. A
ninth and later window with the same start opens at a later edge, since
the reads of the next tick start from it. A window that has closed by the
time it would open, and one that would be the 33rd open window, is
counted in REJ_OPEN and not opened.

8 Throughput budget
===================

The worst case for the heap is a descriptor that arrives at an empty
queue and leaves at once. It costs one INSERT and one POP, that is two
operation slots of two cycles, so four cycles a descriptor. At 900 MHz
this gives 900 / 4 = 225 M descriptors/s. Since each descriptor has one
INSERT between its POPs, the POPs keep the spacing of section 5.2. This
is about 2.6 times the port's rate of minimum-size frames, which is about
86 M/s at 49.77 Gb/s with 72 bytes on the line for each. The INSERT of a
fronthaul flow at its window's opening replaces that flow's enqueue
INSERT, so it is no extra cost.

The accesses that each descriptor costs are given in the following table.

=================  ===========  =============================  =============
Resource           Empty queue  Backlogged queue               Capacity in
                                                               4 cycles
=================  ===========  =============================  =============
Heap slots         2            0 (granted again in a row)     2
                                to 2
Descriptor banks   4            6 (the old tail's next         32 over 8
                                pointer is read and written)   banks
Queue-state banks  4            4                              16 over 4
                                                               banks
Shaper             2            2                              4
Descriptor port    1            1                              2
Grant port         1            1                              2
=================  ===========  =============================  =============

The descriptor banks have no write mask, so linking a new tail means a
read and a write of the old tail. The four queue-state accesses are a
read and a write on enqueue and on dequeue. A single flow at 225 M/s
makes four in each four cycles, which would take all cycles of one bank
if its state sat in one word. The queue state is therefore organized so
that no flow and no set of flows uses more than three of any four cycles
(75%) of one bank. A flow's enqueue and dequeue halves sit in the two
banks of a couple (section 4.3), so each half takes two of each four
cycles of its bank, and the cache of pair words saves the accesses of
flows in use. Every access is needed once a descriptor's arrival and its
departure fall in different visits of the cache, so the 75% has no
spare access.

The bound is missed when a queue grows by two or more from at most one
before its next service, because one arrival of the run must then write
the dequeue half, whose word already takes three accesses for each
descriptor. It cannot be met for such runs with four banks and this word
format. A queue grown by three from empty holds three slot pointers from
its third arrival to its first departure, the enqueue half has room for
two, and the cache lines, which hold them until they are written back,
are too few for the queues of a couple that can grow at once (the queue
manager's unit note, section 3.2). The queue manager's unit testbench
measures the following duty of the busiest queue-state bank from the
traffic, at one descriptor every four cycles unless the table says
otherwise, and its ``growth`` and ``growth_two`` tests fail against the
75% bound.

============================================================  ======
Run                                                           Duty
============================================================  ======
one arrival, then its departure                               75.0%
three arrivals from empty                                     83.3%
two arrivals from empty or one                                87.5%
one flow granted in a row, a descriptor every three cycles    0.0%
============================================================  ======

The remaining quarter of each bank was to serve APB, the initialization
pass and the boundary engine's peeks, with an APB access waiting at most
16 cycles. It does not, even at 75%. A fill, a read of the request slot,
a peek and an indirect read each take both banks of a couple in one
cycle, and the write-backs of one dirty word each take a cycle of the
couple, so one arrival and its departure for each descriptor keep the
couple busy in every cycle. The unit testbench's ``bank_load`` test puts
that pattern, and then two arrivals from empty, on each bank in turn,
beside an indirect read of the couple every 72 cycles, as often as APB
can ask one, and the eight peeks of a window edge on the same couple
every 16 ticks. Its figures on seed 1, over the four banks, are given in
the following table.

===============================  ==========  =============  ==========  ===============
Pattern                          Rate        Busiest bank,  Longest     Edge peeks
                                 (M/s)       traffic        indirect    refused
                                                            read
===============================  ==========  =============  ==========  ===============
one arrival and its departure    203.3 to    73.6 to 73.8%  12 cycles   9 to 13 of 72
                                 205.1
two arrivals from empty          211.2 to    77.0 to 80.7%  13 cycles   30 to 34 of 144
                                 211.8
===============================  ==========  =============  ==========  ===============

An indirect read goes ahead of write-backs and fills, so it stays within
its 16 cycles. The rate falls below 225 M/s in both patterns, in the
first with the busiest bank under 75%, so the 75% bound is not stricter
than what it protects, and no bound
derived from the APB wait, the peeks and the rate would accept the
growth runs. The peeks are short for a further reason. A peek has two
cycles for its state read, so eight peeks of one couple in eight cycles
have nine, of which a request slot that misses that couple every fourth
cycle takes two. At least one peek of such an edge is therefore refused
at any duty, and the boundary engine asks one refused peek again
(section 7.2). These cases stay open (section 13).

The loads over one tick (16 cycles, four descriptors at 225 M/s) are
given in the following table.

=================  ========  ==============  ==============================  =====
Resource           Capacity  Descriptors     Boundary engine                 APB
=================  ========  ==============  ==============================  =====
Heap slots         8         0 to 8          1 for each closed-window entry  0
                                             removed, 2 for each re-key
Descriptor banks   128       16 to 24        up to 8 peeks, and re-peeks     0
Queue-state banks  64, at    16              up to 8 peeks, and re-peeks     1
                   most 12
                   per bank
                   from
                   traffic
Shaper             16        up to 8         0                               2
Window tables      16 each   0               up to 8 reads each              1
Grant port         8         4               0                               0
=================  ========  ==============  ==============================  =====

The heap is the tight resource. When all descriptors arrive at empty
queues, the descriptors take all eight slots of a tick, and each expiry
or re-key then lowers the rate below 225 M/s for that tick. Each
descriptor granted again in a row frees two slots, so a tick in which one
of its four grants repeats its flow has room for two expiries or one
re-key at full rate. The grant port's spare half carries drops. APB at
100 MHz makes at most one access in about eight ``pclk`` cycles (72
``clk`` cycles), which is under 2% of one bank.

The sustained workload of the testbench prints ``FIGURE mdesc_per_s``
over its steady window, with windows opening and closing at the rate of
the timing profile. The signed-off figure must be at least 225. In that
run the flows granted again in a row are fronthaul flows, which take a
grant every three cycles (section 7.1), and the flows that alternate
take one INSERT and one POP, four cycles, a descriptor. Window closes and
residential re-keys add gaps of eight cycles. Section 1 gives the
figure of the signed-off run. The descriptor intake is not the limit, since it takes
one descriptor every 1.99 cycles beside an idle request slot (section
4.3).

9 Clocks, resets and modes
==========================

9.1 Clocks and modes
--------------------

Two modes are signed off, as listed in the following table.

=======  =============  =======  =========  =====================================
Mode     Clock          Port     Period     Notes
=======  =============  =======  =========  =====================================
func     ``clk``        clk      1.111 ns   core
func     ``pclk``       pclk     10 ns      APB, asynchronous to ``clk``
shift    ``scan_clk``   clk      10 ns      ``scan_en`` is 1
shift    ``scan_pclk``  pclk     10 ns      from the same source as ``scan_clk``
=======  =============  =======  =========  =====================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with
5% OCV. The macros have a typical view only and get twice that derate on
their own delays. Full scan runs in 24 balanced chains. A chain that
passes from one clock domain to the other does so once, through a lock-up
latch.

The only crossings are in the bridge. Every path from ``pclk`` to ``clk``
and back is bounded to one ``clk`` period (1.111 ns), which is shorter
than the two cycles that the request or acknowledge takes through its
synchronizer, so the held address, data and answer have settled when
they are used.

Clock gates sit behind ``dsch_clock_gate`` around the ASAP7 ICG, with
``scan_en`` on the test enable. The heap's flop levels, the open-window
list and the configuration registers are gated by their write enables,
and each such enable is also asserted during reset, so that the
synchronous reset reaches the gated flops.

9.2 Resets
----------

Both resets are synchronous and active low. A reset of one domain alone
leaves the other running.

``rst_n`` alone clears the core. Every open window closes, the tables,
queues, heap, holding register and opening buffer are emptied, and the
registers return to their reset values. Queued descriptors are lost
without a grant, and the buffer manager must reclaim their handles. The
macros keep their contents, and the initialization pass rebuilds the
state that the core needs, shaper table included. The APB
side keeps running and answers each access with ``apb_slverr`` from the
moment it sees the core down until the pass has ended.

``apb_rst_n`` alone clears ``dsch_apb`` and the ``pclk`` half of the
bridge. The core and its traffic continue, and the registers keep their
values. An access that the reset cuts off gets no answer, and its effect
in the core is free.

9.3 Minimum reset lengths
-------------------------

The core's flops clear in one cycle of ``rst_n``, since all gate
enables are asserted during reset. The length is set by the bridge, which
must be idle on both sides when the reset ends. When the core goes into
reset during an access, its acknowledge and ``core_live`` clear at the
first ``clk`` edge. The first ``pclk`` edge after that may sample
``core_live`` as it changes, so the low value is certain only at the
second, and ``core_up`` is low at ``dsch_apb`` after the third. At the
fourth the cut-off access is answered with ``apb_slverr`` and the request
is dropped, and at the fifth the transfer completes. The handshake is
therefore idle on both sides within about 50 ns. The specification allows
six ``pclk`` cycles for it, 60 ns or 54 ``clk`` cycles, and ``rst_n``
must be held for at least 64 ``clk`` cycles (71.1 ns), which leaves 10
cycles more. The core side of the bridge starts from a request
synchronizer that reads high and takes no request until it has seen the
request low, so a request raised before the reset is not taken as new.
The initialization pass keeps ``core_up`` low for 256 cycles more, which
keeps a shorter reset safe for the bridge too, but the minimum does not
rely on it.

``apb_rst_n`` clears the APB side in its first cycle and drops the
request. The core side can still start the access while the request's
fall passes its synchronizer, three ``clk`` cycles, and an indirect
access then takes up to 19 more to its acknowledge (16 in the target
unit, and the request, acknowledge and answer flops), and one to drop it.
The acknowledge can therefore rise for one cycle up to 23 ``clk`` cycles
(25.6 ns) after the reset, within its third ``pclk`` cycle. The
acknowledge synchronizer is held high during the reset, so the APB side
cannot take that late acknowledge as the answer to a new access while the
reset lasts. ``apb_rst_n`` must be held for at least 8 ``pclk`` cycles,
more than twice the three that this needs. After it ends, the APB side
waits two cycles for its synchronizers to hold real samples before it
starts an access.

9.4 Initialization pass
-----------------------

After ``rst_n`` ends, an initialization pass of 256 cycles writes all
words of the descriptor banks, to thread each bank's free list through
its 256 slots, all queue-state words, to empty the queues, and the heap
occupancy words of levels 7 to 9, to mark all nodes free, and every
shaper word, to a full bucket at the highest rate. The banks are
written in parallel, so the pass takes one cycle for each of the 256
words. The window tables need no pass, since only indices below a table's
count are read. Until the pass finishes, ``init_done`` is low,
``desc_ready`` and ``tmsg_ready`` stay low, and an APB access to a core
register completes with ``apb_slverr`` and no effect.

10 Floorplan
============

10.1 Outline
------------

The die is a rectangle of 1.6:1, long side east-west. It was sized at RTL
freeze (commit a2607b3) so that the core area outside the macros is twice
the standard-cell area of the scan netlist, that is 50% utilization, with
a core margin of 0.54 um. The figures are given in the following table.

===================================  ==============================================
Quantity                             Value
===================================  ==============================================
Scan netlist                         66,194 cells, 10,406 um^2
Single-port macros                   15 x 16.72 x 42.0 um = 10,534 um^2
Two-port macros                      2 x 6.08 x 16.8 + 8.36 x 28.0 + 3 x 8.36 x 33.6
                                     = 1,281 um^2
Core outside the macros              2 x 10,406 = 20,812 um^2
Core                                 11,815 + 20,812 = 32,627 um^2
Die                                  229.6 x 143.9 um = 33,039 um^2
===================================  ==============================================

The core is 1.6:1 itself, so its height is ``sqrt(32,627 / 1.6) = 142.8``
um and its width 228.5 um, and the die adds the margin on each side. The
floorplan rounds the core down to whole rows of 0.27 um and sites of
0.054 um, 528 rows and 4,231 sites, so the placed die measures 229.554 x
143.64 um (32,973 um^2), and the scan netlist fills 50.1% of the core
outside the macros. The changes made since the freeze raise that to
52.8% (run 40, section 11), and the final revision's change of 6,308
cells (section 12.5), rich in flops, adds about 900 um^2, which gives
about 57% against the specification's 54%, a miss.

The plan's outline of about 195 x 122 um assumed 48,000 cells at 0.122
um^2 a cell. Runs 2 to 18 used an interim outline of 226.1 x 141.7 um.

10.2 Macro rows and channels
----------------------------

The fifteen single-port macros stand in two rows flush with the north and
south core edges. Their pins are on the west edge on M4, so they stand in
facing pairs (``MY`` then ``R0``), and both pin edges of a pair face a
channel of 6.0 um that holds the pair's registers. The rows are given in
the following table, west to east.

=====  ==================================================  =====================
Row    Macros                                              Length
=====  ==================================================  =====================
North  ``u_win_ram0``, ``u_win_ram1``, ``u_desc_ram0`` to  4 pairs, 158.4 um,
       ``u_desc_ram5``, then ``u_level9a`` and             then the heap macros,
       ``u_level9b``                                       28.8 um
South  ``u_desc_ram6``, ``u_desc_ram7``,                   3 pairs and the
       ``u_qstate_ram0`` to ``u_qstate_ram3``,             shaper, 135.7 um,
       ``u_shaper_ram``, then ``u_level8``, ``u_level7``,  then the heap macros,
       ``u_level6`` and ``u_level5``                       53.0 um
=====  ==================================================  =====================

The six heap macros stand at the east end of the rows, pins facing west,
beside the heap's flop levels, and their lengths include their channels
and the shaper's. The rows leave about 41 um in the north and 40 um in
the south free at the west end.

A register file's signal pins are 24 nm squares at its west edge on M4,
and its M4 supply stripes start 48 nm inside the edge. An M3 track
through the pins makes the router reach a pin by a via whose M4 cover
meets a stripe's keep-out, which caused every router violation of runs
9 to 11. Each register file is therefore placed so that no M3 track
crosses its pins, up to three sites west of its place in the row, and the
floorplan stops when no such site exists. Run 14 routed with no
violation after this.

The rows stand flush with the core, so about 0.55 um of core margin lies
between each macro and the die edge, with no cell row in it. Global
routing took that strip for a channel on M2 to M4 under the whole south
row (302 guides in run 25) and overflowed at its mouths. The floorplan
therefore carries each macro's blocked layers out to the die edge as
routing blockages, stopping 0.096 um short of the macro on its pin layer,
M4, where a blockage that abutted the macro broke the spacing to its
corner pins.

The middle band, about 58.5 um high, carries the data path from west to
east: intake and APB at the west edge, the queue manager under the
descriptor banks, the boundary engine and the grant stage next to each
other, the heap flop levels, and the grant port at the east edge.

10.3 Pins
---------

The pins on each edge are given in the following table.

=====  =====  ==================================================  ================
Edge   Pins   Ports                                               Layers
=====  =====  ==================================================  ================
West   242    clocks and resets 4, descriptor 66, timing          M4, M6
              message 66, APB 81, scan 25
East   90     grant 66, scan 24                                   M4, M6
North  528    ``burst_in``                                        M5, M7
South  528    ``burst_out``                                       M5, M7
=====  =====  ==================================================  ================

The macros block M1 to M4, so the west and east pins lie within the
height of the middle band, 56.4 um between the macro halos. On the west
edge 242 pins give one pin every 0.233 um, and on the east edge 90 pins
one every 0.63 um. The pins are placed on M4 and M6, at least two tracks
apart on each layer.

The burst bus pins are 264 on M5 and 264 on M7 on each of the north and
south edges, at a pitch of 0.384 um on each layer, which is every eighth
M5 track and every sixth M7 track. They span 101.4 um of the 229.6-um edge,
and the pins of both edges lie over the same x range, so that each bit
runs straight.

10.4 Burst bus
--------------

The bus enters over the north row on M5 and M7, which the macros leave
free apart from the power straps, which take at most a fifth of the M5
tracks. Stage one sits at the top of the middle band and stage two at its
bottom, and the bus leaves over the south row. Each stage is held in a
placement region along its row, over the pins' x range and 12 rows deep,
which its 528 scan registers fill at the placement density. Left free,
485 of the 528 output registers went into the pin channels of the south
row, up to 20 um from their pins, and their bits then crossed the RAMs
sideways on M6, the only free horizontal layer over them.

The two external budgets of 610 ps add up to 1,220 ps, more than the
1,111-ps cycle, so no bit can pass the block without a flop. With two
stages each budget falls in a cycle of its own. From the north pin to
stage one there remain 1,111 - 610 - 30 = 471 ps less the setup time, and
from stage two to the south pin 471 ps less the clock-to-output time. The
wire of about 43 um over a row on M5 has about 0.83 kohm and 7.4 fF, a
few picoseconds, so each side keeps more than 400 ps of margin. The path
from stage one to stage two crosses the 58.5-um band in a full cycle.
The risk is routing rather than timing: the bus takes an eighth of the M5
tracks and a sixth of the M7 tracks over its range, on top of the straps.

10.5 Power grid
---------------

M1 and M2 carry the rails on each row. Straps on M5 (0.12 um wide, pitch
2.7 um) and M6 (0.288 um, pitch 5.4 um) run over the whole core, macros
included, and the M5 straps reach the RAMs' M4 supply pins. A register
file draws about 7 mW on a sixth of a RAM's area, so the register files
get their own M5 straps at a pitch of 0.9 um, joined to their M4 pins and
to the core's M6 straps, and M7 straps of both nets over each of them
(0.544 um, pitch 2.176 um), joined to the core's M6 and M8. M7 (0.544
um), M8 and M9 (1.6 um) straps lie every 10.8 um over the core, and the
M9 straps are the block's supply pins. M8 and M9 carry no signals, while
M7 carries signals and straps.

The specification's limit on static IR drop is 3% per rail, counting 3 mW
for each single-port macro and 2 mW for each two-port macro. Sign-off
computes it at the typical corner, 0.70 V, so the limit is 21 mV. Run 27
measured 1.17% on VDD and 1.19% on VSS on the frozen outline. Run 15,
with the core's straps alone over the register files and M7 to M9 every
21.6 um, gave 5.1% at the level-6 register file, and run 25, without the
register files' M7 straps, 3.254% on VSS at the level-5 register file,
whose nearest VSS strap of the core lay west of its edge.

10.6 Clock
----------

The clock enters on the west edge and is carried on M5 and M6 to the
centre of the middle band, where the tree starts. ``pclk`` serves only
the APB side of the bridge at the west edge. The 21 macros have 27 clock
pins (one on each single-port macro, two on each register file), each 25
fF. They are taken off before the tree is built and then hung on the
register tree, each pin driven by a leaf buffer of its own (BUFx12f)
placed beside its macro, on the parent net of the nearest ungated leaf.
They are thus balanced with the registers in their channels rather than
put on a separate tree. The clock report gives each pin's skew to the
mean of the registers that drive its inputs and take its outputs. In run
18 the worst is 13.4 ps at FF and 12.7 ps at SS, in both modes, within
14 ps at every corner.

11 Sizing
=========

The number of heap levels in flops, ``HEAP_FLOP_LEVELS``, moves the size
most. It is 6 as planned and may be 5, which moves level 5 into another
fakeregfile_32x46, adds two macro clock pins and 102 um^2 of macro area.
The throughput does not change with it. The first synthesis gave 61,529
cells with 6 and 60,944 with 5, both well over the plan's estimate, so it
is 5, the nearer one, and the block has 21 macros and 27 macro clock
pins.

The plan's estimate of about 48,000 cells was low. The base revision's
netlist has 70,147 cells after synthesis (run 40), 46% more. To count
the cells of each unit, the same RTL was synthesized with every module
kept as a level of its own, which gives 71,789 cells because no logic
moves across module borders. The planned size of the base revision is
therefore about 70,000 cells. The cells of each unit in that synthesis,
and what sets their number, are given in the following table.

=====================  ======  =====  ==============================================
Unit                   Cells   Flops  What sets the size
=====================  ======  =====  ==============================================
Boundary engine        17,985  3,178  the 40-place open-window list, kept sorted by
                                      end, with two lookups of an ONU's earliest end
                                      (7,245); the staging buffer of eight windows
                                      (4,282); the opening buffer of eight flows with
                                      their head descriptors (3,018); ``fh_open`` and
                                      the next edge's copy, 512 flops (1,681)
Queue manager          16,766  2,453  the state cache of eight pair-word lines with
                                      its compares and write-back (5,032); intake,
                                      commit and request-slot pipelines with their
                                      hazard compares (8,104); the peek pipeline
                                      (1,882); the free lists of eight banks (1,748)
Deadline heap           8,666  2,721  levels 0 to 4 in flops, 31 entries with their
                                      counts; the read, compare and write stages of
                                      the five macro levels with their bypasses
Heap issue arbiter      8,355  1,369  the 1,024 scheduled bits, each tested, set and
                                      cleared from four sources, and the own bit of
                                      each ONU's fronthaul flow with the table of
                                      surplus entries (section 4.6)
Grant stage             7,875  1,002  holding register, root lane, lookups and the
                                      return-queue count (5,012); transit entries
                                      (1,563); return queue of eight flows (1,161)
Registers               3,061    549  eleven 32-bit counters and the configuration
                                      fields
Shaper                  2,870    597  refill arithmetic in three stages and the
                                      write buffer
Timing intake           2,756    528  message intake and the window compiler
Burst bus pipeline      2,112  1,056  two rows of 528 flops, each with an inverter
Residential key time      568    122  eight counts of live keys by octant and the
                                      hold of ``rkey`` (section 2.3)
APB slave and bridge      516    165  two-clock handshake and synchronizers
Top and wrappers          259      1  clock gates and macro wrappers
=====================  ======  =====  ==============================================

Two units are larger than their function needs. The own bits of the heap
issue arbiter, 256 flops with a 256-way read and a write decode of about
1,600 cells, would not be needed if the grant stage and the opening
buffer told the arbiter which flows they hold, but that has not been
built. The inverters of the burst bus pipeline are the other. The kit's
scan flop has only an inverted output, and each register keeps the
RTL's polarity so that the equivalence proofs and the sign-off's
register match hold, so each flop is followed by an inverter that two
inverting stages in a row would not otherwise need. They are kept for
that reason.

The RTL is frozen at commit a2607b3, and the outline was sized for its
scan netlist (section 10.1). A later change of the RTL needs a reason
from a run report, a review or a failing test. The changes made since,
each for a failing bench run or a review case, are given in the following
table.

=======  ===========================================  ==================================
Commit   Change                                       Failing run that called for it
=======  ===========================================  ==================================
295e527  an opening-buffer entry takes its ONU's      random seed 5, 18 order errors
         earliest open end through a copy
7a71c73  the queue's request slot answers in two      workload, 223.6 M descriptors/s;
         cycles; a fronthaul flow granted again in    random seed 7, five-cycle bound
         a row takes a grant every three cycles
15c08b5  an enqueue or boundary INSERT that waited    workload from the all-ones start,
         two cycles goes ahead of a grant-stage       five-cycle bound in both netlists
         INSERT; the heap's checks wait for a
         finished initialization pass
7765e47  the queue's checks wait for a finished       every run of the RTL from the
         initialization pass                          all-ones start, first clock edge
ca2fe1d  a fronthaul root's key is corrected from     random seeds 32 and 39, order
         its ONU's earliest open end                  errors
b4491c1  the opening head waits behind a root         random seeds 26 and 30, order
         POPped as open; transit keys follow the      errors
         lookups
97b3116  residential keys are given in the key time   review row 18, residential keys
         ``rkey``, which is held at an octant while   over repeated protection
         a live residential key lies in the octant    stretches
         before (section 2.3)
547dc5e  a nested window re-keys its flow's heap      heap_order's stale_key case, ONU
         entry, and the arbiter POPs the surplus      142 granted while ONU 140 waits
         entry without a grant (sections 4.5, 4.6     with the earlier end of a nested
         and 7.1)                                     window
39a3cad  a grant from the lane waits from four        workload seed 12, five-cycle bound
         flows on their way back to the heap, and     (opening in cycle 13474)
         from six the waiting INSERTs stay behind
         the grant stage's INSERT; commits and
         step-backs keep the count within the
         return queue's eight places
8dfc55a  the surplus counts of each ONU move into a   the base's scan netlist fills 55.6%
         table of four ONUs, and ``root_surplus``     of the core outside the macros,
         is formed from that table (sections 4.6,     against 50.9% before the re-key,
         5.1, 5.3 and 7.1)                            and leaves the final revision no
                                                      room
18d3ead  the table keeps two ONUs of one surplus      review row 32, a full tree with
         entry each, so that at most three flows      surplus entries stalls the grant
         stand outside a full tree (section 4.6)      stage; grant unit bench fulltree
                                                      with 13 flows outside
=======  ===========================================  ==================================

With these the netlist has 70,147 cells after synthesis (run 40),
against 66,194 at the freeze, and 10,949 um^2 of standard cells after the
scan swap, against 10,406. The outline is kept, so the scan netlist fills
52.8% of the core outside the macros, against 50.1% at the freeze. The
re-key with its first state of each ONU (commit 547dc5e) had raised it
to 55.6% (run 37), and its table of two ONUs brought it back.

12 Final revision
=================

The final revision adds early window release. A window also closes when
the bytes granted to its ONU's fronthaul flow reach its expected bytes,
and a window whose expected bytes are 0 never opens, so residential
shaping resumes as soon as no window is left open. A released window
closes at a tick edge together with every other change of that edge, in
the way that a window closes at its end (section 7.2). It keeps its
place in the open-window list, and among the 32 windows of the admission
test, until its end. The rules seen at the ports are given once, in the
interface specification, section 7. This section gives the design that
carries them out.

The block specification (section Final RTL drop) allows about 4,000
cells for the byte counters and the changed eligibility term, with the
outline, pins and macro placement kept and utilization rising to 54%.
A first plan, which freed a released window's place at once by removing
it from the middle of the list, needed about 8,500 cells, because every
field of every place then had to move toward either end of the list.
The design below keeps the place until the tail scan reaches it at its
end, so places move only as in the base revision (section 12.5). The
base keeps at least 110 ps of setup slack at SS on the paths into the
eligibility and grant registers, and the grant stage and the boundary
engine sit next to each other in the middle band.

12.1 Counting
-------------

The grant stage loads a byte register with the flow's ONU and the
grant's length when it commits a fronthaul grant. The register has an
enable of its own, the commit of a class-0 grant, so a dropped
descriptor that the output register takes at a transfer edge leaves it
unchanged. It is shown to the boundary engine as ``byte_valid``,
``byte_onu[7:0]`` and ``byte_length[13:0]`` in the cycle after the
commit, in which the grant is first offered, called cycle ``t`` below.
``byte_valid`` is the commit delayed by one cycle and is high in cycle
``t`` alone, so a grant that ``gnt_ready`` holds counts once. Fronthaul
commits are at least two cycles apart, so the register holds the grant
until the end of ``t + 1`` at the earliest.

Each of the list's 40 places gains a byte counter of 19 bits, which
holds the bytes that its window still expects, and four flags. They are
fields of the place like its ONU and end, so they move with it in the
same cycle, through inserts and the edge, and never follow the list from
a copy of its controls. The counter and the flags of each place have a
clock gate of their own beside that of its ONU and end, so a write-back
or a flag write leaves the other fields as they are. The insert loads the
counter with the window's expected bytes, which the staging buffer and
the insert carry from the window word. The flags are given in the
following table.

============  ========================================  ==============================
Flag          Set                                       Cleared
============  ========================================  ==============================
``counted``   at the end of cycle ``t``, on the place   at the end of the next byte
              that takes the grant                      match
``same``      at the end of ``t + 1``, on every place   at the end of the next
              of the grant's ONU, and on a place        ``t + 1``
              inserted in ``t + 1`` for that ONU
``released``  by the mark                               at the edge, as the place
                                                        turns dead or closes
``dead``      at the edge, on each released place that  when the tail scan removes the
              does not close there                      place at its end
============  ========================================  ==============================

In cycle ``t`` the list matches ``byte_onu`` against its places with
comparators of its own, beside those of the lookups ``lka`` and ``lkb``.
A place takes part when it is shown, not released and not dead, and is
not the place that ``counted`` marks while a registered reach is set. As
in the lookups, the last such place is the window that ends first, and
the match sets its ``counted`` flag through the shift of cycle ``t``. An
insert places a new window behind the places with an equal end, so of
two windows of one ONU with one end tick the one opened later is the
last match and counts first. In cycle ``t + 1`` the counter of the place
that ``counted`` marks is selected and compared with ``byte_length``,
and the window has reached its expected bytes when the counter is not
more than the length. The reach, the counter and the length are
registered. A grant whose ONU has no such place counts against no
window, and the reach is set only when ``counted`` marks a place that is
still in the list in ``t + 1``, since the edge of cycle ``t`` can drop it
with the closing windows. In cycle ``t + 2`` the
difference is written back into the place that ``counted`` still marks,
through the shift of that cycle, unless the window has reached. The
comparators also write ``same`` at the end of ``t + 1``, for the mark.

The mark and the write-back of ``t + 2`` also need the place to be
still in the list. The next grant is offered in ``t + 2`` at the earliest. Its match leaves
out the place that ``counted`` marks while the registered reach is set,
and its select in ``t + 3`` reads the counter written in ``t + 2``. Each
grant therefore counts against exactly one window, which the flags carry
through every shift between the match and the write-back, and no grant
counts against a window that has reached. A grant whose window ends at
the next edge counts like any other, and the mark then finds that the
window closes at its end (section 12.2).

12.2 Release
------------

A reached window is marked in cycle ``t + 2``. Fronthaul grants are at
least two cycles apart, so at most one mark falls in a cycle and a mark
never waits. A mark can share its cycle with an insert. When ``t + 2``
is an edge cycle, the mark sets the released flag there and
does the rest in the next cycle. There the released flag marks its
place alone, because the edge has turned every earlier released place
dead or closed it, and when the window has closed at that edge at its
end, nothing is left to do.

When the window's place lies in the part of the list that the tail scan
has already found closing, the window closes at its end, and the mark
only sets the released flag, so that the window takes no more bytes.
Otherwise the mark does the following:

* sets the released flag, so the window takes no more bytes,
* adds one to the tick's release count,
* clears the window's latest flag, and when it held the flag, passes it
  to the first candidate in the list or, with no candidate, registers a
  clear of the ONU, which reaches the next edge's bits in the following
  cycle.

A candidate is a place of the ONU (``same``), pending or shown, that is
not released, not dead, not the marked place, and not in the part of the
list that the tail scan has found closing. The first candidate has the
latest end, so it is the window that would hold the flag had the
released window never opened. A candidate that ends at the next edge and
has not yet been scanned takes the flag, and the tail scan clears the
ONU when it finds it.

An insert can fall in the mark's cycle. Its same-ONU term for the latest
flag leaves out released and dead places and the marked place, so a
window of the ONU inserted before, in or after the mark's cycle takes the
latest flag when no remaining window of the ONU ends later. Its nested
report, which starts the re-key of section 4.6, keeps released and dead
places, because the ONU's flow can still carry such a window's end as
its key. When the insert and the mark
concern one ONU, the passed flag is cleared like any flag that the
insert moves behind the new window, and the registered clear is dropped,
because the new window opens at the next edge. A clear registered in an
earlier cycle loses to the insert's set, as a clear always does.

The tail scan and a mark can meet at one place. The scan lowers the
tick's release count once for each place that it finds closing and that
is released or marked in that cycle, since that window closes at its end
and is not counted as released. It does not lower the open count for a
released or dead place, which the mark has already taken out. When the
scan finds a closing place that holds the latest flag, or takes it from a mark in that cycle, it clears the ONU as
in the base.

At the edge the changes apply together. Released places that do not
close there turn dead. A dead place is hidden from the lookups, from
the byte match and from the insert's same-ONU term for the latest flag.
STATUS and ``any_open`` are loaded at the edge, and at a counter load,
from the open count (section 12.3), so a dead place that the tail scan
finds during a tick changes neither until the next edge. ``fh_open`` and
``any_open`` take the next edge's state, so residential grants resume under the rules of section 7.2 when no window
is open after the edge, and CNT_RELEASED adds the tick's release count.
The opening buffer holds no shown entry of the ONU at a mark. The only
flow that counts bytes is the ONU's fronthaul flow, which the grant stage
holds from its commit in ``t - 1`` until its dequeue answers in ``t + 2``
at the earliest, and a claim after that is hidden until the edge of its
window, which comes after the mark. The buffer therefore needs no change.
The heap, the holding register, the root lane, the return queue and the
transit entries see the release only through ``fh_open`` and the
lookups, which change at the edge as at a window's end. A root of the
closed ONU is POPped without a grant and counted in CNT_EXPIRED, and a
holding flow leaves scheduling through the return queue. A counter load
clears the places, the flags, the counts, the tick's release count,
``byte_valid``, the registered reach and the second cycle of a mark that
fell in an edge cycle, and it wins over a mark in its own cycle, so no
window that the load closes is counted.

The enqueue INSERT is the one exception. From the mark of an ONU's last
shown window that takes bytes until the release edge, lookup ``lkb``
still shows the ONU open with the released window's end, and an INSERT
of the ONU's fronthaul flow would take that end as its key. The entry is
then POPped without a grant after the release edge, and until that POP
its scheduled bit makes the peek of the ONU's next window skip the flow,
which is then left to the late peeks after that window's edge. Lookup
``lkb`` therefore also reports ``lkb_unreleased``, set when the ONU has a
shown window that is not released, or a window in the list for the next
edge. The grant stage drops the empty-to-non-empty event of a fronthaul
flow while it is clear, as for a closed ONU, so the descriptor waits in
its queue and the peek of the ONU's next window claims the flow for the
opening buffer. It is granted in that window, and its bytes count there.
A window of the ONU that opens at the release edge keeps the INSERT,
whose key then ranks the flow first across the edge. The other INSERTs
are unchanged, so a holding flow that another grant displaces between
the mark and the edge returns with the released window's end and is
POPped at the root after the edge, and its scheduled bit can make the
next window's peek skip it in the same way; no run shows that case.

The cycles of a release are given in the following table, with the
grant port free. Cycle ``e`` is the first edge cycle after ``t + 2``.

==========  ==================================================  ======================
Cycle       Grant stage and boundary engine                     Grant port
==========  ==================================================  ======================
t - 1       the reaching grant is committed, and its ONU and
            length are loaded into the byte register
t           the list matches the ONU and sets ``counted`` on    reaching grant
            the earliest open window of the ONU that has not    offered
            reached
t + 1       the counter that ``counted`` marks is compared
            with the length, the reach is registered, and
            ``same`` is written
t + 2       the window is marked, or in an edge cycle only its  the flow's next grants
            released flag is set and the rest follows in        may still be offered
            ``t + 3``
e           the changes of the edge are applied at the end of
            the cycle, and a grant committed in it uses the
            old eligibility
e + 1       ``fh_open``, ``any_open``, the lookups and STATUS   grant committed in
            show the window closed, and CNT_RELEASED counts     cycle e offered
            it
e + 2       every commit uses the new eligibility               last grant under the
                                                                old eligibility
                                                                offered
e + 3                                                           earliest residential
                                                                grant when no window
                                                                is open
==========  ==================================================  ======================

Because no mark waits, ``e`` lies between ``t + 3`` and ``t + 18``. A
fronthaul flow granted again in a row takes a grant every three cycles
(section 7.1), so up to six of its grants are offered after the reaching
one, up to cycle ``e + 2``. They count against another open window of
the ONU if there is one.

12.3 Places and counts
----------------------

A dead place keeps its ONU, end and flags until the tail scan reaches it
at its end, where it leaves with the windows that close at that edge,
without a clear of its ONU, since its latest flag was passed on or
cleared at the mark. Places move only as in the base revision, toward
the tail at an insert, and the edge drops the closing tail. The list's
place count and the tail scan's pointer therefore stay as in the base,
and so does the admission test of 32 windows, which counts places. The
open count, which the base kept equal to the place count after each
edge, becomes a register of its own, and the tick's release count is
added. Their changes are given in the following table.

==================================  ======================  ========================
Event                               Open count              Tick's release count
==================================  ======================  ========================
insert                              up 1                    unchanged
mark that releases                  down 1                  up 1
tail scan finds a closing place     down 1 unless released  down 1 if released and
                                    or dead                 not dead, or marked in
                                                            that cycle
edge                                shown in STATUS and     added to CNT_RELEASED,
                                    ``any_open``            then 0
counter load                        0                       0, not counted
==================================  ======================  ========================

The open count thus equals the place count less the dead places and the
places released in the tick, without a subtraction at the edge. STATUS
shows it and ``any_open`` is set when it is not 0, both loaded at the
edge and at a counter load, so that a release shows at the edge at which
the window closes and ``any_open`` falls, and residential shaping
resumes, when only dead places remain. A tick has at most eight marks,
one a cycle in their ``t + 2``, and none of them waits for an insert or
for the tail scan, so the release adds nothing to the tick's schedule of
section 7.2.

A window without bytes is counted in CNT_RELEASED when its message is
compiled and changes none of the compiler's state: not the start that
REJ_ORDER compares with, the count of windows at one start tick that
REJ_SAME tests, the table's write index, nor the slot's count of written
windows.

Since a released window keeps its place until its end, a DU that
releases windows early can hold places with windows that carry no
traffic. The interface specification (section 7.2) states it, and the
admission test and REJ_OPEN count such windows as in the base.

One rule of the base changes with the release. A window found empty at
its first peek waits for a second peek late in the tick, and that state
can outlive the edge when the second peek did not fit. The base then
peeked the stale entry again in the next tick and could claim the flow
for the opening buffer with the end of a window that had already opened,
which early release may by then have released, so the entry was shown
after the next edge for an ONU without an open window. In the final
revision only an entry staged for the coming edge claims its flow, and
the window of a stale entry is covered by the late entries after its
edge, as before (boundary unit testbench, random traffic with releases
and crowded edges).

A late entry of a reached window can still be answered after the staged
peek of the ONU's next window has claimed the flow for the opening
buffer with that window's end. The list reports each reach with the
window's ONU and end, and the stage marks the late entry that holds that
window. A marked entry's answer neither renews the buffer's entry nor
INSERTs the flow while a staged entry of its ONU holds the claim, so the
flow keeps the next window's key and is granted from that window's edge
(the top-level testbench's late_release run). A marked entry's other
answers are kept, since an empty answer costs nothing and dropping its
peeks moves the grants of edges at which windows open at every tick
against the intake (edge_intake form b).

The counters and the data fields that every insert or byte match writes
before they are read (the counter, ``counted``, ``same``, the staged
expected bytes and the registered difference) have no reset, and odd
places hold the complement of their counter, so that the shift from
place to place needs no inverter behind the kit's flops, whose only
output is inverted.

12.4 Timing
-----------

No run record gives the open-window list's own setup slack, so the first
placement of the final revision reports the list's endpoints beside the
new paths. The 110 ps margin is held at SS on the final routed layout
with sign-off's extracted parasitics (``make routed-margin``) on the
eligibility registers (``u_boundary.u_eligible``) and the grant stage's
registers. Run 35 placed them at +256.1 and +151.9 ps. The new paths and
the changed terms are given in the following table, as levels of simple
gates between registers.

================================  ===========  ================================================
Path                              Levels       Effect on existing registers
================================  ===========  ================================================
commit to byte register           as output    23 more loads on the output register's flow and
                                  register     length nets, inside the grant registers' margin
byte register to ``counted``      about 13     compare 4, gating 1, pick 6, select 2; the
and ``same``                                   places' ONU outputs drive one more comparator
``counted`` to reach register     about 11     select 5, compare 6
reach, counter and length         about 10     subtract 8, select 2
registers to counter
mark to latest flags and clear    about 12     gating 2, pick 6, handover 4; the latest flags
register                                       take the handover and the mark's clear on the
                                               source side of their select
clear register to ``fh_next``     3            predecode 2 and one gate on the feedback of
and ``fh_open``                                ``fh_next``, ahead of the base's clear and set
                                               terms, so the tail scan's clear gains none
tail scan's clear                 +1           the examined place's latest flag also takes a
                                               handover of that cycle; into the eligibility
                                               registers, so checked by the margin
tail scan to dead and release     about 6      the examined places' flags are selected beside
counts                                         their ends and gate the two counts
write-back to counter field       about 4      the counter's select takes a third input, and
                                               each place's clock gate enable the
                                               write-back term
insert's same-ONU term            0            the flags gate the registered valid bit, off
                                               the compare path
release count to CNT_RELEASED     about 8      four-bit add into the 32-bit counter in the
                                               edge cycle
open count to STATUS and          about 8      zero test and select, loaded at the edge;
``any_open``                                   ``any_open`` holds residential grants, so it is
                                               checked by the margin
lookup b to ``lkb_unreleased``    about 9      the lookup's ONU compare 4, released and
                                               pending terms 1, OR of 40 places 3; the
                                               enqueue's event drop takes it in place of
                                               ``lkb_open``, off the eligibility and grant
                                               registers
================================  ===========  ================================================

12.5 Size
---------

Synthesis at SS gives the final revision 76,455 cells (run 47), against
70,147 for the base, so the change has 6,308 cells, about 58% over the
4,000 that the block specification allows. The report ``lkb_unreleased``
of section 12.2 added 105 of them (76,350 before it, run 43); the table
below is of the synthesis before it. The cells that feed only the new
registers, counted in the synthesized netlist by the registers that they
feed, are given in the following table. The other 1,490 cells lie in
logic that the new terms share with registers of the base: the
registered clear on the eligibility bits, the dead term of the lookups,
the insert's same-ONU terms, the tail scan's release and open-count
terms and the handover into the latest flags.

==============================================================  =====
Part                                                            Cells
==============================================================  =====
byte counters, 40 places of 19 bits with their clock gates      1,900
counter select, compare, difference, pipeline flags and counts  1,045
place flags ``counted``, ``same``, ``released``, ``dead``         686
byte match of the grant's ONU                                     516
expected bytes in the staging buffer                              374
CNT_RELEASED                                                      137
byte register                                                      50
zero-byte test in the compiler                                      2
Total                                                           4,710
==============================================================  =====

The counter field is the largest part, at 2.5 cells a bit, since each of
its 760 flops selects among the place before it, the insert and the
write-back. Odd places holding the complement took it from 2,562 to
1,900 cells. A counter file indexed by a tag carried in each place would
save about 500 cells and needs a deferred load, and fewer places or
bits would drop a rule of interface section 7, so neither was built.

The utilization is derived from sections 10.1 and 11. The core outside
the macros is 20,756 um^2, and the specification's 54% is 11,208 um^2.
The scan netlist of the base fills 10,949 um^2 (52.8%) after the changes
made since the freeze, and the change is rich in flops, so by cell type
it adds about 900 um^2, which brings the scan netlist to about 57%. The
final layout of the final revision fills the figure given in its run
record (runs/), over the 60% at which the floorplan check and the cell
share script fail, and the miss is listed for sign-off.

12.6 Cases for review
---------------------

The cases that the review of this change must work through, with the
outcome that these rules give, are listed in the following table.
Cycle ``t`` is the cycle in which the reaching grant is first offered.

=========================================  =======================================================
Case                                       Expected outcome
=========================================  =======================================================
reached in the tick before its end edge    closes at its end, at that edge, and is not counted in
                                           CNT_RELEASED; the mark does nothing when the tail scan
                                           has found the window, and otherwise the scan takes the
                                           tick's count back when it finds it
reached, ``t + 2`` in phase 1 to 15        closes at the edge that ends that tick, counted in
                                           CNT_RELEASED at that edge
reached, ``t + 2`` in an edge cycle        released flag set there, the rest of the mark in
                                           phase 1, closes at the next edge
insert or edge in cycle ``t`` or           the grant counts against the window that it matched,
``t + 1``                                  and the write-back and the reach follow its place
fronthaul grant followed at once by a      only the grant's length is counted
drop, ``gnt_ready`` high
zero-byte window, GUARD above OFFSET       not written, counted in CNT_RELEASED, never opens, no
                                           peek and no buffer entry, ``fh_open`` of its ONU
                                           unchanged, and its slot closes as usual
zero-byte window, GUARD and OFFSET 0       rejected by REJ_LENGTH and not counted as released
two windows of one ONU, earlier reached    the earlier one closes at the next edge, the ONU stays
                                           eligible, its key rises to the later end at that
                                           edge, and later grants count against the later window
two windows of one ONU, one end tick       the one opened at the later edge counts first, and of
                                           two opened at one edge either may
release, ONU's next window inserted        no clear, the pending window takes the latest flag,
before the mark                            and ``fh_open`` stays set across the edge
release, ONU's next window inserted in or  the new window takes the latest flag and sets the ONU,
after the mark's cycle                     and it closes the ONU when it closes
release of the ONU's only window with a    the mark hands the flag to the other window, and the
window of the ONU that the scan finds      tail scan clears the ONU when it finds it closing
closing in the same cycle
released window at the tail at its end     leaves with the closing windows, and the open count
                                           does not fall again
dead window ahead of an open window at an  both places kept, the open window closes at its end,
edge where none closes                     and ``any_open`` then clears
eight openings and four reached at every   dead places leave at their ends, every mark falls in
edge, 225 M descriptors/s                  its ``t + 2``, every release at the first edge after
                                           it, and every descriptor is granted in its ONU's
                                           window
counter load with marked and dead windows  every window closes, flags, counters, places and the
                                           tick's release count clear, and CNT_RELEASED keeps the
                                           releases of earlier edges only
clearing write of CNT_RELEASED at an edge  the counter reads the number of windows counted in
with a release and a zero-byte message     that cycle, 2
33rd window at the release's edge          counted in REJ_OPEN, since the released window keeps
                                           its place until its end
release, hidden copy for a later edge      the copy stays hidden and is shown at its own edge
reached after the tail scan has found the  the window takes no more bytes, closes at its end and
window closing                             is not counted in CNT_RELEASED; later grants count
                                           against the ONU's next window
grant of an ONU without an unreached open  counts against no window, no reach and no mark
window, or whose place the edge drops
window of the ONU inserted in ``t + 1``    the new place takes ``same`` and is a candidate at the
                                           mark, so the ONU stays eligible across the edge
counter load in ``t + 1`` or ``t + 2``     no mark follows, and CNT_RELEASED counts nothing for
                                           the windows that the load closes
nested window inserted after a later       the re-key of section 4.6 is made, so the flow ranks
window of its ONU was released             by the nested window's end
zero-byte window between two windows of    the later window is tested for REJ_ORDER against the
its slot                                   first one's start
release, flow in the holding register      its grants continue up to cycle ``e + 2``, and from
                                           commits in ``e + 2`` on it is not eligible and leaves
                                           scheduling through the return queue
release, flow's entry at the heap root     POPped at the root without a grant after the edge and
                                           counted in CNT_EXPIRED
descriptor at the empty queue after the    no enqueue INSERT, the peek of the ONU's next window
mark of its ONU's only shown window        claims the flow, and it is granted in that window, its
                                           bytes counted there (release case 16)
the same with a window of the ONU in the   the enqueue INSERT takes the released window's end, and
list for the release edge                  the flow is granted across the edge
=========================================  =======================================================

13 Open cases
=============

The cases that stay open are given in the following table. Each is also
listed for sign-off with its figure and cause.

=======================  ==================================================
Case                     State
=======================  ==================================================
Queue-state duty         83.3% and 87.5% of one bank for queues that grow
                         by three and by two, against 75%, which this
                         word format cannot meet. Beside an indirect read
                         every 72 cycles and a window edge on the same
                         couple every 16 ticks, the rate falls below
                         225 M/s even at 75%, and edge peeks are refused,
                         as section 8 gives. The unit testbench's
                         ``growth``, ``growth_two`` and ``bank_load``
                         tests fail
Random seeds             a probe of the random run over seeds 1 to 200
                         misses the five-cycle bound on seeds 123 and
                         142, where an enqueue INSERT issued in cycle -2
                         makes the lane step back in cycle 1 and commit
                         the new flow in cycle 4
Re-key after the head    a re-key reaches the root in cycle 3, while the
                         opening buffer's head commits in cycle 2 or 3, so
                         a head with a later end goes first (review row
                         31). The stale_key case's form 6 offers the head
                         in cycle 4 and the re-keyed flow in cycle 9
                         (outside the bench's list). Hiding the buffer's
                         later-ending heads while a re-key waits left form
                         6 failing through the lane and was not kept. A
                         record of the waiting re-key in the grant stage,
                         which holds back every later candidate, passes
                         form 6 but gives such an edge its first grant in
                         cycle 7 or 8; it was not laid out for this release.
                         Lending the flow to the opening buffer before the
                         edge, with the tree's entry marked surplus at the
                         edge, passes forms 5 to 7 on the base, but adds
                         891 cells and fails a check of heap_order in the
                         final revision, so it was not kept
Lane threshold           a lane grant at four returning flows just before
                         an edge could delay the first fronthaul grant to
                         cycle 5 (review row 34); neither three unit bench
                         constructions nor a probe of the top bench's
                         twelve runs and random seeds 1 to 200, which saw
                         the lane wait on its threshold near an edge 118
                         times but never with an opening head waiting, has
                         reached it. The RTL does not exclude it. The
                         commit before the edge needs a free transit entry
                         when it displaces a fronthaul flow, so the holding
                         flow or one of the four flows on their way back
                         must be residential, which happens shortly after
                         protection begins. A check of that cycle (the
                         lane waiting on its threshold in cycle 1 with a
                         head in the opening buffer while an enqueue
                         INSERT issues), in a copy of the top-level
                         testbench that reads signals inside the block,
                         fired in none of the bench's runs. The committed
                         testbench may not read inside the block, so the
                         check is not kept. A directed form of 1,260 runs
                         did not reach the case, though the check fired at
                         15 of its edges, each of which kept the bound.
                         Three changes at its cause were not kept, since no
                         run can show their effect. A search with the grant
                         unit testbench met that cycle once, at an edge
                         that kept its bound because the head tied the
                         lane's entry
Keys moved at an edge    the random run's form with six ONUs and windows
                         of 5 to 150 ticks (+nested=1, outside the bench's
                         list), in which windows of one ONU nest, passes
                         seeds 1 to 48 in the base and misses 22 of seeds
                         49 to 200, mostly by granting a later end while an
                         earlier key waits. A transit entry takes the
                         boundary re-key of its own flow, which the issue
                         arbiter drops as a duplicate, and a commit of the
                         holding flow keeps the lookup answer of its own
                         cycle. The third surplus place (section 4.6)
                         took the misses from 26 to 22
Final revision size      the early window release has 6,308 cells after
                         synthesis against about 4,000 allowed, and the
                         final revision's layout fills more than the flow's
                         60% of the core outside the macros (section 12.5).
                         The plan's 4,000 left out about 2,520 cells that
                         rules of section 12 need, such as the counters of
                         the eight places opening at the next edge and the
                         four flags of every place. Three changes that take
                         out logic no rule needs save about 400 to 550
                         cells and were not laid out. By an estimate from
                         run 47's layout, 60% needs a change under about
                         1,670 cells
Release burst            eight windows opening and five reached at every
                         edge, 281 M descriptors/s against the 225 that the
                         block is specified for, still misses windows and
                         the five-cycle bound from about tick 16 on (31
                         errors in the final revision's run, not traced).
                         At 225 M/s the run passes
=======================  ==================================================
