.. ==========================================================================
.. grant.rst    Unit note of the grant stage and the shaper
.. ==========================================================================

==============================
Grant stage and shaper
==============================

1 Design
========

``dsch_grant`` offers each grant on the grant port. It chooses among three
candidates: the head of the opening buffer, the holding register and the
root lane, which holds one entry taken from the heap root with its head
descriptor. It also owns the grant output register, the merge of drops,
the enqueue INSERT and a return queue of flows that go back into the
heap. ``dsch_shaper`` owns ``u_shaper_ram`` and checks and debits the
token bucket of each residential grant. Each module has one file, listed
in the following table.

=========================  ============================================
File                       Contents
=========================  ============================================
``dsch_grant.sv``          candidates, choice, lane, holding register,
                           check ownership, heap and queue requests,
                           output register
``dsch_grant_return.sv``   return queue of eight flows and the fronthaul
                           key lookup ``lka``
``dsch_grant_transit.sv``  fronthaul flows on their way back to the heap
``dsch_grant_enqueue.sv``  enqueue INSERT with the lookup ``lkb``
``dsch_shaper.sv``         bucket check, commit, key and indirect access
=========================  ============================================

2 Candidate choice
==================

A candidate is ready when its head descriptor is known and, for a
residential flow, its shaper check has answered. It is eligible by the
rules of the Ouzel-DSCH architecture, section 7. A fronthaul flow is
eligible while its ONU has an open window, whatever its key. A
residential flow is eligible when ``any_open`` is clear, its key is not
later than the residential key time and its bucket allows the
descriptor. The unit's ``rtime`` input carries that key time, ``rkey``
of the block specification, section 2.3, and every residential key of
this unit, the enqueue INSERT's included, is counted in it. Every lookup
of ``fh_open`` and ``any_open`` is registered, so a choice uses the
window state of the cycle before it. A lookup counts only for the flow it
was made for, so a new head of the opening buffer waits one cycle. The
head's flow, key and word are registered as well, and the choice uses
those copies, so the buffer's head select reaches only the compare of
the head's flow with the one shown in the cycle before.

The earliest ready and eligible candidate is committed. Fronthaul ranks
ahead of residential, then the earlier key wins, and ties go to the
opening buffer, then to the lane, then to the holding register. A
residential candidate arriving in the holding register ranks at ``rkey``
in that cycle, since its key is ``rkey`` whenever its check allows it. A
root still being fetched that ranks at least as early as the holding
flow, or a fronthaul root earlier than the buffer's head, holds them back.
An open fronthaul root still in the heap that ends before the buffer's
head or the holding flow holds them back too, and so does a due
residential root earlier than a residential holding flow, so that the
lane fetches it first. These compares are registered. A root not yet
looked up counts as open, because a new root can be a flow just inserted
ahead of an open one. A root that is being POPped is left out of these
compares for the two cycles in which the heap still shows it, since it is
then compared as the lane's entry.

A closed fronthaul root that ends before the buffer's head holds the head
back as well, until it is POPped for expiry, because an open entry that
ends before the head can sit right behind it. An expired root leaves no
lane entry to hold the others back, so in the first cycle in which the
next root is shown, before its registered compares are made, the head
and the holding flow wait if the expired root ranked ahead of them.
A root that the lane POPs as open can close at an edge before its lane
entry is looked up again, and that closed entry then holds nothing back
either. The head therefore waits behind every fronthaul root that ranks
ahead of it in the cycle after its POP issues, and behind a fronthaul
lane entry that ranks ahead of it in the first cycle in which the next
root is shown. Both terms are registered beside the root's other
compares. The holding flow keeps the narrower rule, because the same
terms for it held back the flow that ranks between a moved key's two
ends in ``movedkey``.

A candidate that is ready but held back by a registered gate, or by a key
that a lookup has just moved, still holds back every candidate that ranks
after it. The registered gates of the buffer's head can outlast the same
gates of the lane and the holding register by one cycle, and a later lane
entry was otherwise committed in that cycle.

So that no backlogged and eligible fronthaul flow is passed over while
it is not a candidate, two kinds of flow hold back every candidate that
ranks strictly after them.

* The last granted flow while its dequeue is in flight. Its next head is
  not known yet, but its key is, so a later flow waits for the answer,
  which comes at most three cycles later for a fronthaul grant and four
  for a residential one.
* A flow on its way back to the heap (section 5). It is held from the
  cycle in which it stops being a candidate until the heap root and the
  registered compares of that root show it.

The compares with the buffer's head use the registered head. In the
first cycle in which a head is known, it therefore waits while the last
granted flow, a flow on its way back or an open fronthaul root could rank
ahead of it. The head's registered gate leaves out a last granted flow
whose dequeue answers in the next cycle, because that answer is then
compared directly as the holding flow.

A fronthaul key that comes from the heap or with a dequeue answer can be
the end of a window that has closed since. A fronthaul lane entry is
therefore committed only after a lookup of its own ONU has answered, and
``lka`` serves the lane first while it waits. A lookup that moves the key
of the lane or of the last granted flow holds that candidate back for one
cycle, until the registered compares with the root have seen the new key.

