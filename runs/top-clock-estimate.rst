Top: clock nets timed as the clock step built them
==================================================

The top rebuilt from the RTL of 65cb6f7 (top-bank-reset) reached global
routing, where its repair took 6,314 hold buffers and the reroute after them
fell to -506.0 ps of setup. This run kept that top's synthesis, placement and
clock trees, and changed only how the repair on the global route times the
clock nets (a1d5f2d).

Cause
-----

The clock step builds and balances the trees with clock wires estimated on
M5. The repair on the global route timed every net, clock nets too, on the
global route's estimate. To see which of the two the routed top follows, the
clock arrival at every standard-cell register of the routed top of 5a291a5
was read at the slow corner in three ways: the clock step's estimate on its
clock-tree database, the global route's estimate on the same database, and
the sign-off extraction of the routed database. 5,882 register clock pins
were compared.

.. list-table::
   :header-rows: 1

   * - Clock arrival at the registers (5a291a5, slow corner)
     - Mean
     - 5th to 95th percentile
   * - Clock step, M5 estimate
     - 755.7 ps
     - 736.3 to 790.0 ps
   * - Global route estimate
     - 806.5 ps
     - 728.2 to 875.8 ps
   * - Routed, sign-off extraction
     - 702.4 ps
     - 648.5 to 747.9 ps

Against the clock step, the global route moved a register's clock by -24 to
+101 ps, and the routed top by -104 to +18 ps. The global route's estimate
is therefore no better a guide to the routed clock than the clock step's,
and it spreads the registers three times as wide. The hold repair on it
buffered misses that came from that spread, and the incremental reroute of
thousands of new cells then broke setup.

Fix
---

``grt_repair.tcl`` now writes the global route's estimate as SPEF, replaces
the clock nets' parasitics by the placement estimate with clock wires on M5,
which the clock step used, and reads the merged file back. The clock nets are
found from the clock ports through buffers, inverters and clock gates (2,192
nets, 2,048 with parasitics). A net left out of a SPEF file that is read has
no parasitics at all: a first trial that only dropped the clock nets clocked
``u_pipe.cfg_read_data[125]`` at 330 ps instead of 778 ps.

Results
-------

Both runs start from the same clock-tree database (e4084c4 files). Global
routing at 8 threads.

.. list-table::
   :header-rows: 1

   * - Global route repair
     - c98c1fa
     - a1d5f2d
   * - Start
     - setup -199.2 ps, hold -106.9 ps, 219 slew misses
     - setup -123.7 ps, hold -7.0 ps, 218 slew misses
   * - After slew repair
     - setup -199.2 ps, hold -106.9 ps, 2 slew misses
     - setup -75.2 ps, hold -11.0 ps, 1 slew miss
   * - After setup repair
     - -62.6 ps (``u_bank0/scan_in[0]``)
     - +17.4 ps (``u_bank0/scan_in[10]``)
   * - Hold buffers
     - 6,314
     - 140
   * - After the incremental reroute
     - setup -506.0 ps, hold -70.0 ps, 407 slew misses
     - setup -32.4 ps, hold +3.4 ps, 9 slew misses
   * - Stage time
     - 43 minutes
     - 33 minutes

The worst path after the reroute runs from ``u_pipe.cfg_done[3]`` in the
channel above ``u_bank3`` to ``u_axi.bank_reply_data[21]`` in the north,
about 400 um, and its launch leaf is clocked 134 ps after its capture leaf.

Detailed route and sign-off
---------------------------

The detailed route ran at 14 threads and finished clean:

.. code-block:: text

   violations by iteration: 17760, 3816, 3190, 143, 3, 3, 0
   [INFO DRT-0267] cpu time = 12:30:38, elapsed time = 01:02:07, memory = 20360.37 (MB), peak = 26317.67 (MB)
   Total number of vias = 525631.

