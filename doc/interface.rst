.. ==========================================================================
.. interface.rst    Ports, formats and registers of Ouzel-DSCH
.. ==========================================================================

======================================
Ouzel-DSCH interface specification
======================================

Ouzel-DSCH takes descriptors from the packet buffer manager and timing
messages from the DU, and returns every descriptor on the grant port,
either granted or dropped. Configuration and status are reached over APB.
The upstream PON MAC's burst bus passes through on its own pins. This
document gives what is seen at the ports and registers. The block
specification gives the design behind it.

1 Ports
=======

The ports are listed in the following table. Budgets are external delays
against the mean clock arrival at the port registers, the same for input
and output.

==================  =====  ====  =====  =====  ========  ==============================
Port                Width  Dir   Edge   Clock  Budget    Function
==================  =====  ====  =====  =====  ========  ==============================
``clk``             1      in    west          900 MHz   core clock
``pclk``            1      in    west          100 MHz   APB clock, asynchronous
``rst_n``           1      in    west   clk    500 ps    core reset, active low
``apb_rst_n``       1      in    west   pclk   4 ns      APB reset, active low
``desc_valid``      1      in    west   clk    500 ps    descriptor offered
``desc_data``       64     in    west   clk    500 ps    descriptor (2.1)
``desc_ready``      1      out   west   clk    500 ps    descriptor taken
``tmsg_valid``      1      in    west   clk    450 ps    timing message offered
``tmsg_data``       64     in    west   clk    450 ps    timing message (2.4)
``tmsg_ready``      1      out   west   clk    450 ps    timing message taken
``apb_sel``         1      in    west   pclk   4 ns      APB3 PSEL
``apb_enable``      1      in    west   pclk   4 ns      APB3 PENABLE
``apb_write``       1      in    west   pclk   4 ns      APB3 PWRITE
``apb_addr``        12     in    west   pclk   4 ns      APB3 PADDR, byte address
``apb_wdata``       32     in    west   pclk   4 ns      APB3 PWDATA
``apb_rdata``       32     out   west   pclk   4 ns      APB3 PRDATA
``apb_ready``       1      out   west   pclk   4 ns      APB3 PREADY
``apb_slverr``      1      out   west   pclk   4 ns      APB3 PSLVERR
``gnt_valid``       1      out   east   clk    445 ps    grant offered
``gnt_data``        64     out   east   clk    445 ps    grant (2.3)
``gnt_ready``       1      in    east   clk    445 ps    grant taken
``burst_in``        528    in    north  clk    610 ps    burst bus from the MAC
``burst_out``       528    out   south  clk    610 ps    burst bus to the switch
``scan_en``         1      in    west   shift  static    scan shift enable
``scan_in``         24     in    west   shift  3 ns      scan chain inputs
``scan_out``        24     out   east   shift  3 ns      scan chain outputs
==================  =====  ====  =====  =====  ========  ==============================

The descriptor, timing message and grant ports follow the valid/ready
rule. A transfer happens on a rising ``clk`` edge at which valid and
ready are both high. Once valid is high, it stays high and the data stays
unchanged until the transfer happens. The block holds its own
``gnt_valid`` and ``gnt_data`` in this way, and it requires the same of
the buffer manager and the DU. Ready may rise and fall whether or not
valid is high.

The rates of the ports are the following. Two descriptors can wait ahead
of the limit check, so after an idle stretch the descriptor port takes up
to three descriptors on consecutive edges, and from then on at most one
every two cycles. ``desc_ready`` is also low while a
dropped descriptor waits for the grant port, so a grant port held by
``gnt_ready`` can hold the descriptor port too. The timing message port
takes at most one message every seven cycles, since it is low while a
message is compiled. The grant port offers at most one grant every two
cycles, and dropped descriptors use the cycles between. A grant is loaded
only into an empty output, so after a grant that ``gnt_ready`` held, the
next grant is offered two cycles after the transfer at the earliest,
while a dropped descriptor can be offered in the cycle after it.

``burst_out`` repeats ``burst_in`` exactly two ``clk`` cycles later. The
bus has no handshake and no reset, and it keeps passing data while
either reset is asserted. ``scan_out`` is held low until the scan chains
are stitched. Scan shift is the only use of ``scan_en``, which must be
low in functional operation and is static in both modes, so it has no
budget. ``pclk`` can run at any frequency up to 100 MHz and at any phase
to ``clk``, and the wait states of section 4 are the same at each.

