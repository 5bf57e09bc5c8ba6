Top: decoded slot select in the tracker
=======================================

On the routed top of c8ab365 (runs/top-eco) the merge into the tracker's
reorder entries held 226 of the 262 setup misses at the slow corner, from
``u_tracker.slot_lookup`` to ``best_rule``, ``best_priority``,
``outstanding`` and ``best_hit``. This run changes the tracker's RTL
(918a8c4, b9eae44) and rebuilds the top from synthesis with the bank of
02ac1dc.

Cause
-----

The earlier record of this miss (DR-16) read it as clock skew, since the
report shows the launch clock at 698.6 ps and the capture clock at 627.1 ps.
Read in full, the two clock paths share the root, the delay chain and
``clkbuf_0_clk_regs`` (489 ps late, 435 ps early), and the 54 ps of clock
reconvergence pessimism removes that difference. Below the common buffer the
launch branch takes 209.5 ps at the late derate and the capture branch
191.9 ps at the early derate, which is 199.5 and 202.0 ps without the 5%
derate. The registers are therefore clocked within 3 ps of each other, and
the 17.5 ps that the clocks cost is the derate of the two branches.

.. code-block:: text

    0.6986 ^ u_tracker.slot_lookup[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    0.8019 v u_tracker.slot_lookup[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
    0.8356 v place16733/Y (BUFx6f_ASAP7_75t_L)
    0.8915 v place16732/Y (BUFx2_ASAP7_75t_SL)
    0.9483 v _41931_/Y (OR4x1_ASAP7_75t_SL)
    0.9971 v place15266/Y (BUFx5_ASAP7_75t_SL)
    1.1463 v _42076_/Y (OA33x2_ASAP7_75t_SL)
    ...
    1.5066 v u_tracker.best_rule[496]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   -0.0359   slack (VIOLATED)

The data path is 808 ps. The first 448 ps compare the registered 5-bit
lookup of each slot with each entry's number and fan the result out to the
entry's 33 select gates (68 loads on ``place15266``). Only then does the
32-bit rank compare against the entry's best result begin.

Fix
---

The slot register now also holds each slot's lookup decoded, one bit per
entry and cleared when the slot is not kept, so the merge into an entry
starts from a register bit. The decode moves ahead of the register, beside
the pairwise rank compare of the four responses that decides which slots are
kept (42.7 ps of slack there on the routed top). The binary lookup stays for
the head entry's bypass. An assertion holds the decoded row to the binary
lookup in every checked cycle of the bench. The tracker gains 128 flops and loses
the per-entry compare gates, and the cycle behaviour is unchanged: every
bench run passes with the same figures.

Clock estimate
--------------

DR-20 planned to estimate the clock wires from the routed extraction in this
rebuild. The clock arrival at all 5,883 register clock pins of the routed top
of c8ab365 was compared with the placement estimate on its own database for
several clock wire values (``set_wire_rc -clock``). Each row is the estimate
less the routed arrival, in ps.

.. list-table::
   :header-rows: 1

   * - Clock wire R, C
     - Register tree, mean and spread (sd)
     - Channel 1
     - Channel 2
     - Channel 3
   * - M5 (0.0193 kohm, 0.1716 fF per um), used
     - +28.3, 8.8
     - +69.8
     - +56.3
     - +99.8
   * - 0.0193, 0.140
     - -5.6, 10.5
     - +22.7
     - +5.2
     - +43.0
   * - 0.0193, 0.120
     - -27.5, 12.7
     - -7.7
     - -27.8
     - +6.0
   * - 0.0193, 0.085
     - -67.1, 17.4
     - -62.2
     - -87.0
     - -60.9

No single value puts the three channel trees and the register tree in the
same relation as routed, and every lower capacitance spreads the register
tree's error further. The chain nets of the channels carry no non-default
rule, so the low routed capacitance comes from their sparse surroundings and
not from double spacing. The M5 estimate was kept, since it predicts the
register tree best, and the early channel trees stay with the routed ECO.

Results
-------

The top was built from synthesis to GDS at b9eae44 and run through sign-off
whole (``--record``). Its global route repair ran three rounds (37d9c19).

.. code-block:: text

   [INFO FLW-0975] Global route repair second rerouted: setup -14.3 ps, hold 10.0 ps, 19 slew and 0 capacitance misses.
   [INFO FLW-0975] Global route repair third rerouted: setup -6.8 ps, hold 10.0 ps, 19 slew and 0 capacitance misses.
   fail setup/func/SS: -0.027103 ns (at least 0), u_bank1/scan_out[15] to u_pipe.response_priority[37]$_DFF_P_/SI; 31 of 12964 endpoints miss, by 0.2283 ns in all
   fail hold/func/FF: -0.032687 ns (at least 0), u_dispatch.g_store[0].entry_key[6]$_DFF_P_/QN to u_dispatch.g_bank[1].issued_key[6]$_DFFE_PP_/D; 115 of 12933 endpoints miss, by 1.252 ns in all
   fail slew/func/SS: 20 pins over; worst wire20603/A 0.3884 ns (at most 0.32), _31954_/A2 0.3858 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - c8ab365 (runs/top-eco)
     - b9eae44
   * - Cells after synthesis (the flow's count)
     - 33,646
     - 32,616
   * - Global route, setup after the last reroute
     - -48.2 ps (two rounds)
     - -6.8 ps (three rounds)
   * - Setup, slow corner (func, capture, bist)
     - -44.3 ps, 262 endpoints, -3.15 ns
     - -27.1 ps, 31 endpoints, -0.23 ns
   * - Setup misses in the tracker's merge
     - 226 endpoints, worst -35.9 ps
     - none
   * - Hold, fast corner
     - -35.7 ps, 74 endpoints
     - -32.7 ps, 115 endpoints
   * - Hold, typical and slow corners
     - -24.3 ps, -8.6 ps
     - -20.6 ps, -2.1 ps
   * - Slew misses, slow corner
     - 10 (worst 0.362 ns)
     - 20 (worst 0.388 ns)
   * - Drop at the sign-off load, VDD and VSS
     - 0.71%, 1.15%
     - 0.71%, 1.15%
   * - Wire
     - 632,690 um
     - 605,540 um
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF FAIL (levels), open: slack, electrical

The setup misses left are a scan path from ``u_bank1``'s last scan cell to a
response stage's scan input (-27.1 ps, one endpoint), the decode ahead of
the new register (``u_pipe.response_lookup`` to ``u_tracker.slot_select``,
-14.4 ps, 13 endpoints) and the head entry's read into ``result_data``
(-7.9 ps, 16 endpoints). The fast-corner hold misses are now led by the
dispatcher's queue entries into its issue registers (-32.7 ps, 63 endpoints)
and by the key input (``key_data`` to ``u_key.lookup_key``, -27.2 ps, 22
endpoints). The slew misses doubled, and the global route's repair had left
19 of them.

The project's own checks on the routed netlists (bank of 02ac1dc): scan
shift passes through 16 chains of 1,172 to 1,175 flops (18,761 in all), BIST
through the TAP passes in 20,508 cycles, the floorplan check passes (11.9%
SLVT, 70 lockup latches), and the drop check at 1.25 times the heavier load
passes at the top (0.79% VDD in lookups, 0.97% VSS in BIST, 1.72% and 1.81%
with the bank), while that bank's own share fails as before. Flat timing
fails: setup -33.9 ps at the slow corner, hold -32.7 ps at the fast corner,
and 16 scan input pins of the chains' first cells, fed from ``scan_in``, are
unconstrained in the functional modes, as they were in release 1.0. Port
register skew on ``clk`` is 31.4 ps against 41.7 ps.

``levels`` failed because the bank's report was written before the tracker's
RTL changed, and the bank's sign-off bench covers the whole design. A bank
run from the same files passed (runs/bank-grid-bist).

Not run on this top: the routed ECO (``make top-eco``), which took hold from
-35.7 to -2.7 ps and the slew misses from 10 to 2 on the last top
(runs/top-eco-guides).