A heap entry can also rank too late. Its key is the earliest end among its
ONU's open windows when it was inserted, and a window of the ONU that
opens later with an earlier end does not change it. The fronthaul root is
therefore looked up as well, and a lookup answer for its ONU that is
earlier than its heap key is kept as the root's rank key until the root
changes or the next answer for it arrives. The answer of a cycle and the
kept one are compared with the buffer's head, the holding flow and the
lane entry into registers of their own, beside the registered compares
of the heap key, and a candidate waits when either register says that
the root ranks ahead. The candidates therefore wait from the cycle after
the answer. A registered decision, made with the same keys, lets a free
lane POP such a root when it ranks ahead of the buffer's head and no
later than the last granted flow, and the lane then takes the rank key.
The compares on the choice path keep the heap key. An entry that ranks
too late below the root is re-keyed by the boundary engine and the issue
arbiter, which leave the old entry in the tree as a surplus entry. The
arbiter shows such a root as ``root_surplus`` and POPs it itself. It
forms the signal from the heap's root register and its own registers,
with one compare of the root's ONU against each of four places, so the
lane's fetch decision sees it 8 gate levels after the root register and
10 after the arbiter's registers (the specification, section 4.6). The lane never fetches it, and it takes no lookup answer as its rank key,
because every entry behind it ranks no earlier than its heap key. It
holds the candidates back like any other root until it is gone.

A commit needs an empty output register (``gnt_valid`` low), no commit
in the previous cycle, the queue request slot for its dequeue, room in
the return queue (section 4), for a grant from the lane fewer than four
returning flows, a free transit entry when a fronthaul flow can lose the
holding register, and no drop waiting after a grant. The commit
loads the output register, dequeues the descriptor, commits the shaper
check of a residential grant and takes the opening buffer's head when
it came from there (``ob_take`` in the same cycle).

A buffer head that the boundary engine offers again after its window
closed (``ob_stale``) carries that window's end. The grant stage ranks
it by the earliest end among its ONU's open windows: the first lookup
is asked for the ONU of the entry that the buffer checks
(``ob_check_valid``, ``ob_check_onu``), ahead of its other users, and
again for the head's ONU while the head has no answer from after the
edge; answers in cycles 0 and 1 of a tick, which show the windows before
the edge, are not taken, and the head is no candidate without an answer.
In cycles 2 and 3 of a tick, a head whose key equals the earliest end
among the open windows (``first_key``) ranks first: every fronthaul
entry that ranks ahead of it by key carries the end of a window that has
closed, so its ONU is closed or ranks no earlier than the head after its
lookup, and ties go to the buffer. Such a head is held back by no lane
entry, root, flow on its way back or holding flow. The entries of
windows that close at an edge reach the root or the lane before the
lookups can show them closed, and without this rule they held the first
grant of an opening window past cycle 4, however their INSERTs were
timed (block specification, section 7.2).

When the entry behind the head (``ob_next_valid``, ``ob_next_key``)
ranks strictly ahead of that key, the head leaves: ``ob_take`` rises
without a commit, the flow goes to the return queue, which INSERTs it
with the looked-up key, and it enters a transit entry. The leave takes
a cycle with no dequeue answer to return, no expiry of the head, room
for two transit entries and fewer than four returning flows, and no
commit issues in that cycle. Waiting for an empty
register keeps ``gnt_ready``, which the port budget makes late, out of
the choice. Commits come at most every two cycles, so a port that takes
every grant at once loses no cycle. A drop can still be loaded in the
cycle of a transfer.

The lane decides a POP when it is idle, or in the cycle in which its own
candidate is committed. It POPs a root that ranks at least as early as
the flow that will be in the holding register and earlier than the
buffer's head. A fronthaul root whose ONU is known to have no open window
is left to the issue arbiter, which POPs it in its next free slot whatever
the lane holds (``root_closed``), and the stage then clears its scheduled
bit and raises ``ev_expired``. While the last granted flow is fronthaul and its dequeue is in
flight, it also POPs an open fronthaul root that ranks behind that flow,
unless a flow that lost with its dequeue in flight may still take the
lane. When that queue turns out empty, the root is ready sooner, which a
tick edge in between needs to keep the bound of section 3. The POP is
requested one cycle after the decision, the peek of the root's flow and,
for a residential root, the check start with the decision, and the peek
answers three cycles after the decision. The entry taken is the root
shown in the cycle in which the POP issues. If that is another flow than
the one peeked, it is peeked again. A lane that steps back its entry is
free again in the cycle in which the entry leaves for the return queue,
which is the cycle of the step back when the queue has room. A lane
entry then ends in one of the following ways.

===============================================  ==================================
Case                                             Action
===============================================  ==================================
committed                                        grant, lane free for the next POP
fronthaul, ONU without an open window (rule 2)   scheduled bit cleared,
                                                 ``ev_expired``, no grant
residential, not due (window opened)             back to the heap with its key
residential, bucket does not allow (rule 3)      back to the heap with the new key
held by a stalled port while an eligible root    back to the heap, so that the
ranks strictly earlier                           earliest flow is offered next
fronthaul, while an open fronthaul root ranks    back to the heap with the port
strictly earlier                                 free too, since a flow that
                                                 returned after the POP can rank
                                                 ahead
queue found empty                                scheduled bit cleared
===============================================  ==================================

3 Cycles from a tick edge
=========================

Cycle 0 is the cycle in which the counter crosses the edge. The
following table gives the grant stage's cycles with the port free.

=====  ==================================================  ==================
Cycle  Grant stage                                         ``gnt_valid``
=====  ==================================================  ==================
0      a commit uses the old window state
1      ``fh_open``, ``any_open`` and the buffer's head     grant of cycle 0
       are seen and their lookups registered, a commit
       still uses the state of cycle 0
2      first commit with the new state, which commits the  grant of cycle 1,
       buffer's head unless a grant was committed in       the last one under
       cycle 1                                             the old state
3      buffer's head committed after a commit in cycle 2   first opening grant
4                                                          first opening grant
                                                           at the latest
=====  ==================================================  ==================

No residential grant and no grant of a closed window is offered after
cycle 2. A drop that takes its turn in cycle 2, or a head that waits in
its first known cycle for a fronthaul flow that may rank ahead of it
(section 2), moves the first opening grant to cycle 4. A grant already
offered at the edge stays until ``gnt_ready`` takes it, and the first
opening grant then follows two cycles after that transfer.

4 Holding register
==================

