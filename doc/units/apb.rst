.. ==========================================================================
.. apb.rst    APB slave, register bridge and registers
.. ==========================================================================

==============================================
APB slave, configuration bridge and registers
==============================================

The APB port reaches the core registers through three modules.
``dsch_apb`` runs on ``pclk``, holds one APB3 access and raises a request.
``dsch_cfg_bridge`` carries the request to ``clk`` with a four-phase
handshake through ``dsch_sync`` and carries the answer back, together with
``core_up``. ``dsch_regs`` decodes the register map of the unit and format
contract, section 3, on ``clk`` and answers with ``reg_ack``, ``reg_rdata``
and ``reg_err``. Apart from the three synchronizers there is no crossing
logic.

1 Ports
=======

1.1 dsch_apb
------------

The APB slave has the following ports. All are on ``pclk``.

=================  =====  ====  ==============================================
Port               Width  Dir   Use
=================  =====  ====  ==============================================
``pclk``           1      in    APB clock
``apb_rst_n``      1      in    APB domain reset
``apb_sel``        1      in    APB3 PSEL
``apb_enable``     1      in    APB3 PENABLE, the access starts with it
``apb_write``      1      in    write flag
``apb_addr``       12     in    byte address, bits 1:0 ignored
``apb_wdata``      32     in    write data
``apb_rdata``      32     out   read data, registered, not reset
``apb_ready``      1      out   ready flop masked by ``apb_rst_n``
``apb_slverr``     1      out   error, registered
``bridge_req``     1      out   four-phase request
``bridge_addr``    10     out   held word address ``[11:2]``
``bridge_write``   1      out   held write flag
``bridge_wdata``   32     out   held write data
``bridge_ack``     1      in    synchronized acknowledge
``bridge_rdata``   32     in    answer data, stable while acknowledged
``bridge_err``     1      in    answer error, stable while acknowledged
``core_up``        1      in    synchronized core state
=================  =====  ====  ==============================================

The access starts in the first cycle of its access phase, with ``apb_sel``
and ``apb_enable`` both high, and ``apb_ready`` is raised one cycle later at
the earliest.

1.2 dsch_cfg_bridge
-------------------

The bridge has ``pclk``, ``apb_rst_n``, the ``bridge_*`` ports of 1.1 with
the opposite directions and ``core_up`` as an output, and the following
core ports.

=================  =====  ====  ==============================================
Port               Width  Dir   Use
=================  =====  ====  ==============================================
``clk``            1      in    core clock
``rst_n``          1      in    core reset
``init_done``      1      in    from ``dsch_queue``
``reg_req``        1      out   one-cycle pulse per access
``reg_addr``       10     out   word address ``[11:2]``, held until the next access
``reg_write``      1      out   write flag, held
``reg_wdata``      32     out   write data, held
``reg_ack``        1      in    one-cycle answer pulse
``reg_rdata``      32     in    read data, taken in the ``reg_ack`` cycle
``reg_err``        1      in    error, taken in the ``reg_ack`` cycle
=================  =====  ====  ==============================================

1.3 dsch_regs
-------------

Besides ``clk``, ``rst_n``, ``scan_en`` and the ``reg_*`` ports,
``dsch_regs`` connects to the other units with the signals in the
following table. The names are those of the contract, sections 4.1 to 4.5.