2 Formats
=========

2.1 Descriptor
--------------

A descriptor offered on ``desc_data`` has the following fields.

=======  ===================================================
Bits     Field
=======  ===================================================
63:54    flow ``{onu[7:0], class[1:0]}``
53:40    length in bytes, 0 to 16,383
39       reserved, written 0 and ignored
38:0     buffer handle
=======  ===================================================

Class 0 is the ONU's fronthaul flow, and classes 1 to 3 are
residential. The length is carried to the grant unchanged and is used
for shaping. The handle is returned unchanged.

2.2 Stored word
---------------

A descriptor is kept in a descriptor bank as the following word, which
an indirect queue-state read does not return but which sets the slot
numbers that it does return (4.3). The flow is implied by the queue.

=======  ===================================================
Bits     Field
=======  ===================================================
63:53    next slot ``{bank[2:0], index[7:0]}``
52:39    length in bytes
38:0     buffer handle
=======  ===================================================

2.3 Grant
---------

Every descriptor taken leaves on ``gnt_data`` exactly once, in the
following format, unless a core reset discards it first (5.2).

=======  ===================================================
Bits     Field
=======  ===================================================
63:54    flow
53:40    length in bytes
39       dropped: 1 when the descriptor is returned unsent
38:0     buffer handle
=======  ===================================================

Grants of one flow with the dropped bit clear leave in the order in
which their descriptors were taken. A dropped descriptor is returned as
soon as the grant port allows, so it can leave before descriptors of its
flow that were taken earlier. When a grant and a dropped descriptor both
wait, they take the port in turn, except that in cycles 2 and 3 of an
edge the first opening grant goes ahead of a waiting drop.

2.4 Timing message
------------------

A timing message on ``tmsg_data`` has the following fields.

=======  ===================================================
Bits     Field
=======  ===================================================
63       last: the last message of its radio slot
62       empty: the message carries no window
61:54    ONU
53:35    expected bytes, 0 to 524,287
34:24    reserved, ignored
23:0     arrival, in ticks of the frame time counter
=======  ===================================================

A message with ``empty`` set carries no window. With ``last`` set it
closes its slot. Without ``last`` it has no effect beyond starting a slot
when none is being compiled.

2.5 Window table word
---------------------

A window is kept in its slot's table as the following word, which the
indirect read of targets 0 and 1 returns (4.1).

=======  ===================================================
Bits     Field
=======  ===================================================
63:56    ONU
55:32    start tick
31:19    duration ``end - start`` in ticks, 1 to 8,191
18:0     expected bytes
=======  ===================================================

Windows are written at indices 0, 1, 2 and on, in the order of their
messages, which is non-decreasing start order.

3 Window compilation
====================

Time at the ports is counted in ticks of 16 ``clk`` cycles (17.78 ns) by
the frame time counter (register FTC), which is 24 bits and wraps every
298.3 ms. Every window is compiled from one message by the following
arithmetic, all modulo 2^24. CPB is the number of ticks per byte in 0.16
fixed point, and its reset value 0x024E (590/65,536 ticks per byte, 111
bytes a tick) is the 50 Gb/s line rate.

::

    work  = (bytes * CPB) >> 16
    start = arrival - work - GUARD
    end   = arrival - OFFSET

For example, a 100,000-byte window at the reset CPB takes 900 ticks of
work. The compiler rejects a window and counts it in the first of the
following registers whose test fails, in this order.

==========  ====================================================================
Register    Test
==========  ====================================================================
REJ_LATE    ``start - ftc`` (signed, 24 bits) is less than 2 when the message is
            taken, so each window is known at least two ticks before it starts
REJ_LENGTH  ``end - start`` (signed, 24 bits) is not in 1 to 8,191
REJ_ORDER   ``start`` is earlier, by signed compare, than the start of the
            previous accepted window of the same slot
REJ_SAME    eight windows of the slot already start at this tick
REJ_FULL    the slot's table already holds 256 windows
==========  ====================================================================

A rejected window is not written. A message with ``last`` set closes its
slot whether or not its window is accepted. An accepted window is counted
in CNT_WIN.