The sign-off command then ran every check but ``drc`` (``--only``, 9
cores, ``--record``), and ``drc`` in a run of its own (6 cores):

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.070767 ns, scan_lockup_3_0_clk/Q to u_bank0/scan_in[3]; 444 of 12727 endpoints miss, by 5.681 ns in all
   OPEN  slack        fail hold/func/SS: -0.070483 ns, u_dispatch.g_bank[2].issued_key[9]$_DFFE_PP_/QN to u_dispatch.g_bank[2].issued_key[15]$_DFFE_PP_/SI; 77 of 12696 endpoints miss
   OPEN  slack        fail hold/func/FF: -0.09741 ns, u_bank0/cfg_read_data[1] to u_pipe.cfg_read_data[1]$_DFF_P_/D; 635 of 12696 endpoints miss, by 12.46 ns in all
   OPEN  electrical   fail slew/func/SS: 35 pins over; worst wire24398/A 0.4094 ns (at most 0.32), wire18527/A 0.3969 ns (at most 0.32)
   OPEN  clocks       fail port_skew/func/SS/clk: 0.072029 ns (at most 0.041665), u_key.lookup_key[31]$_DFFE_PN_/CLK at 0.7616, mean 0.6896; 33 of 252 port registers over
   OPEN  clocks       fail slew/func/TT: 296.43 ps (at most 60), u_pipe.bank_probe_key[194]$_DFF_P_/CLK; 6 of 5882 pins over
   OPEN  ir           fail drop/VDD: 2.059 % (at most 1.8), 14.4 mV at u_bank0 (69.552, 346.24)
   OPEN  ir           fail drop/VSS: 2.9843 % (at most 1.8), 20.9 mV at u_bank3 (69.552, 44.253)
   FAIL  levels       fail probe_bank: build/signoff/probe_bank/report.json says PASS, but changed since: rtl/key_input.sv, rtl/probe_pipe.sv

.. list-table::
   :header-rows: 1

   * - Routed top, sign-off
     - 5a291a5
     - a1d5f2d
   * - Setup, slow corner
     - -222.6 ps (657 endpoints)
     - -70.8 ps (444 endpoints)
   * - Hold, fast corner
     - -20.3 ps (199 endpoints)
     - -97.4 ps (635 endpoints)
   * - Pins over the slew limit, slow corner
     - 93
     - 35
   * - Port register skew, slow corner
     - 62.8 ps (7 of 252 over)
     - 72.0 ps (33 of 252 over)
   * - Clock pin slew, typical corner
     - 74.6 ps (6 pins over)
     - 296.4 ps (6 pins over)
   * - Placed cells
     - 42,895
     - 42,017
   * - Wire length
     - 634,066 um
     - 634,457 um

The RTL changes removed the reset and key register misses, and the setup
misses that are left are the half-cycle path from a lockup latch into a
bank's scan input (-70.8 ps) and the tracker's merge (-46 ps). Hold got
worse. On 5a291a5, the routed clock of a register differed from the clock
step's estimate by -104 to +18 ps, a spread far wider than the repair's hold
margin of 10 ps. The 3,299 hold buffers that the repair on the global
route's own clock estimate had added there covered part of it.

The ``levels`` failure was a stale record. The bank's whole run on record was
made before the two RTL changes in the top's files, which its configuration
also lists. The bank's layout has not changed. Its whole run, made again on
the same GDS (4 cores), gave SIGNOFF PASS (28 passed), and ``levels`` of the
top then passed in a run of its own (``--only levels``). The drc run passed
3 of 3 items in 53 minutes, on 237 of the die's 1,184 windows, with 167,846
markers in the 19 rules that stock blocks break too and none in any other.

A whole run of the command on the same database (8 cores, ``--record``, 50
minutes) then gave the same figures in every item, with ``drc`` and
``levels`` passing:

