Top: channel stages, trie row gap and the grid above the banks
================================================================

The first routed top (top-detailed-route) left three faults that only a new
floorplan could mend, so the top was built again from its floorplan on the
bank views of bank-repair-margin. The run used ``FLOW_CORES=8`` up to global
routing and 10 for detailed routing.

Causes and fixes
----------------

Setup. The worst path of the first routed top ran from ``u_bank3`` to its
response stage register, which the placer had put 330 um north of the bank,
beside the tracker:

.. code-block:: text

   u_bank3/resp_priority[6] (probe_bank)                    1.1620
   place16836/Y (BUFx3_ASAP7_75t_L)                         1.4123
   wire17428/Y (BUFx16f_ASAP7_75t_R)                        1.6902
   u_pipe.response_priority[51]$_DFF_P_/D                   1.9079
   slack (VIOLATED)                                        -0.5543

The plan puts each bank's probe and response stages in the channel above the
bank, so that the long hop lies between the dispatcher or tracker and the
stage, and the hop to the bank is short. ``flow/coucal_pcl/place.tcl`` now
finds every register on a bank pin (directly or through one inverter or
buffer, and only registers of one bank) and places it in the rows of that
bank's channel above its pin, before global placement. The worst hold path
(-152.9 ps at ``u_pipe.cfg_read_data[44]``) and the worst clock-pin slew had
the same cause: registers far from their bank hung at the end of long clock
wires.

.. code-block:: text

   [INFO FLW-0064] Channel stage of u_bank0: 236 registers in 19 rows of the 11.813 um channel.
   [INFO FLW-0064] Channel stage of u_bank3: 236 registers in 20 rows of the 11.990 um channel.

Routing. The two trie rows now stand 2.16 um apart (eight placement rows), so
the wire to ``read_data[0]`` of a northern memory keeps M4 spacing to the
memory below. The strip grows by that gap to 739.530 um (4.68:1).

Static drop. The core grid's straps stopped 0.5 um from each bank. Above
``u_bank0`` and ``u_bank3`` that left the first row's VDD rail without a via
to any M5 strap along the bank's 136 um, so its cells were fed through the
thin M2 rail from the east column. The straps now stop 0.2 um from the banks'
north and south edges. ``make top-check`` gained a rail check (a via from
every row rail to the straps at least every 12 um). On the first routed top it
fails on exactly those two rails, and on the new placement it passes:

.. code-block:: text

   check: FAIL rail at y 90.180 um of ROW_330 has 140.700 um without a via to the straps
   check: FAIL rail at y 391.770 um of ROW_1447 has 140.892 um without a via to the straps
   ...
   check: 10430 row rails, longest stretch without a via 5.400 um (limit 12.0 um), 0 over

Placement and clock tree
------------------------

Repair after placement, with slew and capacitance margins of 20%, left
+0.2 ps of setup on ideal clocks (``resize.tcl``). The floorplan check
passed: 16 chains of 355 to 356 top flops, 74 lockup latches, SLVT 15.0%.

The first clock step on this placement hung ``u_bank2`` and ``u_bank3`` 73 and
83 ps after their targets, because their taps needed nine and ten 60 um stages
even from the root. With a tap buffer every 100 um every bank came within
5 ps of its target:

.. code-block:: text

   [INFO FLW-0952] u_bank2 from net20170 through 3 tap buffers and 0 delay buffers: clocked at 392.9 ps, target 390.2 ps.
   [INFO FLW-0952] u_bank3 from net20170 through 4 tap buffers and 0 delay buffers: clocked at 457.2 ps, target 452.7 ps.
   [INFO FLW-0954] Added 21 delay buffers: clk 705.7 ps, s_axi_aclk 719.5 ps.
   [INFO RSZ-0032] Inserted 5210 hold buffers.