The block has two window tables. The first message of a slot takes a
free table, which then reads as filling in STATUS, and the message with
``last`` set closes it. A slot takes table 0 if it is free, else table 1,
when its first message is decided, six cycles after it is taken, so a
message taken up to five cycles before the edge that frees a closed table
takes that table. A closed table returns to free only after its
last window has opened, and a slot that closes with no window leaves its
table free at once. ``tmsg_ready`` is low while both tables are closed,
while a message is being compiled and in the cycle of a counter load, so
the DU can run at most one slot ahead of the windows in force. Windows of
both tables open in order of start, so a window of the next slot can
open before the current slot's last window.

A window opens at the tick edge at which the counter reaches its start
and closes at the edge at which the counter reaches its end, so it is
open for its duration. At most eight windows open at one edge, from the
two tables together, and a later window with the same start opens at the
next edge that has room. At most 32 windows are open at once, counted
after the windows that close at the same edge. A window that would be
the 33rd, or that would open at or after its end, is not opened and is
counted in REJ_OPEN.

While at least one window is open, no residential descriptor is granted.
A fronthaul descriptor is granted only while its ONU has an open window.
Both rules take effect at the port within five cycles of each tick edge.
Ticks are counted from the release of the core reset. The second cycle
with ``rst_n`` high has tick phase 0 (5.2), and the tick edges fall 16,
32, 48 and so on cycles later. Counting the edge cycle as cycle 0, no
grant that the windows after the edge forbid is offered for the first
time after cycle 4. When a window opens at the edge for a fronthaul flow
whose queue has held a descriptor since the start of the tick before it
(with an idle intake, a descriptor taken at least eight cycles before
that tick starts), a fronthaul grant is offered by cycle 4 while the grant port is free.
When no window was open before the edge, that grant goes to the opening
window that ends first, and the other opening windows follow in end
order. A grant offered earlier and held by ``gnt_ready`` stays offered,
and the first opening grant then follows two cycles after its transfer,
or by cycle 4 when it is taken in cycle 0 or 1 of an edge, or two cycles
after a dropped descriptor that takes its turn first.
Windows that open at a later edge than their start, because more than
eight opened at it, are outside this bound. Outside the edges, while the
grant port is free, a fronthaul flow with a descriptor queued whose ONU's
window has been open for 96 cycles is granted within 96 cycles, and a due
residential flow whose bucket allows its descriptor is granted within 256
cycles while no window is open.

Among the flows that may be granted, fronthaul flows go before
residential flows. Fronthaul flows go in order of the earliest end among
their ONU's open windows, in units of 4 ticks. Residential flows go in
order of their keys, in units of 64 ticks of TIMEBASE. A residential
flow's key is the residential key time at which its queue became
non-empty, that is, when the descriptor reaches its empty queue, in the
unit of its take or the next while the intake is idle. After each grant
its key is the next key that the shaper gives
(4.2). Keys are compared modulo 2^13, and flows with equal keys go in
either order.

The residential key time ``k`` is a 13-bit count in the same units. It
is 0 after a core reset and advances by one whenever TIMEBASE[18:6]
does, except that an advance into a new value of ``k[12:10]`` is
refused while the key of a waiting residential flow lies in the eighth
of the range before that of ``k`` (``key[12:10] = k[12:10] - 1`` modulo
8), or has lain there in the last 64 cycles. A refused advance is lost,
so ``k`` then lags TIMEBASE[18:6]. Residential keys therefore never
span half the range, whatever the timing profile or a stall of the
grant port. In traffic that grants every due residential flow within
1.17 ms, which is every case but long protection stretches and long
stalls of ``gnt_ready``, ``k`` equals TIMEBASE[18:6]. A
flow can take several grants in a row while it stays the earliest. A
window that opens at an edge counts in the fronthaul order for grants
offered after cycle 4 of that edge, since a grant offered up to then may
have been chosen under the windows before it. The first opening grant of
an edge keeps the end order against flows that were already counted
before the edge. A flow that the opening
buffer's eight places cannot take at an edge enters the order later, by
an INSERT at most every two cycles, so such flows count in the
fronthaul order for grants offered after cycle 24 of that edge.

4 Registers
===========

