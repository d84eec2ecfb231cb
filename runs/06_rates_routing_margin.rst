.. ==========================================================================
.. 06_rates_routing_margin.rst    Two-cycle slot, routing overflow, grant margin
.. ==========================================================================

===============================================================
Runs 28 to 34: two-cycle slot, routing overflow, grant margin
===============================================================

Run 28 is the whole sign-off of commit 6e979fc, the frozen RTL with the
register files' own M7 straps. Runs 29 to 34 carry the RTL changes made
after the freeze for failing bench runs, each named in section 11 of the
block specification, and the flow changes for global-route overflow and
the grant stage's margin. Each run took the flow from synthesis in a
build folder of its own.

1 Run 28: the frozen RTL, whole sign-off
========================================

``make signoff`` on commit 6e979fc ended SIGNOFF OPEN with 23 checks
passing and no check failed. Open, as listed: bench (random seed 7),
coverage and mutants (they stop on that run), gatesim (random seed 7,
and the workload run from the all-ones start) and goals (223.6 M
descriptors/s). The static drop passed on both rails. The project's own
scripts passed.

2 The workload figure and the bench's misses
============================================

A trace of the workload run on the frozen RTL gave 12,579 grants: 5,569
granted the flow granted just before, every one four cycles after it, and
6,932 alternated flows, also four cycles apart. A commit loaded the grant
stage's request register, and the queue manager registered that request
again before its lookup. Commit 7a71c73 removes the second register: the
queue looks up its lines on the grant stage's request registers, every
peek and dequeue answers two cycles after it is shown, and a fronthaul
flow granted again in a row takes a grant every three cycles. The
workload run went from 223.6 to 257.9 M descriptors/s, and random seed 7
and seeds 1 to 14 passed.

The other bench faults found and fixed in these runs:

======================================  ======================================  ==========
Failing run                             Cause and fix                           Commit
======================================  ======================================  ==========
random seed 5, 18 order errors          an opening-buffer entry kept the end    295e527
                                        of the window that claimed it; a copy
                                        with the ONU's earliest end now
                                        replaces it at the edge
random seed 9, one residential order    the reference model skipped a debit     b0c56f9
error                                   beside an APB bucket write but kept
                                        the ONU unshaped (bench fault)
random seeds 30, 38, 40                 the bench's window generator gave a     75e5601
                                        window shorter than its guard (bench
                                        fault)
workload, netlists from all ones        at full residential load enqueue        15c08b5
                                        INSERTs waited 40 to 50 cycles, the
                                        queue's commits into empty queues
                                        waited behind them, and the boundary
                                        peeks found a fronthaul queue empty; a
                                        waiting enqueue INSERT now goes ahead
                                        of a grant-stage INSERT
RTL from all ones, first edge           the heap's and queue's checks were      15c08b5,
                                        gated by the registered reset, which    7765e47
                                        still held its start value
all-ones start, traffic                 the bench's clock began high and made   c5b7c8c
                                        a falling edge at time 0 (bench fault)
random seeds 32 and 39                  a fronthaul root kept the key of its    ca2fe1d
                                        insert after an earlier window of its
                                        ONU opened; lookup lka now corrects it
random seeds 15, 19, 27, 46             the model ranked a waiting ONU by a     3e627a6
                                        window that opened in the cycle of the
                                        offer (bench fault)
======================================  ======================================  ==========

3 Runs 29 and 30: global-route overflow
=======================================

Run 29 (commit e6f853e, the two-cycle slot) ended global routing 19
tracks over the reserve that the router keeps for detailed routing, as
every run before it had. The congestion report of run 25 put the
overflow in the bottom gcell row, horizontal, at x 62.7 and 95.8 um, and
the guides showed why: the rows stand flush with the core, and the 0.55
um strip between the south row and the die edge, with no cell row in it,
carried 302 horizontal guides of 226 nets on M2 to M4, mostly
queue-state read data bound for logic west of the row. The overflow sat
at the strip's mouths. Once the strip was closed, two more causes showed:
485 of the 528 burst output registers stood in the south row's pin
channels, up to 20 um from their pins, so their bits crossed the RAMs on
M6, the only free horizontal layer over them, and M6 kept 10% of its
tracks back.

Commit 11ad435 carries each macro's blocked layers out to the die edge as
routing blockages (0.096 um short of the macro on M4, whose corner pins
otherwise broke the spacing to a blockage that abutted them), holds each
burst stage in a band along its row over the pins' span, as section 10.4
places them, and leaves M6 no reserve. Run 30 (commit 11ad435) ended
global routing with no overflow and detailed routing with 0 violations.
The route stage's own second global route then ended one track over on
one edge in runs 30 and 32, although the global stage's had none; commit
fcf93fc makes detailed routing use the global stage's final guides.

