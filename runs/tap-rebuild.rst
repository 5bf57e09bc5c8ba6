Both levels rebuilt with the TAP mends, the shared bump array and scan_en timed
===============================================================================

This run rebuilds both levels from their sources in an empty build folder,
the bank with the files of 53118ae and the top with those of edca98f. Four
changes go in with it:

- The TAP updates the instruction, the test mode and the BIST request on the
  falling edge of TCK and resets them on the edge that enters
  Test-Logic-Reset, and a core reset no longer restarts a BIST run that a
  stopped TCK holds requested (DR-24, DR-25). The MBIST engine is shared by
  both levels, so the bank's netlist changes with it.
- The top's bumps stand on one 50 um array whose 45 sites alternate between
  VDD and VSS (DR-26).
- ``shift`` leaves ``scan_en`` free at both levels, so the sign-off times it
  (DR-27).
- The bank check counts the SLVT cells of the placed and the routed bank
  (DR-28).

Bank
----

The bank was rebuilt from its sources with the files of 53118ae, at 8
threads, in 46 minutes from synthesis to its abstract views. Its detailed
route took 35.5 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 4,037
     - 695
     - 552
     - 21
     - 8
     - 8
     - 0

The whole sign-off run (4 cores, ``--record``, ``build/signoff/probe_bank``)
gave SIGNOFF PASS with 28 checks passing::

  PASS  slack        72 of 72 items passed, 301 s
  PASS  ir           2 of 2 items passed, 605 s
  SIGNOFF PASS probe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank of 41ad691 (bank-grid-bist)
     - Bank of 53118ae
   * - Setup, slow corner
     - +43.3 ps
     - +36.6 ps (``cfg_address[0]`` into ``u_config.source_high[10]``)
   * - Hold, fast corner
     - +8.0 ps
     - +6.4 ps
   * - ``scan_en`` in ``shift``, setup at the slow corner
     - not timed
     - +2,799.5 ps (into a probe queue clock gate's SE)
   * - ``scan_en`` in ``shift``, hold
     - not timed
     - +16.4 ps at the typical corner
   * - Drop at the sign-off load
     - 0.25% VDD, 0.25% VSS
     - 0.24% VDD, 0.30% VSS
   * - Cell area, placed cells
     - 2,327.4 um2
     - 2,342.2 um2, 15,009 cells
   * - Wire
     - not recorded here
     - 121,880 um, 0 violations

``make bank-check-routed`` counted 1,187 SLVT cells of 10,647 placed (11.1%)
and 1,213 of 15,009 routed (8.1%), against 32%. The scan shift through the
bank's routed netlist passed (16 chains of 202 and 203 flops), and flat
timing passed in every mode, with ``scan_en`` at +2,799.2 ps setup and
+35.5 ps hold at the slow corner and +9.7 ps hold at the fast corner.

Top
---

The top took 196 minutes from synthesis to GDS (``make top-final``), at 8
threads up to global routing and 14 in detailed routing and the ECO.
Placement, the clock step and global routing ran as before. Global routing
had no overflow, and its third reroute ended at -60.4 ps on the flow's
merged constraints, again only on the hop from ``u_bank1``'s scan output to
the next chain flop, which ``scan_en`` free makes a half-period path and
the sign-off modes drop. The next worst path had +20.2 ps, and hold +10.0 ps::

  [INFO FLW-0975] Global route repair third rerouted: setup -60.4 ps, hold 10.0 ps, 18 slew and 0 capacitance misses.

The flow's detailed route took 58 minutes, with 10,689, 2,167, 1,572, 27, 4,
4 and 0 violations over its iterations and 607,687 um of wire. The routed
ECO then took 77 minutes (repair 22, route 55) and repaired each mode on the
routed extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End (extraction read again)
     - Cells changed
   * - ``func``, three rounds
     - setup -4.6 ps (6), hold -33.5 ps (26), 19 slew misses
     - setup -3.0 ps (3), hold +4.0 ps
     - 81
   * - ``shift``
     - setup +605.5 ps, hold +1.3 ps
     - hold +4.0 ps
     - 2
   * - ``capture``, three rounds
     - setup -3.0 ps (3)
     - setup +2.9 ps
     - 3
   * - ``bist``
     - setup +2.9 ps, hold +4.0 ps
     - unchanged
     - 0

Its route step upsized 6 drivers of the 19 nets over the slew limit and
split 13 nets with a buffer at their detour, then routed the nets of 105
changed cells again (10,897, 2,081, 1,637, 22, 1, 1 and 0 violations,
607,219 um). On its own extraction of
that route every mode had setup +1.6 ps, hold -7.9 ps on two endpoints
(the worst ``u_dispatch.g_bank[1].issued_key[30]`` into the channel stage
``u_pipe.bank_probe_key[150]`` at the fast corner) and 5 pins over the slew
limit, the worst ``wire15070/A`` at 332.4 ps.

The whole sign-off run (12 cores, ``--record``, ``build/signoff/coucal_pcl``)::

  PASS  ir           2 of 2 items passed, 831 s
  PASS  drc          3 of 3 items passed, 1767 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN coucal_pcl (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of ebafd8d (top-eco-rounds)
     - Top of edca98f
   * - Setup, slow corner
     - +0.9 ps
     - +3.2 ps
   * - Hold
     - -1.2 ps (fast, 1 endpoint)
     - -7.9 ps (fast, 2 endpoints of ``u_pipe.bank_probe_key``), -0.5 ps (typical, ``s_axi_wdata[16]``)
   * - Pins over the slew limit, slow corner
     - 1
     - 5 (worst ``wire15070/A`` 0.332 ns)
   * - ``scan_en`` in ``shift``, setup at the slow corner
     - not timed
     - +1,491.6 ps (into the gate of ``scan_out[14]``)
   * - Drop at the sign-off load
     - 0.71% VDD, 1.15% VSS on 87 bumps
     - 1.12% VDD, 1.05% VSS on 45 bumps, both at bank centres
   * - Port register skew on ``clk``, clock pin slew
     - 34.3 ps, 56.1 ps
     - 28.6 ps, 36.9 ps
   * - Cell area outside the banks, wire
     - 5,748 um2, 600,587 um
     - 5,776 um2, 607,219 um

The hold misses are the ECO's own figures to within 0.1 ps, so they come
from its last detailed route, after which nothing repairs hold. They are
not repaired by a finishing step on the routed database, which is not
written yet.

Own checks
----------

The project's own checks ran on the sign-off outputs of both levels
(``build/signoff_all``): 10 of 11 steps passed.

- Four-state reset: XCHECK PASS.
- ``make bank-check-routed`` and ``make top-check``: PASS (top SLVT 16.3% of
  33,300 placed cells, 35 channels up to 12.000 um, aspect ratio 4.90, 16
  chains of 363 to 364 top flops and 75 lockup latches).
- Scan shift: bank SCAN PASS, top SCAN PASS (18,761 flops in 16 chains of
  1,172 to 1,175).
- BIST through the TAP on the routed netlists: BIST PASS in 20,496 cycles.
- Drop at 1.25 times the heavier load: bank 0.366% VDD and 0.380% VSS, top
  1.011% VDD (lookups) and 1.156% VSS (BIST), in all 1.339% VDD and 1.536%
  VSS (BIST), IR PASS at both levels.
- Flat timing: the bank passes; the top fails (FLAT FAIL) with setup -5.5 ps
  at the slow corner in ``func``, ``capture`` and ``bist`` from
  ``result_ready`` into ``u_tracker.result_data[32]``, then -3.5 ps from the
  top lockup latch of chain 3 into ``u_bank0``, and with the sign-off's hold
  at -7.2 ps. ``scan_en`` in ``shift`` has +1,491.6 ps of setup and +86.7 ps
  of hold at the fast corner.

``make test-data`` wrote the chain order, the TAP tables and the BIST time
again from these netlists and logs.

Not run: the release bars, ``make views`` and the memory fault runs on the
routed netlists (``scripts/bist_gates.sh --faults``).