The APB port is APB3 with 32-bit data. ``apb_addr`` is a byte address
and its bits 1:0 are ignored. An access starts in the first cycle of its
access phase. A direct access completes with 4 wait states, one that
follows the previous access back to back with 4 to 6, and a write of
IND_CMD with up to 7. Every register is in the core domain and is
cleared by ``rst_n``. The access types are the following.

======  =====================================================================
Type    Access
======  =====================================================================
RO      read only, and a write completes with ``apb_slverr`` and has no
        effect
RW      read and write
RC      event counter of 32 bits that wraps, which a read returns and any
        write clears (an event in the cycle of the clearing write leaves it
        at 1)
WO      write only, and a read returns 0 without error
======  =====================================================================

The register map is given in the following table. Bits that the table
does not name read as 0 and are ignored on write. The reset column gives
the value read once the initialization pass has ended.

=======  ===========  ======  ===========  =================================================
Offset   Name         Access  Reset        Fields
=======  ===========  ======  ===========  =================================================
0x000    ID           RO      0x4453_4348  block identifier
0x004    STATUS       RO      0x0080_0001  [0] init_done, [1] any_open, [7:2] open windows,
                                           [9:8] table 0 state, [11:10] table 1 state,
                                           [23:12] free descriptor slots
0x008    FTC          RW      counting     [23:0] frame time counter, loaded by a write
0x00C    TIMEBASE     RO      counting     [23:0] free-running tick counter
0x010    CPB          RW      0x0000_024E  [15:0] ticks per byte, 0.16 fixed point
0x014    GUARD        RW      0            [15:0] guard ticks
0x018    OFFSET       RW      0            [15:0] offset ticks
0x020    LIMIT0       RW      0x0000_0800  [11:0] descriptor limit per flow of class 0
0x024    LIMIT1       RW      0x0000_0800  [11:0] class 1, as LIMIT0
0x028    LIMIT2       RW      0x0000_0800  [11:0] class 2, as LIMIT0
0x02C    LIMIT3       RW      0x0000_0800  [11:0] class 3, as LIMIT0
0x030    RESERVE      RW      0            [11:0] pool slots reserved for fronthaul
0x040    CNT_DESC     RC      0            descriptors taken on the descriptor port
0x044    CNT_GRANT    RC      0            grants sent with the dropped bit clear
0x048    CNT_DROP     RC      0            descriptors returned with the dropped bit
0x04C    CNT_WIN      RC      0            windows written into a table
0x050    REJ_LATE     RC      0            windows rejected as late (3)
0x054    REJ_LENGTH   RC      0            windows rejected for their length (3)
0x058    REJ_ORDER    RC      0            windows rejected out of order (3)
0x05C    REJ_SAME     RC      0            windows rejected as the ninth at one tick (3)
0x060    REJ_FULL     RC      0            windows rejected by a full table (3)
0x064    REJ_OPEN     RC      0            windows not opened, 32 open or end passed
0x068    CNT_EXPIRED  RC      0            fronthaul entries removed without a grant
0x080    IND_ADDR     RW      0            [31:28] target, [10:0] index
0x084    IND_DATA_LO  RW      0            [31:0] of the indirect word
0x088    IND_DATA_HI  RW      0            [63:32] of the indirect word
0x08C    IND_CMD      WO      0            [31:0] command: 1 read, 2 write, any other
                                           value does nothing
=======  ===========  ======  ===========  =================================================

Any other offset completes with ``apb_slverr`` and has no effect. While
the core is in reset or in its initialization pass, each access
completes with ``apb_slverr`` and has no effect, so STATUS bit 0 reads as
1 whenever STATUS can be read. The table state codes are 0 free, 1
filling and 2 closed. STATUS[23:12] counts a descriptor from its limit
check until the dequeue of its grant, so under traffic it lags takes and
grants by a few cycles. IND_CMD is decoded as a whole word, so a value
such as 0x101 does nothing. FTC and TIMEBASE start from 0 when the core reset
is released, one cycle after ``rst_n`` rises (5.2), and count during the
initialization pass.

A write of FTC loads the frame time counter, which shows the written
value about two cycles after the write reaches the core. The tick phase
is not changed, so the counter next increments at the usual edge. The
load closes all open windows and discards both window tables and the
slot being compiled, with the message being compiled, so the next message
taken starts a new slot. TIMEBASE, the shaper's
timestamps and the residential keys are not changed by a load.

