Top: a clock tree for each channel below the first bank
=======================================================

On the routed top of a1d5f2d (top-clock-estimate), 27 clock nets crossed a
bank, where only M7 is open and the probe buses fill much of it. Their
registers captured 42% of the fast-corner hold misses, and one such net took
214 ps at the slow corner. This run rebuilt the top from its placement with
a new clock step (329ec1a) and a second repair round on the global route
(7cf8de9). Synthesis, floorplan and placement are those of a1d5f2d, and the
bank is that of 02ac1dc.

Cause
-----

The tree builder roots a register tree at the centre of its registers. In
the strip, that centre lay in the channel under ``u_bank0`` (the root buffer
``clkbuf_regs_0_clk`` at 59.3, 301.9 um), so the upper branches of the tree
for the whole north crossed ``u_bank0``. The three channels below
``u_bank0`` hold 222, 220 and 218 registers, the channel stages and lockup
latches of the banks below, and their leaves shared nets with registers on
the far side of a bank. The long-wire repair of the clock step then put
buffers on both sides of the banks. The clock step estimates each of these
nets as a straight wire on M5.

Fix
---

``clock.tcl`` moves the clk sinks of each channel below ``u_bank0`` onto a
net of their own, ``clock_channel_1`` to ``clock_channel_3``. Each is driven
by a chain of BUFx12 that starts in the corner above ``u_bank0`` (east end of
its channel) and runs down the 18.8 um column east of the banks, with a
buffer at least every 100 um and the last one level with its channel. The
tree builder treats each chain as a gate and grows a tree inside each channel
from it. The register tree of the north is left with 3,981 sinks and is
rooted among them.

The clock taps of the memories and banks now follow the same rule. A tap
whose straight run would pass over a bank goes along the channel above
``u_bank0`` to the column, down it and along the channel of its bank, with a
buffer at each end of its run down the column, so that no net of a tap spans
a bank. The register tree leaves of the channels are padded like those of the
north, and the delay padding rounds to the nearest whole buffer.

Results at the clock step
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock step (slow corner, placement estimate)
     - a1d5f2d
     - 329ec1a
   * - Register tree depth
     - 6 to 7 buffers
     - 3 to 4 buffers (north), 2 to 3 (channels)
   * - Register tree leaves before padding
     - 453, from 603.2 to 781.7 ps
     - 489, from 672.4 to 713.8 ps
   * - Leaf delay buffers
     - 1,307
     - 211
   * - Channels against the north (686.7 ps)
     - shared tree
     - 686.2, 689.7 (one delay buffer) and 673.9 ps
   * - Hold before repair (10 ps margin)
     - 2,691 endpoints, -85.1 ps
     - 2,109 endpoints, -77.0 ps
   * - Hold buffers
     - 3,950
     - 2,188
   * - Clock nets with pins on both sides of a bank
     - 27 (routed)
     - 0 of 1,067

The worst hold misses before repair were a scan input
(``u_reset.u_axi_sync.stage1``) and AXI data inputs
(``u_axi.write_address[13]``). They were not sorted further.

Global route
------------

With the new trees, the first repair round on the global route ended at
-1.2 ps of setup, but its incremental reroute fell to -51.9 ps on two long
paths, ``u_pipe.cfg_done[2]`` in the channel under ``u_bank0`` to
``u_axi.bank_reply_data[21]``, and ``u_bank3/bist_fail[2]`` to
``u_pipe.bist_fail[14]``. Both ran through BUFx2 and BUFx3 stages of 117 to
161 ps on wires that the repair had estimated from placement. The repair now
runs a second round on the route that the first one left (7cf8de9):

.. list-table::
   :header-rows: 1

   * - Repair on the global route (8 threads)
     - Setup
     - Hold
     - Slew misses
   * - Start
     - -133.1 ps
     - -8.7 ps
     - 73
   * - First round, after setup and hold repair
     - -1.2 ps
     - +10.0 ps
     - 0
   * - First round, rerouted
     - -51.9 ps
     - +4.7 ps
     - 5
   * - Second round, after setup and hold repair
     - +20.2 ps
     - +10.0 ps
     - 1
   * - Second round, rerouted
     - -4.3 ps
     - +10.0 ps
     - 1

The stage took 24 minutes, with no overflow and 699,761 um of wire.

Detailed route
--------------

The detailed route ran alone at 14 threads and finished clean:

.. code-block:: text

   violations by iteration: 17377, 4006, 3040, 150, 25, 0
   [INFO DRT-0267] cpu time = 13:33:11, elapsed time = 01:10:08, memory = 19765.42 (MB), peak = 25489.48 (MB)
   Total wire length = 619081 um.
   Total number of vias = 507890.

Sign-off
--------

A first whole run of the sign-off command (8 cores) failed its ``clocks``
check on a stale row of ``signoff/pending``: nothing failed under the row any
more, which the command counts as a failure. That run was stopped by hand
during its ``drc`` check, the row was removed, and the whole run was made
again (10 cores, ``--record``):

