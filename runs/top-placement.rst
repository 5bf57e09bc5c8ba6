Top: placement after the reply register
=======================================

After the bank replies were registered next to the AXI target, the top was
synthesised again and placed. Two flow changes went into the same run. Timing
repair now runs after global placement, before detailed placement. The
placer's routability pass is off, because its overflow (28.7% of the tiles)
lay over the banks and tries, where no cell can go, and three rounds of cell
inflation changed nothing.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
   * - First placement, old RTL
     - -247.3
   * - Placed, before repair
     - -107.7
   * - After repair and detailed placement
     - -37.2
   * - Per-bank channel copies kept, new bank views
     - -7.0

The -37.2 ps run showed that synthesis had merged the four per-bank copies of
the shared configuration registers in the channels, so one register drove all
four banks across about 300 um:

.. code-block:: text

   -37.2   5  u_pipe.bank_cfg_address[0]$_DFF_P_/QN -> u_bank3/cfg_address[0]

The copies now carry a keep attribute. The last run, on the routed bank's
views (136.5 um wide), gave:

.. code-block:: text

   Cells 34974 (flops 5800, scan flops 5684, clock gates 8), LVT 11779, RVT 18108, SLVT 5087 (14.5%)
   Setup WNS -7.0 ps, TNS -7.1 ps
    -7.0   5  u_pipe.bank_cfg_write[0]$_DFF_P_/QN -> u_bank3/cfg_write
    -0.1  19  u_tracker.slot_valid[0]$_SDFF_PP0_/QN -> u_tracker.best_rule[143]$_SDFFE_PP0P_/D

The top floorplan check passed on it: die 157.950 x 737.370 um (aspect 4.67),
channels above the banks of 11.86 to 11.99 um, key pins west and result pins
east above 491.6 um, every other pin north, no signal above M7, SLVT 14.5%.

Not done yet at the top: the clock tree, routing, the stitching of the top's
scan segments with the banks' chains, and any power analysis. The tracker's
merge path, at 19 levels with 0.1 ps to spare, is the next to watch.
