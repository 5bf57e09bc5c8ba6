Top: routed ECO
===============

The top of runs/top-closure was routed again from its global route with the
flow of 97cda7f, which names the stage branches' leaf nets apart from their
buffers, and then went through the routed ECO stage (``make top-eco``) for
the first time to its end. The bank is that of 02ac1dc. Detailed routing and
the ECO ran at 14 threads, alone on the machine.

Detailed routing
----------------

Detailed routing took 70 minutes and 26.8 GB, and ended with no violation
and 632,690 um of wire.

ECO attempts
------------

The first attempt stopped in the func step's setup repair, which had taken
the worst slack from -44.3 to -25.9 ps:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tracker.slot_rule\[36\]$_DFF_P_/QN' and net '_03683_' at grid (62415, 468825): found route to 1 pins, expected 2

On a routed database ``repair_timing`` estimates each net that it changes
with the incremental global router, which the step had started so that the
detailed router would get new guides for the changed nets. That router fails
where a resized cell's pin leaves its net's guides. The trial on the routed
top of 7cf8de9 had repaired without the incremental router, and so had not
met this.

The repair steps now work on a copy without signal wires. The routed top is
extracted once, every net gets a placement estimate, the routed extraction
is read over it (``read_spef -increment``), and the nets of every cell that
an earlier step added, resized or moved are estimated again from placement.
The route step makes a new global route of the whole top, since the guides
of the changed nets are stale, and the detailed router routes every net.

The second attempt stopped at ``repair_design`` with ``EST-0104
inconsistent parasitics state``. The step's own driver upsizing for slew ran
``replace_cell`` outside the resizer's commands, and left the estimates of
those nets out of date. The upsizing now runs in the route step, after the
last resizer command.

Repair steps
------------

Each mode was repaired with its own constraints at the slow, typical and
fast corners. The figures are the worst over the three corners, with the
changed nets on placement estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Start, setup
     - Start, hold
     - Repaired, setup
     - Repaired, hold
     - Cells changed
   * - func
     - -44.3 ps (262)
     - -35.7 ps (74)
     - +2.3 ps
     - +4.0 ps
     - 192 (128 hold buffers, 1 buffer, 15 resized)
   * - shift
     - +650.4 ps
     - -10.6 ps (4)
     - +650.4 ps
     - +4.0 ps
     - 9 hold buffers
   * - capture
     - -26.1 ps (171)
     - +4.0 ps
     - +2.5 ps
     - +4.0 ps
     - 5 resized
   * - bist
     - -15.4 ps (34)
     - +4.0 ps
     - +3.0 ps
     - +4.0 ps
     - 10 resized

Ten nets stayed over the slew limit at the slow corner through every step,
although ``repair_design`` reported them repaired. They run between two
channels, and where M7 over a bank is full they are routed round it on the
lower layers (about 6 kohm of wire, with 36 fF). In the route step, the
upsizing of their drivers cleared 8 of the 10 on the routed extraction.

.. code-block:: text

   [INFO FLW-0980] ECO: Route: 216 cells new, resized or moved, 453 nets changed.
   [INFO FLW-0980] ECO: Route: 10 nets over the slew limit, 8 drivers upsized.

The new global route had no overflow (774,901 um, 15.7% of the resources).

Route step
----------

The detailed route of the new global route took 94 minutes and 29.0 GB at
14 threads, and ended with no violation and 674,530 um of wire, 41,840 um
more than the flow's route of the same top. Timed on the new extraction,
the top was far worse than before the ECO:

.. code-block:: text

   func, routed and extracted: setup -296.4 ps (93 endpoints), hold -21.0 ps (19 endpoints), 418 slew and 0 capacitance misses
   shift, routed and extracted: setup 672.1 ps (0 endpoints), hold -21.0 ps (19 endpoints), 418 slew and 0 capacitance misses

The worst slews were on the probe buses' stage registers in the channels
(``u_pipe.bank_probe_key[207]``, 1.10 ns at the slow corner). The new
global route put less on M7 and more on M2 and M3 than the flow's global
route of the same top, whose table is that of its first pass:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow's global route
     - ECO's global route
   * - M2
     - 167,602 (17.0%)
     - 216,758 (22.0%)
   * - M3
     - 347,182 (27.4%)
     - 415,802 (32.8%)
   * - M7
     - 248,291 (12.2%)
     - 204,651 (10.1%)
   * - Wire length
     - 719,842 um
     - 774,901 um

