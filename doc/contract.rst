.. ==========================================================================
.. contract.rst    Unit boundaries and formats fixed before the RTL
.. ==========================================================================

=====================================
Ouzel-DSCH unit and format contract
=====================================

This contract fixes the formats seen at the ports and registers and the
signals between units. The block specification and the interface
description take their formats from here. A change at a unit's boundary
is recorded in that unit's note and carried into this contract.

1 Conventions
=============

All units except ``dsch_apb`` and the APB half of ``dsch_cfg_bridge`` run
on ``clk``. Resets are synchronous and active low: ``rst_n`` for ``clk``
and ``apb_rst_n`` for ``pclk``. The top level registers ``rst_n`` once,
and every core unit takes that register's output as a plain synchronous
reset input named ``rst_n``, so the core enters reset at the second clk
edge at which the port is low. A unit that drives a ready toward a port
gates it with its own ``rst_n`` input. Every
valid/ready pair transfers on a rising edge with both high, and an offered
transfer is held until taken.

``init_done`` is a core-domain level from ``dsch_queue``. It is low from
reset until the initialization pass ends (256 cycles after the core
reset is released, 257 after the port ``rst_n`` rises) and high after.
No unit accepts a port transfer while ``init_done`` is low.

Frame time counter ``ftc[23:0]`` counts ticks of 16 ``clk`` cycles. The
free-running tick counter ``timebase[23:0]`` counts the same ticks and is
never loaded. ``tick_phase[3:0]`` is the cycle inside the tick, and the
tick edge is the cycle in which ``tick_phase`` is 0 and both counters have
just incremented. Both counters and the phase live in ``dsch_boundary``.

Key units:

* fronthaul key = ``window_end[14:2]`` (4 ticks, 13 bits),
* residential key = residential key time ``rkey`` (64 ticks, 13 bits)
  at which the flow becomes eligible; ``rkey`` follows ``rtime =
  timebase[18:6]`` but is held at an octant step while a live
  residential key lies in the octant before (the block specification,
  section 2.3).

A key compare is modulo 2^13 within a class: ``a`` is earlier than ``b``
when ``(a - b) mod 2^13 >= 2^12``. Fronthaul (class 0) orders ahead of
residential (classes 1 to 3). The heap entry is ``{flow[9:0], key[12:0]}``
and the class is ``flow[1:0]``.

2 Port formats
==============

2.1 Descriptor in (``desc_data``)
---------------------------------

=======  =========================================
Bits     Field
=======  =========================================
63:54    flow ``{onu[7:0], class[1:0]}``
53:40    length in bytes
39       reserved, written 0, ignored
38:0     buffer handle
=======  =========================================

2.2 Stored descriptor word (descriptor banks)
---------------------------------------------

=======  =========================================
Bits     Field
=======  =========================================
63:53    next slot ``{bank[2:0], index[7:0]}``
52:39    length in bytes
38:0     buffer handle
=======  =========================================

2.3 Grant out (``gnt_data``)
----------------------------

=======  =========================================
Bits     Field
=======  =========================================
63:54    flow
53:40    length in bytes
39       dropped: 1 when the descriptor is returned unsent
38:0     buffer handle
=======  =========================================

2.4 Timing message (``tmsg_data``)
----------------------------------

=======  =========================================
Bits     Field
=======  =========================================
63       last: the last message of its radio slot
62       empty: the message carries no window
61:54    ONU
53:35    expected bytes (19 bits)
34:24    reserved, ignored
23:0     arrival, in ticks of the frame time counter
=======  =========================================

The compiler computes ``work = (bytes * CPB) >> 16`` (CPB is 0.16 fixed
point ticks per byte), ``start = arrival - work - GUARD`` and
``end = arrival - OFFSET``, all modulo 2^24. It rejects and counts, in
this order of test:

1. REJ_LATE: ``start - ftc`` (signed 24 bits) is less than 2 when the
   message is accepted,
2. REJ_LENGTH: ``end - start`` (signed 24 bits) is not in 1 to 8191,
3. REJ_ORDER: ``start`` is earlier (signed compare) than the start of the
   previous accepted window of the same slot,
4. REJ_SAME: eight windows of the slot already start at this tick,
5. REJ_FULL: the slot's table already holds 256 windows.

A rejected window is not written. A message with ``last`` set closes its
slot whether or not its window is accepted. A message with ``empty`` set
has the effect that the interface specification gives in section 2.4.

2.5 Window table word (``u_win_ram0``, ``u_win_ram1``)
------------------------------------------------------

