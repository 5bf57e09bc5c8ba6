Finishing swaps after the routed ECO, bank hold cells and flat budgets
======================================================================

The rebuild of runs/tap-rebuild left the top with hold misses of up to
7.9 ps at the fast corner and five pins over the slew limit, all from the
routed ECO's last detailed route, after which nothing repaired them. Flat
timing failed by 5.5 ps of setup on ``result_ready``, which sign-off passed,
and by 3.5 ps on a scan path into ``u_bank0``. The routed bank had grown to
57.7% utilization (cells and memories over the core, taps and fill left
out), over the 57.6% of runs/bank-grid-bist. This run mends each cause and
lays out the bank from its clock tree and the top from its clock tree.

Causes and fixes
----------------

Hold and slew after the last route. The ECO repairs each mode on the routed
extraction, then sizes and splits the nets over the slew limit, then routes
every net again along its guide. The routed wires of the channel nets differ
from those the repair saw, so hold on the channel stages moves by several
picoseconds. A finishing stage (``make top-finish``, DR-29) now follows the
ECO. It reads the ECO's extraction of its own route and, mode by mode in two
passes, swaps cells for twins of the same footprint: a slower threshold
voltage against hold, a faster one against setup and for the driver of a
net over the slew limit, and a buffer's hold cell where every via still
lands on pin metal of the new cell. No wire changes, so the extraction stays
true and no route follows. The ECO now picks slew nets within a tenth of the
limit (288 ps), since five pins that it left under 320 ps on its estimates
were over once routed.

A second hold repair in the ECO's route step, after the sizes and splits,
was tried (74671fe) and taken back (cd6371d). On the estimate after the
sizes and splits, hold was still +4.1 ps and it added no buffer::

  [INFO FLW-0980] ECO: route, sizes and splits: setup 4.0 ps (0 endpoints), hold 4.1 ps (0 endpoints), 0 slew and 0 capacitance misses
  [INFO FLW-0980] ECO: route, hold repaired: setup 4.0 ps (0 endpoints), hold 4.1 ps (0 endpoints), 0 slew and 0 capacitance misses

Flat budgets. The SDC's port budgets count from the register nearest the
mean clock arrival. Sign-off reads the banks and memories as blocks and
leaves them out of the mean. Flat timing read them flat, so the banks'
flops moved the mean and the budget of ``result_ready`` counted from a flop
in ``u_bank3`` 8.7 ps later. Flat timing now takes the mean over the level's
own registers and logs the register each clock counts from (DR-30). On the
top of edca98f, ``result_ready`` into ``u_tracker.result_data[32]`` went from
-5.5 ps to +3.8 ps (sign-off +3.2 ps). The bank's flat figures now equal
its sign-off figures exactly, since its memories no longer count.

Scan paths into the banks. In ``func``, ``capture`` and ``bist`` the path
from a top lockup latch into a bank's first scan flop was timed in half a
period. Those modes now drop the paths through the banks' scan inputs, as
they did through the scan outputs, and the bank check proves that each scan
input reaches one SI whose SE is on ``scan_en`` (DR-31). Flat timing allows
the 64 endpoints so left unconstrained, as it did the 18 at the top.

Bank utilization. Nearly every scan hop and memory input of the bank needs
hold delay, and with every ``xp67`` cell barred, the hold repair used 3,568
``BUFx2``. The repair after the bank's clock tree may now use the kit's hold
cells, and it chose ``HB4xp67`` (DR-32).

Bank
----

The bank was laid out again from its clock tree with the files of cc67693,
at 8 threads, in 29 minutes to its views. Its abstract LEF came out the
same, so the top kept its synthesis, floorplan and placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank of 53118ae (tap-rebuild)
     - Bank of cc67693
   * - Hold cells
     - 3,568 ``BUFx2``, 260.1 um2
     - 2,085 ``HB4xp67``, 22 ``BUFx2`` and 2 ``BUFx4``, 214.6 um2
   * - Cell area (sign-off)
     - 2,342.2 um2, 15,009 cells
     - 2,296.7 um2, 13,550 cells
   * - Utilization, cells and memories (``make bank-check-routed``)
     - 57.74%
     - 57.34%
   * - Utilization with the taps (sign-off ``utilisation_pct``)
     - 58.08%
     - 57.68%
   * - Setup, slow corner
     - +36.6 ps
     - +33.0 ps
   * - Hold
     - +6.4 ps (fast)
     - +10.5 ps (fast)
   * - ``scan_en`` in ``shift``, setup at the slow corner
     - +2,799.5 ps
     - +2,747.8 ps
   * - Drop at the sign-off load
     - 0.24% VDD, 0.30% VSS
     - 0.26% VDD, 0.30% VSS
   * - Wire
     - 121,880 um
     - 120,759 um, 0 violations

The whole sign-off run (4 cores, ``--record``, ``build/signoff/probe_bank``)::

  SIGNOFF PASS probe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make bank-check-routed`` passed with the new scan input proof, 9.0% SLVT
routed (1,219 of 13,550 cells) and 11.1% placed. Scan shift through the
bank's routed netlist passed (16 chains of 202 and 203 flops), and flat
timing passed in every mode with the sign-off's figures: setup +33.0 ps and
hold +10.5 ps, ``scan_en`` at +2,747.8 ps setup and +42.4 ps hold at the fast
corner. The figure 58.1% that the README gave for the bank of 53118ae was
sign-off's, which counts the taps. The 57.6% of runs/bank-grid-bist left
them out, as the check does.

Top
---