Why the same router with the same layer settings took the buses off M7 on
this input was not found in this session. The ECO is therefore taken off
the way to the final database (``make top-final`` starts again from the
flow's route), and ``make top-eco`` stays as a separate target. The next
attempt keeps the guides of the unchanged nets and routes only the changed
nets again in the global router.

Sign-off of the flow's route
----------------------------

The final database is the flow's route, made again by ``make top-final`` of
c8ab365. The whole sign-off run (12 cores, 44 minutes, not recorded) gave
SIGNOFF OPEN. Every check that had stopped on the netlist's names in
runs/top-closure now ran and passed: rtl, structure, crossings, equiv,
power, ir and gatesim, and parasitics annotated every net.

.. code-block:: text

   hold/func/FF fail -0.035692 ns (at least 0), u_pipe.bist_done_stage[3]$_SDFF_PP0_/QN to u_pipe.bank_probe_tuple[7]$_DFF_P_/SI; 74 of 12681 endpoints miss, by 0.6253 ns in all
   setup/func/SS fail -0.044294 ns (at least 0), u_reset.core_reset$_DFF_P_/QN to u_pipe.bist_fail[11]$_SDFF_PP0_/D; 262 of 12712 endpoints miss, by 3.15 ns in all
   slew/func/SS fail 10 pins over; worst place15863/A 0.3624 ns (at most 0.32), place15391/A 0.3422 ns (at most 0.32)
   drop/VDD pass 0.70557 % (at most 1.8), 4.94 mV at u_bank3 (69.552, 44.637)
   drop/VSS pass 1.1534 % (at most 1.8), 8.07 mV at u_bank3 (69.552, 44.253)

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/top-closure (9834039)
     - This run (c8ab365)
   * - Setup, slow corner, func
     - -53.7 ps, 296 endpoints
     - -44.3 ps, 262 endpoints
   * - Hold, fast corner, func
     - -30.3 ps, 75 endpoints
     - -35.7 ps, 74 endpoints
   * - Shift input hold
     - -18.1 ps (typical)
     - -15.0 ps (slow)
   * - Pins over the slew limit, slow
     - 15 (0.364 ns)
     - 10 (0.362 ns)
   * - Static drop, sign-off ``ir``
     - could not run
     - 0.71% VDD, 1.15% VSS
   * - Checks that could not run
     - 7
     - 0
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN (slack, electrical, record)

The worst setup path is the fan-out of the core reset register to the BIST
fail bits in the channels, followed by the tracker's merge (-35.9 ps). All
hold misses at the fast and typical corners start in the channel tree above
``u_bank3`` (next section).

The own checks ran on the routed netlists of this run: the four-state reset
check, the bank and top floorplan checks, scan shift through all 16 chains
of both levels (1,164 to 1,167 flops a chain) and BIST through the TAP
(20,508 cycles, no memory failing) passed. Flat timing failed with the
figures of sign-off (setup -44.3 ps, hold -35.7 ps), and the port register
skew on ``clk`` was 33.7 ps against 41.7 ps. ``make views`` wrote and read
back every view of both levels from this database, and ``make test-data``
wrote the test group's tables from its netlists.

At 1.25 times the all-macro BIST load, taken from a window of BIST on these
netlists, the top's own drop is 0.742% VDD and 0.906% VSS against its share
of 2.25%. The bank's share still fails (0.973% and 0.841% against 0.75%),
and the two levels together drop 1.715% and 1.747% against 3%.

Channel trees early when routed
-------------------------------

The fast-corner hold misses of runs/top-closure start on flops of the tree of
the channel above ``u_bank3``, whose leaves came about 66 ps ahead of the
register tree's when routed. The clock arrivals of the same clock step were
compared at the slow corner, on the global route's estimate of this top and
on the extraction of the routed top of runs/top-closure (a scratch script,
one thread, functional constraints of the flow).

.. list-table::
   :header-rows: 1

   * - Leaves
     - Global route estimate
     - Routed
     - Difference
   * - Register tree (414)
     - 772.7 ps
     - 705.5 ps
     - -67.2 ps
   * - Stage branches (36)
     - 782.1 ps
     - 717.5 ps
     - -64.5 ps
   * - Channel above ``u_bank1`` (18)
     - 790.6 ps
     - 675.0 ps
     - -115.6 ps
   * - Channel above ``u_bank2`` (17)
     - 793.8 ps
     - 692.0 ps
     - -101.8 ps
   * - Channel above ``u_bank3`` (18)
     - 783.5 ps
     - 639.2 ps
     - -144.3 ps

Every routed clock came early, and the channel trees most. Each channel
tree is fed by a chain of BUFx12 every 100 um down the column east of the
banks, and along the chain to ``u_bank3`` each stage came about 14 ps
earlier than estimated. One such 100 um net has 2,043 ohm and 10.1 fF
routed, so its resistance is that of M5 in the estimate (19.3 ohm/um) and
its wire capacitance about half (about 0.085 against 0.172 fF/um). The
column holds few other wires, so the chain's wires see little coupling. The
clock step balances the trees on an estimate that does not know this, so
the longest chains come out earliest.

This top was not rebuilt for it. The hold that it causes is repaired in the
ECO, and the clock step's estimate of the chain wires is to be taken from
the routed extraction in the next rebuild of the top.

Record and what went unchecked
------------------------------

runs/signoff.csv was renewed for the top from this database with
``--record``, in two runs with ``--only`` (size, placement, routing and
exceptions, then slack, power and constrained), after the whole run above.
The bank's figures were not renewed, since its database is that of 02ac1dc.
The bank's whole sign-off was not run again in this session. ``make
check-cases`` ran on the inputs of this run, and each of its 15 bad inputs
failed as expected.

Not run or not found: the sign-off of the ECO's routed top, the cause of the
ECO global route's layer choice, and a clock step with the routed chain
capacitance. A clean-clone ``make signoff`` was not run, because it takes
about 5 h 20 min by the stage logs (1 h 45 min for the bank at 4 threads,
2 h 25 min for the top to its final database, 45 min for the top's
sign-off and 25 min for the own checks), more than was left.