A descriptor of a class-``c`` flow is taken and returned at once with the
dropped bit set when the flow already holds LIMIT\ ``c`` descriptors, or
when no slot is free. The flow's count includes every earlier descriptor
of the flow that was taken and not dropped, also one that has not yet
reached its queue. A granted descriptor leaves the count when the grant
stage's dequeue reaches the queue, within 12 cycles after the grant is
offered. A residential descriptor is also dropped when the free slots
number no more than RESERVE, even under its limit. The limits and the
reserve are read when the descriptor is checked, within 24 cycles of its
take, or of the departure of a drop that waited at the grant port ahead
of it. Because such descriptors pass as drops, the descriptor port is
never held for want of a slot.

CNT_DESC counts a descriptor when it is taken, and CNT_DROP when it is
loaded for the grant port, before it is taken there. CNT_GRANT counts
grants as they are taken by ``gnt_ready``. CNT_EXPIRED counts fronthaul
entries that were removed without a grant at the heap root, or at the
head of the opening buffer, because their ONU had no open window. Opening
buffer entries whose window closes before they are taken, and those that
a counter load discards, are removed without a count.

4.1 Indirect access
-------------------

The window tables, the shaper table and the queue state are reached
through IND_ADDR, IND_DATA_LO, IND_DATA_HI and IND_CMD. The targets are
listed in the following table.

======  ===============  ===========  ============  ==============================
Target  Table            Access       Index bits    Word
======  ===============  ===========  ============  ==============================
0       window table 0   read         [7:0] window  window table word (2.5)
1       window table 1   read         [7:0] window  window table word (2.5)
2       shaper           read, write  [7:0] ONU     shaper word (4.2)
3       queue state      read         [9:0] flow    queue-state word (4.3)
======  ===============  ===========  ============  ==============================

Index bits above those that a target uses are ignored. A write of 1 to
IND_CMD reads the word at IND_ADDR into IND_DATA_HI and IND_DATA_LO, and a
write of 2 writes ``{IND_DATA_HI, IND_DATA_LO}`` to it. The APB transfer
of IND_CMD completes only after the access, within 16 ``clk`` cycles
of its start in the core, so a following read of IND_DATA_LO or
IND_DATA_HI returns the word read. A read or write command to a target
from 4 to 15, or a write command to target 0, 1 or 3, completes with
``apb_slverr`` and has no effect. A window table read returns the word
last written at that index, including words of windows that have already
opened or of a slot that has been discarded.

4.2 Shaper word
---------------

Each ONU has one shaper word, which holds the token bucket shared by its
three residential flows. Its fields are listed in the following table.

=======  ===========================================================
Bits     Field
=======  ===========================================================
63:46    tokens, signed bytes
45:33    rate, bytes per residential unit (64 ticks, 1.138 us), 3
         fraction bits
32:21    reciprocal rate, units per 64 bytes, 4 fraction bits
20:14    burst in KiB, which tokens never exceed (burst * 1024)
13:1     last update, in residential units
0        reserved, 0
=======  ===========================================================

The residential time ``t`` is TIMEBASE[18:6], a 13-bit count of
residential units. Each time a residential descriptor of ONU ``u`` is
considered for a grant at time ``t``, the shaper refills the bucket and
tests it. The test falls within 64 cycles before the grant is offered, or
during a stretch just before it in which ``gnt_ready`` holds the port. The rate has three fraction bits, so the refill is formed in
eighths of a byte and rounded down to whole bytes.

::

    tokens = min(tokens + floor(rate * (t - last) / 8), burst * 1024)
    last   = t

The descriptor may be granted when ``tokens >= 0``, and its length is
then subtracted. When it may not, the refilled word is still written
back. In both cases the flow's next key is ``k`` if the tokens are not
negative, and otherwise ``k + ceil(-tokens * recip / 1024)``, clamped to
``k + 2^11``, where ``k`` is the residential key time (section 3) at the
test. A reciprocal of 0 takes the clamp. A residential flow is granted
only when its key is not later than ``k``. ``t - last`` is taken
modulo 2^13, and the fraction of a byte that the rounding drops is lost,
since ``last`` moves to ``t``.

