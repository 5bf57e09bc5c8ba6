Bank: a routed ECO for the slew miss, stopped
=============================================

The bank's whole sign-off is open on slew alone (bank-grid-and-hold):

.. code-block:: text

   slew/func/SS  24 pins over; worst _15796_/B 0.3416 ns (at most 0.32)
   slew/func/FF  24 pins over; worst _15796_/B 0.3525 ns (at most 0.32)

Read in OpenROAD on the routed database with the sign-off run's parasitics,
the misses are the loads of two nets, not one. ``net1935`` is a ``BUFx10``
with 68 loads, and ``_02642_`` is a scan flop's output with a long wire whose
two loads reach 330.6 and 329.9 ps at the slow corner only. Repair before
routing estimated both wires short.

A scripted ECO on a copy of the routed database (``5_route.odb``, four
threads) read the sign-off SPEF for each corner, repaired only the missing
nets (``repair_design -slew_margin 20`` with every other net and cell held),
legalised only the two new buffers, removed the wires of the changed nets and
routed again incrementally. The repair itself was small: a ``BUFx16f`` took
31 of ``net1935``'s loads and a ``BUFx6f`` split ``_02642_``, and neither moved
more than 7.2 um. The router did not keep to that:

- It stopped after seven minutes with DRT-1231 (no access point) on
  ``u_config.rule_key[11]$_SDFFE_PN0P_/SE``, a pin far from the change. With
  that net's wire removed as well, the router went on.
- Each pass of the detailed router covered the whole block and took as long
  as a pass of the full route: 750 violations after 13 min 44 s, 377 after a
  further 14 min 38 s. The run was stopped there.
- An earlier try that extracted parasitics from the routed wires before the
  router ran reached 208,609 violations within its first pass. The ECO then
  read the sign-off SPEF instead.

The ECO script was not kept in the flow, because no run reached a clean
route, so the slew miss stays in signoff/pending.

A repair margin, scratch trial
------------------------------

The whole bank was then built again in a scratch folder from the committed
flow at 63b27e3 with ``SLEW_MARGIN = 20`` and ``CAP_MARGIN = 20`` added to its
configuration (4 threads). In this version of the flow scripts the margins
reach only the repairs of ``3_4_place_resized`` and ``5_1_grt``. At global
route the repair now buffered four nets instead of one, and ``load_slew5906``
(``BUFx16f``) took 47 of ``net1935``'s 68 loads. ``_02642_`` was not buffered.
Its routed wire came out at 19.4 fF instead of 22.2 fF, which is routing
variation, not the margin. Detailed routing converged to no violations in
83 minutes (5,938, 684, 511, 3, 1, 1, 0).

Read in OpenROAD from the final database and SPEF, one session per corner
(the sign-off command was not run on this build):

.. list-table:: Committed bank against the margin trial
   :header-rows: 1

   * - Figure
     - Committed (3738c3c)
     - Margins of 20%
   * - Slew misses, slow / fast
     - 24 / 24 (worst 341.6 / 352.5 ps)
     - 0 / 0 (worst 275.0 / 227.4 ps)
   * - Setup, slow / fast
     - +21.2 / +250.3 ps
     - +0.7 / +215.2 ps
   * - Hold, slow / fast
     - +29.0 / +8.4 ps
     - +28.7 / +9.5 ps

The slow setup path is now ``rst_n`` to ``u_config.tuple_masks[81]``, which
gained a hold buffer at global route and kept 0.7 ps. The margin is not yet in
the committed flow. It changes the bank's views and so the top from its clock
tree on, and the near-zero setup slack and the net that passed by chance
need a look first.

The margins were adopted afterwards, and the bank then signed off whole
(runs/bank-repair-margin).
