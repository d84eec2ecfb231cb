.. ==========================================================================
.. heap.rst    Unit note of the deadline heap and issue arbiter
.. ==========================================================================

==================================
Deadline heap and issue arbiter
==================================

1 Design
========

The deadline heap ``dsch_heap`` holds up to 1,023 entries in a binary tree
of ten levels, and ``dsch_heap_issue`` chooses the operation that enters it.
An entry is ``{flow[9:0], key[12:0]}``. Fronthaul entries (``flow[1:0]``
is 0) order ahead of residential ones, and within a class ``a`` is earlier
than ``b`` when ``(a - b) mod 2^13 >= 2^12``. An empty node is later than
every entry. The order is exact only while the held keys of each class span
less than half the key range, which the key rules of the Ouzel-DSCH
architecture, section Flows, descriptors and keys, guarantee.

Each node also keeps the number of free slots in its subtree. A node is
empty exactly when its count equals its subtree size, so no separate valid
bit is stored above level 9, and an empty node always has an empty
subtree. The counts steer every INSERT to a subtree with room, the left one
when both have room.

The root is shown on ``root_valid``, ``root_flow`` and ``root_key`` in
every cycle in which an operation may issue, and ``heap_full`` is high
while the root count is 0.

2 Storage
=========

Level ``L`` holds ``2^L`` nodes, one sibling pair per register file word.
Its free counts are ``10 - L`` bits wide. The storage of each level is
given in the following table for ``HEAP_FLOP_LEVELS`` of 6. With 5, level
5 moves into a second ``fakeregfile_32x46`` (16 of its 32 words), with its
counts in flops, in the same form as level 6.

=======  =====  ====================================  ==========================  ============
Level    Nodes  Held in                               Word                        Counts
=======  =====  ====================================  ==========================  ============
0 to 5   1-32   gated flops, one clock gate per node  entry and count per node    in flops
6        64     ``u_level6``, fakeregfile_32x46       [22:0] left, [45:23] right  4 bits, flops
7        128    ``u_level7``, fakeregfile_64x64       entries, [51:46] counts     3 bits, word
8        256    ``u_level8``, fakeregfile_128x64      entries, [49:46] counts     2 bits, word
9        512    ``u_level9a``, ``u_level9b``          entries, [47:46] valid      valid bits
=======  =====  ====================================  ==========================  ============

Level 9 pairs 0 to 127 are in ``u_level9a`` and 128 to 255 in
``u_level9b``. A stage writes the whole word of a pair, with the sibling
that it carried down, because the register files have no write mask.

3 Pipeline
==========

Stage ``L`` owns level ``L``. It reads the child pair of its node from
level ``L + 1`` in its first cycle (a register file takes the address in
that cycle and gives the data in the next), and in its second cycle it
compares, writes its own node and count, and hands the operation to stage
``L + 1``. For an operation issued in cycle ``t`` the cycles are given in
the following table.

============  ==========================  ===================================
Cycle         Stage ``L`` does            Seen at the ports
============  ==========================  ===================================
t             0 reads level 1             operation on ``op_*``
t + 1         0 compares, writes root     root count and entry change
t + 2         1 reads level 2             new root and ``heap_full`` valid
t + 2L        ``L`` reads level L + 1
t + 2L + 1    ``L`` compares, writes L
t + 19        9 writes its leaf           operation complete
============  ==========================  ===================================

An INSERT keeps the earlier of its carried entry and the node, and carries
the later one down. It stops at the first empty node, and it decrements the
count of every node that it passes. A POP moves the earlier child up and
leaves its hole in that child. It stops when both children are empty, and
it increments the count of every node that it passes. A POP of an empty
heap is dropped at stage 0.

4 Forwarding and bypass
=======================

Operations issue at least two cycles apart, so each is at least one level
behind the one before it. The cases in which a later operation meets the
write of an earlier one are given in the following table. Distance is the
number of cycles between the two issues.

========  ========  ========  ===============================================  =======================================================
Distance  Earlier   Later     What the later operation would miss              Rule
========  ========  ========  ===============================================  =======================================================
2         INSERT    POP       the pair it compares is written in that cycle    three-way minimum of the other child, the INSERT's
                                                                               registered carried entry and its registered node
2         INSERT    INSERT    the count and entry of the node it steers to     count minus 1, and the INSERT's write is taken into the
                                                                               node register
