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
later than ``rtime`` and its bucket allows the descriptor. Every lookup
of ``fh_open`` and ``any_open`` is registered, so a choice uses the
window state of the cycle before it. A lookup counts only for the flow it
was made for, so a new head of the opening buffer waits one cycle.

The earliest ready and eligible candidate is committed. Fronthaul ranks
ahead of residential, then the earlier key wins, and ties go to the
opening buffer, then to the lane, then to the holding register. A
residential candidate arriving in the holding register ranks at ``rtime``
in that cycle, since its key is ``rtime`` whenever its check allows it. A
root still being fetched that ranks at least as early as the holding
flow, or a fronthaul root earlier than the buffer's head, holds them back.
An open fronthaul root still in the heap that ends before the buffer's
head also holds the head back, so that the lane fetches it first. That
compare is registered and uses the head of the cycle before, which the
lookup of the head already requires.

A commit needs a free output register (``gnt_valid`` low or ``gnt_ready``
high), no commit in the previous cycle, the queue request slot for its
dequeue, room in the return queue, and no drop waiting after a grant.
The commit loads the output register, dequeues the descriptor, commits
the shaper check of a residential grant and takes the opening buffer's
head when it came from there (``ob_take`` in the same cycle).

The lane decides a POP when it is idle, or in the cycle in which its own
candidate is committed. It POPs a root that ranks at least as early as
the flow that will be in the holding register and earlier than the
buffer's head, and it POPs a fronthaul root whose ONU has no open window
for expiry. The POP is requested one cycle after the decision, the peek
of the root's flow and, for a residential root, the check start with the
decision. The entry taken is the root shown in the cycle in which the POP
issues. If that is another flow than the one peeked, it is peeked again.
A lane entry then ends in one of the following ways.

===============================================  ==================================
Case                                             Action
===============================================  ==================================
committed                                        grant, lane free for the next POP
fronthaul, ONU without an open window (rule 2)   scheduled bit cleared,
                                                 ``ev_expired``, no grant
residential, not due (window opened)             back to the heap with its key
residential, bucket does not allow (rule 3)      back to the heap with the new key
fronthaul held by a stalled port while the root  back to the heap, so that the
is a closed-window entry                         lane can expire the root
held by a stalled port while an eligible root    back to the heap, so that the
ranks strictly earlier                           earliest flow is offered next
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
cycle 2. A drop that takes its turn in cycle 2 moves the first opening
grant to cycle 4. A grant already offered at the edge stays until
``gnt_ready`` takes it, and the first opening grant then follows in the
next cycle. From a POP decision a root grant is committed four cycles
later and offered in the fifth, and its eligibility is tested again at
the commit.

4 Holding register
==================

The holding register keeps the flow granted last with its next head,
which is still queued. Its rules are these.

1. The dequeue of a granted descriptor answers three cycles later with
   the flow's next head. That answer enters the holding register, and a
   commit may use it in the cycle it arrives.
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
   INSERT and a POP.
5. A flow whose dequeue finds its queue empty leaves scheduling.
6. A residential holding flow whose check does not allow its descriptor
   stays and takes the new key.

A granted residential flow starts the check of its next descriptor with
the commit, so a flow granted again in a row takes one grant every four
cycles and no heap operation. Grant-stage POPs go ahead of its INSERTs.
No INSERT is loaded in the cycle that decides a POP, and none while
``heap_full`` is high.

5 Shaper
========

5.1 Signals and latency
-----------------------

One check is open at a time. It is owned by the lane or by the holding
register, and it always ends with a commit. A check given up before it has
answered ends with a zero-length commit once it has. The signals are
given in the following table.

=================  ===  ==============================================
Signal             Dir  Meaning
=================  ===  ==============================================
``sh_req``         in   start a check of ``sh_onu`` at ``rtime``
``sh_onu[7:0]``    in   ONU of the check
``sh_done``        out  the check has answered, held until its commit
``sh_allow``       out  the bucket allows a descriptor, valid with
                        ``sh_done``
``sh_commit``      in   end the check, no earlier than the cycle after
                        ``sh_done`` rises
