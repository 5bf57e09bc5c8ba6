RTL freeze
==========

The RTL is frozen at commit c27b1d3, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a
failing test, and its commit message names it.

The last changes before the freeze each came from a run:

- 09e4d23 registers the banks' configuration replies next to the AXI target,
  since the placed top missed setup by 247 ps on the reply multiplexer across
  the strip (top-placement).
- 59c2146 keeps the per-bank copies of the shared channel registers, since
  synthesis had merged them into one register that drove all four banks
  (-37 ps at the placed top).
- c27b1d3 arms the assertions only after eight cycles of reset, in simulation
  only, since they fired before reset had acted in gate-level runs from a
  random state.

The top's first clock-tree runs had pointed at one more change, a reset and
test-mode register in each bank's channel. Their misses came from the clock
tree, which clocked the banks about 370 ps ahead of their channel registers
(top-clock-balance), and the reset already passes a channel register, so that
change was not made.

Outline
-------

The outline follows from 54% utilization of the bank at its floorplan
(bank-sizing) and from the strip that stacks the four banks under the two
rows of trie memories (top-placement).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``probe_bank``
     - 136.512 x 88.560
     - 134.784 x 84.240
   * - ``coucal_pcl``
     - 157.950 x 737.370
     - 155.358 x 735.210

The top's die is 4.67 times as tall as it is wide, against the plan's
strip of about 5:1, because the bank came out 88.6 um tall where the plan
assumed about 94 um.