2         POP       INSERT    the minimum that the POP moves up into the node  the POP's write data is taken into the node register
                                                                               (a mux only), and the count plus 1
2         POP       POP       never issued                                     the arbiter holds the second POP
3         any       any       the register file returns the old word           bypass register ahead of the read data, at every level
========  ========  ========  ===============================================  =======================================================

A POP forwards only from an INSERT, so the value that it writes depends on
the INSERT's write, which depends on registers only. Every path from one
compare therefore ends in a register within the same or the next stage,
and the compare and select stay one cycle at every level. The flop levels
use the same read bypass as the register files. A POP two cycles after a
POP would need a chain of compares through every operation in flight,
which is why the arbiter never issues it.

Stage ``L + 1`` keeps the counts and, at register file levels, both
entries of the pair that stage ``L`` read. The side taken by a POP selects
them there, and not behind the compare of stage ``L``.

5 Issue arbiter
===============

The arbiter issues at most one operation every two cycles, in any phase,
and never a POP two cycles after a POP. Three cycles after a POP, or after
an idle slot, a POP may issue again. Requests are served in this order:

1. grant stage (``gs_*``), INSERT or POP, with a POP taken while the POP
   rule allows it and an INSERT while the heap is not full,
2. boundary engine INSERT (``bd_*``),
3. enqueue INSERT (``eq_*``).

A request that cannot use the slot leaves it to the next one, so an INSERT
issues in the slot in which a grant-stage POP must wait. Every ``ready``
is asserted only together with its ``valid``.

A boundary or enqueue INSERT that has waited two cycles goes ahead of a
grant-stage INSERT, though not of a grant-stage POP. At full load the
grant stage's INSERT and POP pairs can otherwise take every slot. The
enqueue INSERT then waits for tens of cycles, and so does the queue
manager's commit of every descriptor that arrives at an empty queue,
since each such commit waits for the event register ahead of it. A
fronthaul descriptor taken well before its window opens can then still be
outside its queue when the boundary engine peeks it, and its first grant
misses the five-cycle bound.

A waiting INSERT goes ahead only while ``gs_first`` is low. Each one that
goes ahead leaves one more flow on its way back to the heap in the grant
stage, and a run of them would fill the grant stage's return queue until
the head of the opening buffer could no longer be committed at a tick
edge. The grant stage therefore stops its grants from the root lane from
four returning flows, so that its POPs leave slots for both kinds of
INSERT. It raises ``gs_first`` from the cycle after six are returning,
which only its commits and step-backs that take no issue slot can bring
about, so that the last places drain at the full INSERT rate. The grant
stage's unit note, section 4, gives the bound.

A boundary or enqueue INSERT tests the flow's scheduled bit. When the bit
is set, the request is taken with ``dup`` high and nothing issues. A dup
needs no slot and is also taken while the heap is full or the slot is
used. Otherwise the INSERT issues and sets the bit. A grant-stage INSERT
neither tests nor sets it. ``sched_claim`` returns ``sched_claim_ok`` in
the same cycle and sets the bit when it was clear. ``sched_clear`` clears
it. Within one cycle the rules are these.

* A clear is seen by the tests of its own cycle, so an INSERT or claim of
  the flow being cleared succeeds.
* When a claim and an INSERT of the same flow meet, the claim succeeds and
  the INSERT is taken as a dup.
* A set is written one cycle after its test, from a register, and the tests
  of that cycle see it. A clear in that cycle clears the bit.

While the heap is full, a new boundary or enqueue INSERT is held with
``ready`` low until a POP has freed a slot, two cycles after the POP
issues. A grant-stage INSERT is held in the same way. No request is taken
before ``heap_ready``.

A boundary INSERT marked with ``bd_rekey`` belongs to a window nested in
a later one of its ONU. When the flow's bit is set and its own entry is
in the tree, the INSERT issues without a test and the old entry stays as
a surplus entry. For each ONU the arbiter keeps an own bit, set by every
INSERT of the fronthaul flow except a re-key, which finds it set, and
cleared by its POP. The surplus entries
are counted in a table of three places, each with an ONU, a count and a
copy of the ONU's own bit. The first re-key of an ONU takes the lowest
free place with a count of 1, a further re-key of it raises the count,
and a POP with no own entry left takes one away. A place whose count falls to
0 is free. A POP of the flow takes the own entry first, whichever entry
reaches the root, since all of them name the same queue. The own bits
and the table are written a cycle after the operation from a register,
and the tests see that pending update, as for the scheduled bits. The
rules in one cycle are these.

