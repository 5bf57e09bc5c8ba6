Bank sizing at 54% utilization
==============================

With the bank as wide as the strip (149.9 um) and its core held at the height
of the upright rule memories, the placed bank reached only 48.0% utilization,
and the floorplan check failed on it:

.. code-block:: text

   [WARNING FLW-0021] Utilization 48.01% is below the target 54%, since the memories need 84.00 um of core height.

The core height cannot fall below the memories, so the floorplan script now
keeps the height at the memories' and derives the width from the netlist's
cell and memory area at 54%. At depth 14 this gives:

.. code-block:: text

   [INFO FLW-0020] Core sizing: cells 1914.9 um2, macros 4213.4 um2, core 134.784 x 84.240 um (312 rows), die 136.512 x 88.560 um, utilization 53.97%.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Utilization
   * - Strip width, depth 12
     - 149.904 x 88.560
     - 48.0%
   * - Derived width, depth 14
     - 136.512 x 88.560
     - 54.0%

At the top the bank stands flush with the west edge of the strip, and the
area east of it is top placement area, so the channels between blocks stay at
most 12 um.