.. code-block:: text

   SIGNOFF OPEN coucal_pcl (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Clock nets across the banks
---------------------------

The worst setup path, the worst hold paths at the slow and the fast corner,
and the worst clock pin slew each have a register on a clock net that
crosses a bank. The lockup latch of the worst setup path, and the capture
register of the worst fast-corner hold path (``u_pipe.cfg_read_data[1]``),
are clocked through ``wire18617``, a buffer that the clock step's long-wire
repair placed in the channel below ``u_bank0`` (92.5, 301.9 um). Its net
runs across the bank to four leaf delay buffers above it (44 to 51 um, 395
to 399 um), where the bank leaves only M7 open. In the flat timing at the
slow corner:

.. code-block:: text

     4   49.00   14.11   36.32 1029.04 v wire18617/Y (BUFx12f_ASAP7_75t_SL)
     1    0.87   31.56  213.97 1243.01 v leaf_delay_0_7818707/Y (BUFx4_ASAP7_75t_L)

The slow-corner hold path (``u_dispatch.g_bank[2].issued_key[9]`` into the
scan input of ``issued_key[15]``) is captured through ``wire18618``, whose
net crosses ``u_bank0`` too, and the register with the worst clock pin slew
(296.4 ps at ``u_pipe.bank_probe_key[194]``) sits on leaf 403, whose buffer
lies below ``u_bank1`` and whose registers lie above it.

A search of the routed database found 27 clock nets whose pins lie on both
sides of a bank: 14 nets of the long-wire buffers, 7 tree nets (the root net
``clk_regs`` among them), 4 leaf nets with 8 to 10 registers each, and 2
nets of the tap to ``u_bank3``, which cross banks by design. The clock step
estimates each of them as a straight wire on M5.

To see how many misses they explain, the hold misses were listed in an
OpenROAD session of this database with the sign-off parasitics and the
``func`` constraints (657 endpoints at the fast corner, where the command
counted 635). Leaving out the six nets that every register shares (the root
and upper tree nets, the clock port's long-wire buffer and the tap nets), 21
crossing nets remain, and 683 of the 5,890 registers are clocked through one
of them:

.. list-table::
   :header-rows: 1

   * - Hold misses
     - Endpoints
     - Captured through a crossing net
   * - Fast corner
     - 657
     - 276
   * - Slow corner
     - 78
     - 54

The crossing nets hold 12% of the registers and 42% of the fast-corner
misses, so they are one cause but not the only one. The other 381 were not
sorted.

The project's own checks
------------------------

On the routed netlists and sign-off parasitics of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh`` (top with the bank's netlist)
     - SCAN PASS: 18,633 flops in 16 chains of 1,164 to 1,167
   * - ``scripts/flat_timing.sh coucal_pcl``
     - FLAT FAIL: setup -94.1 ps (func, slow), shift setup -34.8 ps, hold -71.9 ps (slow) and -100.8 ps (fast); clk port register skew 98.1 ps (199 of 252 over at the slow corner)
   * - ``scripts/ir_load.sh coucal_pcl``
     - IR PASS: top 1.67% VDD and 1.68% VSS at 1.25 times the stated load, 2.09% and 2.20% with the bank's own drop
   * - ``scripts/bist_gates.sh``
     - BIST PASS: 20,508 cycles through the TAP on the routed netlists of both levels, no macro failing

The flat timing's worst setup path is the lockup latch ``scan_lockup_3_0_clk``
into the first scan register of ``u_bank0``'s queue, 94.1 ps short of the
half cycle, with the latch's clock through ``wire18617``. Flat port register
skew is larger than the sign-off command's, since it counts the bank's
registers into the mean.

Routed ECO trial
----------------

A trial ECO, not in the flow, was run on a copy of this routed database with
the sign-off parasitics of both corners (12 threads). It upsized the drivers
of nets over the slew limit, ran ``repair_design`` and ``repair_timing -hold``
at a 5 ps margin, legalized only the new and resized cells, destroyed the
wires of every net on them, and routed those nets again:

.. code-block:: text

   ECO: Start: setup -70.8 ps (445 endpoints), hold -97.4 ps (699 endpoints), 35 slew misses
   ECO: 32 nets over the slew limit, 21 drivers upsized.
   Inserted 2846 hold buffers.
   ECO: Edited, new wires not extracted: setup -70.8 ps, hold 5.0 ps, 14 slew misses
   ECO: 2868 cells new, resized or moved, 5002 nets to reroute.
   violations by iteration: 11594 (27 minutes), 1906 (25 minutes)

The kernel stopped the detailed route for lack of memory in its third
iteration (27.5 GB resident), while the whole sign-off run of this database
ran beside it. The trial gave no routed result, and its hold and slew
figures are before routing.

What was not done
-----------------

No routed ECO is in the flow, so the hold misses, the 35 slew misses and the
clock nets across the banks stand as routed. The half-cycle path from a
lockup latch into a bank's scan input is timed in the functional modes,
because the bank's view has no scan-enable condition. No exception was
written for it, since none has a proof yet.

The next clock step should keep the register tree's leaf nets and long-wire
buffers from spanning a bank, so that each channel and the northern logic
are clocked from buffers on their own side, and the hold repair on the
global route then meets a clock that the routed top keeps.