==================================  =======  ===  ================================
Signal                              Width    Dir  Unit
==================================  =======  ===  ================================
``init_done``                       1        in   ``dsch_queue``
``free_count``                      12       in   ``dsch_queue``
``ev_desc``, ``ev_drop``            1 each   in   ``dsch_queue``
``cfg_limit0`` to ``cfg_limit3``    12 each  out  ``dsch_queue``
``cfg_reserve``                     12       out  ``dsch_queue``
``qs_ind_req``                      1        out  ``dsch_queue``
``qs_ind_index``                    10       out  ``dsch_queue``
``qs_ind_ack``                      1        in   ``dsch_queue``
``qs_ind_rdata``                    64       in   ``dsch_queue``
``table_state0``, ``table_state1``  2 each   in   ``dsch_tmsg``
``ev_win``                          1        in   ``dsch_tmsg``
``ev_rej_late``, ``ev_rej_length``  1 each   in   ``dsch_tmsg``
``ev_rej_order``, ``ev_rej_same``   1 each   in   ``dsch_tmsg``
``ev_rej_full``                     1        in   ``dsch_tmsg``
``cfg_cpb``, ``cfg_guard``          16 each  out  ``dsch_tmsg``
``cfg_offset``                      16       out  ``dsch_tmsg``
``win_ind_req``                     1        out  ``dsch_tmsg``
``win_ind_table``                   1        out  ``dsch_tmsg``
``win_ind_index``                   8        out  ``dsch_tmsg``
``win_ind_ack``                     1        in   ``dsch_tmsg``
``win_ind_rdata``                   64       in   ``dsch_tmsg``
``ftc``, ``timebase``               24 each  in   ``dsch_boundary``
``any_open``                        1        in   ``dsch_boundary``
``open_count``                      6        in   ``dsch_boundary``
``ev_rej_open``                     1        in   ``dsch_boundary``
``ftc_load``                        1        out  ``dsch_boundary``, ``dsch_tmsg``
``ftc_load_value``                  24       out  ``dsch_boundary``
``ev_grant``, ``ev_expired``        1 each   in   ``dsch_grant``
``sh_ind_req``                      1        out  ``dsch_shaper``
``sh_ind_write``                    1        out  ``dsch_shaper``
``sh_ind_index``                    8        out  ``dsch_shaper``
``sh_ind_wdata``                    64       out  ``dsch_shaper``
``sh_ind_ack``                      1        in   ``dsch_shaper``
``sh_ind_rdata``                    64       in   ``dsch_shaper``
==================================  =======  ===  ================================

Every output of ``dsch_regs`` comes from a flop except ``reg_rdata``,
which is decoded from the held address (2.1), and ``ftc_load_value``,
which is ``reg_wdata[23:0]`` of the bridge. It is stable from the
``ftc_load`` cycle until the next APB access.

2 Access across the bridge
==========================

2.1 Handshake
-------------

A register read takes the steps in the following table. A write is the
same, with the register written by ``dsch_regs`` at the end of the
``reg_req`` cycle.

====  ==================  ====================================================
Step  Clock               Event
====  ==================  ====================================================
1     ``pclk``, 1 edge    In the first access-phase cycle ``dsch_apb`` sees
                          ``apb_sel`` and ``apb_enable`` with ``bridge_ack``
                          low and ``core_up`` high. It
                          holds address, write flag and data, and sets
                          ``bridge_req``.
2     ``clk``, 2 edges    ``u_request_sync`` passes the request.
3     ``clk``, 1 edge     The bridge takes the held access into
                          ``reg_addr``, ``reg_write``, ``reg_wdata`` and
                          pulses ``reg_req``.
4     ``clk``, 1 edge     ``dsch_regs`` registers ``reg_ack`` and
                          ``reg_err``. ``reg_rdata`` is decoded from the held
                          address.
5     ``clk``, 1 edge     The bridge registers the answer and raises its
                          acknowledge.
6     ``pclk``, 2 edges   ``u_ack_sync`` passes the acknowledge.
7     ``pclk``, 1 edge    ``dsch_apb`` registers ``apb_rdata`` and
                          ``apb_slverr``, raises ``apb_ready`` and drops
                          ``bridge_req``.
8     ``pclk``, 1 edge    The transfer completes.
9     ``clk``, 3 edges    The core side sees the request low and drops its
                          acknowledge.
10    ``pclk``, 2 edges   ``bridge_ack`` falls. The next access may start.
====  ==================  ====================================================

