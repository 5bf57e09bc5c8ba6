Bank: M5 straps for the BIST load
=================================

The project's drop check at 1.25 times the heavier load failed at the bank in
release 1.0: 0.973% on VDD and 0.841% on VSS under all-memory BIST, against
the bank's share of 0.75%. Sign-off's own drop check, which loads the bank
with the simulated workload, passed at 0.33% and 0.42%.

Cause
-----

The worst point lay at (48.8, 34.3) um, west of the port memories, where 124
``BUFx2`` cells of the memories' write data tree stand within 6 um. In March
C- each of them toggles every cycle. The bank's grid carried the current from
its M6 pins down to M5 straps 0.12 um wide, one pair every 5.4 um, and from
there through via stacks to the M1 and M2 rails. A cell could sit 2.7 um of
0.018 um rail from the nearest stack of its rail.

To find which layer took the drop without a rebuild, the grid of the
signed-off bank (02ac1dc) was removed and built again by ``pdngen`` with the
grid step's commands and one change at a time, and the drop check was run on
the result with the same power files. The unchanged grid gave back the
release figures exactly.

.. list-table::
   :header-rows: 1

   * - Grid on the signed-off bank
     - VDD, BIST
     - VSS, BIST
   * - As built (M5 every 5.4 um)
     - 0.973%
     - 0.841%
   * - M5 every 3.6 um
     - 0.389%
     - 0.423%
   * - M5 every 2.7 um
     - 0.391%
     - 0.341%

The 3.6 um pitch takes fewer M5 tracks than 2.7 um and leaves the drop at
about half the share.

Fix
---

The bank's M5 straps stand every 3.6 um (41ad691). The global route of the
rebuilt bank used 7.3% of M5, against 6.6% before, with no overflow.

Results
-------

The bank was rebuilt from its sources in a clean clone whose bank files are
those of 41ad691, and run through sign-off whole with ``--record``. Run again
whole on the same database with the files of 41ad691, whose tracker RTL the
bank's bench also reads, it gave SIGNOFF PASS with 29 checks. The BIST load
comes from the gate-level BIST run of that bank under the top of c8ab365,
whose ports are the same.

.. code-block:: text

   SIGNOFF PASS probe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   ir_load: probe_bank VDD: 0.374% (2.620 mV) at 1.25 times the bist load of 17.908 mW, limit 0.75%: pass
   ir_load: probe_bank VSS: 0.376% (2.630 mV) at 1.25 times the bist load of 17.908 mW, limit 0.75%: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank of 02ac1dc
     - Bank of 41ad691
   * - Own drop check, BIST, VDD and VSS
     - 0.973%, 0.841%
     - 0.374%, 0.376%
   * - Sign-off ``ir`` (workload), VDD and VSS
     - 0.329%, 0.423%
     - 0.247%, 0.253%
   * - Setup slack, slow corner
     - +6.6 ps
     - +43.3 ps
   * - Hold slack
     - +9.1 ps
     - +8.0 ps
   * - Cell area
     - 2,334.6 um2
     - 2,327.4 um2
   * - Wire
     - 122,548 um
     - 122,512 um

The bank's own checks on the rebuilt bank pass: flat timing in every mode
at both corners (setup +43.3 ps, hold +8.0 ps), scan shift through its 16
chains of 202 to 203 flops, and the floorplan check.

The top in runs/top-tracker-merge was built with the bank of 02ac1dc, since
the two ran side by side. The top has not yet been built or
timed with this bank, and the top's drop check with it has not been run.
