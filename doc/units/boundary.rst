.. ==========================================================================
.. boundary.rst    Unit note of the window compiler and boundary engine
.. ==========================================================================

=====================================================
Ouzel-DSCH window compiler and boundary engine
=====================================================

``dsch_tmsg`` turns the DU's timing messages into protected windows and
keeps them in two window tables, one per radio slot. ``dsch_boundary``
owns the frame time counter and, one tick ahead of every tick edge, works
out which windows open and close there, fetches the head descriptors of the
fronthaul flows that open, and applies every change in the edge cycle. It
also answers the grant stage's key lookups.

1 Window compiler
=================

1.1 Pipeline
------------

One message is compiled at a time. ``tmsg_ready`` is high when
``init_done`` is high, no message is compiling, at least one table is free
or filling, and no counter load is asserted in that cycle. The stages are
listed in the following table, counted from the cycle in which the message
is taken.

=======  ==============================================================
Cycle    Work
=======  ==============================================================
0        message and the counter value registered
1        four products of the byte count with a nibble of CPB
2        two sums of products
3        ``work = (bytes * CPB) >> 16``
4        ``start = arrival - work - GUARD``, ``end = arrival - OFFSET``
5        the five reject tests of the contract, section 2.4
6        decision and table write; waits while the boundary engine reads
         that table
=======  ==============================================================

The late test uses the counter value of cycle 0. The pipeline registers
have no enables, since the message is held for the whole compile. A
configuration register written during a compile can therefore mix old and
new values in one window.

1.2 Table life cycle
--------------------

A message goes to the filling table, or else to table 0 if it is free,
else to table 1. Its table goes from free to filling with the first
message of a slot, and to closed with the message that has ``last`` set. A
slot closed with no window written goes straight back to free. A closed
table returns to free when the boundary engine pulses ``win_release`` in
the edge cycle in which the last of its windows is opened or rejected. A
counter load frees both tables at once and discards the message being
compiled, so ``tmsg_ready`` is high in the next cycle.

Each macro serves the boundary read first, then the table write, then an
indirect read. A boundary read in cycle 0 gives ``win_rd_valid`` and the
word in cycle 2, from a register behind the macro. An indirect read is
requested by a one-cycle ``win_ind_req``; the word is valid with the
one-cycle ``win_ind_ack``, and a request made while one is waiting is
ignored.

2 Tick schedule
===============

The counter increments into phase 0, the edge cycle, and every change for
that edge is applied in it, so ``fh_open``, ``any_open``, ``open_count``,
the lookups and the opening buffer show the new state from phase 1. The
work for the next edge runs during the tick before it, as the following
table gives.

=========  ==============================================================
Phase      Work for the next edge
=========  ==============================================================
15 to 12   window reads, both tables at once, one a cycle each, from the
           last phase of the tick before; a window read in phase p is
           staged in phase p + 2
1 to 14    admission of one staged window a cycle: rejected if its end has
           passed, opened if fewer than 32 windows will be open after the
           edge, rejected when the tail scan shows no room
2 to 15    insert of the admitted window into the open-window list, and
           its ONU set in the eligibility bits of the next edge
1 to 0     tail scan of the open-window list, two slots a cycle, for
           windows that end at the edge
2 to 10    head peek of each staged window, the first port of the fetch
           going straight to the peek register
7 to 15    peek answers: a flow whose queue is not empty is claimed in the
           answer cycle and placed in the opening buffer, hidden until the
           edge, or copied there with the earlier end when the buffer
           already holds it
9 to 10    one more peek of each window found empty, while no window waits
           for its first
0          the edge: pending windows shown, ending windows dropped,
           eligibility bits copied, buffer entries shown, tables released,
           staging buffer emptied into the late entries
=========  ==============================================================

The two reads of the last phase and of the edge cycle come from the
pointer that the edge rewinds to, and their words arrive after the edge,
so eight windows of one table are staged in phases 1 to 8 and their peeks
are taken in phases 2 to 9. The queue's peek port takes a peek in every
cycle and answers five cycles later, whatever the grant stage does with
its request slot. A peek that the queue refuses is asked again, and one
cycle is left for that when eight windows open at one edge. A window
found empty in phases 2 or 3 is peeked once more in phases 9 or 10, so
that a descriptor still in the queue's intake at the first peek is found.

A window staged after phase 9, or whose peek is refused too late to be
asked again, misses the head peek and is handled by the late entries after
the edge. At most eight windows are staged for one edge. The others, and a
window written too late for the reads, open at the next edge, and one
whose end has passed by then is rejected.