The rate field spans 0.125 to 1,023.875 bytes a unit, that is 0.88 Mb/s
to 7.2 Gb/s. Software writes ``recip = round(8192 / rate_field)``, at
most 4,095, with ``rate_field`` the raw 13-bit value. The clamp holds a
bucket that is far negative to a lead of 2^11 units (2.33 ms), after
which its key is checked again. The initialization pass writes every
shaper word to a full bucket at the highest rate (0x7F00_3FFE_003F_C000:
tokens 130,048, rate 1,023.875, recip 1, burst 127 KiB, last 0), so an
ONU that software has not written is not shaped below 7.2 Gb/s.

4.3 Queue-state word
--------------------

A queue-state read returns the following word for the flow at the
index.

=======  ===========================================================
Bits     Field
=======  ===========================================================
63:34    0
33:23    tail slot ``{bank[2:0], index[7:0]}``
22:12    head slot ``{bank[2:0], index[7:0]}``
11:0     descriptors queued
=======  ===========================================================

A queue-state read returns 0 for an empty queue. A descriptor leaves the
count within 12 cycles after its grant is offered, when the grant stage's
dequeue reaches the queue.

5 Reset and initialization
==========================

Both resets are synchronous and active low. Each one clears its own
domain and leaves the other running. No port accepts a transfer while
the logic behind it is in reset or in the initialization pass.

5.1 Port states
---------------

The port states during each reset are given in the following table.

==================  ===========================  ===========================
Port                ``rst_n`` low, and the       ``apb_rst_n`` low
                    initialization pass
==================  ===========================  ===========================
``desc_ready``      0                            running
``tmsg_ready``      0                            running
``gnt_valid``       0                            running
``apb_ready``       1 for one cycle to end each  0
                    access, in the second cycle
                    of its access phase, once
                    the APB side sees the core
                    down
``apb_slverr``      1 with ``apb_ready``         0
``burst_out``       running                      running
==================  ===========================  ===========================

5.2 Core reset
--------------

``rst_n`` is registered once at the block's edge before it reaches the
core, so the core enters reset at the second ``clk`` edge at which
``rst_n`` is low and leaves it one cycle after ``rst_n`` rises. A
transfer on the first edge at which ``rst_n`` is low is taken by the
running core and then cleared with it, and in the cycle after that edge
``gnt_valid`` may still be high and a grant may still be taken at the
second edge. No descriptor or timing message is taken at the second edge,
and the port states of 5.1 hold in every cycle after it.

``rst_n`` must be held low for at least 64 ``clk`` cycles. It clears the
core: the registers return to their reset values, all open windows close,
both window tables and the slot being compiled are discarded, and all
queued descriptors are lost without a grant, so the buffer manager must
reclaim their handles. A grant offered and not yet taken is withdrawn.
The initialization pass rewrites every shaper word to its default (4.2).

After the core reset is released, the initialization pass runs for 256
``clk`` cycles, so it ends 257 cycles after ``rst_n`` rises. ``desc_ready`` and ``tmsg_ready`` rise at the earliest in the
first cycle after it, and STATUS then reads 0x0080_0001.

An APB access during the reset or the pass completes with ``apb_slverr``,
no effect and one wait state. One that the APB side starts while it still
sees the core up, and that the reset cuts off, also completes with
``apb_slverr``. Its write may have reached the core before the reset, in
which case it is cleared with everything else, except that an indirect
write of a shaper word may remain. An access that the core answered just
before the reset completes either with that answer or with
``apb_slverr``. An access that starts in the first ``pclk`` cycle after
the pass ends can still complete with ``apb_slverr``, for up to three
``pclk`` cycles while the APB side learns that the core is up.

5.3 APB reset
-------------

``apb_rst_n`` must be held low for at least 8 ``pclk`` cycles. It clears
the APB side of the bridge. ``apb_ready`` is 0 from the first cycle of
the reset, and an access in progress is abandoned without a response, so
the master must start it again. Its write may already have taken effect
in the core. The core and its traffic continue. An access presented in
the first cycle after the reset ends starts two ``pclk`` cycles later and
completes normally.

6 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is
given in the following table, or the order is stated to be free.

=====================================  ======================================================
Requests                               Outcome
=====================================  ======================================================
Enqueue and dequeue of one flow in     The dequeue is applied first, since a descriptor
the same cycle                         reaches its queue some cycles after it is taken.
                                       When the dequeue empties the queue, the new
                                       descriptor makes it non-empty again, and the flow
                                       is scheduled again once the dequeue has been
                                       answered. Every descriptor is granted or dropped
                                       exactly once, and the flow's grants keep their
                                       order.
