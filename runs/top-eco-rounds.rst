Top: routed ECO in rounds, on the way to the final database
============================================================

This run rebuilds the top from the clock step with the bank of 41ad691 (M5
straps every 3.6 um) and puts the routed ECO between the flow's route and the
final database. Synthesis, floorplan and placement are those of b9eae44,
since the bank's abstract did not change. Three changes go in with it: the
ECO's repair steps run in rounds, the ECO splits the nets that detour round a
bank, and the functional modes drop the paths from every bank's scan outputs.

Repair in rounds
----------------

On the routed top of c8ab365 each repair step reported about +2 ps after its
own edits, and the next step found about 30 ps of it gone once the routed
extraction was read again (runs/top-eco-guides). Inside a step the resizer
estimates every net of a cell that it resizes from placement, so the edits
that it judges on those estimates can be worth less on the routed wires.
Each repair step now runs up to three rounds. A round repairs slew, setup
and hold, then reads the routed extraction again for every net that still
joins the same pins, and the next round starts from that. A round that
changes no cell ends the step.

The repair steps were first run on the routed top of b9eae44 (bank of
02ac1dc) at 6 threads in a scratch folder, with the new constraints, and not
routed. The ``func`` step, slow, typical and fast corners together:

.. list-table::
   :header-rows: 1

   * - Point in the step
     - Setup
     - Hold
     - Slew misses
   * - Start (routed extraction)
     - -14.4 ps (30)
     - -32.7 ps (115)
     - 20
   * - Round 1, after its edits
     - +2.4 ps
     - +4.1 ps
     - 20
   * - Round 1, extraction read again
     - -19.5 ps (20)
     - +4.1 ps
     - 20
   * - Round 2, extraction read again
     - -13.4 ps (13)
     - +4.1 ps
     - 20
   * - Round 3, extraction read again
     - -4.6 ps (8)
     - +4.1 ps
     - 20

The ``capture`` step then started at -4.6 ps and ended its third round at
+2.4 ps on the extraction read again, and ``bist`` stayed at +2.4 ps. The
first round's edits made setup worse than at the start, which the rounds
then recover. Which nets carry that difference was not traced.

Nets round the banks
--------------------

Every one of the 20 slew misses of the routed top of b9eae44 is on a long
net between two channels. Twelve of them are bits of the probe buses to
``u_bank2`` and ``u_bank3``, bits of the banks' response and rule buses, or
configuration read data, and each crosses a bank. Their routed wires are
about 185 um of M2 and M3, twice the bank's height, because they leave the
channel, run round the bank through the column east of it and come back. M7
over ``u_bank0`` is where every bus to the lower banks crosses, and the
router gives those nets the detour instead. The placement estimate draws the
straight line across the bank, so no repair on estimates sees these misses,
and the largest buffer drives the detour at 0.33 to 0.39 ns. The ECO's route
step upsized 7 of 19 drivers on the trial and then split the other 12 with
a ``BUFx12f`` in the guide cell inside the core and off the blocks that lies
farthest from every pin of the net. On the bus bits that cell is in the east
column, beside the middle of the bank.

Scan outputs of the banks
-------------------------

The worst setup path of that top, -27.1 ps, ran from ``u_bank1/scan_out[15]``
to the scan input of ``u_pipe.response_priority[37]``. A bank chain ends in a
lockup latch that launches on the falling edge, so at 1.2 GHz the hop had
half a period. The data is never taken in the functional modes, where
``scan_en`` is 0, and only the paths from ``u_bank3`` had been dropped. The
functional modes now drop the paths through every bank's scan outputs (DR-23).
The top floorplan check now traces each bank's scan output to one scan input
whose ``SE`` is on ``scan_en`` and fails otherwise. On the placed top it
passes, and its bad-input case, which hangs a gate on
``u_bank1/scan_out[15]``, fails with ``chain 15: the scan output of u_bank1
reaches 2 loads, not one SI``.

The flow's own constraints leave ``scan_en`` free, so the global route still
repairs that hop for 1.2 GHz. Its report after the third reroute,
-117.8 ps, is that one path; the next worst is ``u_bank2/test_mode`` at
-22.1 ps and every other endpoint has at least 6 ps.

The flat timing check listed the scan inputs behind ``u_bank3`` as
unconstrained endpoints, because OpenSTA counts an endpoint whose every path
is false as unconstrained. It now accepts a scan input whose every start
point lies in a bank, lists those in ``excepted.rpt`` and still fails on any
other unconstrained endpoint. On the sign-off results of b9eae44 that gave
17 such inputs in ``func``, ``capture`` and ``bist``, none in ``shift``, and
no other unconstrained endpoint.

The rebuild
-----------

The top was rebuilt from the clock step with the bank of 41ad691 and the
files of ebafd8d (``make top-route``, then ``make top-final``). The global
route ended with no overflow. Its last reroute read -117.8 ps, which is the
hop from ``u_bank1/scan_out[15]`` above; the flow's constraints still time it.
The detailed route took 60 minutes at 14 threads and ended with no violation
on 600,586 um of wire.