=======  =========================================
Bits     Field
=======  =========================================
63:56    ONU
55:32    start tick
31:19    duration ``end - start`` in ticks (1 to 8191)
18:0     expected bytes
=======  =========================================

Windows are written at indices 0, 1, 2 ... in order of arrival, which is
non-decreasing start order.

3 Register map
==============

APB3, 32 bits, ``apb_addr[11:0]`` is a byte address, and bits 1:0 are
ignored. An unmapped address, or any core register while the core is in
reset or initialization, completes with ``apb_slverr`` and no effect. All
registers are in the core domain and are cleared by ``rst_n``.

=======  ============  ======  ==================================================
Offset   Name          Access  Fields
=======  ============  ======  ==================================================
0x000    ID            RO      0x4453_4348
0x004    STATUS        RO      [0] init_done, [1] any_open, [7:2] open windows,
                               [9:8] table 0 state, [11:10] table 1 state,
                               [23:12] free descriptor slots
0x008    FTC           RW      [23:0] frame time counter; a write loads it
0x00C    TIMEBASE      RO      [23:0] free-running tick counter
0x010    CPB           RW      [15:0] ticks per byte, 0.16 fixed point; reset 0x024E
0x014    GUARD         RW      [15:0] guard ticks; reset 0
0x018    OFFSET        RW      [15:0] offset ticks; reset 0
0x020    LIMIT0        RW      [11:0] descriptor limit per flow of class 0; reset 0x800
0x024    LIMIT1        RW      class 1, as LIMIT0
0x028    LIMIT2        RW      class 2, as LIMIT0
0x02C    LIMIT3        RW      class 3, as LIMIT0
0x030    RESERVE       RW      [11:0] pool slots reserved for fronthaul; reset 0
0x040    CNT_DESC      RC      descriptors taken on the descriptor port
0x044    CNT_GRANT     RC      grants sent (dropped bit 0)
0x048    CNT_DROP      RC      descriptors returned with the dropped bit
0x04C    CNT_WIN       RC      windows written into a table
0x050    REJ_LATE      RC      see 2.4
0x054    REJ_LENGTH    RC      see 2.4
0x058    REJ_ORDER     RC      see 2.4
0x05C    REJ_SAME      RC      see 2.4
0x060    REJ_FULL      RC      see 2.4
0x064    REJ_OPEN      RC      windows not opened, 32 open or end passed
0x068    CNT_EXPIRED   RC      fronthaul entries removed without a grant
0x080    IND_ADDR      RW      [31:28] target, [10:0] index
0x084    IND_DATA_LO   RW      [31:0] of the indirect word
0x088    IND_DATA_HI   RW      [63:32] of the indirect word
0x08C    IND_CMD       WO      1 read, 2 write; other values do nothing
=======  ============  ======  ==================================================

RC counters are 32 bits, wrap, and any write clears them.

Indirect targets: 0 window table 0 (read only), 1 window table 1 (read
only), 2 shaper (read and write, index = ONU), 3 queue state (read only,
index = flow). A write of IND_CMD performs the access and the APB transfer
completes only after it, so a following read of IND_DATA_LO/HI returns the
word read. A write command to a read-only target does nothing and
completes with ``apb_slverr``. A queue-state read returns ``[11:0]``
queued descriptors of the flow, ``[22:12]`` head slot, ``[33:23]`` tail
slot (head and tail are 0 for an empty queue).

Table state codes: 0 free, 1 filling, 2 closed (waiting for its windows
to open).

3.1 Shaper word (target 2)
--------------------------

=======  ==========================================================
Bits     Field
=======  ==========================================================
63:46    tokens, signed bytes
45:33    rate, bytes per residential unit (64 ticks), 3 fraction bits
32:21    reciprocal rate, units per 64 bytes, 4 fraction bits
20:14    burst, in KiB (tokens never exceed burst * 1024)
13:1     last update, residential time
0        reserved, 0
=======  ==========================================================

On a grant of a residential descriptor of ONU ``u`` at residential time
``t`` the shaper refills, tests and debits the bucket and gives the
flow's next key, counted from the residential key time ``k``, by the rules
of the interface specification, section 4.2.

4 Units and their signals
=========================

Names are those of the top level nets; ``u_`` instance names follow the
module names (``u_queue``, ``u_heap`` ...).

4.1 dsch_queue
--------------

Port side: ``desc_valid``, ``desc_data``, ``desc_ready``, and
``init_done`` (output).

Toward the scheduler:

* ``ne_valid``, ``ne_flow[9:0]`` / ``ne_ready``: the queue of a flow went
  from empty to non-empty. Emitted in the order of the commits that raise
  them. Only such a commit waits for ``ne_ready``, and other commits go
  ahead while an event waits.