Hold repair needed 5,210 buffers (2,155 before). Read in a scratch session on
placement parasitics with the clock wires on M5, as the tree was built, the
clock step gave setup -127.6 ps, hold +7.3 ps and TNS -13,009 ps. The worst
setup path runs from a response stage register in the channel above
``u_bank0`` into the tracker's merge, with the stage clocked 118 ps after the
tracker (712.8 against 594.5 ps). The port registers of ``clk`` spread from
44 ps before the mean arrival (``u_key.lookup_key``) to 77 ps after it
(``u_tracker.result_data``), against 41.7 ps.

Global route
------------

The first global route on this tree did not converge: after 30 extra
iterations the router dropped the clock trunk's non-default rule and started
again. A scratch route with three congestion iterations and a congestion
report showed why:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1442826        378699           26.25%             0 /  2 / 11779
   M5             1360591        151804           11.16%             0 /  1 / 465
   M7             1498589        233619           15.59%             0 /  0 /  0

Of the 10,000 overflowing gcells, 9,050 lie over ``u_bank0`` and 943 over
``u_bank1``, all vertical. Over a bank the router leaves M7 only about three of
its nine tracks a gcell (read from the gcell grid over ``u_bank3``, where no
net crosses), and 706 nets now cross ``u_bank0`` (626 before). Their overflow
spilled onto M3 and M5, which the bank blocks. With M7's layer adjustment at
0 instead of 0.25 the scratch route fell to 1,864 overflows after three
iterations, and the committed route converged to none after 14:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          8325560       1143333           13.73%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 741578 um

Why the router keeps two thirds of M7 over a bank was not found. The bank's
abstract obstructs M1 to M6 only.

A routed ECO, stopped
---------------------

A scripted ECO for slew, setup and hold was tried on a copy of the first
routed top (4 threads): extraction of the routed wires, ``repair_design``,
``repair_timing -setup`` bounded to 20 passes, ``repair_timing -hold``,
legalization of the new and resized cells only, and an incremental global
and detailed route of the changed nets. The edits took 13 minutes:

.. code-block:: text

   [INFO FLW-0970] ECO start: setup -554.3 ps, hold -152.9 ps, 397 slew and 0 capacitance misses.
   [INFO FLW-0970] ECO after repair_design: setup -554.3 ps, hold -152.9 ps, 73 slew and 0 capacitance misses.
   [INFO FLW-0970] ECO after setup repair: setup -456.0 ps, hold -153.0 ps, 68 slew and 0 capacitance misses.
   [INFO FLW-0970] ECO after hold repair: setup -456.0 ps, hold -99.5 ps, 68 slew and 0 capacitance misses.
   [INFO FLW-0971] ECO: 2250 cells new, resized or moved, wires of 2448 nets removed.

The incremental global route of those 2,448 nets had not finished in two
tries, stopped after 22 and 14 minutes. The start figures equal the
sign-off run's, so the extraction in the script matches sign-off's. The
script is not part of the flow, since it never reached a routed result.

Detailed route
--------------

Detailed routing (``make top-route FLOW_CORES=10``) converged to no
violation, and no antenna violation was found:

.. code-block:: text

   [INFO FLW-0080] Detailed route: no global route guide above M7.
   violations by iteration: 18611, 3819, 3340, 135, 17, 1, 1, 6, 0
   [INFO DRT-0267] cpu time = 13:55:16, elapsed time = 01:43:08, memory = 18268.33 (MB), peak = 23303.42 (MB)
   [INFO ANT-0002] Found 0 net violations.

The routed wirelength is 658,474 um (651,037 um on the first routed top). The
four M4 spacing violations at the trie memories are gone with the gap.