Steps 2 to 5 take about 6 ns, so they usually end inside the ``pclk``
cycle in which the request rose. A direct access then completes with 4
wait states. An access that follows the previous one back to back waits
for step 10 in its access phase and completes with 4 to 6 wait states. Address, write flag and data are held in ``pclk`` flops from step
1 until the next access starts, which is after step 10, and are taken in
step 3, at least two ``clk`` edges after they changed. The answer is held
in ``clk`` flops from step 5 until the next access reaches step 5, and is
taken in step 7.

2.2 Synchronizers
-----------------

The three synchronizers are listed in the following table. Each is a
``dsch_sync`` of width 1 fed directly by a flop.

====================  =========================  ================  =====  ============================
Instance              Clock, reset               Carries           Reset  Reason for the reset value
====================  =========================  ================  =====  ============================
``u_request_sync``    ``clk``, ``rst_n``         ``bridge_req``    1      a request raised before the
                                                                          reset is passed over
``u_ack_sync``        ``pclk``, ``apb_rst_n``    acknowledge       1      no access starts before
                                                                          real samples arrive
``u_core_up_sync``    ``pclk``, ``apb_rst_n``    ``core_live``     0      the core is taken as down
====================  =========================  ================  =====  ============================

``core_live`` is a ``clk`` flop that is cleared by ``rst_n`` and follows
``init_done`` otherwise, so the synchronizer never sees ``rst_n`` through
logic.

The crossing paths need constraints in both modes. The held access
(``bridge_addr``, ``bridge_write``, ``bridge_wdata`` to ``reg_addr``,
``reg_write``, ``reg_wdata``) must arrive within one ``clk`` period, and the
answer (``bridge_rdata``, ``bridge_err`` to ``apb_rdata``, ``apb_slverr``)
within one ``pclk`` period. The three synchronizer inputs are asynchronous.
``apb_rst_n`` reaches ``apb_ready`` through one AND gate, which leaves 2 ns
between the 4 ns input and output budgets.

3 Resets
========

3.1 Core reset alone
--------------------

At the first ``clk`` edge of ``rst_n`` the core half of the bridge clears,
``u_request_sync`` reads 1 and ``dsch_regs`` returns every register to its
reset value. The configuration registers are clock gated, and each gate
enable includes ``!rst_n``, so their flops are reset through the gate.
``core_live`` falls, and ``dsch_apb`` then completes a pending access with
``apb_slverr`` and drops ``bridge_req``. While ``core_up`` is low, which
lasts through the 256-cycle initialization pass after ``rst_n``, every
access completes with ``apb_slverr`` and one wait state.

After the reset the core side takes no request until it has seen
``bridge_req`` low, so it never acts on a request raised before or during
the reset. An access that the core answered just before the reset may
complete with that answer or with ``apb_slverr``, depending on which of
``u_ack_sync`` and ``u_core_up_sync`` shows the change first. The answer
flops are not reset, so the value taken is stable either way.

3.2 APB reset alone
-------------------

At the first ``pclk`` edge of ``apb_rst_n`` the request, ready and error
flops of ``dsch_apb`` clear. In the first reset cycle, before that edge,
``apb_ready`` is held low by ``apb_rst_n`` itself. ``u_ack_sync`` reads 1 and
``u_core_up_sync`` reads 0. The core keeps running. If it had already taken
the request, it completes the register access (a write takes effect),
raises its acknowledge, sees the request low and drops it again.

After the reset ``dsch_apb`` starts no access until ``bridge_ack`` shows a
real sample, two ``pclk`` edges later. An access in the first cycle after
the reset therefore completes with two more wait states than usual, with
the right answer.

3.3 Minimum lengths
-------------------

Both resets are synchronous, so each clock must run during its reset.
``rst_n`` must be held for at least 64 ``clk`` cycles (71.1 ns). The
following table gives what it clears in the bridge and the registers,
counted from the first ``clk`` edge of the reset.

