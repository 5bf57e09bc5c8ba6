Top: first detailed route
=========================

The top was routed through the committed flow for the first time
(``make top-route FLOW_CORES=12`` at e90bb6a), on the global route of
top-global-route with the repair after global routing skipped. The guard of
``flow/coucal_pcl/detail_route.tcl`` found no guide above M7 and set the
detailed router's top layer back to M7.

.. code-block:: text

   [INFO FLW-0080] Detailed route: no global route guide above M7.
   [INFO DRT-0199]   Number of violations = 17618.
   [INFO DRT-0199]   Number of violations = 3841.
   [INFO DRT-0199]   Number of violations = 3416.
   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0267] cpu time = 16:59:57, elapsed time = 01:40:50, memory = 19657.96 (MB), peak = 25109.20 (MB)
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 1 h 44 min at 12 threads, and its first pass alone took
28 minutes. The routed wirelength is 651,037 um, against 729,850 um in the
global route. No wire lies on M8 or M9. Antenna checking found no violation,
and 135,606 fill cells were placed.

Four violations stayed through the last 59 iterations
------------------------------------------------------

All four are M4 spacing between the wire to ``read_data[0]`` of a northern
trie memory (level 1 or 2) and the obstruction of the southern memory below
it:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_source_trie.g_level\[3\].u_memory.u_macro net:u_source_trie.g_level\[1\].u_memory.read_data\[0\]
     bbox = (33.6260, 569.6560) - (33.6500, 569.7120) on Layer M4

The two trie rows abut: ``flow/coucal_pcl/macros.tcl`` starts the southern row
at the northern row's bottom edge, so the rows are 8 nm apart
(569.656 and 569.664 um). ``read_data[0]`` is the pin nearest that edge, and
no wire can reach it on M4 without coming within spacing of the memory below.
No ECO on the routed database can mend that. The fix is a gap between the rows
in the floorplan, taken from the four bank channels, which moves every later
stage of the top.

First sign-off run of the routed top
------------------------------------

``make top-final`` first failed in the GDS merge, because the bank's GDS was
not given to it (``LEF Cell 'probe_bank' has no matching GDS/OAS cell``). The
top's configuration now names it. The sign-off command then ran on the routed
top at 78304cc with every check but ``drc`` (``--only``, 12 cores,
22 minutes), since drc is most of a top run. A drc run of its own (3 cores)
was started beside it. It had finished 72 of its 237 windows after 47 minutes
and was not completed, so the top has no DRC figure yet.

.. code-block:: text

   SIGNOFF FAIL coucal_pcl (not signed off): 7 passed; failed: gatesim, structure, placement, macros,
   grid, antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions; open: equiv, rtl,
   crossings, routing, ir, slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt,
   faults; not run: drc

Every failed check failed on one item only: a pending row under which nothing
fails any more. Those thirteen rows are removed. The checks that stay open:

.. list-table:: Routed top, first sign-off run without drc
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as far as read
   * - routing
     - 4 M4 spacing violations
     - the trie rows abut (above)
   * - slack
     - setup -554.3 ps (slow, 1,068 endpoints), hold -152.9 ps (fast), ``scan_out`` -511.4 ps in shift
     - no repair after global routing; the worst setup path runs from ``u_bank3/resp_priority[6]`` to its channel register
   * - electrical
     - 389 pins over 0.32 ns at the slow corner, worst 0.656 ns
     - long nets, again for want of that repair
   * - clocks
     - port register skew 56.6 ps against 41.7 ps; 3 clock pins over 60 ps at the typical corner (361.4 ps)
     - not read yet
   * - ir
     - VDD 95.7% at ``clkbuf_5_5_0_clk_regs`` (1.836, 391.77 um), VSS 2.36%, against 1.8%
     - the west end of the channel above ``u_bank0`` is barely joined to the grid; the flow's own final report also gave a VDD drop above 100%
   * - equiv, rtl
     - 64 and 68 bank inputs differ
     - the banks' ``scan_in`` pins, which scan stitching drives after synthesis, and the constant bits of ``probe_tuple``
   * - crossings
     - two synchroniser entries match nothing
     - they named RTL signals; named by their source registers, they pass (a crossings run of its own, 129 s)
   * - levels
     - the bank is OPEN
     - its slew miss (bank-slew-eco)

LVS (metal and vias traced to the cells' pins), the grid's connectivity,
antennas, gate-level simulation, equivalence apart from the bank inputs,
structure, the constraints and the bench and mutants all passed. Figures from
that run: 651,040 um of wire, 180.2 mW, 51,432 timed endpoints.

The project's own checks on the routed top
------------------------------------------

Run on the sign-off run's routed netlists and parasitics:

.. code-block:: text

   flat_timing:   level,mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps
   flat_timing:   coucal_pcl,func,SS,-562.311,-59607.246,-139.248,-45478.117
   flat_timing:   coucal_pcl,func,FF,-211.874,-1085.040,-156.369,-101484.086
   flat_timing:   coucal_pcl,shift,SS,-449.392,-3551.258,-139.248,-45478.117
   flat_timing: FAIL: func/SS: 203 port registers of clk are over 41.665 ps from the mean
   ir_load: coucal_pcl VDD: 119.429% (836.000 mV) at 1.25 times the lookups load of 124.394 mW, limit 2.25%: FAIL
   ir_load: coucal_pcl VSS: 1.330% (9.310 mV) at 1.25 times the lookups load of 124.394 mW, limit 2.25%: pass

Flat timing agrees with the sign-off run to within 8 ps on setup. Both drop
analyses put the worst VDD point on the same cell, ``clkbuf_5_5_0_clk_regs``
at (1.836, 391.77) um, in the first row above ``u_bank0`` at the west edge.
The grid there was read in a scratch session. The cell sits in the first
row above the bank (``ROW_1447``, y = 391.77 to 392.04 um, flipped), whose VDD
rail is the one at its bottom edge, y = 391.761 to 391.779 um. The M5 VDD
straps stop at y = 391.75 um, where the grid is cut around the bank, and no
via joins that rail to them, while the rail one row up has its via stack at
every strap. The first row above a bank therefore hangs on a rail with no
vias. Letting the straps reach that rail, or keeping that row empty, is the
fix, and the rows above the other banks need the same look.

On the same routed netlists of both levels, the scan shift simulation passed
(``SCAN PASS``, 16 chains of 1,163 to 1,167 flops) and so did BIST through the
TAP (``BIST PASS``, ``bist_cycles 20508 (limit 25000)``, no macro failing,
simulation 873 s).