3 Open-window list
==================

The list has 40 slots, sorted by window end with the latest in slot 0, so
the windows that end at an edge are always its tail. It holds up to 32
open windows and up to 8 that open at the next edge, which stay hidden
from the lookups until the edge. An insert compares the new end with
every slot and shifts the later part of the list by one slot. Each slot is
clocked through its own gate, enabled by its write and by reset, with
``scan_en`` on the test enable. ``fh_open`` is gated in the same way by the
edge cycle and the counter load, and each word register of the opening
buffer by its write.

Each slot keeps a flag that marks the latest window of its ONU. When the
tail scan finds an ending window with that flag set, every window of the
ONU ends there, and the ONU is cleared in the eligibility bits of the next
edge. An insert clears the flag of the earlier windows of its ONU. The
next edge's bits build up during the tick in a copy, which is loaded into
``fh_open`` in the edge cycle.

In the cycle after an edge every used slot is shown and no insert has
moved the list, so the tail scan's first end is the earliest end among
the open windows. The list keeps it as ``first_key`` (``end[14:2]``) from
cycle 2 of the tick until cycle 1 of the next, with ``first_valid`` low
when no window is open. The grant stage reads it in cycles 2 and 3.

An insert also reports whether the new window is nested, that is whether
a slot of its ONU ends no earlier. The staging buffer keeps that flag for
the late entries (section 5).

A lookup matches the ONU against the shown slots and returns the end of the
last match, which is the earliest, as ``end[14:2]`` one cycle later. A
lookup asked in the edge cycle answers with the state before the edge.

4 Opening buffer
================

The buffer holds 8 entries sorted by key. The head is the first shown
entry, and ``ob_take`` removes it. The head descriptors stay in 8 word
registers and the entries point to them. The key of an entry is the
earliest end among its ONU's open windows. A claim gives the end of the
claiming window, which is that earliest end unless another window of the
ONU with an earlier end opens while the flow is held.

The peek of such a window finds the flow's bit set, and its refused
claim is offered to the buffer. When every live entry of the ONU ends
later than that window, the buffer puts a hidden copy with the window's
end and the word of the peek answer, which is the same head descriptor,
and marks the older entries to retire. At the window's edge the copy is
shown and the retiring entries die. A take of a retiring entry before
the edge kills the hidden copies of its ONU in the same cycle, so the
flow is never offered twice. Retired and killed entries are removed one
a cycle, without a lookup and without a clear, since the flow keeps its
bit. A late answer of an opened window renews the key in the same way,
with a copy that is shown at once and older entries that die at once. A
copy needs a free place, so with a full buffer the entry keeps its key.
Dead entries keep their place in key order, because a retired entry can
sit above live ones and the sorted insert needs every entry that stays
below every entry that moves.

An entry whose window ends before it is taken is held back at that
edge. Its ONU is looked up in the next cycle: if the ONU is closed the
entry leaves and its scheduled bit is cleared through
``bd_sched_clear``, one a cycle, and if another window of the ONU is
still open the entry is offered again with its old key. This keeps a
backlogged flow scheduled across back-to-back windows of one ONU, where
the next window's prefetch finds the bit set and skips the flow. The old
key is the end of a closed window, so the buffer flags such a head
(``ob_stale``), shows the key of the entry behind the head
(``ob_next_valid``, ``ob_next_key``) and gives the ONU of each entry it
checks (``ob_check_valid``, ``ob_check_onu``): the grant stage asks a
lookup for that ONU in the same cycle and ranks the head by the ONU's
earliest open end, and when the entry behind ranks strictly ahead of it
the grant stage takes the head (``ob_take``) into its return queue
instead of granting it. A counter load holds back every entry, pending ones
included, and the empty eligibility bits then drop them all. Retiring
entries leave without a clear.

5 Late entries
==============

After the edge, each opened window whose flow was found empty, was not
peeked in time, or was skipped because its bit was set, is peeked again;
if the queue is no longer empty the flow is inserted with ``bd_*`` and the
key of the window end. A flow that was not empty but found the buffer full
is inserted without a peek. A skipped flow is included because an expiry
pop can clear its bit just before the edge. The late entries are in two
banks of 8 filled at alternate edges, so late work has two ticks before its
slot is reused. Staged peeks go ahead of late peeks, and late peeks take
the cycles that staged windows leave.

