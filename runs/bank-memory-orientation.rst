Bank memories: lying or upright
===============================

The first bank floorplan laid the four memories on their sides (R90 and R270)
so that a bank as wide as the strip could reach 54% utilization with a short
core. The router's pin access step then found no access point on any pin of a
rotated memory:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_match.u_rule_way0.u_macro/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_match.u_ports_way0.u_macro/rd_out[0] (fakeram_256x64).

Aligning the rotated pins to the M4 and M5 tracks did not help. The memories'
pins are M4 shapes on one long edge, and M4 runs across that edge only when the
memory stands upright. The same check on upright memories found 812 access
points and none missing.

The memories therefore stand upright, flush with the bank's south edge, with
each pin edge facing the logic of its way. This fixes the core height at the
rule memory's 84 um plus one row. Since the bank has about half the planned
cells, 54% utilization is then reached by narrowing the bank, not by
shortening it (see the bank sizing record).

What was not checked: routing of the rotated variant beyond pin access.
