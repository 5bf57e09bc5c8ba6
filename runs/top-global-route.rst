Top: first global route, and the dispatcher fenced north of the banks
======================================================================

The top with balanced clock trees (top-clock-balance, commit 2921e66) went
to global routing with the flow's own settings (``make top-grt
FLOW_CORES=8``). The router could not remove its overflow: after 30 extra
iterations it took the non-default rule off a gated clock net and began
another 30. It was stopped after 50 minutes. The same database was then
routed in a scratch session with three to five extra iterations a round and
congestion allowed, to read where the overflow lies:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1121791        195452           17.42%            11 /  1 / 1140
   M3             1430334        516728           36.13%             1 / 16 / 105111
   M4             1092509        154353           14.13%            10 /  0 / 608
   M5             1350478        186938           13.84%             0 / 12 / 24110
   M6             1117159         80628            7.22%             5 /  0 / 215
   M7             1125039         40798            3.63%             0 /  7 / 5620
   Total          7237310       1174897           16.23%            27 / 36 / 136804

The usage is low overall. The overflow lies almost entirely over the banks,
on gcells with no capacity on the layer used (M1 to M6 belong to the bank):

.. list-table:: Overflow by area (from the congestion report)
   :header-rows: 1

   * - Area
     - Overflow
     - Gcells, of which with no capacity
   * - Over ``u_bank0``
     - 13,935
     - 3,107 of 3,227
   * - Over ``u_bank1``
     - 9,305
     - 3,721 of 3,846
   * - Over ``u_bank2``
     - 5,074
     - 3,499 of 3,501
   * - Channel above ``u_bank1``
     - 973
     - 9 of 642

The nets over ``u_bank0`` are led by the dispatcher's key store: the enables
of its eight clock gates (328 gcells), its gated clock leaves (some 800
gcells) and the banks' scan outputs (189). Counting the placed cells by area
showed why. The channel under ``u_bank0``, 12 um tall, held 3,984 cells,
787 of them named in ``u_dispatch``, and the column east of the banks held
1,331 more. The placer had spread the dispatcher south of ``u_bank0``, so its
gated clocks and enables crossed the bank, where only M7 is open.

A fence that failed
-------------------

A first fix put every named cell of the top, except the channel stages of
``u_pipe``, in an inclusive region north of ``u_bank0`` (4,967 cells, created
in ``flow/coucal_pcl/macros.tcl``), and left unnamed logic and repair buffers
free. Global placement did not converge with it. It stopped at an overflow of
0.193 and went back to its best iteration, where the placer normally ends
near 0.1, and detailed placement then failed on a fenced register:

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  376 overflow: 0.193 HPWL: 1941096714
   [ERROR DPL-0017] cannot place instance u_key.lookup_key\[40\]$_DFFE_PP_.

The fence was taken out of the flow again, so the committed flow places the
top as before and still overflows at global routing.

Next
----

- A trial with partial placement blockages (20% density) over the channels
  below ``u_bank0`` and the column east of the banks, in place of the fence,
  was started in a scratch folder (see below for what it reached).
- The gated clocks and enables of the key store are the first nets to keep
  off the banks. Each store entry, its clock gate and its gated tree belong
  together in the centre column.