A late answer for a flow that the buffer holds with a later end renews
the entry's key (section 4) while the window is still open, and the
INSERT that follows leaves as a duplicate.

The INSERT of a nested window is marked with ``bd_rekey``. Its flow can
wait in the heap with the end of the later window as key, and the issue
arbiter then INSERTs it again beside its old entry (the heap unit note,
section 5). The first nested window of an edge whose flow was skipped
goes from its staged entry to the INSERT register in the edge cycle
itself, ahead of the late entries, so that the INSERT issues from cycle 1
and its key reaches the root by cycle 3. Its late entry is still peeked
again, but its INSERT no longer carries the mark. A late answer in the edge
cycle is asked again, because the buffer compares its entries with the
edge in that cycle. The late entries keep the whole 15-bit window end
for the renewal.

6 Ports
=======

The ports of ``dsch_tmsg`` are listed in the following table.

============================================  =====  ====  ====================================
Port                                          Width  Dir   Use
============================================  =====  ====  ====================================
``clk``, ``rst_n``, ``init_done``             1      in    clock, reset, end of initialization
``tmsg_valid``                                1      in    timing messages
``tmsg_data``                                 64     in    timing messages
``tmsg_ready``                                1      out   timing messages
``ftc``                                       24     in    frame time counter
``ftc_load``                                  1      in    counter load pulse
``cfg_cpb``, ``cfg_guard``, ``cfg_offset``    16     in    configuration
``win_rd_req``                                2      in    boundary read, one bit a table
``win_rd_index_0``, ``win_rd_index_1``        8      in    boundary read index
``win_rd_valid``                              2      out   boundary read data valid
``win_rd_word_0``, ``win_rd_word_1``          64     out   boundary read data
``win_count_0``, ``win_count_1``              9      out   windows written
``win_closed``                                2      out   table closed
``win_release``                               2      in    table returns to free
``win_ind_req``, ``win_ind_table``            1      in    indirect read
``win_ind_index``                             8      in    indirect read
``win_ind_ack``                               1      out   indirect read done
``win_ind_rdata``                             64     out   indirect read word
``table_state0``, ``table_state1``            2      out   0 free, 1 filling, 2 closed
``ev_win``, ``ev_rej_late``                   1      out   event pulses
``ev_rej_length``, ``ev_rej_order``           1      out   event pulses
``ev_rej_same``, ``ev_rej_full``              1      out   event pulses
============================================  =====  ====  ====================================

The ports of ``dsch_boundary`` are listed in the following table.

============================================  =====  ====  ====================================
Port                                          Width  Dir   Use
============================================  =====  ====  ====================================
``clk``, ``rst_n``, ``scan_en``               1      in    clock, reset, gate test enable
``ftc_load``                                  1      in    counter load pulse
``ftc_load_value``                            24     in    counter load value
``win_rd_req``                                2      out   window reads
``win_rd_index_0``, ``win_rd_index_1``        8      out   window reads
``win_rd_valid``                              2      in    window reads
``win_rd_word_0``, ``win_rd_word_1``          64     in    window reads
``win_count_0``, ``win_count_1``              9      in    windows written
``win_closed``                                2      in    table closed
``win_release``                               2      out   pulse in the edge cycle
``bpk_req``                                   1      out   head peek, held until taken
``bpk_flow``                                  10     out   head peek
``bpk_ready``                                 1      in    head peek
``bpk_rsp_valid``, ``bpk_rsp_empty``          1      in    answer 5 cycles after the take,
                                                           valid low when refused
``bpk_rsp_word``                              64     in    peek answer
``sched_claim``                               1      out   claim for the buffer
``sched_claim_flow``                          10     out   claim for the buffer
``sched_claim_ok``                            1      in    claim result, same cycle
``bd_sched_clear``                            1      out   clear of a dropped entry
``bd_sched_clear_flow``                       10     out   clear of a dropped entry
``bd_valid``                                  1      out   late insert
``bd_flow``                                   10     out   late insert
``bd_key``                                    13     out   late insert
``bd_rekey``                                  1      out   late insert of a nested window
``bd_ready``                                  1      in    late insert
``ob_valid``                                  1      out   buffer head
``ob_flow``                                   10     out   buffer head
``ob_key``                                    13     out   buffer head
``ob_word``                                   64     out   buffer head
``ob_take``                                   1      in    buffer head taken
``fh_open``                                   256    out   ONU has an open window
``any_open``                                  1      out   a window is open
``first_valid``, ``first_key``                14     out   earliest open end, from cycle 2
``lka_onu``, ``lkb_onu``                      8      in    lookups
``lka_open``, ``lkb_open``                    1      out   lookups, a cycle later
``lka_key``, ``lkb_key``                      13     out   lookups, a cycle later
``ftc``, ``timebase``                         24     out   counters
``tick_phase``                                4      out   cycle inside the tick
``rtime``                                     13     out   residential time
``open_count``                                6      out   open windows
``ev_rej_open``                               1      out   window not opened
============================================  =====  ====  ====================================