``sh_len[13:0]``   in   length granted with the commit, 0 when none
``sh_key[12:0]``   out  next key, valid from the third cycle after the
                        commit until the next key
=================  ===  ==============================================

``sh_done`` rises in the third cycle after ``sh_req`` when the tokens
read were not negative, since the refill cannot change the answer then,
and in the fourth cycle otherwise. A new check may start in the cycle of
the previous check's commit. The length is debited only when the check
allowed it.

5.2 Pipeline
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

5.3 Arithmetic
--------------

The refill is ``floor(rate * elapsed / 8)`` bytes, and ``last`` becomes
``t`` at every commit, so at most one byte is lost for each grant. The
bucket allows the descriptor when ``8 * tokens + rate * elapsed >= 0``.
The key is ``t`` when the tokens after the debit are not negative and
otherwise ``t + min(ceil(-tokens * recip / 1024), 2048)``. A zero
``recip`` gives a lead of 2048, because a key equal to ``t`` would be
POPped and refused again at once. A bucket idle for more than 2^13 units
(9.3 ms) sees ``elapsed`` modulo 2^13 and is refilled less than fully.

5.4 Table port and indirect access
----------------------------------

The table port serves check reads first, then the write buffer, then
indirect access. Checks and write-backs each take at most one cycle in
three, so ``sh_ind_ack`` comes at most four cycles after the request. ``sh_ind_req``
is a one-cycle pulse, and ``sh_ind_ack`` pulses with ``sh_ind_rdata`` in
the cycle after the access. An indirect write to the ONU of an open check
cancels that check's write-back, so the written word stands whole. The
table is not written by reset or initialization.

6 Ports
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
opening buffer         ``ob_valid``, ``ob_flow[9:0]``, ``ob_key[12:0]``, ``ob_word[63:0]`` in,
                       ``ob_take`` out
windows                ``fh_open[255:0]``, ``any_open``, ``rtime[12:0]`` in
lookups                ``lka_onu[7:0]``, ``lkb_onu[7:0]`` out, ``lka_open``, ``lka_key[12:0]``,
                       ``lkb_open``, ``lkb_key[12:0]`` in
heap requests          ``gs_valid``, ``gs_pop``, ``gs_flow[9:0]``, ``gs_key[12:0]`` out,
                       ``gs_ready`` in, ``eq_valid``, ``eq_flow[9:0]``, ``eq_key[12:0]`` out,
                       ``eq_ready`` in, ``sched_clear``, ``sched_clear_flow[9:0]`` out
heap root              ``root_valid``, ``root_flow[9:0]``, ``root_key[12:0]``, ``heap_full`` in
shaper                 ``sh_req``, ``sh_onu[7:0]``, ``sh_commit``, ``sh_len[13:0]`` out,
                       ``sh_done``, ``sh_allow``, ``sh_key[12:0]`` in
status                 ``ev_grant``, ``ev_expired`` out
=====================  ==================================================================

``dsch_shaper`` has ``clk``, ``rst_n``, ``rtime[12:0]``, the shaper
signals of section 5.1, and ``sh_ind_req``, ``sh_ind_write``,
``sh_ind_index[7:0]``, ``sh_ind_wdata[63:0]`` in, ``sh_ind_ack``,
``sh_ind_rdata[63:0]`` out.

The following table gives the contract points that this unit reads in a
particular way or changes.

==================================  ==============================================================
Point                               Reading in this unit
==================================  ==============================================================
``sh_*`` signals                    ``sh_done`` added, and ``sh_len`` is given with the commit
``ob_take``                         combinational with the commit, and it names the head shown in
                                    that cycle
``sched_clear``                     registered, one clear a cycle
``gs_ready``                        may depend on ``gs_pop``, and the root shown when it is high
                                    is the entry that a POP removes
``eq_dup``, ``ftc``                 not used
``sh_ind_req``                      one-cycle pulse
zero ``recip``                      lead of 2048 instead of 0
ev_expired                          also pulses for an opening-buffer head whose window closed
                                    before its first grant
==================================  ==============================================================

7 Verification
==============

