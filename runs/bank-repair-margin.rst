Bank: repair margins adopted, whole sign-off passes
===================================================

The bank's only open check was slew (24 input pins over 0.32 ns on two long
nets, runs/bank-slew-eco). Its configuration now gives ``repair_design`` a
slew and a capacitance margin of 20% (commit 02ac1dc). These are the settings
of the scratch trial in bank-slew-eco, which was built from the same flow
files at the same thread count (4), so its results were taken as the bank's
build instead of building them again. The views, the GDS and both sign-off
runs below were made from them by ``make bank-final bank-abstract``.

The first whole run failed only because the pending row for slew no longer
had anything under it. With the row removed, the second run (``--record``)
gave:

.. code-block:: text

   PASS  electrical   26 of 26 items passed
   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS probe_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Bank sign-off before and after the margins
   :header-rows: 1

   * - Figure
     - 3738c3c
     - 02ac1dc
   * - Slew, slow corner
     - 24 pins over, worst 0.342 ns
     - 0 over, worst 0.275 ns
   * - Setup, slow
     - +21.2 ps
     - +6.6 ps (``rst_n`` to ``u_config.tuple_masks[81]``)
   * - Hold, worst corner
     - +6.5 ps
     - +9.1 ps
   * - Static drop, VDD / VSS
     - 0.41% / 0.52%
     - 0.33% / 0.42%
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

The setup path is the reset input into a tuple mask register, which gained a
hold buffer at global route. Its input budget comes from the top's reset
pipeline, so it has 6.6 ps and no more. The views changed little (the slow
view's clock-tree latency went from 276.5 to 275.2 ps) and the LEF not at
all, so the top's synthesis did not change. The top's next build
(runs/top-channel-stages) reads these views from its clock tree on.