* A re-key issues only while the table holds fewer than three surplus
  entries in all, and otherwise leaves as a dup.
* A grant-stage INSERT of the same flow in the same cycle counts as its
  own entry, so the re-key waits for the next slot instead of leaving as
  a dup.
* A re-key that leaves as a dup is kept for 16 cycles with its flow and
  key. A grant-stage INSERT of that flow in that time issues with the
  kept key when it is earlier, since the grant stage can have looked its
  key up before the edge.

A root of a flow with surplus entries and no own entry is shown as
``root_surplus``, also in the cycle after its POP, while the heap still
shows it. The arbiter POPs it itself after the grant stage's operations
and ahead of the boundary and enqueue INSERTs, under the same spacing
rules. The grant stage never fetches such a root, and nothing else sees
the POP.

``root_surplus`` is formed from the heap's root register and the table's
registers. Each place compares its registered ONU with the root's, and
the compare is gated by the place's count and own bit after the pending
update. A place that is taken in that cycle has its own entry, so its old
ONU cannot make the root surplus. The own bits are read only at the
INSERT. They cannot be replaced by compares with the places where a flow
waits outside the tree, because the opening buffer's flows other than its
head are not seen here or in the grant stage (the specification, section
4.6).

6 Initialization, reset and clock gating
========================================

``rst_n`` resets the flop levels and the level 5 and 6 counts directly,
with every count full. After ``rst_n`` rises, an initialization pass of
256 cycles writes every word of levels 6 to 9 with full counts and clear
valid bits. ``heap_ready`` rises 256 cycles after ``rst_n``, and no
operation is accepted before it. Entry fields of empty nodes are not
initialized and are never used.

The stage rules and the spacing rule of the heap's assertions are checked
only while ``rst_n`` is high and a whole initialization pass has ended,
which leaves the pass's address counter at zero. At the first clock edge
the registered core reset and ``heap_ready`` still hold their start
values, so a check gated by them alone would judge the start state before
the reset has acted.

Every flop node, the count of every level 5 and 6 node, the stage
registers, the read registers and the bypass registers are clocked
through ``dsch_clock_gate`` (147 gates with six flop levels). Each gate
enable is ORed with ``!rst_n`` so that the synchronous reset reaches the
gated flops, and ``scan_en`` drives the test enable.

7 Ports
=======

The ports of ``dsch_heap`` are given in the following table. Its
parameter is ``HEAP_FLOP_LEVELS`` (6, or 5).

==============  =====  ====  ===============================================
Port            Width  Dir   Function
==============  =====  ====  ===============================================
``clk``         1      in    core clock
``rst_n``       1      in    synchronous reset, active low
``scan_en``     1      in    clock gate test enable
``op_valid``    1      in    operation issued in this cycle
``op_pop``      1      in    1 POP, 0 INSERT
``op_flow``     10     in    INSERT flow
``op_key``      13     in    INSERT key
``heap_ready``  1      out   initialization pass done
``root_valid``  1      out   the root holds an entry
``root_flow``   10     out   root flow
``root_key``    13     out   root key
``heap_full``   1      out   1,023 entries held
==============  =====  ====  ===============================================

The ports of ``dsch_heap_issue`` are given in the following table. It
connects to the heap through ``op_*``, ``heap_ready`` and ``heap_full``.

========================  =====  ====  =====================================
Port                      Width  Dir   Function
========================  =====  ====  =====================================
``clk``, ``rst_n``        1      in    core clock and reset
``gs_valid``              1      in    grant stage request
``gs_pop``                1      in    1 POP of the root, 0 INSERT
``gs_flow``, ``gs_key``   10/13  in    INSERT entry, ignored for a POP
``gs_ready``              1      out   request issued
``gs_first``              1      in    no waiting INSERT goes ahead of a
                                       grant-stage INSERT