===============================================  ================
Item                                             Time
===============================================  ================
core flops of the bridge and ``dsch_regs``       1 ``clk`` edge
gated registers of ``dsch_regs``                 1 ``clk`` edge
``u_request_sync`` at its reset value            1 ``clk`` edge
``core_live`` sampled low by ``u_core_up_sync``  2 ``pclk`` edges
``core_up`` low at ``dsch_apb``                  3 ``pclk`` edges
``bridge_req`` low, cut-off access answered      4 ``pclk`` edges
transfer complete                                5 ``pclk`` edges
===============================================  ================

The gated registers are reset at the first edge because ``rst_n`` arrives
500 ps after the edge and the gate latch is open in the low phase. The
first ``pclk`` edge may sample ``core_live`` as it changes and resolve
high, so the low value is certain only at the second. The handshake is
idle on both sides after at most 50 ns, and 6 ``pclk`` cycles (60 ns, 54
``clk`` cycles) are allowed for it, so the request is low before the core
side leaves reset. 64 ``clk`` cycles leave 10 cycles more.
The check for a low request after the reset keeps a shorter reset safe for
the bridge as well, because ``core_up`` stays low through the
initialization pass. The testbench exercises resets of 1 to 40 cycles for
that reason. After the shortest of them an access can still reach
``dsch_regs`` during initialization, which then answers slverr without
effect.

``apb_rst_n`` must be held for at least 8 ``pclk`` cycles (80 ns). The
``pclk`` flops and both ``pclk`` synchronizers clear at the first edge.
The reset must also outlast any register access that the core side took
before it, because a request raised while the core side is still busy with
the old one would receive the old answer. The following table counts that
work from the first ``pclk`` edge of the reset.

===========================  ===========================
Item                         Time
===========================  ===========================
request taken at the latest  3 ``clk`` edges
register access in flight    19 ``clk`` edges
acknowledge dropped          1 ``clk`` edge
total                        23 ``clk`` cycles (25.6 ns)
===========================  ===========================

The register access counts the request flop of ``dsch_regs``, 16 cycles
for the target, ``reg_ack`` and the answer flop. The first new request can
rise no earlier than 10 ``pclk`` edges (100 ns) after the first edge of an
8-cycle reset, two of them for the synchronizers to refill, against the
25.6 ns needed. The bound rests on
every indirect target answering within 16 cycles (section 5).

4 Register decode
=================

``dsch_regs`` decodes ``reg_addr[11:2]`` in the ``reg_req`` cycle. The
outcomes are listed in the following table. Unused bits of a register
read as 0, and written bits outside its fields are dropped.

============================================================  =======  ==================================================
Access                                                        Answer   Effect
============================================================  =======  ==================================================
read of a mapped register                                     OKAY     none
write of CPB, GUARD, OFFSET, LIMIT0 to LIMIT3, RESERVE        OKAY     fields stored
write of IND_ADDR, IND_DATA_LO, IND_DATA_HI                   OKAY     fields stored
write of FTC                                                  OKAY     ``ftc_load`` pulses one cycle with ``wdata[23:0]``
write of a counter, any value                                 OKAY     cleared, and an event in the same cycle makes it 1
write of ID, STATUS or TIMEBASE                               slverr   none
read of IND_CMD                                               OKAY, 0  none
write of IND_CMD 1 or 2 to an allowed target                  OKAY     indirect access (section 5)
write of IND_CMD 2 to target 0, 1 or 3                        slverr   none
write of IND_CMD 1 or 2 with target 4 to 15                   slverr   none
write of IND_CMD with any other 32-bit value                  OKAY     none
unmapped address                                              slverr   none
any access while ``core_up`` is low at ``pclk``               slverr   none, and one wait state
any access reaching ``dsch_regs`` while ``init_done`` is low  slverr   none
============================================================  =======  ==================================================

