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
free. Global placement went back to an earlier iteration (GPL-0999, at an
overflow of 0.193), and detailed placement then failed on a fenced register,
which it could not bring into the region within its reach:

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  376 overflow: 0.193 HPWL: 1941096714
   [ERROR DPL-0017] cannot place instance u_key.lookup_key\[40\]$_DFFE_PP_.

The fence was taken out of the flow again, so the committed flow places the
top as before and still overflows at global routing.

Partial blockages
-----------------

``flow/coucal_pcl/macros.tcl`` now puts partial placement blockages (20%
density) over the channels below ``u_bank0`` and over the column east of each
bank, and ``flow/coucal_pcl/resize.tcl`` removes them after global placement,
because detailed placement cannot legalize cells inside them. A scratch run
with the same blockages left in failed detailed placement (DPL-0036, over
1,000 cells not placed). With them removed ahead of detailed placement, the
trial (8 threads, on the synthesis netlist of 2921e66, blockages 12 um tall
where the committed script uses the channel height of 11.952 um) gave:

.. list-table:: Placed top, unfenced against partial blockages
   :header-rows: 1

   * - Figure
     - No blockages
     - Partial blockages
   * - Cells in the channel under ``u_bank0``
     - 3,984
     - 572
   * - Cells in the column east of the banks
     - 1,331
     - 23
   * - Cells in the channels above ``u_bank2`` and ``u_bank3``
     - 917 and 738
     - 348 and 176
   * - Legalized wirelength
     - 534,962 um
     - 510,900 um
   * - Largest move in legalization
     - not recorded
     - 88.6 um
   * - Worst setup after placement repair
     - +0.9 ps (est.)
     - +3.4 ps (est.)

``make top-place FLOW_CORES=8`` with the committed scripts (4dcc299) then
gave the same placement: legalized wirelength 510,899.5 um, largest move
88.6 um, worst setup +3.4 ps.

Global routing of the trial's placement, without a clock tree and with three
extra iterations a round, still overflowed: 188,295 in all (148,761 on M3,
39,532 on M5), again over the banks (by gcell count, most over ``u_bank0``
and ``u_bank1``). That figure is not comparable with the 136,804 above, which
was routed after the clock tree, when the 5,000-sink clock nets are buffered.
The nets at the top of the list are long placement buffer nets
(``net15233``, ``net15298``). Why they are routed across the banks on M3 and
M5, which are not open there, rather than on M7, which is 2.6% used, was not
found. The next step reads one of them in the guides.

Cause: the router closes M7 over the banks
-------------------------------------------

The guides of two crossing nets gave the answer. ``net15139`` (a probe key
bit for ``u_bank3``, driven from the channel above ``u_bank1``) runs on M5
from y = 297 to y = 92 um straight over ``u_bank1`` and ``u_bank2``, and
``net16818`` runs on M3 over ``u_bank2``. The congestion report gives these
gcells no capacity in the router's two-dimensional grid, and the gcell grid
stored with the routed database has M7 fully used over every bank before any
net is counted (capacity 9, usage 9, against 9 and 3 in a channel).

Two scratch sessions ruled out the obvious causes. With every power and
ground wire deleted, M7 over the banks stayed closed (original M7 resources
1,665,289 with the grid, 1,872,585 without it, against about 3.19 million
for the whole die). Deleting the bank's M6 obstruction in memory changed
nothing either. The cause is a rule of OpenROAD's global router: when a
block's obstructions reach the layer just below the top routing layer, it
blocks the top routing layer over the block as well. The bank's abstract
obstructs M1 to M6 and the top routes to M7, so M7 is closed over all four
banks, and nothing can cross a bank at all.

The fix raises the global router's top layer to M8 and gives M8 no capacity
(``flow/coucal_pcl/global_route.tcl``, the flow's pre-global-route step), so
the rule no longer applies to M7. The detailed router goes back to M7 as its
top layer (``flow/coucal_pcl/detail_route.tcl``), after it has checked that
no guide lies above M7. The router still halves M7 over the banks, as a layer
above a block obstruction. The same placement (4dcc299, no clock tree,
30 extra iterations, 8 threads) then routed without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1430334        363977           25.45%             0 /  0 /  0
   M5             1350478        169606           12.56%             0 /  0 /  0
   M7             1491964        181660           12.18%             0 /  0 /  0
   M8                   0             0            0.00%             0 /  0 /  0
   Total          7604587       1085627           14.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 701420 um

No guide lies on M8. Global routing took 6 min 45 s. The guard in
``detail_route.tcl`` passed on that database and stopped with an error once a
single M8 guide had been added to one net in a scratch session.

With the clock tree
-------------------

``make top-grt FLOW_CORES=8`` at 6478013, after the clock step of that
commit, routed without overflow after ten extra iterations:

.. code-block:: text

   M3             1430334        372469           26.04%             0 /  0 /  0
   M5             1350478        177712           13.16%             0 /  0 /  0
   M7             1491964        187876           12.59%             0 /  0 /  0
   M8                   0             0            0.00%             0 /  0 /  0
   Total          7604265       1129835           14.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 729850 um
   [INFO GRT-0303] Global routing runtime = 00:05:46

The flow's repair after global routing then ran for over 80 minutes without
finishing. Its buffer repair legalized the whole top after each group of new
buffers (22 placement summaries of 37,706 cells in its log), and after the
36,000th of some 38,400 nets it slowed to one group in several minutes. It was
stopped, and the committed flow now skips that repair
(``SKIP_INCREMENTAL_REPAIR = 1`` in the top's configuration). A run with the
repair skipped (same database, 8 threads) gave the same route, 0 overflow and
729,850 um, in 10 min 48 s. Setup therefore stays at the clock step's figure
(-89.2 ps on 80 endpoints, placement parasitics) and is left to a routed ECO.

Next
----

- Detailed routing of the top.
- The gated clocks and enables of the key store are the first nets to keep
  off the banks. Each store entry, its clock gate and its gated tree belong
  together in the centre column.