``bd_valid``              1      in    boundary engine INSERT
``bd_flow``, ``bd_key``   10/13  in    entry
``bd_rekey``              1      in    INSERT of a nested window
``bd_ready``, ``bd_dup``  1/1    out   taken, and taken as a dup
``eq_valid``              1      in    enqueue INSERT
``eq_flow``, ``eq_key``   10/13  in    entry
``eq_ready``, ``eq_dup``  1/1    out   taken, and taken as a dup
``sched_claim``           1      in    claim for the opening buffer
``sched_claim_flow``      10     in    flow claimed
``sched_claim_ok``        1      out   claim granted, same cycle
``sched_clear``           1      in    clear a scheduled bit
``sched_clear_flow``      10     in    flow cleared
``heap_ready``            1      in    from the heap
``heap_full``             1      in    from the heap
``root_valid``            1      in    from the heap
``root_flow``             10     in    from the heap, the flow a POP removes
``root_surplus``          1      out   the root is a surplus entry
``op_valid``, ``op_pop``  1/1    out   operation to the heap
``op_flow``, ``op_key``   10/13  out   entry to the heap
========================  =====  ====  =====================================

8 Contract points
=================

The following points of the Ouzel-DSCH unit and format contract, sections
dsch_heap_issue and dsch_heap and Wrappers, were open or could not be
followed as written, and were settled as described.

* The signals between the arbiter and the heap are not named in the
  contract. They are ``op_valid``, ``op_pop``, ``op_flow``, ``op_key``,
  ``heap_ready`` and ``heap_full``.
* ``heap_ready`` comes from the heap's own initialization pass. It rises
  in the same cycle as ``init_done`` if the queue manager counts its pass
  in the same way, but the two are separate signals.
* "A POP never issues in the slot right after a POP" is taken as "not two
  cycles after a POP". Three cycles after is allowed and tested.
* The same-cycle rules of section 5 for claim, clear and INSERT are not in
  the contract.
* The contract gives each flow at most one entry. A fronthaul flow can now
  have one surplus entry beside its own one, at most two ONUs have them
  at once (more would leave six or more flows outside a full tree, which
  stalls the grant stage, as the grant unit testbench's ``fulltree``
  test shows), and the arbiter
  takes ``bd_rekey``, ``root_valid`` and ``root_flow`` and shows
  ``root_surplus`` to the grant stage. None of these is in the contract.
* ``gs_first`` is not in the contract. It is an input from the grant
  stage that keeps the waiting boundary and enqueue INSERTs behind the
  grant stage's INSERT (section 5).
* The register files are ``dsch_sram_2p`` instances ``u_level6`` to
  ``u_level9b`` directly in ``dsch_heap``. The macro itself sits one
  generate scope lower in the wrapper (``u_level6/g_32x46/u_macro``). With
  five flop levels ``u_level5`` is inside the generate block
  ``g_level5_macro``.
* The kit's simulation model of ``ICGx1_ASAP7_75t_R`` does not run in
  Verilator, so the unit testbench uses the behavioral model
  ``models/ICGx1_ASAP7_75t_R.sv``.

9 Verification
==============

The unit testbench ``tests/unit/heap/tb_heap.sv`` drives the arbiter and
the heap together and checks them against its own reference model, a set
of flows with keys on a time line that does not wrap. It is run by
``tests/unit/heap/run.sh``, once with six flop levels and once with five.
The following checks are made.

* In every cycle in which an operation may issue, the root, ``root_valid``
  and ``heap_full`` match the reference, so every POP result is compared.
* In every cycle, every held node is no earlier than its parent and no
  node is held under an empty one.
* In every cycle, the stored tree plus the INSERT entries in flight, less
  the nodes that a POP in flight has copied up, equals the reference set,
  with no flow held twice.
* Whenever no operation is in flight, every free count matches the tree.
* Issue spacing, ``gs_ready`` in every cycle, and the arbiter's own
  assertions.

The sections of the run and their results are given in the following
table, for seed 1 with six and with five flop levels.

===============================================================  ======
Section                                                          Result
===============================================================  ======
POP, POP, POP with one idle slot, keys 1 to 5 on the left spine  pass
POP every three cycles on the left spine                         pass
INSERT, POP, POP and INSERT-POP pairs on one path                pass
class order and keys that wrap modulo 2^13                       pass
fill to 1,023, INSERT held while full, drain                     pass
same-cycle read and write of a word, full heap                   pass
random mixes at every fill level, spacing 2, 3 and 4 to 8        pass
reset in mid-traffic and the initialization pass                 pass
arbiter priority with ``gs_first``, scheduled bits, full heap    pass
every forwarding and bypass case at every level                  pass
===============================================================  ======