The holding register keeps the flow granted last with its next head,
which is still queued. Its rules are these.

1. The dequeue of a granted descriptor is shown to the queue in the
   cycle after the commit, or two cycles after it for a residential
   grant, and answers two cycles after that with the flow's next head.
   That answer enters the holding register, and a commit may use it in
   the cycle it arrives.
2. When another candidate is committed, the holding flow loses. A flow
   whose dequeue is still in flight loses too and is handled when its
   answer arrives.
3. A losing flow that is still backlogged goes back to the heap through
   the return queue, eligible or not, with the shaper's next key for a
   residential flow. A fronthaul flow takes the earliest end among its
   ONU's open windows from ``lka`` at the INSERT. One whose ONU has no
   open window is left out and its scheduled bit cleared, and the
   boundary engine finds it at its next window.
4. A losing flow that ranks earlier than the heap root goes straight into
   a free lane with its head, and keeps its open check, instead of an
   INSERT and a POP. A fronthaul flow that lost while its dequeue was in
   flight does the same with the dequeue answer, when its ONU is open and
   no open root ranks ahead of it.
5. A flow whose dequeue finds its queue empty leaves scheduling.
6. A residential holding flow whose check does not allow its descriptor
   stays and takes the new key.
7. A fronthaul holding flow whose ONU has no open window goes to the
   return queue in the first cycle without a commit or another return,
   as a losing flow does, because no later grant may come to displace it
   and its key would rank it by the closed window when the ONU opens again.

A fronthaul flow granted again in a row therefore takes one grant every
three cycles and no heap operation. A granted residential flow starts
the check of its next descriptor with the commit, and that check and the
shaper's next key are ready four cycles after the commit (section 7). Its
dequeue is shown a cycle late so that the answer never comes before the
key, and a residential flow granted again in a row takes one grant every
four cycles, which a faster check would be needed to shorten.

A fronthaul key is the earliest end among its ONU's open windows, which
moves on when that window closes while a later one of the ONU stays
open. The key of the last granted flow and that of a fronthaul lane
entry therefore follow the lookups ``lka`` and ``lkb``, which the return
queue and the enqueue path lend while they leave them idle. ``lkb``
serves the lane and the last granted flow in turn, and ``lka`` serves the
last granted flow and a fronthaul root in turn, in the opposite order, so
that the last granted flow is asked in every idle cycle and the lane and
the root in every other one. Any answer for one of those ONUs replaces
the key of the last granted flow or of the lane, and an earlier answer
for the root's ONU becomes its rank key (section 2).

The grant stage's POP and INSERT wait in registers of their own, and
``gs_*`` shows the POP first. An INSERT is therefore loaded whatever the
lane decides in the same cycle, and none is loaded while ``heap_full`` is
high. An enqueue INSERT that has waited through an issue slot gets the
next one ahead of a residential INSERT of the grant stage, once for each
such INSERT, because flows that alternate at the full rate would
otherwise take every slot and hold the queue's intake behind the
enqueue event. POPs and fronthaul INSERTs never give way, and no INSERT
gives way while ``gs_first`` is high.

A returning flow is counted from its grant's dequeue until its INSERT
request is loaded, so ``returning`` is the sum of the return queue's
entries, its issue stage and the dequeues in flight. A commit adds its
own dequeue and the holding flow that it displaces, and a step-back adds
the lane's entry. A commit therefore needs ``returning``, plus one while
the holding register holds a flow, to be at most 7, and a step-back
needs the same sum to be at most 6, so that both fit in one cycle and
``returning`` never exceeds the queue's eight places. An assertion
checks that bound in every cycle after a reset. Each waiting boundary or
enqueue INSERT that takes an issue slot ahead of this stage's INSERT
leaves one more returning flow, so a grant from the lane waits while
``returning`` is 4 (``RETURN_LANE``) or more. Its POPs then stop and the
returning flows drain while the waiting INSERTs keep their turn. The
places above the threshold serve a tick edge, where the lane can step
back up to two entries before the opening buffer's head commits in cycle
2 or 3. Traffic through the heap leaves ``returning`` at most 5, and
from 6 (``RETURN_FIRST``), which only the opening buffer's commits and
step-backs can reach, ``gs_first`` keeps the arbiter's waiting INSERTs
behind this stage's INSERT from the next cycle on. The Ouzel-DSCH block
specification, section 4.8, derives both thresholds from the issue rate.

5 Flows on their way back
=========================

A fronthaul flow stops being a candidate when it loses the holding
register with its answer known or in flight, or when the lane steps it
back. ``dsch_grant_transit`` keeps an entry with its flow and key until
the flow leaves scheduling (its scheduled bit is cleared), is POPped
into the lane, or its INSERT issues. The entry's key follows every
lookup answer for its ONU, from either lookup and also in the cycle in
which it enters, because a window of the ONU that opens with an earlier
end while the flow is on its way back moves its rank. The entry would
otherwise keep the key of the window that the flow was granted under.
Two more records keep the key of
each fronthaul INSERT for the three cycles after it issues, until the
root shows it and the grant stage's registered lookup and compares of
that root are made. INSERTs issue at least two cycles apart, so two
records are enough. The parts are given in the following table.

=====================  =======  ============================================
Part                   Entries  Released
=====================  =======  ============================================
transit entries        4        clear, POP into the lane or INSERT issue
recent INSERTs         2        three cycles after the INSERT issues
=====================  =======  ============================================

An entry holds back the candidates while its ONU is open, by a
registered lookup of its own, and counts as open until that lookup is
made. A recent INSERT holds them back whatever its ONU, since the
return queue found the ONU open just before. A commit that can make a
fronthaul flow lose needs a free entry, and a lane that steps back a
fronthaul flow in the same cycle needs two.

6 Shaper
========