The ``ob_*`` outputs come from the buffer registers through the head pick
and an 8-way select, about 7 gate levels for key and flow and 10 for the
word, and ``win_release`` is decoded in the edge cycle. All other outputs
come from registers or through a few gates.

7 Points that differ from the contract
======================================

The following points change or settle the contract, sections 2.4, 4.2
and 4.3, and need to be carried into it.

* ``bd_sched_clear`` and ``bd_sched_clear_flow`` are a second clear port
  of the scheduled bits. ``bd_dup`` is not used by the boundary engine.
* A buffer entry whose window ends is dropped only if its ONU has no open
  window; otherwise it is offered again with the key of the ended window.
* A claim refused because the flow is already in the opening buffer with
  a later end copies the entry with the earlier end, and a late answer
  for such a flow does the same after the edge, so the buffer's key is
  the earliest end among the ONU's open windows. The late INSERT itself
  still carries the end of its own window.
* ``REJ_OPEN`` also counts a window that opens late and whose end has
  passed. At most eight windows open at one edge; the rest open at the
  next one.
* Openers that are skipped because their bit is set are also peeked again
  after the edge.
* ``bd_rekey`` is a new output beside ``bd_*``. It marks the INSERT of a
  nested window, which the issue arbiter may issue as a re-key although
  the flow's scheduled bit is set.
* A message with ``empty`` set and ``last`` clear is ignored.
* ``tmsg_ready`` is low in a cycle with ``ftc_load`` high, so no message is
  taken in the cycle of a load.
* A counter load in phase 15 takes effect without the increment of that
  edge.
* The boundary peek uses the queue's own peek port, not the grant stage's
  request slot. A peek answers five cycles after it is taken, and
  ``bpk_rsp_valid`` low in that cycle means that the queue refused it and
  it is asked again.
* The claim is made in the answer cycle. The queue answers empty after a
  dequeue of the flow applied before that cycle, and a grant-stage clear,
  registered a cycle after its dequeue answer, reaches ``sched_claim_ok``
  after the claim. A peek must see every enqueue that the queue manager
  applied before its state read.
* The window tables are read in the last phase of a tick and in the edge
  cycle for the edge after.
* A late insert can meet a flow that a grant emptied between the peek and
  the insert. The grant stage must pop such an entry and clear its bit.
* The simulation of ``dsch_clock_gate`` needs a model of the ASAP7 clock
  gate cell, which the unit testbench takes from the kit.

8 Verification
==============

The unit testbench in ``tests/unit/boundary`` connects both units with
simple models of the queue peek port (answers five cycles after the peek,
of the queue as it was then, empty after a dequeue of the flow in between,
and refused on request), the scheduled bits (claim, insert with
duplicate check, clears) and the grant stage (takes the buffer head,
grants and pops scheduled flows, and inserts a fronthaul flow on a
descriptor that arrives while its ONU is open). A reference model
compiles each message from the contract's formulas, opens and closes the
windows at each edge, and is compared every cycle with the counters,
eligibility bits, open count, lookups, table states, window counts and
event pulses. Every taken buffer entry must carry the queue's head word
and the key of a window of its open ONU, every insert the key of an open
window, and every flow of an ONU open for a full tick must be scheduled
unless late work for it is pending. An offered key that is the end of an
open window must be the earliest end among its ONU's open windows,
unless a late peek of that ONU is still pending. Offers on the peek and
insert ports must hold until taken. The cases are listed in the
following table.

==================================================  =====================================
Case                                                Checks beyond the model
==================================================  =====================================
several windows at one edge                         ended entry dropped with its clear,
                                                    re-offered entry of an ONU still open,
                                                    take order
eight windows at one edge in end order              nothing offered before the edge, valid
                                                    in cycle 1, eight takes in end order