Shaper word written over APB while     The written word stands whole. A grant of the same ONU
grants update it                       whose update has read the word but not written it back
                                       when the write lands is still granted, but its debit
                                       and timestamp are not applied. A grant that reads
                                       after the write uses the written word. An indirect
                                       read returns the word after any pending update.
Window table or queue state read over  The read returns the word before or after a write of
APB during traffic                     the same cycle, the order is free. A queue-state word
                                       can change again before the read completes.
Boundary INSERT, enqueue INSERT and    The flow is scheduled once. The first to set its
opening-buffer claim of one flow       scheduled bit takes it, and the others are dropped as
                                       duplicates. In one cycle a claim wins over an INSERT,
                                       and a boundary INSERT over an enqueue INSERT.
Windows opening and closing at one     Every change of the edge takes effect together.
tick edge                              Windows that close free their places before windows
                                       open, so an ONU whose window closes as another of its
                                       windows opens stays eligible, and the 32-window limit
                                       counts the windows open after the edge.
More than eight windows starting at    Each slot has at most eight (REJ_SAME), but the two
one tick                               tables together can have sixteen. They open in start
                                       order, eight at an edge, and the rest at the next
                                       edges, one tick late or more. Which of them open
                                       first is free.
Tick edge while ``gnt_ready`` holds a  The grant stays offered unchanged until it is taken,
grant                                  even if its window has closed or protection has
                                       begun. The first opening grant follows two cycles
                                       after its transfer, or by cycle 4 when it is taken
                                       in cycle 0 or 1 of an edge, or two cycles after a
                                       dropped descriptor that takes its turn first.
                                       Fronthaul entries of closed windows are removed in
                                       the meantime.
Drops and grants                       They share the grant port and take it in turn when
                                       both wait, except that in cycles 2 and 3 of an edge
                                       the first opening grant goes ahead of a waiting
                                       drop. A dropped descriptor can leave before grants
                                       of its flow.
Counter load and pending windows       All open windows close, and all windows in the
                                       tables are discarded, whether or not they would open
                                       at a tick that the new value passes. A message taken
                                       before the load is discarded with its slot.
Counter load and residential traffic   Keys and buckets follow TIMEBASE and the residential
                                       key time, and do not move.
Back-to-back windows of one ONU        Each descriptor is granted once. A flow already in
                                       the heap, the holding register or the opening buffer
                                       is not fetched again, and its entry stays eligible
                                       while any window of its ONU is open.
Counter event and clearing write       An event in the cycle of the clearing write is kept,
                                       so the counter reads 1 after it.
=====================================  ======================================================

7 Final revision
================

Sections 1 to 6 describe the base revision. The final revision adds
early window release, and those sections hold for it except where this
section says otherwise. The ports and formats are unchanged. The
differences are the release of a window whose expected bytes have been
granted (7.1 and 7.2), the handling of a window without bytes (7.3) and
one new register (7.4).

In this section, cycle ``t`` of a grant is the cycle in which
``gnt_valid`` is first high with it, and an edge cycle is cycle 0 of
its tick edge as in section 3.

7.1 Bytes counted
-----------------

A grant of a fronthaul flow (class 0) with the dropped bit clear counts
its length against one window of its ONU, in its cycle ``t``, whether
``gnt_ready`` takes it in that cycle or later. Residential grants do not
count. A descriptor returned with the dropped bit does not count either,
because it is not sent, so its bytes never use the window, and counting
it would let descriptors over their flow's limit close a window before
its data has been sent.

The grant counts against the window of its ONU that ends first among
the windows that are open in cycle ``t`` and have not yet reached their
expected bytes. A window that opens at an edge is open from cycle 1 of
that edge up to the edge cycle at which it closes, so a grant whose
cycle ``t`` is an edge cycle counts against the windows open before that
edge. Of two such windows of the ONU with
the same end tick, the one that opened at the later edge counts first,
and for two that opened at the same edge the order is free. A grant of
an ONU with no such window counts against none.

A window has reached its expected bytes when the bytes counted against
it are equal to or more than its expected bytes. It takes no bytes after
that.

7.2 Release
-----------