.. code-block:: text

   SIGNOFF OPEN coucal_pcl (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its ``drc`` check passed in 41 minutes, on 237 of the die's 1,184 windows,
with 167,696 markers in 18 rules that stock blocks break too and none in any
other. LVS traced clean, and ``levels`` passed against the bank's whole run.
The items that stay open:

.. code-block:: text

   fail setup/func/SS: -0.038802 ns, u_tracker.slot_lookup[6]$_DFF_P_/QN to u_tracker.best_priority[333]$_SDFFE_PP0P_/D; 306 of 12727 endpoints miss, by 3.917 ns in all
   fail hold/func/FF: -0.023567 ns, u_pipe.bank_probe_key[388]$_DFF_P_/QN to u_bank3/probe_key[28]; 171 of 12696 endpoints miss, by 1.972 ns in all
   fail hold/func/SS: -0.000402 ns, u_dispatch.g_store[7].entry_key[114]$_DFF_P_/QN to u_dispatch.g_bank[3].issued_key[116]$_DFFE_PP_/SI; 1 of 12696 endpoints miss
   fail output_setup/shift/SS: -0.02889 ns, u_bank3/scan_out[11] to scan_out[11]; 1 of 100 endpoints miss
   fail hold/shift/SS: -0.020436 ns, scan_in[12] to u_reset.u_axi_sync.stage1$_DFF_P_/SI; 13 of 12704 endpoints miss
   fail hold/shift/TT: -0.024696 ns, scan_in[12] to u_reset.u_axi_sync.stage1$_DFF_P_/SI; 79 of 12704 endpoints miss
   fail slew/func/SS: 9 pins over; worst place15941/A 0.3644 ns (at most 0.32), place15938/A 0.3423 ns (at most 0.32)
   fail drop/VDD: 2.0459 % (at most 1.8), 14.3 mV at u_bank0 (69.552, 346.24)
   fail drop/VSS: 2.9846 % (at most 1.8), 20.9 mV at u_bank3 (69.552, 44.253)

.. list-table::
   :header-rows: 1

   * - Routed top, sign-off
     - a1d5f2d
     - 7cf8de9
   * - Setup, slow corner
     - -70.8 ps (444 endpoints, -5.68 ns)
     - -38.8 ps (306 endpoints, -3.92 ns)
   * - Hold, fast corner
     - -97.4 ps (635 endpoints)
     - -23.6 ps (171 endpoints)
   * - Hold, slow corner
     - -70.5 ps (77 endpoints)
     - -0.4 ps (1 endpoint)
   * - Pins over the slew limit, slow corner
     - 35
     - 9
   * - Port register skew, slow corner
     - 72.0 ps (33 of 252 over)
     - passes
   * - Clock pin slew, typical corner
     - 296.4 ps (6 pins over)
     - passes
   * - Static drop, VDD and VSS
     - 2.06% and 2.98%
     - 2.05% and 2.98%
   * - Placed cells
     - 42,017
     - 39,146
   * - Wire length
     - 634,457 um
     - 619,081 um

The half-cycle path from the lockup latch into ``u_bank0``'s scan input,
the worst setup path of a1d5f2d at -70.8 ps, now has +66.6 ps. Its latch had
been clocked at 867 ps through a crossing net, and the bank 327 ps after the
clock edge.

The worst setup path is the tracker's merge, about 800 ps of logic from
``u_tracker.slot_lookup[6]``, whose register is clocked at 681 ps while the
capture register is clocked at 598 ps. After padding, the clock step had put
every register tree leaf between 684.6 and 713.8 ps, so the routed clock
still departs from the clock step's estimate by tens of picoseconds inside
the north.

The worst hold paths at the fast corner run from the channel stages into a
bank's probe inputs, whose Liberty view asks for 113 ps of hold after the
bank's clock pin. The bank's tap is mostly wire, and wire delay scales less
between the corners than cell delay (one set of RC rules serves both), so at
the fast corner the tap reaches ``u_bank3/clk`` at 286 ps, only 56 ps ahead of
the launching register (342 ps), where the clock step had set the bank's pin
258 ps ahead of its channel's registers at the slow corner (469.2 against
726.9 ps). The shift-mode misses are the scan output of ``u_bank3``'s chain
11 at the top port, and the scan input ports' hold into the AXI clock's
registers.

The project's own checks
------------------------

On the routed netlists and sign-off parasitics of this database, as the
first whole run exported them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh`` (top with the bank's netlist)
     - SCAN PASS: 18,633 flops in 16 chains of 1,164 to 1,167
   * - ``scripts/flat_timing.sh coucal_pcl``
     - FLAT FAIL: setup -38.8 ps (func, capture and bist, slow), shift setup -27.3 ps, hold -16.4 ps (slow) and -33.4 ps (fast); clk port register skew 25.2 ps slow and 37.1 ps fast, none of 252 over
   * - ``scripts/ir_load.sh coucal_pcl``
     - IR PASS: top 1.23% VDD and 1.68% VSS at 1.25 times the stated load, 1.64% and 2.20% with the bank's own drop
   * - ``scripts/bist_gates.sh``
     - BIST PASS: 20,508 cycles through the TAP on the routed netlists of both levels, no macro failing

What was not done
-----------------

No routed ECO is in the flow, so the hold, slew and setup misses stand as
routed. The clock step, the global route and the final step ran at 8 threads
and the detailed route at 14, so the stages repeat exactly only at those
counts. The typical corner and the shift-mode misses were not traced
further than the lines above. ``make top-check`` was not run again, since
the placement is that of a1d5f2d.