4 Runs 30 to 32: the margin of the grant stage
==============================================

The grant stage's registers kept +32.2 ps of setup slack at placement in
run 30 and +66.1 ps in run 29, against the 110 ps that the final
revision needs; on the old RTL one draw gave +71.6 ps and others +118 to
+122 ps. The worst path of run 30 ran from the dequeue stage's register
through a mux and a 13-bit key compare into ``root_before_hold``, 25
levels and little wire. Every repair of the flow stopped at zero slack,
so what such paths kept was left to the placement draw.

Commit bfa1f24 repairs setup with 140 ps of setup uncertainty at the clock
pins of the eligibility and grant registers, the constraints' 30 ps and
the 110 ps margin, and takes it off before each stage reports; the
constraints that sign-off reads are unchanged.

==============================  ===========  ===========  =============
Placement                       Eligibility  Grant        Placed WNS
==============================  ===========  ===========  =============
Run 30, without the margin      +106.2 ps    +32.2 ps     +16.0 ps
Run 31, same netlist, margin    +285.2 ps    +154.7 ps    +52.1 ps
Run 32, commit 2b9476f, margin  +277.2 ps    +159.2 ps    +43.4 ps
==============================  ===========  ===========  =============

5 Runs 33 and 34: detailed routing on the judged guides
=======================================================

Run 33 (commit fcf93fc) routed in detail on the guides that the global
step left after its repair: global routing without overflow, 0 router
violations, WNS +31.5 ps after routing, and a whole sign-off whose only
failures were mutants (the draw of that RTL caught 25 of 30 and 13 of
20) and the record. Run 34 (commit 0c5d6e9) carries the grant stage's
last changes and placed the grant registers at +151.9 ps and the
eligibility registers at +256.1 ps, with 67,552 cells after synthesis.

6 Run 35: the whole sign-off
============================

``make signoff SIGNOFF_ARGS=--record`` on commit fec95f4 rebuilt the
whole flow in an empty build folder and ran the sign-off command. It
ended SIGNOFF PASS with 27 checks passing; the excerpt of its report is
in ``signoff_run35.txt`` beside this file and its figures in
``signoff.csv``. The run stood in a checkout without the lock folder
beside it, so lock read N/A there; from the project's root on the same
commit the lock check passes.

======================  ===============================================
Check                   Result
======================  ===============================================
bench                   12 of 12 runs pass, workload 260.1 M
                        descriptors/s
coverage                lines 98.8%, branches 97.8%
mutants                 27 of 30 over all modules, 14 of 20 in control
                        logic (bars 26 and 14)
gatesim                 every run on both netlists, from three random
                        starts and from all ones
slack                   36 of 36: setup +27.9 ps (func, SS), hold +11.6
                        ps (FF), with extracted wires
clocks                  port skew 14.8 ps at SS, clock slew 30.4 ps at
                        TT
ir                      1.17% on VDD, 1.19% on VSS
power                   146.0 mW at TT, 125.3 mW of it in the macros
routing, drc, lvs       0 violations; pass, macros as black boxes
======================  ===============================================

The flow read WNS +20.3 ps at SS after routing, with 80,536 cells and
global routing without overflow. The grant stage's registers kept
+151.9 ps and the eligibility registers +256.1 ps at placement. The
project's own scripts all passed: the scan shift of the final netlist
(24 chains in 649 cycles), the four-state reset sweep, the cell share
(SLVT 8.2% of 80,536 cells, 56.2% of the core outside the macros) and
the clock report (27 macro clock pins within 25.4 ps of their registers
in both modes at every corner). The heap's compare paths at levels 0 and
6 kept +112.3 and +125.9 ps at SS on the final layout (+233.9 and +214.3
ps placed).

Left open, in the pending list: the queue-state duty of a queue that
grows from empty (83.3% and 87.5% against 75%), the residential key span
over repeated protection stretches (review row 18), the stale key of a
fronthaul entry below the heap root, which no run shows, and one miss of
the five-cycle bound in a probe of the workload run over seeds 1 to 24
on the final RTL (seed 12, cycle 13474; the bench's workload runs with
seed 1). Traced on the RTL, the grant stage had the opening buffer's
head picked in cycle 2 but no room in its return queue to commit it
until cycle 6: the queue had filled over the tick, one flow for each
waiting enqueue INSERT that took a slot ahead of a grant-stage INSERT.
A fix would let the grant stage's INSERT go first once the return queue
nears its limit; it is not built. Not run: random seeds beyond 48 and workload seeds beyond 24.