eight windows at one edge, earliest end read last   first peek refused and asked again,
                                                    nine peeks taken by phase 10, eight
                                                    claims before the edge, takes in end
                                                    order
next slot starts before the current slot ends       the long window opens first,
                                                    ``tmsg_ready`` low with both tables
                                                    closed, next slot taken within 3
                                                    cycles of the release, table word
compile rejects and counters                        one late, two length, one order, one
                                                    same-start and one full reject
33rd open window                                    32 open, two rejects counted
back-to-back windows, flow held                     one claim, fh_open never drops, no
                                                    insert that is not a duplicate
back-to-back windows, entry not taken               entry offered again, no clear
counter load with windows pending                   all closed and tables free in the next
                                                    cycle, ``tmsg_ready`` high, timebase
                                                    kept, both claimed flows cleared
descriptor after the prefetch found the queue       two peeks before the edge, one insert
empty                                               with the window-end key before the
                                                    next edge
descriptor between the two peeks of an empty        claimed before the edge, offered in
queue                                               cycle 1
more than eight windows at one edge                 8 open, 2 open a tick late, one
                                                    rejected as passed
full opening buffer                                 two inserts for the windows that found
                                                    the buffer full
two windows of one ONU, the second opening a        key unchanged before the second edge
tick later with an earlier end                      and the earlier end from cycle 1, takes
                                                    in order of earliest end, no clear
two windows of one ONU at one edge, the later end   offered in cycle 1 with the earlier
claiming the flow                                   end, ahead of a flow ending between
                                                    the two
two windows of one ONU, entry taken between the     copy present before the take, nothing
second window's peek and its edge                   offered after the edge, no clear, no
                                                    entry or word left
two windows of one ONU, second peek held past its   first key kept while the late peek
edge                                                waits, then renewed by it, one entry,
                                                    one take, no clear
random traffic, four mixes                          the model and the invariants above,
                                                    with counter loads, one mix with 10 %
                                                    of the peeks refused
==================================================  =====================================

``tests/unit/boundary/run.sh`` builds the testbench with Verilator and
runs it; ``SEED`` selects the random seed and ``FLOW_HOME`` must point at
the flow directory, for the clock gate model. With seeds 1 to 40 all 21
cases pass. The build takes about 20 s and the run about 6 s on two
threads. With seed 1 the same testbench also passes in the four-state
simulator, which shows no unknown control output after reset. The
four cases of two windows of one ONU fail on the revision before the
buffer copies, and so does the key check in the random mixes with each
of the seeds tried there (1, 2 and 18).

With the nested-window mark the testbench needs ``bd_rekey`` in its
instance of ``dsch_boundary``, since Verilator stops on the missing pin
without it. With that pin left open in a copy of the testbench, all 21
cases pass with seeds 1 to 40. A first form of the mark, which sent the
re-keyed flow to its INSERT without a late peek, failed the slow-port
random mix at seed 35 (an INSERT taken two cycles after its one-tick
window had closed) and was dropped. The testbench does not model the
re-key itself, which the top-level testbench covers.

Synthesis at the slow corner and 1.111 ns, without placement, estimates
``dsch_boundary`` at 17,650 cells with 3,250 registers, of which the
open-window list takes 8,250, and ``dsch_tmsg`` at 2,800 cells beside its
two macros. These figures are estimates and are large against the
specification's 48,000 cells for the block. They predate the peek port
and the reads of the edge cycle.

The buffer copies add 16 registers to the opening buffer and 32 to the
late entries, and synthesis of the block grows from 66,194 to 66,957
cells. A placement of the block with them gives the worst setup slack
into each part of the boundary engine listed in the following table,
beside the placement of the same flow before them. Both are seed 1 of
the placement, at the slow corner with estimated wires.

==========================  ============  ============
Endpoints                   Before        With copies
==========================  ============  ============
eligibility registers       +208.6 ps     +169.0 ps
opening buffer              +50.8 ps      +89.7 ps
staging and late entries    +68.8 ps      +46.5 ps
open-window list            +76.6 ps      +58.0 ps
window fetch                +241.7 ps     +140.7 ps
grant stage                 +71.6 ps      +85.1 ps
whole block                 +10.1 ps      +32.4 ps
==========================  ============  ============

The worst path into the staging buffer is the sum of a window's start
and duration read from a table, and the one into the list is its tail
scan. Neither changed, and their slack moves with the placement. The
opening buffer's worst path runs from a retire flag through the dead
entry pick and the ONU lookup to the reopen flags.