The ECO then ran on that route at 14 threads. Each line below is the ECO's
own timing at the slow, typical and fast corners together, from
``5_4_eco.rpt``:

.. code-block:: text

   func, start: setup -10.3 ps (5 endpoints), hold -33.2 ps (56 endpoints), 18 slew and 0 capacitance misses
   func, round 1, routed extraction read again: setup -4.4 ps (2 endpoints), hold 4.1 ps (0 endpoints), 17 slew ...
   func, round 2, routed extraction read again: setup 2.6 ps (0 endpoints), hold 4.1 ps (0 endpoints), 17 slew ...
   func: 130 cells new, resized or moved.
   shift, start: setup 631.2 ps (0 endpoints), hold 3.3 ps (0 endpoints), 17 slew and 0 capacitance misses
   Route: 16 nets over the slew limit, 1 drivers upsized.
   Route: 15 nets still over the slew limit, 15 split by a buffer at their detour.
   Route: 0 violations after detailed routing.
   func, routed and extracted: setup 0.9 ps (0 endpoints), hold 0.5 ps (0 endpoints), 1 slew and 0 capacitance misses

The repair steps took 20 minutes, the route step 64 minutes (58 of them in
the detailed router, 27.7 GB at the peak) and the four reports 7 minutes.
``capture`` and ``bist`` found nothing to repair, and ``shift`` changed one
cell. The one slew miss left is ``place14038/A``, 0.327 ns against 0.32 ns,
on another bus bit round ``u_bank0`` (180 um of M2 and M3). It was under the
limit on the estimate that chose the nets to split, and over it once routed.

Sign-off
--------

The whole sign-off run of the final database (``signoff run`` with
``--record``, 12 jobs) gives SIGNOFF OPEN: 27 checks pass, including levels
with the bank's report run again on the same files, and slack and
electrical are open.

.. code-block:: text

   hold/func/FF fail -0.001155 ns (at least 0), s_axi_wdata[24] to u_axi.write_data[24]$_DFFE_PP_/D; 1 of 12885 endpoints miss
   slew/func/SS fail 1 pins over; worst place14038/A 0.327 ns (at most 0.32)
   SIGNOFF OPEN coucal_pcl (not signed off): 27 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of b9eae44, bank of 02ac1dc, flow's route (sign-off)
     - This top, flow's route (ECO's own timing at its start)
     - This top, after the ECO (sign-off)
   * - Setup, slow
     - -27.1 ps (31 endpoints)
     - -10.3 ps (5)
     - +0.9 ps
   * - Hold, fast
     - -32.7 ps (115)
     - -33.2 ps (56)
     - -1.2 ps (1)
   * - Slew misses
     - 20
     - 18
     - 1
   * - Wire
     - 605,541 um
     - 600,586 um
     - 600,587 um
   * - Cell area outside the banks
     - 5,751.7 um2
     - not measured
     - 5,748.1 um2
   * - Drop, sign-off load
     - 0.71% VDD, 1.15% VSS
     - not measured
     - 0.71% VDD, 1.15% VSS

The ECO's own timing read the hold path at +0.5 ps, and sign-off reads it at
-1.2 ps. Note that the two figures of the middle column come from the ECO's
timing and the other columns from sign-off, so they do not compare exactly.

Own checks on the final netlists: the floorplan check, scan shift through
all 16 chains (1,172 to 1,175 flops), BIST through the TAP (20,508 cycles,
no memory failing) and the drop check at 1.25 times the heavier load pass.
The drop check gives 0.79% VDD and 0.97% VSS at the top against 2.25%, and
1.12% and 1.34% with the bank's share, against 3%. Flat timing fails: hold
-1.155 ps on the sign-off's endpoint, and setup -1.041 ps in ``func``,
``capture`` and ``bist`` from the top's lockup latch ``scan_lockup_13_0_clk``
into the first scan input of ``u_bank0``'s chain 13. That path enters a bank
through its ``scan_in`` pin, and the bank's Liberty view passes it.

What is open
------------

- The hold endpoint and the slew pin need a finishing step on the routed
  database. An incremental detailed route after ``global_route
  -start_incremental`` with two new buffers was tried in a scratch folder and
  stopped: the detailed router assigned tracks for the whole top (about
  200,000 wires) and began a full first pass. A finishing step that only
  swaps cells between threshold-voltage flavors of one footprint needs no new
  routing, and is the next attempt.
- The ECO's hold margin of 4 ps left 0.5 ps on its own timing where sign-off
  found -1.2 ps. The difference between the two timers was not traced.
- The functional modes still time the paths into the banks' ``scan_in``
  pins, at half a period from the top's lockup latches. They pass in
  sign-off on the bank's view and miss by 1.0 ps in flat timing.
- The flow's merged constraints leave ``scan_en`` free, so the flow still
  repairs the hop from each bank's scan output for 1.2 GHz.