6.1 Signals and latency
-----------------------

One check is open at a time. It is owned by the lane or by the holding
register, and it always ends with a commit. A check given up before it has
answered ends with a zero-length commit once it has. The signals are
given in the following table.

=================  ===  ==============================================
Signal             Dir  Meaning
=================  ===  ==============================================
``sh_req``         in   start a check of ``sh_onu``, refilled to
                        ``rtime`` and keyed from ``rkey``
``sh_onu[7:0]``    in   ONU of the check
``sh_done``        out  the check has answered, held until its commit
``sh_allow``       out  the bucket allows a descriptor, valid with
                        ``sh_done``
``sh_commit``      in   end the check, no earlier than the cycle after
                        ``sh_done`` rises
``sh_len[13:0]``   in   length granted with the commit, 0 when none
``sh_key[12:0]``   out  next key, valid from the third cycle after the
                        commit until the next key
``check_behind``   out  the open check's ``rkey`` lies in the octant
                        before that of ``rkey``
=================  ===  ==============================================

``sh_done`` rises in the third cycle after ``sh_req`` when the tokens
read were not negative, since the refill cannot change the answer then,
and in the fourth cycle otherwise. A new check may start in the cycle of
the previous check's commit. The length is debited only when the check
allowed it.

6.2 Pipeline
------------

The check and commit stages are given in the following table, for a
request in cycle ``r`` and a commit in cycle ``k``.

=========  ==============================================================
Cycle      Work
=========  ==============================================================
r          table read
r + 1      word, taken from the write buffer when it holds the ONU;
           ``elapsed = t - last`` (13 bits, modulo 2^13)
r + 2      ``rate * elapsed`` as two partial products (7 and 6 bits of
           elapsed)
r + 3      ``8 * tokens + rate * elapsed``, sign registered
k          clamp to ``burst * 1024``, debit, write buffer loaded
k + 1      ``-tokens * recip`` as two partial products
k + 2      lead, clamp and key, summed beside each other
=========  ==============================================================

6.3 Arithmetic
--------------

The refill is ``floor(rate * elapsed / 8)`` bytes, and ``last`` becomes
``t`` at every commit, so at most one byte is lost for each grant. The
bucket allows the descriptor when ``8 * tokens + rate * elapsed >= 0``.
The key is ``r`` when the tokens after the debit are not negative and
otherwise ``r + min(ceil(-tokens * recip / 1024), 2048)``, where ``r``
is the ``rkey`` of the request, kept with the open check, while ``t`` is
its ``rtime``. A zero ``recip`` gives a lead of 2048, because a key
equal to ``r`` would be POPped and refused again at once. A bucket idle
for more than 2^13 units (9.3 ms) sees ``elapsed`` modulo 2^13 and is
refilled less than fully.

6.4 Table port and indirect access
----------------------------------

The table port serves check reads first, then the write buffer, then
indirect access. Checks and write-backs each take at most one cycle in
three, so ``sh_ind_ack`` comes at most four cycles after the request. ``sh_ind_req``
is a one-cycle pulse, and ``sh_ind_ack`` pulses with ``sh_ind_rdata`` in
the cycle after the access. An indirect write to the ONU of an open check
cancels that check's write-back, so the written word stands whole. The
table is not written by reset or initialization.

7 Ports
=======

The ports of ``dsch_grant`` are given in the following table. Names and
formats are those of the unit and format contract, section 4.

=====================  ==================================================================
Group                  Signals
=====================  ==================================================================
clock, reset           ``clk``, ``rst_n``, ``init_done``
grant port             ``gnt_valid``, ``gnt_data[63:0]`` out, ``gnt_ready`` in
drops                  ``drop_valid``, ``drop_data[63:0]`` in, ``drop_ready`` out
queue events           ``ne_valid``, ``ne_flow[9:0]`` in, ``ne_ready`` out
peek                   ``pk_req``, ``pk_flow[9:0]`` out, ``pk_rsp_valid``, ``pk_rsp_empty``,
                       ``pk_rsp_word[63:0]`` in
dequeue                ``dq_req``, ``dq_flow[9:0]`` out, ``dq_rsp_valid``, ``dq_rsp_empty``,
                       ``dq_rsp_word[63:0]`` in
opening buffer         ``ob_valid``, ``ob_flow[9:0]``, ``ob_key[12:0]``, ``ob_word[63:0]``,
                       ``ob_stale``, ``ob_next_valid``, ``ob_next_key[12:0]``,
                       ``ob_check_valid``, ``ob_check_onu[7:0]`` in, ``ob_take`` out
windows                ``fh_open[255:0]``, ``any_open``, ``first_valid``, ``first_key[12:0]``,
                       ``rtime[12:0]`` in
lookups                ``lka_onu[7:0]``, ``lkb_onu[7:0]`` out, ``lka_open``, ``lka_key[12:0]``,
                       ``lkb_open``, ``lkb_key[12:0]`` in
heap requests          ``gs_valid``, ``gs_pop``, ``gs_flow[9:0]``, ``gs_key[12:0]`` out,
                       ``gs_ready`` in, ``gs_first`` out, ``eq_valid``, ``eq_flow[9:0]``,
                       ``eq_key[12:0]`` out, ``eq_ready``, ``bd_valid`` in,
                       ``sched_clear``, ``sched_clear_flow[9:0]`` out
heap root              ``root_valid``, ``root_flow[9:0]``, ``root_key[12:0]``, ``root_surplus``,
                       ``heap_full`` in
shaper                 ``sh_req``, ``sh_onu[7:0]``, ``sh_commit``, ``sh_len[13:0]`` out,
                       ``sh_done``, ``sh_allow``, ``sh_key[12:0]`` in
key time               ``resident_behind`` out
status                 ``ev_grant``, ``ev_expired`` out
=====================  ==================================================================