The unmapped words are 0x01C, 0x034 to 0x03C, 0x06C to 0x07C and 0x090 to
0xFFC. A read returns the value in the ``reg_ack`` cycle, which for a direct
register is the cycle after ``reg_req``. The counters are 32 bits, wrap,
and count the ``ev_*`` pulses in the order of the map (``ev_desc`` at
0x040 to ``ev_expired`` at 0x068).

The configuration registers and IND_ADDR, IND_DATA_LO and IND_DATA_HI are
eleven ``dsch_regs_field`` instances, each a ``dsch_clock_gate`` with
``scan_en`` on its test enable and ``write || !rst_n`` on its enable. The
counters are ``dsch_regs_counter`` instances on the free clock, because
their events arrive from across the die and would leave little time
before a gate.

5 Indirect access
=================

An indirect access is started by a write of IND_CMD and uses IND_ADDR and
IND_DATA_LO/HI as they stand. Target and index come from IND_ADDR (window
and shaper use index bits 7:0, the queue state bits 9:0), and the shaper
write word is ``{IND_DATA_HI, IND_DATA_LO}``. The steps are these.

1. In the ``reg_req`` cycle the command and target are checked, and an
   accepted command sets ``win_ind_req``, ``sh_ind_req`` or
   ``qs_ind_req`` at the next edge, with ``sh_ind_write`` for a shaper
   write.
2. The request is a one-cycle pulse, because every unit takes a new
   request whenever its request input is high and it is idle. Index,
   table, write flag and write data are valid with it and stay unchanged
   until the acknowledge.
3. The acknowledge is a one-cycle pulse with the read data valid in the
   same cycle. An acknowledge without a request is ignored.
4. On a read, IND_DATA_LO and IND_DATA_HI take the word at the
   acknowledge edge.
5. ``reg_ack`` follows one cycle later, and the APB transfer completes
   after the answer has crossed back (2.1, steps 5 to 8).

Because APB is held until the acknowledge, a following read of
IND_DATA_LO/HI returns the word read. With a target that answers within
16 cycles the access completes with at most 7 wait states.

6 Timing and size
=================

Every path starts and ends at a flop of one clock, apart from the
crossings of 2.2. An estimate with Yosys and ABC on the ASAP7 RVT SS cells,
before buffering and wires, gives a longest path of 9 cells (from
``reg_addr`` through the read decode to the answer flops), 9 cells in the
counters, 3 in ``dsch_apb`` and 2 in the bridge, and about 2,270 cells
for the three modules, of which 714 are flops and 11 clock gates. These
figures are estimates from an open tool, not from the project's
synthesis.

7 Verification
==============

The unit testbench is ``tests/unit/apb/tb_apb.sv``, run by
``tests/unit/apb/run.sh``. It builds the three modules with Verilator
(``verilator --binary --timing``) and runs two seeds, each with its own
random phase of ``clk`` (1.111 ns) against ``pclk`` (10 ns, with 100 ps of
random jitter a cycle). ``BUILD_DIR`` sets the build folder and ``SEEDS``
the seeds. Build and run take about 17 s. The testbench carries its own
behavioural model of the ASAP7 clock gate.

A reference model of the register map is updated at every ``reg_req``
and compared at every ``reg_ack``, at every APB completion and, for the
configuration outputs, in every ``clk`` cycle. Stubs of the three indirect
targets answer after 1 to 16 cycles and check that each request is
expected, lasts one cycle, and keeps its fields until the acknowledge. Monitors
check that every core access matches the APB access in flight and is taken
once, that the core never acts on a request raised before its reset, that
``apb_ready`` is low whenever ``apb_rst_n`` is and only high in an access
phase, that the bridge fields are stable while requested and acknowledged,
and that no control output is unknown after both resets. The cases run are
listed in the following table.