* Peek: ``pk_req``, ``pk_flow[9:0]`` -> ``pk_rsp_valid``,
  ``pk_rsp_empty``, ``pk_rsp_word[63:0]`` (stored word of the head)
  exactly 2 cycles after the request; one request per cycle at most, a
  request is never refused.
* Dequeue: ``dq_req``, ``dq_flow[9:0]`` -> ``dq_rsp_valid``,
  ``dq_rsp_empty``, ``dq_rsp_word[63:0]`` 2 cycles after: removes the
  head of the flow and returns the new head (``dq_rsp_empty`` when none
  is left). Peek and dequeue share the one request slot per cycle; the
  scheduler never asserts both in one cycle.
* Boundary peek: ``bpk_req``, ``bpk_flow[9:0]`` / ``bpk_ready`` ->
  ``bpk_rsp_valid``, ``bpk_rsp_empty``, ``bpk_rsp_word[63:0]`` exactly 5
  cycles after the cycle in which it was taken. The port has its own
  pipeline beside the request slot, and ``bpk_ready`` is high whenever
  the core is out of reset and initialization. ``bpk_rsp_valid`` low in
  the answer cycle means that the peek was refused, and the boundary
  engine asks again. The answer is empty when a dequeue of the flow was
  applied before the answer cycle.
* Drops: ``drop_valid``, ``drop_data[63:0]`` (grant format, dropped bit
  set) / ``drop_ready``.

Indirect access (target 3): ``qs_ind_req``, ``qs_ind_index[9:0]`` ->
``qs_ind_ack`` (one-cycle pulse), ``qs_ind_rdata[63:0]``, at most 16
cycles after the request.

Configuration: ``cfg_limit0..3[11:0]``, ``cfg_reserve[11:0]``. Status:
``free_count[11:0]``, event pulses ``ev_desc``, ``ev_drop``.

A descriptor is dropped when its flow holds at least its class limit,
counting a descriptor of the flow still waiting in the commit. A commit
that finds three or more descriptors goes ahead beside a dequeue of its
flow, and one that finds fewer waits until the dequeue is applied.

4.2 dsch_tmsg
-------------

Port side: ``tmsg_valid``, ``tmsg_data``, ``tmsg_ready``. Inputs
``ftc[23:0]``, ``ftc_load`` (pulse, discard both tables and the slot
being compiled), ``cfg_cpb``, ``cfg_guard``, ``cfg_offset``.

Toward the boundary engine, one read port per table (``t`` is 0 or 1):
``win_rd_req[t]``, ``win_rd_index_t[7:0]`` -> ``win_rd_valid[t]``,
``win_rd_word_t[63:0]`` 2 cycles after; ``win_count_t[8:0]`` (windows
written so far), ``win_closed[t]`` (last seen); ``win_release[t]``
(pulse from the boundary engine: every window of the closed table has
been taken, the table returns to free). The boundary engine reads only
indices below ``win_count_t``. Writes and boundary reads share each
macro and the compiler gives the boundary read priority.

Indirect access (targets 0 and 1): ``win_ind_req``, ``win_ind_table``,
``win_ind_index[7:0]`` -> ``win_ind_ack``, ``win_ind_rdata[63:0]``.
Status: ``table_state0[1:0]``, ``table_state1[1:0]``, event pulses
``ev_win``, ``ev_rej_late``, ``ev_rej_length``, ``ev_rej_order``,
``ev_rej_same``, ``ev_rej_full``.

4.3 dsch_boundary
-----------------

Owns ``ftc``, ``timebase``, ``tick_phase``, the 32-entry open-window list,
the per-ONU fronthaul eligibility ``fh_open[255:0]``, ``any_open`` and
the opening buffer (8 entries, sorted by window end, each with flow, key
and head descriptor). Inputs ``ftc_load``, ``ftc_load_value[23:0]``
from ``dsch_regs``. Uses the window read ports and the queue's boundary
peek port (4.1), which is apart from the grant stage's request slot.