``resident_behind`` is high while the holding register, the root lane,
the return queue, the grant stage's INSERT request or the enqueue INSERT
request holds a residential key in the octant before that of ``rkey``
(``key[12:10] = rkey[12:10] - 1``), which holds ``rkey`` back.

``dsch_shaper`` has ``clk``, ``rst_n``, ``rtime[12:0]``, ``rkey[12:0]``,
the shaper signals of section 6.1, and ``sh_ind_req``, ``sh_ind_write``,
``sh_ind_index[7:0]``, ``sh_ind_wdata[63:0]`` in, ``sh_ind_ack``,
``sh_ind_rdata[63:0]`` out.

The following table gives the contract points that this unit reads in a
particular way or changes.

==================================  ==============================================================
Point                               Reading in this unit
==================================  ==============================================================
``sh_*`` signals                    ``sh_done`` added, and ``sh_len`` is given with the commit
``ob_take``                         combinational with the commit, and it names the head shown in
                                    that cycle; also high for a head offered again that leaves for
                                    the return queue
``sched_clear``                     registered, one clear a cycle
``gs_ready``                        may depend on ``gs_pop``, and the root shown when it is high
                                    is the entry that a POP removes
``gs_valid``, ``gs_pop``            from two request registers, a POP shown ahead of a waiting
                                    INSERT, and ``gs_flow`` and ``gs_key`` always the INSERT's
``gs_first``                        added: high from the cycle after six flows are returning, and
                                    the arbiter's waiting INSERTs then go behind the grant stage's
                                    INSERT
``lka_onu``, ``lkb_onu``            also asked for the last granted flow, the lane and a fronthaul
                                    root while their users leave them idle
``gnt_ready``                       reaches drops only, a grant is committed into an empty output
                                    register
``root_surplus``                    added, from the issue arbiter: the root is a surplus entry that
                                    the lane must not fetch
``eq_dup``, ``ftc``                 not used
``rtime``                           driven by the residential key time ``rkey``, and the shaper
                                    takes both
``sh_ind_req``                      one-cycle pulse
zero ``recip``                      lead of 2048 instead of 0
ev_expired                          also pulses for an opening-buffer head whose window closed
                                    before its first grant
==================================  ==============================================================

8 Verification
==============

The unit testbench in ``tests/unit/grant`` runs the grant stage with the
shaper and its RAM model. It stubs the heap as a priority queue that
issues one operation every two cycles, never a POP right after a POP, and
shows its root two cycles after each operation. It stubs the queue as
per-flow FIFOs that answer peeks and dequeues two cycles after the
request, and the boundary engine as a window list with sorted opening
buffer and one-cycle lookups. A reference model of the shaper word
follows every check and commit and checks ``sh_done``, ``sh_allow``,
``sh_key`` and, at the end, every table word. The monitors check that
each grant is the flow's queued head and is dequeued once. They check
eligibility against the window state two cycles before the offer, the
bucket at every residential grant, that an offer stays stable until
taken, and the heap's scheduled bits, duplicates and occupancy. Every
test except ``slow`` ends with a drain after which nothing may stay
queued or scheduled. ``run.sh`` builds one binary and runs the tests two
at a time. A cold run takes 20.4 s on this machine. The results of seed 1
are given in the following table.

=============  ===============================================  ===========================
Test           Case                                             Result
=============  ===============================================  ===========================
shaper         30,000 random checks and commits on six ONUs,    pass, 11,646 clamped keys,
               forwarding and indirect reads and writes         227 cancelled write-backs
alternate      eight residential flows, eight fronthaul flows   0.2500 grants a cycle for
               with one window end, two flows, one flow         residential flows, 0.2856
                                                                for eight fronthaul flows,
                                                                0.3332 for one fronthaul
                                                                flow, no heap operation for
                                                                two flows or one flow
inarow         one fronthaul flow and then one residential      every commit 3 and 4 cycles
               flow granted in a row, port always ready         after the one before, no
                                                                heap operation
boundary       eight windows of 120 cycles at one edge, 32      first opening grant by cycle
               edges at random phases under residential         4, first grants in end order
               traffic
stall          edge while ``gnt_ready`` holds a residential     held grant unchanged, opening
               grant                                            grant 2 cycles after transfer
stallorder     eight fronthaul arrivals against key order       pass, key order after the held
               while ``gnt_ready`` holds the first              grant in four rounds
rootob         three open flows alternating with an earlier     pass in all eight rounds
               end than a window that opens
returning      a holding flow that loses to an earlier root     pass, eight and four rounds
               with one descriptor while a later window
               opens, and a holding flow whose ONU's earliest
               window closes while a later one stays open
headgate       an opening head held back by the last granted    pass in all 16 rounds
               flow, whose queue turns out empty, against a
               later flow ready in the lane, at eight edge
               phases
edgeroot       the last granted flow's queue runs out at an     pass, first grant by cycle 4
               edge while an open root ranks ahead of the       and the root first in all 16
               opening head, at eight edge phases               rounds
movedkey       a flow inserted just before its ONU's earliest   pass in all 16 rounds
               window closes, against a flow that ranks
               between that window and the next
rootkey        a flow at the heap root when a window of its     pass in all 16 rounds, the
               ONU opens with an earlier end, against two       flow in the heap at the edge
               flows that alternate between the holding         in all 16
               register and the lane and rank between the
               two ends
closedroot     three flows whose windows end at an edge         pass in all 16 rounds
               alternate ahead of an open flow in the heap,
               with an opening head that ends later than
               that flow, at eight edge phases
transitkey     the last granted flow loses after an edge at     pass in all 16 rounds
               which a window of its ONU opens with an
               earlier end, against two flows of the old end
case2          residential flow in the holding register when a  INSERTed, resumes after the
               window opens, and one whose key is later         window