The unit testbench in ``tests/unit/grant`` runs the grant stage with the
shaper and its RAM model. It stubs the heap as a priority queue that
issues one operation every two cycles, never a POP right after a POP, and
shows its root two cycles after each operation. It stubs the queue as
per-flow FIFOs that answer peeks and dequeues three cycles after the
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
at a time. A cold run takes 18.6 s on this machine. The results of seed 1
are given in the following table.

=============  ===============================================  ===========================
Test           Case                                             Result
=============  ===============================================  ===========================
shaper         30,000 random checks and commits on six ONUs,    pass, 11,646 clamped keys,
               forwarding and indirect reads and writes         227 cancelled write-backs
alternate      eight residential flows, eight fronthaul flows   0.2500 grants a cycle in
               with one window end, two flows, one flow         each case, no heap operation
                                                                for two flows or one flow
boundary       eight windows at one edge, 32 edges at random    first opening grant by cycle
               phases under residential traffic                 4, first grants in end order
stall          edge while ``gnt_ready`` holds a residential     held grant unchanged, opening
               grant                                            grant 1 cycle after transfer
stallorder     eight fronthaul arrivals against key order       pass, key order after the held
               while ``gnt_ready`` holds the first              grant in four rounds
rootob         three open flows alternating with an earlier     fail in all eight rounds, the
               end than a window that opens                     opening is granted 7 to 14
                                                                cycles after its edge (section 8)
case2          residential flow in the holding register when a  INSERTed, resumes after the
               window opens, and one whose key is later         window
expire         windows close during a stall, and an opening     6 entries expired during the
               entry whose window closes before its grant       stall, later opening on time
slow           2.5 bytes a unit, 16,000-byte descriptors, and   2.40 and 749.92 bytes a unit,
               a reciprocal rounded down                        62 clamped keys
enqueue        INSERT keys, closed ONU, arrival right after the pass
               dequeue that emptied the queue
drops          drops with grants and a random ``gnt_ready``     a drop waited behind at most
                                                                one grant
random         32 ONUs, windows, stalls, drops, shared slow     pass, 49 expiries, heap peak
               buckets, 6,000 rounds                            of 98 entries
=============  ===============================================  ===========================

Boundary, stall, case2, expire, drops, random and shaper also passed on
seeds 2 to 7. The testbench was checked against faults put into copies of
the RTL. Each of the following faults made at least one test fail: no
open-window test for residential or holding candidates, no shaper
forwarding, no refill cap, no lead clamp, no early answer, no cancelled
write-back, no case-2 INSERT, no rule-2 expiry, no step-back of a stalled
lane, no expiry of an opening-buffer head, no drop turn, no wait of an
enqueue event and no pass to the lane. The RTL and the shaper,
enqueue and expire tests also run in the team's four-state simulator.

The timing of the two modules together was estimated with Yosys and the
OpenROAD resizer on the ASAP7 SS libraries, without placement or wires.
These figures are estimates only. With RVT cells the worst setup slack is
-230 ps at 1.111 ns, on paths of about 19 cells from the key compares
through the choice into the next POP decision. With SLVT cells throughout
it is +20 ps. The slack of 110 ps that the final revision needs on these
paths is not reached.

8 Order faults of the integrated design
=======================================

The top-level testbench found three grant-order faults. Their causes and
the state of each are given in the following table.

=====================  ==============================================  ==================================
Fault                  Cause                                           State
=====================  ==============================================  ==================================
first grant after a    the lane POPped the first arrival and kept it   fixed, a lane held by a stalled
long stall             while later, earlier INSERTs reached the root   port steps back for an earlier root
opening head ahead of  an open root was only compared with the head    fixed, the root holds the head back
an earlier open flow   once it was in the lane
returning flows        a flow on its way back to the heap (dequeue     open
overtaken              answer, return queue, INSERT) is seen by no
                       candidate, so a later head or root goes first
eight windows at one   the boundary engine's head peeks (phases 3 to   open, outside this unit
edge out of end order  10) get one request slot in four under full
                       residential traffic, so only two flows reach
                       the opening buffer and the others come late
                       through the heap
=====================  ==============================================  ==================================

The step back of a stalled lane costs one INSERT and one POP only while
the port is stalled. Both new compares are registered, so neither adds to
the choice path.