Outputs toward the grant stage: ``ob_valid``, ``ob_flow[9:0]``,
``ob_key[12:0]``, ``ob_word[63:0]`` (head of the opening buffer),
``ob_take`` (input pulse), ``fh_open[255:0]``, ``any_open``, ``rtime[12:0]``
and ``ftc[23:0]``. Two lookups for fronthaul keys, ``a`` and ``b``:
``lka_onu[7:0]`` -> ``lka_open``, ``lka_key[12:0]`` one cycle later (the
earliest end among the ONU's open windows), and the same for ``lkb``.
Status: ``open_count[5:0]``, pulse ``ev_rej_open``. The earliest end among
the open windows, ``first_valid`` and ``first_key[12:0]``, valid from
cycle 2 of each tick.

The boundary engine stages the first two windows for the next edge in
the last phase of the tick and in the edge cycle, and peeks the eight
windows of one edge in tick phases 2 to 9. A window found empty in phase
2 or 3 is peeked again in phase 9 or 10. In the answer cycle it claims
the scheduled bit of each flow that it puts into the opening buffer
(``sched_claim``) and skips a flow whose bit is already set. After the
edge it peeks again each opened fronthaul flow that it found empty and
that is still not scheduled, and INSERTs it (``bd_*``, key of the window
end) if its queue is no longer empty.

4.4 dsch_heap_issue and dsch_heap
---------------------------------

Requesters, highest priority first:

* grant stage ``gs_valid``, ``gs_pop``, ``gs_flow``, ``gs_key`` /
  ``gs_ready``; a grant-stage INSERT neither tests nor sets the scheduled
  bit. ``gs_valid`` and ``gs_pop`` come from two request registers, one
  for a POP and one for an INSERT, and a POP is shown ahead of a waiting
  INSERT. ``gs_flow`` and ``gs_key`` always carry the INSERT,
* boundary engine ``bd_valid``, ``bd_flow``, ``bd_key`` / ``bd_ready``,
  ``bd_dup``,
* enqueue ``eq_valid``, ``eq_flow``, ``eq_key`` / ``eq_ready``,
  ``eq_dup``.

A boundary or enqueue INSERT that has waited two cycles goes ahead of a
grant-stage INSERT, never of a grant-stage POP.

A boundary or enqueue INSERT tests and sets the flow's scheduled bit as it
issues; when the bit is already set it is taken (ready) with ``dup`` high
and not issued. ``sched_claim``, ``sched_claim_flow`` -> ``sched_claim_ok``
(same cycle) sets the bit for the opening buffer; ``sched_clear``,
``sched_clear_flow`` clears it. One operation issues at most every two
cycles and a POP never issues in the slot right after a POP. The heap
shows ``root_valid``, ``root_flow``, ``root_key`` and ``heap_full`` (1,023
entries), valid in every cycle in which an operation may issue.

4.5 dsch_grant and dsch_shaper
------------------------------

``dsch_grant`` owns the holding register, the candidate choice, the grant
output register, the merge of drops, and the enqueue INSERT: on each
``ne_valid`` it requests ``eq_*`` with key ``rkey`` for a residential
flow, or with the ``lkb`` key for a fronthaul flow whose ONU is open, and
drops the event for a fronthaul flow whose ONU is closed. It clears the
scheduled bit (``sched_clear``) when a flow leaves the holding register,
the opening buffer and the heap together. ``lka`` and ``lkb`` are also
asked, while the return queue and the enqueue path leave them idle, to
refresh the keys of the last granted flow and of the lane's entry. A
grant is committed only into an empty output register, so ``gnt_ready``
reaches only the loading of drops. Status pulses: ``ev_grant``,
``ev_expired``. ``dsch_shaper`` owns
``u_shaper_ram`` and takes ``sh_req``, ``sh_onu[7:0]``, ``sh_len[13:0]``,
``sh_commit`` and returns ``sh_allow``, ``sh_key[12:0]`` with a latency
that its unit note gives. Indirect access (target 2): ``sh_ind_req``,
``sh_ind_write``, ``sh_ind_index[7:0]``, ``sh_ind_wdata[63:0]`` ->
``sh_ind_ack``, ``sh_ind_rdata[63:0]``.

4.6 dsch_apb, dsch_cfg_bridge, dsch_regs
----------------------------------------

``dsch_apb`` (pclk) holds one access and drives the bridge request;
``dsch_cfg_bridge`` moves it to the core with a four-phase handshake
through ``dsch_sync``; ``dsch_regs`` (clk) decodes it and answers with
``reg_ack`` (pulse), ``reg_rdata[31:0]``, ``reg_err``. The bridge also
carries ``core_up`` (``rst_n`` high and ``init_done``) to the pclk side.

4.7 Wrappers
------------

* ``dsch_sram_1p #(.WORDS(256), .BITS(64))``: ``clk``, ``ce``, ``we``,
  ``addr``, ``wdata``, ``rdata`` (read data in the cycle after ``ce``).
  Instantiates ``fakeram_256x64`` as ``u_macro``.
* ``dsch_sram_2p #(.WORDS, .BITS)``: ``clk``, ``ren``, ``raddr``,
  ``rdata``, ``wen``, ``waddr``, ``wdata``. Instantiates
  ``fakeregfile_32x46``, ``fakeregfile_64x64`` or ``fakeregfile_128x64``
  as ``u_macro`` with both clock pins on ``clk`` and ``wmask_in`` all
  ones. A read of the word written in the same cycle returns the old word
  (the bypass is the heap level's).
* ``dsch_clock_gate``: ``clk``, ``enable``, ``test_enable``, ``gclk``
  around ``ICGx1_ASAP7_75t_R``. ``dsch_heap``, ``dsch_boundary`` and
  ``dsch_regs`` take ``scan_en`` for ``test_enable``, and every gate
  enable is ORed with ``!rst_n`` so that the synchronous reset reaches
  the gated flops.
* ``dsch_sync #(.WIDTH)``: two flops on the destination clock, ``clk``,
  ``rst_n``, ``d``, ``q``.

Macro instance paths at the top level, as the floorplan finds them:
``u_tmsg/u_win_ram0``, ``u_tmsg/u_win_ram1``, ``u_queue/u_desc_ram0..7``,
``u_queue/u_qstate_ram0..3``, ``u_shaper/u_shaper_ram``,
``u_heap.g_level5_macro.u_level5``, ``u_heap/u_level6`` ..
``u_heap/u_level9a``, ``u_heap/u_level9b``; each wraps its macro as
``u_macro``, in the heap's levels behind a generate block
(``u_heap.u_level6.g_32x46.u_macro``), as the layout names them.

Signals added after the RTL freeze, each for a failing run (the block
specification, section 11), are listed in the following table.

==========================  ==============================  ========================================
Signal                      From, to                        Meaning
==========================  ==============================  ========================================
``rkey[12:0]``              ``dsch_residential_time`` to    residential key time; the grant stage's
                            grant stage and shaper          ``rtime`` port takes it
``resident_behind``         grant stage to                  a residential key held in the grant
                            ``dsch_residential_time``       stage lies in the octant before
``check_behind``            shaper to                       the shaper's open check's base lies in
                            ``dsch_residential_time``       the octant before
``bd_rekey``                boundary engine to arbiter      the INSERT is of a window nested in an
                                                            open window of its ONU
``root_valid``,             heap to arbiter                 the root, for the surplus entries
``root_flow[9:0]``
``root_surplus``            arbiter to grant stage          the root is a surplus entry, which the
                                                            arbiter POPs without a grant
``root_closed``             grant stage to arbiter          the root is a fronthaul entry of an ONU
                                                            with no open window, which the arbiter
                                                            POPs without a grant
``root_expired``            arbiter to grant stage          a closed root is POPped in this cycle,
                                                            so its flow's bit is cleared and counted
``gs_first``                grant stage to arbiter          the return queue nears its bound, so
                                                            waiting INSERTs stay behind the grant
                                                            stage's INSERT
==========================  ==============================  ========================================

The final revision's patch (block specification, section 12) adds the
signals in the following table. It keeps every port of the block and
every macro instance path above, since its layout takes the base's
floorplan as it stands.

==========================  ==============================  ========================================
Signal                      From, to                        Meaning
==========================  ==============================  ========================================
``byte_valid``              grant stage to boundary engine  a fronthaul grant is offered for the
                                                            first time in this cycle (cycle ``t``)
``byte_onu[7:0]``,          grant stage to boundary engine  ONU and length of the last fronthaul
``byte_length[13:0]``                                       commit, held at least through ``t + 1``
``put0_bytes[18:0]``,       window fetch to staging buffer  expected bytes, bits 18:0 of the window
``put1_bytes[18:0]``                                        word
``insert_bytes[18:0]``      staging buffer to list          expected bytes of the window inserted
                                                            in this cycle
``clear2_valid``,           list to eligibility bits        registered clear of the ONU of a
``clear2_onu[7:0]``                                         released window that held the latest
                                                            flag and found no other window
``ev_released[3:0]``        boundary engine to registers    windows released at the edge, in the
                                                            cycle after the edge cycle
``ev_no_bytes``             compiler to registers           a window without bytes, a cycle after
                                                            its decision
``lkb_unreleased``          boundary engine to grant stage  lookup b's ONU has a shown window that
                                                            is not released, or a window for the
                                                            next edge, one cycle after the ONU is
                                                            shown; the enqueue drops the event of
                                                            a fronthaul flow while it is low
==========================  ==============================  ========================================