expire         windows close during a stall, and an opening     5 entries expired during the
               entry whose window closes before its grant       stall, later opening on time
slow           2.5 bytes a unit, 16,000-byte descriptors, and   2.40 and 749.92 bytes a unit,
               a reciprocal rounded down                        63 clamped keys
enqueue        INSERT keys, closed ONU, arrival right after     pass
               the dequeue that emptied the queue
drops          drops with grants and a random ``gnt_ready``     a drop waited behind at most
                                                                one grant
fulltree       the tree filled to 1,023 entries with entries    pass with four outside, as
               that never reach the root, eight flows of one    the arbiter's three surplus
               end alternating, and the flows that join         entries allow; with
               through the opening buffer at an edge bring      ``+outside=13``, as its
               the flows outside the tree to four               former twelve allowed, four
               (``+outside=N`` for another count)               grants and then none for
                                                                3,987 cycles
lookupwait     four fronthaul flows of one end alternate        pass (8 of 32 rounds gave
               through the heap, and one residential queue      the first fronthaul grant in
               turns non-empty every four cycles from 20        cycles 5 to 7 before the
               cycles before an edge that opens a later-ending  settle bypass and the early
               head, at 32 edge and event phases                lane fetch)
random         32 ONUs, windows, stalls, drops, shared slow     pass, 53 expiries, heap peak
               buckets, 6,000 rounds                            of 98 entries
=============  ===============================================  ===========================

The heap stub gives an enqueue INSERT that has waited two cycles the
slot ahead of a grant-stage INSERT while ``gs_first`` is low, and issues
no INSERT while it holds 1,023 entries, as the issue arbiter does. The
earlier tests pass with both rules.

``fulltree`` stands in the surplus entries of the arbiter with filler
entries, so a full tree leaves flows outside it. No INSERT can then
issue, and the lane's POP is the only operation that frees a place. In
the stall the opening buffer's head is picked, and its commit waits for
a transit entry, because the fronthaul holding flow can lose it and the
four returning fronthaul flows keep all four entries. The lane's entry
is ready behind it and waits on the threshold of four returning flows
as well. Lifting the threshold while ``heap_full`` is high leaves the
same failure. By the room rule alone, ten or more flows outside a full
tree would bring ``R + h`` to 8 with the lane and the INSERT request
occupied, and no commit would be possible. The stall therefore needs a
bound on the flows that a full tree leaves outside it, which only the
number of surplus entries sets. The test stalls with six or more flows
outside and passes with two to five, with 1,000 grants up to four and
801 with five, so the issue arbiter allows three surplus entries at once
(block specification, section 4.6), which leave at most four outside.

The windows of ``boundary`` are 120 cycles long, which holds the 24
grants of their eight flows at one every four cycles. With 80 cycles the
flows that end last got no grant before their windows closed, once the
opening flows were served in end order, and their descriptors were
counted at the next edge.

The windows of ``expire`` that close during the stall end 2,400 cycles
before the two that stay open, so their keys are now earlier (4000
against 4100) as the key of a window is its end. With one key for all
eight, the heap's order among equal keys decided whether the closed
entries reached the root during the stall. For the same reason the two
long windows' flows stop their top-ups when the closed flows' next
windows open with a later end.

The revision before the fixes for seeds 26 and 30 of the random run
(section 9) fails ``closedroot`` in 6 of its 16 rounds, with the head
offered in cycle 4 or 5 of the edge and the earlier flow in cycles 7 to
9, and ``transitkey`` in 6, with one later grant each. Only these two
tests were run on it.

The old RTL fails ``rootob`` in all eight rounds and the key part of
``returning`` in all four. The first part of ``returning`` passes on the
old RTL too, because there the losing flow went straight into the free
lane. The list of injected faults that each made at least one test fail
(no open-window test for residential or holding candidates, no shaper
forwarding, no refill cap, no lead clamp, no early answer, no cancelled
write-back, no case-2 INSERT, no rule-2 expiry, no step-back of a stalled
lane, no expiry of an opening-buffer head, no drop turn, no wait of an
enqueue event and no pass to the lane) was made on the revision before
the transit entries and was not repeated. The revision before the order
changes of section 9 fails ``headgate`` in 8 of its 16 rounds,
``edgeroot`` in 8 (first grants in cycles 5 to 8) and ``movedkey`` in 6,
and passes every other test.

The placement of the whole block gives the worst setup slack into the
grant stage's registers given in the following table. The flow places
with seed 1. Seeds 2 and 3 were run on copies of the flow settings to see
how far the figure moves with placement alone.

=====================================================  =========  =========  =========
Revision                                               Seed 1     Seed 2     Seed 3
=====================================================  =========  =========  =========
before the changes of sections 2, 4 and 5              +40.3 ps   +46.7 ps   +24.9 ps
after the changes of sections 2, 4 and 5               +72.8 ps   +86.0 ps   +78.2 ps
with the order changes of section 9                    +112.1 ps  not run    not run
before the root's lookup, placed again                 +66.1 ps   not run    not run
as built, with the root's lookup                       +90.4 ps   not run    not run
=====================================================  =========  =========  =========

The third row was placed together with a revision of the queue manager
that changed at the same time, so part of the change can come from that
unit. The last two rows were placed one after the other on four
processors, with the same flow and seed. Their difference is within what
synthesis and placement alone move the figure by. Two earlier forms of
the root's lookup, which compared the lookup answers inside the heap
key's registered compares, gave +29.8 ps and +21.1 ps, with a 13-bit
compare of ``last_key`` built as a ripple chain ahead of
``root_before_hold``. The answers' compares therefore have registers of
their own.