The bank's new views left the top's synthesis, floorplan and placement as
they were, so the top was laid out again from its clock tree with the files
of 0807411 (``make top-final``, 8 threads to global routing, 14 in detailed
routing and the ECO, 4 in the finishing swaps). Global routing had no
overflow and ended its third reroute at -21.4 ps on the flow's merged
constraints, with hold +4.0 ps and 21 slew misses. The detailed route took
55 minutes (14,863, 2,503, 1,741, 51, 6, 6 and 0 violations, 609,185 um).

The ECO repaired each mode on its extraction (``func`` from setup -9.2 ps and
hold -32.3 ps to -7.6 ps and +4.1 ps after three rounds, then ``capture`` to
+4.0 ps). Its route step found 53 nets within a tenth of the slew limit,
upsized 28 drivers and split 25 nets, and routed every net again (15,201 to
0 violations over seven iterations, 606,943 um). On its own extraction::

  [INFO FLW-0980] ECO: func, routed and extracted: setup 3.5 ps (0 endpoints), hold -16.6 ps (4 endpoints), 1 slew and 0 capacitance misses

The four hold misses were probe channel stages of ``u_pipe`` fed from the
dispatcher, whose clock comes about 120 ps after the dispatcher's at the
fast corner. The slew step had upsized the driver of one of them
(``u_pipe.bank_probe_lookup[7]``), and like every net they were routed anew.
The finishing swaps cleared them in the first mode with 12 swaps, and the
other modes and the second pass found nothing left::

  place12650: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, hold slack -16.6 to -11.7 ps
  u_pipe.bank_probe_lookup[7]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold slack -11.7 to -8.0 ps
  u_dispatch.g_bank[1].issued_lookup[2]$_DFFE_PP_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold slack -8.0 to 0.0 ps
  func, pass 1, round 1, 12 swaps: setup 3.5 ps (0 endpoints), hold 0.0 ps (0 endpoints), 0 slew and 0 capacitance misses

Three earlier runs of the finishing stage on this route left -11.7 ps,
-11.7 ps and -8.0 ps on that endpoint. The first could swap neither flop of
the path (d5017c6). The next two were meant to swap the launching flop too,
but the step dropped it with the path's startpoint, and the third swapped
only the capturing flop; 0807411 finds the launching flop by the path's
first point. No hold cell swap was made, since the
vias of the path's ``BUFx2`` land on the part of its output pin that
``HB2xp67`` lacks. The last endpoint is met by 0.005 ps, under the stage's
own 2 ps margin.

The whole sign-off run (12 cores, ``--record``, ``build/signoff/coucal_pcl``)::

  PASS  slack        96 of 96 items passed, 318 s
  PASS  drc          3 of 3 items passed, 1338 s
  SIGNOFF PASS coucal_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first sign-off run of this database had slack and electrical failing only
because their pending rows named misses that no longer existed. It was
stopped, the rows were removed and the run was made again whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of edca98f (tap-rebuild)
     - Top of 0807411
   * - Setup, slow corner
     - +3.2 ps
     - +3.4 ps (``result_ready`` into ``u_tracker.result_data[2]``)
   * - Hold
     - -7.9 ps (fast, 2 endpoints), -0.5 ps (typical)
     - +0.005 ps (fast), +6.2 ps (typical), +12.8 ps (slow)
   * - Pins over the slew limit
     - 5 (worst 0.332 ns)
     - none (worst ``wire15060/A`` 0.305 ns)
   * - Drop at the sign-off load
     - 1.12% VDD, 1.05% VSS
     - 1.11% VDD, 1.05% VSS
   * - Port register skew on ``clk``, clock pin slew
     - 28.6 ps, 36.9 ps
     - 26.2 ps, 39.4 ps
   * - Exceptions, excepted endpoints
     - not recorded here
     - 18, 1,080
   * - Cell area outside the banks, wire
     - 5,776 um2, 607,219 um
     - 5,796 um2, 606,943 um

Own checks
----------

The project's own checks ran on the sign-off outputs of both levels
(``build/signoff_all``): 11 of 11 steps passed.

- Four-state reset: XCHECK PASS.
- ``make bank-check-routed`` and ``make top-check``: PASS (top SLVT 16.3% of
  33,300 placed cells, aspect ratio 4.90, 16 chains of 363 to 364 top flops
  and 75 lockup latches).
- Scan shift: bank SCAN PASS (16 chains of 202 to 203), top SCAN PASS (18,761
  flops in 16 chains of 1,172 to 1,175).
- BIST through the TAP on the routed netlists: BIST PASS in 20,496 cycles.
- Drop at 1.25 times the heavier load: bank 0.345% VDD and 0.379% VSS (BIST),
  top 1.014% VDD (lookups) and 1.156% VSS (BIST), in all 1.340% VDD and
  1.535% VSS, IR PASS at both levels.
- Flat timing: FLAT PASS at both levels. At the top, setup +4.4 ps at the
  slow corner and hold +0.75 ps at the fast corner in ``func``, ``capture``
  and ``bist``; ``scan_en`` in ``shift`` +1,496.1 ps setup and +86.8 ps hold
  at the fast corner; port register skew 26.8 ps on ``clk``. The port
  budgets of ``clk`` counted from ``u_tracker.best_priority[463]`` at the
  slow corner and sign-off's from ``u_dispatch.g_store[2].entry_key[86]``,
  both registers nearest the same mean, which sta and openroad rank apart.

``make test-data`` wrote the chain order, the TAP tables and the BIST time
again from these netlists and logs.

Not run: one ``make signoff`` from a clean checkout, the release bars,
``make views`` and the memory fault runs on the routed netlists
(``scripts/bist_gates.sh --faults``).