Two copies of the detailed route ran for the first 45 minutes, because a
stopped global route left a second waiting job behind, which started the
route as well. The operating system stopped one of them for want of memory
(two times 23 GB), and the other wrote the database. It then failed on the
log file that both shared, so the fill and copy steps after it were run by
hand (``make coucal_pcl-orfs FLOW_TARGET="do-5_3_fillcell do-5_route
do-5_route.sdc"``). The two copies had the same inputs and thread count.

Sign-off of the routed top
--------------------------

``make top-final`` (12 threads) wrote the GDS with the bank's merged in. The
sign-off command then ran every check but ``drc`` (``--only``, 14 cores,
``--record``). Routing, levels and record failed only on pending rows that no
longer had anything under them, and these rows were removed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  routing      fail pending/*: nothing fails under the pending row coucal_pcl:routing
   FAIL  levels       fail pending/*: nothing fails under the pending row coucal_pcl:levels
   OPEN  slack        fail setup/func/SS: -0.35582 ns, u_pipe.response_rule[49]$_DFF_P_/QN to u_tracker.slot_valid[1]$_SDFF_PP0_/D; 970 of 12710 endpoints miss
   OPEN  slack        fail hold/func/FF: -0.12028 ns, u_dispatch.g_store[2].entry_key[53]$_DFF_P_/QN to u_dispatch.g_bank[1].issued_key[53]$_DFFE_PP_/D; 958 of 12679 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/clk: 0.087046 ns (at most 0.041665), u_key.lookup_key[104]$_DFFE_PP_/CLK; 80 of 252 port registers over
   OPEN  clocks       fail slew/func/TT: 171.59 ps (at most 60), u_pipe.response_rule[50]$_DFF_P_/CLK; 8 of 5874 pins over
   OPEN  electrical   fail slew/func/SS: 431 pins over; worst place17915/A 0.6293 ns (at most 0.32)
   OPEN  ir           fail drop/VDD: 2.0479 % (at most 1.8), 14.3 mV at u_bank2
   OPEN  ir           fail drop/VSS: 2.9853 % (at most 1.8), 20.9 mV at u_bank3
   SIGNOFF FAIL coucal_pcl (not signed off): 22 passed; failed: routing, levels, record; open: ir, slack, clocks, electrical; not run: drc

.. list-table:: First and second routed top
   :header-rows: 1

   * - Figure
     - 78304cc
     - ca10565
   * - Routing violations
     - 4
     - 0
   * - Setup, slow
     - -554.3 ps, 1,068 endpoints
     - -355.8 ps, 970 endpoints
   * - Hold, fast
     - -152.9 ps
     - -120.3 ps, 958 endpoints
   * - Slew pins over, slow
     - 389 (worst 0.656 ns)
     - 431 (worst 0.629 ns)
   * - Port register skew, slow
     - 56.6 ps
     - 87.0 ps
   * - Clock pins over 60 ps slew, typical
     - 3 (worst 361.4 ps)
     - 8 (worst 171.6 ps)
   * - Static drop, VDD / VSS (workload)
     - 95.7% / 2.36%
     - 2.05% / 2.99%
   * - equiv, rtl
     - open
     - pass
   * - levels
     - open (bank OPEN)
     - pass

The project's own checks on the routed netlists (``build/own``):

- ``scripts/flat_timing.sh coucal_pcl``: FLAT FAIL, setup -355.8 ps (func,
  slow), hold -120.3 ps (fast), ``clk`` port register skew 97.7 ps (102 of
  252 over). The bank alone passes in every mode at both corners.
- ``scripts/ir_load.sh coucal_pcl``: IR PASS, VDD 1.358% and VSS 1.676% at
  1.25 times the lookup load (124.4 mW), against 2.25%, and 1.770% and
  2.205% with the bank's own drop, against 3%.
- ``scripts/scan_shift.sh``: SCAN PASS, 18,624 flops in 16 chains of 1,163 to
  1,167 through the routed netlists of both levels.
- ``scripts/bist_gates.sh``: BIST PASS, 20,508 cycles from the request through
  the TAP, no memory failing.

The worst setup path is a response stage register in a bank channel into the
tracker's merge, whose launch clock arrives about 120 ps after the tracker's.
The hold misses are in the dispatcher, between its gated store registers and
the issue registers, and on scan paths between them. The slew misses are the
long wires over the banks, which placement's repair estimated short. The
port registers spread because the key registers near the west edge are
clocked early and the result registers near the east edge late.

Not run: drc, which stays pending, and the routed ECO, which is not in the
flow.