The worst paths as built start at the heap root's key, run through its
compare with a rival, the lane's POP decision and the check start, and
end in the shaper check's ONU (``sh_onu``, ``check_onu``). Before the
root's lookup they started in the queue manager's answer count and ran
through the commit into the same registers. The 110 ps that the final
revision needs is not reached in either placement. The next step, if it
is needed, is to form the check start and the lane's next key for a
commit and for no commit beside each other and let the commit select
between them.

9 Order faults of the integrated design
=======================================

The top-level testbench found these grant-order faults. Their causes and
the state of each are given in the following table.

=====================  ==============================================  ==================================
Fault                  Cause                                           State
=====================  ==============================================  ==================================
first grant after a    the lane POPped the first arrival and kept it   fixed, a lane held by a stalled
long stall             while later, earlier INSERTs reached the root   port steps back for an earlier root
opening head ahead of  an open root was only compared with the head    fixed, the root holds the head back
an earlier open flow   once it was in the lane
returning flows        a flow on its way back to the heap (dequeue     fixed, the last granted flow and
overtaken              answer, return queue, INSERT) is seen by no     transit entries hold back later
                       candidate, so a later head or root goes first   candidates (sections 2 and 5)
stale keys             the holding flow kept the key of the window it  fixed, the keys of the last granted
                       was granted under after that window closed and  flow and of the lane follow the
                       a later one of its ONU stayed open              lookups
root inserted ahead    a newly inserted earlier root was not compared  fixed, such a root counts as open
of the head            with the head until its lookup was made         and holds back the head and the
                                                                       holding flow
opening head behind a  the head's registered gate for the last         fixed, a ready head that is held
later lane entry       granted flow lasted one cycle past that flow's  back holds back later candidates,
                       empty dequeue answer, while the lane's gate     and the gate leaves out an answer
                       had dropped, so a later lane entry was          due in the next cycle
                       committed first (``window_merge``)
first opening grant    an open root that ranks ahead of the head was   fixed, the lane fetches such a
through the lane       POPped only after the last granted flow's       root while that dequeue is in
                       dequeue came back empty, which put the first    flight
                       grant in cycle 5 (random run, seed 7)
stale heap and answer  an entry inserted or answered just before its   fixed, a fronthaul lane entry
keys                   ONU's earliest window closed was committed      waits for its own lookup, a moved
                       with a key that the registered root compares    key waits one cycle, and a root
                       had not seen, or before its key was looked up   being POPped leaves the compares
flows that lost with   such a flow went back through an INSERT and a   fixed, it enters a free lane with
their dequeue in       POP and held back the next choices for six to   its dequeue answer
flight                 eight cycles after an edge (random run,
                       seed 1)
late-insert keys       the boundary engine's late INSERT carries the   open, outside this unit; at the
                       end of the window that opened, not the          root such an entry ranks by its
                       earliest end among its ONU's open windows       lookup (section 2)
two windows of one     the buffer entry carries the end of the window  fixed in the boundary engine, whose
ONU at one edge        that claimed it, not the earliest end among     buffer entry takes the earliest
                       its ONU's windows, so the grant stage ranks it  end among its ONU's windows
                       too late (random run, seed 5, 18 errors)
remaining order        with the queue manager as built, seeds 3 and 7  fixed, the request slot now
errors                 miss the boundary bound at three edges. At the  answers in two cycles
                       one traced (seed 7, cycle 8258) a flow that
                       ranks ahead of the opening head is inserted by
                       its enqueue two cycles before the edge, and
                       its POP and peek put its grant in cycle 5.
                       Seed 9 gives one residential order error,
                       which the revision before these changes gives
                       too
eight windows at one   the boundary engine's head peeks (phases 3 to   open, outside this unit
edge out of end order  10) get one request slot in four under full
                       residential traffic, so only two flows reach
                       the opening buffer and the others come late
                       through the heap
heap entry behind a    a fronthaul heap entry keeps the key it was     fixed at the root, which ranks by
later window with an   inserted with, so when a window of its ONU      the earliest key that a lookup of
earlier end            opens with an earlier end, the holding flow,    its ONU shows (section 2), and below
                       the lane and the buffer's head that rank        the root by a re-key INSERT with a
                       between the two ends are granted first          surplus entry left behind (section
                       (random run, seeds 32 and 39)                   2)
grants right after an  the grants offered in cycles 0 to 2 after an    outside this unit, in the
edge that opens a      edge were chosen under the window state before  testbench's reference model
window with an         it (section 3), and the reference model ranks
earlier end            the waiting ONU by the new window from the
                       edge cycle on (random run, seeds 15, 19, 27
                       and 46)
opening head ahead of  the lane POPped a root as open in cycle 1 of    fixed, the head waits behind a
an open heap entry     an edge at which its window closed, so the      fronthaul root in the cycle after
after a closing root   closed lane entry held nothing back while the   its POP and behind the lane entry
                       next root was not yet compared (random run,     while the next root is first shown
                       seed 26)
returning flow ranked  a transit entry kept the key that its flow was  fixed, transit entries follow the
by its old window      granted under after a window of its ONU with    lookup answers for their ONU
                       an earlier end opened (random run, seed 30)
=====================  ==============================================  ==================================

The step back of a lane costs one INSERT and one POP. With the port free
it is taken only for an open fronthaul root that ranks strictly earlier,
which can only be a flow that reached the heap after the lane's POP.
With the port held it waits while ``bd_valid`` was high in the cycle
before. An edge's late INSERTs each take the root in turn, and a
step-back for each of them took every other issue slot, so that they
went in one every four cycles.

With the request slot answering two cycles after the request, seeds 3, 7
and 9 pass. The flows that a faster grant in a row leaves empty for a
moment come back through the heap more often, and three cases that this
exposed were fixed in this unit: enqueue INSERTs waited behind the grant
stage's own INSERTs while flows alternated (workload run), an expired
root let the opening head go ahead of an earlier open entry behind it
(seed 12), and a lane that stepped back for an earlier root took one
more cycle to fetch it (seed 9). Seed 5 passes since the boundary
engine keys a buffer entry by the earliest end among its ONU's windows.