A window that has reached its expected bytes in cycle ``t`` of a grant
is released. It closes at the first tick edge that falls after cycle
``t + 2``, so an edge in cycle ``t + 2`` itself does not count. This
holds whatever else happens in the tick, windows that open at that edge
included. A window whose end is the edge at which it would close by
release closes at its end and is not counted as released.

A released window closes as a window closes at its end (section 3),
with the edge at which it closes in place of its end. After that edge
its ONU has fronthaul grants only while another of its windows is open,
and its fronthaul order then follows that window's end. When no window is open
after the edge, residential grants resume under the rules of section 3.
Grants offered up to cycle 4 of the edge may have been chosen under the
windows before it, so fronthaul grants of the ONU beyond its expected
bytes can be offered until then. A flow granted again in a row takes a
grant every three cycles, so at most six such grants follow the reaching
one. They count against another open window of the ONU if there is one.
A descriptor of the ONU's fronthaul flow that reaches its empty queue
after the grant that reached the ONU's last open window, while no other
window of the ONU is open or opens at the release edge, is not granted in
the released window. It is granted in the ONU's next window and counts
against it.

A released window keeps its place among the 32 windows of section 3
until its end, as if it had not been released. A window that would open
while 32 windows hold places, released ones included, is counted in
REJ_OPEN, so a release never lets a window open that the base revision
would reject.

A released window is counted in CNT_RELEASED in the edge cycle in which
it closes. A load of FTC closes every open window, released or not, and
a window that the load closes is not counted, whether or not it had
reached its expected bytes. An edge that falls in the cycle in which the
load takes effect, so that FTC shows the loaded value in place of its
increment, closes no window by release.

7.3 Windows without bytes
-------------------------

A timing message whose expected bytes are 0 and which passes the five
tests of section 3 is not written into its table. It is counted in
CNT_RELEASED and not in CNT_WIN. Its window never opens, so it never
makes its ONU eligible and does not count against the eight windows of
an edge or the 32 open windows, and it has no effect on the REJ_ORDER
and REJ_SAME tests of later messages. A message with ``last`` set still
closes its slot. Because ``work`` is 0, the duration of such a window is
GUARD minus OFFSET, so with GUARD not above OFFSET (both are 0 after
reset) REJ_LENGTH rejects it first.

7.4 Registers
-------------

The register that the final revision adds is given in the following
table. The base revision leaves offset 0x070 unmapped, so an access
there completes with ``apb_slverr``, and 0x06C stays unmapped in both
revisions.

=======  ============  ======  =====  ================================================
Offset   Name          Access  Reset  Fields
=======  ============  ======  =====  ================================================
0x070    CNT_RELEASED  RC      0      windows closed at a tick edge before their end
                                      because their expected bytes were reached,
                                      counted in that edge cycle, and windows without
                                      bytes, counted when their message is compiled
=======  ============  ======  =====  ================================================

CNT_RELEASED can count several windows in one cycle, up to eight
releases at an edge and a window without bytes. A clearing write keeps
the events of its own cycle, so the counter then reads their number, for
example 2 for one release and one window without bytes. STATUS keeps its
fields. Its open windows count and ``any_open`` include a released window
until the edge at which it closes.

7.5 Requests that meet
----------------------

The final revision adds the following cases to section 6.

=================================  ==========================================================
Requests                           Outcome
=================================  ==========================================================
Release and end at one edge        The window closes at its end and is not counted in
                                   CNT_RELEASED.
Release and opening, 32 open       The opening window is counted in REJ_OPEN, because the
                                   released window keeps its place until its end (7.2).
Release of one of two windows      The ONU stays eligible across the edge while its other
                                   window is open, and its fronthaul order follows the other
                                   window's end from that edge.
Reaching grant held by the port    The grant counts in its cycle ``t`` and stays offered until
                                   ``gnt_ready`` takes it.
Drop and grant of one flow         Only the grant counts.
Release and a load of FTC          Every window closes. CNT_RELEASED keeps the windows that
                                   closed by release at earlier edges and counts none that
                                   the load closes.
Release and an opening window of   The ONU stays eligible across the edge, and its fronthaul
the same ONU at that edge          order follows the earliest end among its windows open
                                   after that edge.
CNT_RELEASED events and a          The counter reads the number of windows counted in the
clearing write                     cycle of the write.
=================================  ==========================================================
