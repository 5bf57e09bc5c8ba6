Bank: routed and signed off once
================================

``probe_bank`` at queue depth 14 was taken from its 54% floorplan through the
clock tree, routing, fill and GDS, and its views were written from the routed
database with its parasitics, one corner a session. The whole sign-off then
ran on it (``make bank-signoff``, commit bae53bc for the flow files).

The first hold repair stopped with RSZ-0060 (maximum buffer count) after 2,532
buffers. The fourteen clock-gated queue entries are clocked up to about 55 ps
after the other flops, which costs hold on the scan paths and on the probe
inputs that fan out to every entry. With the cap raised to 40% of the
instances, repair met its 6 ps margin with 2,751 buffers and 80 more at global
route. Global route had no overflow (19% usage), and detailed routing ended
with no violation after five iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5958.
   [INFO DRT-0199]   Number of violations = 714.
   [INFO DRT-0199]   Number of violations = 526.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow, typical, fast
     - +44.7, +215.5, +303.2 ps (est.)
   * - Hold slack, slow, typical, fast
     - +14.8, +7.1, +1.3 ps (est.)
   * - Clock latency and skew
     - 300 ps, 57 ps
   * - Clock slew at the registers (typical)
     - 29.6 ps
   * - Port register skew
     - 31.8 ps
   * - DRC, routing, LVS
     - clean
   * - Cells (synthesised, placed)
     - 10,446, 14,149
   * - Utilization (final)
     - 57.5%
   * - Power on the workload
     - 26.1 mW, of which 21.4 mW is the memories
   * - Static drop
     - 1.76% on VDD, 0.97% on VSS

The verdict was SIGNOFF FAIL. Timing, clocks, electrical, DRC, LVS, routing,
equivalence and structure passed. These did not:

- ir: 1.76% against the bank's share of 0.6%. The worst drop is at the clock
  root above the port memories, and the M5 straps at a 5.4 um pitch are too
  sparse. The grid must be denser before the next routed run.
- coverage and mutants: the bank configuration listed only the workload run,
  so the bank's BIST march and table readback were never reached. The
  configuration now lists all ten runs, and the bank's function checks were
  run again on it (see the README).
- gatesim: from random starts, an assertion in the top's dispatcher RTL
  (``probe_dispatch.sv`` line 124) fires before reset has acted. The bank's
  netlists were not at fault. The RTL's assertions must be held off until
  reset has been seen.
- record: no row in runs/signoff.csv yet.

The fast-corner hold slack of 1.3 ps is less than the 4 to 6 ps that flat
timing across the hierarchy can lose, so the bank needs more hold margin
before the top is closed. Utilization rose from 54.0% at the floorplan to 57.5%
through the clock tree and the hold buffers.