Seeds 15 to 48 of the random run then gave nine failures, of which the
six order errors fall into two groups. At seeds 32 and 39 the waiting
flow sat at the heap root for 50 and 100 cycles with the end of its ONU's
first window as key, while a second window of the ONU with an end 3 and
7 units earlier had opened. The flows that ranked between the two ends
alternated between the holding register and the lane, with no heap
operation, so the root was never compared with its ONU's new end. With
the root's lookup both seeds pass. At seeds 15, 19, 27 and 46 the grant
was offered in cycles 0, 1, 2 and 0 of the edge at which the waiting
ONU's earlier window opened, and was committed in cycles -1, 0, 1 and -1
under the window state before the edge, as section 3 gives. The waiting
flow was the buffer's head at seeds 15, 27 and 46 and the buffer's new
head at seed 19, and its first grant was offered in cycles 3, 4, 4 and
3 of that edge. The reference model
ranks the waiting ONU by windows that open in the cycle of the offer,
while it lets the granted ONU keep a window for four cycles after it
closes. A copy of the model that ranks the waiting ONU only by windows
opened more than four cycles before the offer passes all four seeds on
this RTL and on the RTL before it. With that copy, the RTL before the
root's lookup fails only seeds 32 and 39 of seeds 1 to 48, and this RTL
fails none but the three that the testbench's window generator stops
(30, 38 and 40).

Seeds 1 to 48 then gave two order errors, both in offers from cycle 5
of an edge on, which the interface description binds in its section on
the grant order. At seed 26 (offer in cycle 8439) three flows whose
windows end at the edge of cycle 8434 (key 130) alternated between the
holding register, the lane and the heap, ahead of flows 100 and 76 in
the heap (keys 132 and 133). In cycle 1 of the edge the lane committed
its entry and POPped the root, flow 48, which the registered lookup
still showed open. The POP issued in cycle 3. In cycle 4 the lane entry
was known closed and the heap still showed flow 48, so no compare held
back the opening head, flow 32 with key 140, which was committed then
and offered in cycle 5. Flow 100 reached the root in cycle 5. At seed 30
(offer in cycle 15353) flow 0 was committed in cycle -1 of the edge of
cycle 15346, at which a second window of ONU 0 opened with end 241,
while flows 84 and 88 ranked at 243. Flow 0 lost the holding register
in cycle 3 as a tie at 243, the key of its old window, which had not
been refreshed yet. Its transit entry kept 243, although ``lkb``
answered 241 in that cycle and ``lka`` in cycles 4 and 6, so flow 84 was
committed in cycle 6. The INSERT of flow 0 then carried 241. Both seeds
pass with the changes of sections 2 and 5. A first form of the change
for seed 26 also held the holding flow back in the same two cycles. It
failed ``movedkey`` in 4 of 16 rounds and seed 18 of the random run,
where the first opening grant came in cycle 6, and it was dropped.

After an edge the root's ONU is asked in cycle 1 or 2, its answer is
compared in the cycle it arrives, and the holding flow, the lane and the
buffer's head wait from cycle 3 or 4. In ``rootkey`` no later flow is
offered from cycle 5 on, and the RTL before the root's lookup grants the
waiting flow in none of the 16 rounds within 300 cycles. An entry that
ranks too late below the root is granted behind the entries ahead of it
in the heap, and a fronthaul flow that ranks between its heap key and
its ONU's earliest end and reaches the root first is granted before it.
Such an entry is now corrected by a second entry with the new key, which
the issue arbiter INSERTs for a nested window and whose old entry it
POPs without a grant. The unit testbench stubs the heap and does not
model it, and its instance of ``dsch_grant`` leaves ``root_surplus``
open, which Verilator reads as 0. All 20 tests pass with that, on seed 1.

10 Throughput
=============

The workload run, counted over its 47,458 cycles with the generator on,
gives the following cycles without a commit. The counts are the same
before and after the changes of sections 2, 4 and 5.

======================================================  =======
Cause                                                   Cycles
======================================================  =======
cycle after a commit                                    11,236
holding flow's dequeue answer in flight, no other        22,464
candidate (fronthaul 10,398)
lane waiting for its shaper check                       1,652
lane waiting for its head word                          475
lane waiting for its POP                                167
holding flow waiting for its shaper check               105
lane idle, root empty or not eligible                   123
======================================================  =======

Of the 11,236 commits, 5,180 came from the holding register, 6,038 from
the lane and 18 from the opening buffer. The descriptor port offered a
descriptor in every cycle but one and took 11,277, one every 4.21
cycles, which is the 213.7 M descriptors/s of the run. In 36,180 cycles
it was held, with the queue manager's intake full because its check
stage was still busy (16,511 cycles), a line was being filled or missed
(8,351) or lines were kept for the request slot (11,291). The residential
backlog stays between 5 and 26 descriptors, mostly one per flow, so each
residential grant costs one enqueue INSERT and one POP, which is the
heap's limit of one descriptor every four cycles, and a fronthaul flow
granted in a row waits for its three-cycle dequeue answer. The grant
stage therefore cannot raise the figure above the descriptor port's
rate, and no change of this unit was kept for it.

The request slot now answers two cycles after the request, and a
fronthaul flow granted again in a row takes a grant every three cycles.
The top-level workload run gives 257.9 M descriptors/s, and 260.1 once
the heap's issue arbiter lets a waiting enqueue INSERT go ahead of a
grant-stage INSERT.

The order changes of section 9 leave the figure as it was. The workload
run gives 214.0 M descriptors/s with the queue manager that the counts
above were taken with, and 223.6 with its later revision, before and
after these changes alike.
