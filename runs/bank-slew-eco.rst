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
route, so the slew miss stays in signoff/pending. The two remaining fixes are
a repair margin before routing in the bank's own flow, which reroutes the
whole bank and changes its views, or a routed ECO given the hour or more that
the router needs.