A run takes about 305,000 cycles, compares about 45,000 POP results, and
takes 7 to 8 s after a build of about 35 s. The arbiter's own bits follow
POPs through ``root_valid`` and ``root_flow``, so the testbench must
connect them to the heap. Left open, they read 0 and the arbiter's
assertion that a fronthaul INSERT finds no own entry fails after the
reset section. With them connected and ``bd_rekey`` held at 0, a copy of
the testbench passes every section with six and with five flop levels.
The re-key and the surplus POPs are exercised only by the top-level
testbench.

The testbench drives ``gs_first``, the grant stage's flag that keeps
waiting INSERTs behind its own, and checks both of its values. Left
open, it reads 0 in Verilator and ``z`` in the four-state simulator,
where ``insert_urgent`` goes to X whenever an enqueue INSERT has waited
two cycles. With a grant-stage INSERT in the same cycle, ``op_valid``
and ``op_flow`` then go to X, and the root's flow reads X from cycle
299,663 of the arbiter section. In the block the flag is a register
with a reset. The handshake checks compare with ``!==``, so that an X
fails them in its own cycle. In the four-state simulator the testbench
passes every section with six and with five flop levels (seed 1).

The number of times each hazard case was met in the run with six flop
levels is given in the following table.

=====  =============  =============  ================  ===========
Level  INSERT, POP    POP, INSERT    INSERT, INSERT    bypass
=====  =============  =============  ================  ===========
0      10,029         9,943          14,276            none
1      9,672          9,508          13,849            34,055
5      8,313          8,328          9,215             19,050
6      8,107          8,245          7,558             15,991
8      7,697          8,049          2,503             11,847
9      none           none           none              9,923
=====  =============  =============  ================  ===========

To show that the checks find faults, fourteen faults were put into copies
of the RTL one at a time. They were no three-way minimum, a wrong
three-way side, no forwarding of the child entries, of the INSERT's node,
of the counts or of the sibling, no register file bypass, no flop bypass,
no count bypass at level 5, no initialization of the register file counts,
no key wrap, no class order, an arbiter that allows POP after POP, and a
scheduled bit test that misses the pending set. Every one failed the run.

10 Size and timing estimates
============================

These figures come from Yosys with ABC mapping to the ASAP7 RVT cells at
SS, with the register files as black boxes and without tie cells, and from
OpenROAD buffering and sizing without placement or wires. They are
estimates, and the cell counts are rounded.

=========================  ======  ======  ===========
Unit                       Cells   Flops   Clock gates
=========================  ======  ======  ===========
heap, six flop levels      11,900  3,410   147
heap, five flop levels     10,700  2,721   148
arbiter                    8,300   1,049   0
=========================  ======  ======  ===========

The 1,024 scheduled bits and their two read ports make up most of the
arbiter. The own bits add 256 flops and a 256-way read on the INSERT path
beside the scheduled bit read, and the surplus table adds 44 flops. The
figures of the table above are from before the own bits and the table.
A synthesis of the arbiter alone, flattened and mapped by ABC to the RVT
cells at SS, gives the cell counts of the following table.

=============================================  ======  =====
Surplus entry state                            Cells   Flops
=============================================  ======  =====
none, before re-keys                           8,730   1,051
own bit and count of surplus entries per ONU   15,394  1,859
own bit per ONU and a table of four places     10,641  1,391
own bit per ONU and a table of two places      n/c     n/c
the table alone, own bits left out             9,068   1,135
=============================================  ======  =====

n/c: not counted.

The own bits, with their 256-way read and their write decode, are about
1,570 of the 1,911 cells that the surplus entries now take, and the
table about 340.

With six flop levels the heap meets 1.111 ns. The slack of each
path group, taken from a run at 0.95 ns, is given in the following table.

======================================================  ===========
Path                                                    Slack
======================================================  ===========
level 9 read, stage 8 compare, level 8 write (worst)    about 70 ps
level 7 read, stage 6 compare, level 6 write            about 120 ps
level 6 read, stage 5 compare, level 5 flops            about 120 ps
level 1 flops, stage 0 compare, root flops              about 230 ps
======================================================  ===========

With the arbiter in front of the heap, the paths from the requesters
through the scheduled bit read missed by up to 0.12 ns with 250 ps input
and 300 ps output budgets.
