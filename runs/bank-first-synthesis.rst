Bank: first synthesis and queue depth
=====================================

The first synthesis of ``probe_bank`` at the planned queue depth of 12 gave
9,052 cells (2,865 flops, 12.6% SLVT). The RTL as frozen for placement gave
the counts below, all with the flow's synthesis settings (slow corner, no
adder map, LVT, RVT and SLVT).

.. list-table::
   :header-rows: 1

   * - ``PROBE_QUEUE_DEPTH``
     - Cells
     - SLVT
   * - 8
     - 8,901
     - 26.1%
   * - 12
     - 9,902
     - 16.4%
   * - 14
     - 10,450
     - 18.3%

The plan estimated 20,000 cells per bank. Every allowed depth falls well
short, so the depth was set to 14, the setting nearest the estimate. No logic
was added to reach a size. The shortfall shrinks the bank's core, which is
described in the bank sizing record.

At depth 12 the placed bank met the placement target with room to spare:

.. code-block:: text

   Cells 9964 (flops 2953, scan flops 2953, clock gates 12), LVT 4014, RVT 4919, SLVT 1031 (10.3%)
   Setup WNS 80.7 ps, TNS 0.0 ps

The worst paths were the configuration address into the staging registers (9
levels) and the hashed key into the memory address (8 levels).