==================================================================  ===============================================
Case                                                                Expected outcome
==================================================================  ===============================================
accesses during initialization                                      slverr, one wait state
reset values of every register                                      values of the contract, section 3
every RW register with all ones, all zeros and random data          read back in its field width
writes of ID, STATUS and TIMEBASE                                   slverr, value unchanged
FTC load and read back                                              one ``ftc_load``, counter at most 16 ticks on
every word address read and written, with random bits 1:0           model outcome, slverr where unmapped
window and queue reads, shaper write and read back                  word of the stub, written word read back
write command to a read-only target, targets 4 to 15                slverr, no request to a unit
other command values                                                OKAY, no request
counter reads and clears, events in a third of all cycles           model counts, clearing-cycle event kept
core reset during an indirect access held by its target             slverr, bridge idle, next access correct
core reset of 64 cycles at each of 110 ``clk`` cycles of an access  slverr, then first-cycle access refused at once
core reset of 1 to 40 cycles                                        no action on the old request, recovery
writes in the first cycle after a short reset                       slverr, no effect
APB reset of 8 cycles at each of 14 ``pclk`` cycles of an access    first-cycle access correct
both resets at minimum length, together at 14 offsets               as each alone
both resets at minimum length, 26 random offsets                    as each alone
random traffic of about 600 accesses                                model outcome
==================================================================  ===============================================

In the core reset sweep an access that the reset cuts off completes with
slverr, and an access in the first ``pclk`` cycle after the reset completes
with slverr and one wait state. The APB reset sweep runs each cycle three
times. Each reset case starts from random traffic with random register
contents, and a quarter of the accesses that a reset meets are indirect
reads. Seeds
1 to 200 passed with the Verilator build, and seeds 1 to 3 also passed in
the four-state simulator. As a check of the testbench itself, single faults
were put into copies of the RTL and run with seeds 1 to 3. Each of the
following was reported in every seed: ``apb_ready`` not masked by the
reset, the acknowledge or the request synchronizer with the other reset
value, no wait for a low request, reset answer flops, no cut-off on a core
reset, a refused access without slverr, a counter that drops the event in
its clearing cycle, gate enables without ``!rst_n``, writes taken during
initialization, swapped event inputs, an indirect request held as a level,
``reg_ack`` before the indirect acknowledge, a write command accepted for
a read-only target, and IND_DATA taken on a shaper write. The ``core_up``
synchronizer with reset value 1 passes, and is harmless, because
``u_ack_sync`` holds off every access until both synchronizers carry real
samples.

The following are not covered. Metastability is not modelled, since the
synchronizer flops sample ideally. The real units behind the indirect
ports, scan shift, and any gate-level or timing run of these modules are
left to the top-level testbench and the flow.

8 Points for the contract
=========================

The contract leaves the points in the following table open, and this unit
takes the choice given. They are to be carried into the contract.

======================================================  ========================================================
Point                                                   Choice
======================================================  ========================================================
signals between ``dsch_apb`` and the bridge             ``bridge_*`` and ``core_up`` of 1.1
request from the bridge to ``dsch_regs``                ``reg_req`` pulse with ``reg_addr[11:2]``, ``reg_write``,
                                                        ``reg_wdata`` held until the next access
``apb_enable``                                          APB3 PENABLE, the access starts with it
write of a read-only register                           slverr, no effect
read of IND_CMD                                         OKAY, reads 0
IND_CMD value other than 1 or 2                         OKAY, no effect, all 32 bits compared
IND_CMD 1 or 2 with target 4 to 15                      slverr, no effect
IND_ADDR index bits above a target's width              stored and read back, not used by the access
``*_ind_req``                                           one-cycle pulse, fields held until the acknowledge
``*_ind_ack``                                           one-cycle pulse, read data valid with it
latency of ``win_ind`` and ``sh_ind``                   at most 16 cycles, as for ``qs_ind``
counter write in the cycle of an event                  cleared to 1
time of a register read                                 the ``reg_ack`` cycle
``ftc_load_value``                                      valid in the ``ftc_load`` cycle
core reset after the core answered                      the access may complete with the answer or with slverr
======================================================  ========================================================

