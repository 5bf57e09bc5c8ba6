Sign-off from a clean checkout
==============================

The figures of runs/top-finish came from a build made stage by stage in a
kept build folder. ``make signoff`` from a clean checkout, which is what
signs the design off, first stopped in the top's ECO route step twice, each
time for a different reason. This record covers both stops, their fixes,
and the clean run that followed.

Removed nets (76897a5)
----------------------

A clean checkout of 76897a5 built the bank and the top through the ECO's
repair steps, then stopped as its route step read the flow's guides:

.. code-block:: text

   [ERROR GRT-0234] Cannot find net net12825.
   Error: eco.tcl, 429 GRT-0234

The ``func`` repair had removed one buffer and its output net,
``net12825``, and joined the buffer's loads to its input net. The guide file
of the flow's global route still held the removed net, and ``read_guides``
stops on a net that the block no longer holds. The input net had new pins
but no changed cell, so the incremental router would not have routed it
again either.

The route step now writes ``5_4_eco_kept.guide`` with the guides of the
nets that still exist, and moves one standard cell of each net whose pins
differ from the routed top's off with the changed cells while the guides
are read (7182509). A check after the incremental route (FLW-0984) stops the
step if a pin of a changed or rewired net lies outside the net's guides.
On the bank's global route with three buffers removed by hand, the old step
stopped with GRT-0234 and the new one dropped three guides and rerouted 12
nets, none with a pin outside its guides.

Stale access points (4bee32e)
-----------------------------

A clean checkout of 4bee32e passed the bank's flow and sign-off, and the
top stopped at the new check:

.. code-block:: text

   [INFO FLW-0980] ECO: Route: 111 cells new, resized or moved, 235 nets changed.
   [INFO FLW-0980] ECO: Route: 114 nets over the slew limit, 39 drivers upsized.
   [INFO FLW-0980] ECO: Route: 75 nets still over the slew limit, 75 split by a buffer at their detour.
   [INFO FLW-0980] ECO: Route: guides of 1 removed nets dropped, 353 nets rewired by the repair.
   [INFO GRT-0009] rerouting 640 nets.
   [INFO FLW-0980] ECO: Route: nets of 402 moved cells routed again in the global router, 1 nets with a pin outside their guides.
   [ERROR FLW-0984] ECO: 1 changed nets have a pin outside their guides: net18173

The removed net's guide was dropped as intended. ``net18173`` is driven by
``wire18174``, which the slew step had resized from ``BUFx6f_ASAP7_75t_L``
to ``BUFx24_ASAP7_75t_L``. Its new guide covered the gcell from x 41.040 to
41.610 um, and the BUFx24's output pin starts at x 41.620 um. The global
router places a cell's pin at the pin's preferred access point, and these
are kept on the instance's terminals from the last pin access, which the
flow ran before its global route. A resized cell keeps the points of its
former master: the BUFx6f's output runs from x 0.202 um of the cell, the
BUFx24's from 0.310 um, so the guide went to the old pin.

The route step now runs ``pin_access`` with the flow's arguments before the
incremental route (f4ad5ea), as the flow's global route stage does. On the
bank's global route, with 300 buffers resized to ``BUFx24`` and one buffer
removed, the route step's own code gave:

.. list-table::
   :header-rows: 1

   * - Route step
     - Nets rerouted
     - Nets with a pin outside their guides
   * - Without ``pin_access`` (as at 4bee32e)
     - 573
     - 32 (FLW-0984)
   * - With ``pin_access``
     - 573
     - 0

Pin access took 3.5 minutes at 4 threads on the bank.

The clean run
-------------

A clean clone with ``build/`` linked to an empty folder ran ``make signoff
SIGNOFF_RECORD=1``. It was started on 4bee32e, and the checkout moved to
f4ad5ea 21 minutes later, while the bank was in its detailed route. The two
commits differ only in the ECO script and the specification, which nothing
before the top's ECO reads, so every stage ran with the files of f4ad5ea.
Thread counts were those pinned in the makefiles.

The bank flow passed in 3,042 s and the bank's sign-off in 1,078 s::

  SIGNOFF PASS probe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` it wrote the same figures to runs/signoff.csv as the
bank of runs/top-finish (setup +33.0 ps, hold +10.5 ps at the fast corner,
120,759 um of wire, 2,296.7 um2 of cells), so the bank repeats exactly from
a clean checkout.

The top's global route did not repeat that of the kept build. An earlier
clean run, of 76897a5, gave the same global route and detailed route
figures as this one. The kept build of runs/top-finish laid the top out
again from its clock tree on the placement of an earlier build, whereas a
clean checkout places it anew. The first stage at which the two builds
differ was not traced, since the kept build folder no longer exists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kept build (top-finish, 0807411)
     - Clean checkout (f4ad5ea)
   * - Global route, third reroute, merged constraints
     - setup -21.4 ps, hold +4.0 ps, 21 slew misses
     - setup -8.1 ps (8 endpoints, worst ``u_bank2/scan_in[15]``), hold +10.0 ps, 45 slew misses
   * - Overflow
     - 0
     - 0 (698,337 um estimated)
   * - Flow's detailed route
     - 609,185 um, 0 violations
     - 615,004 um, 0 violations (14,138, 2,373, 1,721, 36, 1, 0), 1 h 41 min

The ECO's repair steps changed 110 cells in ``func``, 1 in ``shift`` and
none in ``capture`` and ``bist``, the same 111 cells and 235 nets as the
run of 4bee32e. The route step then gave::

  [INFO FLW-0980] ECO: Route: 114 nets over the slew limit, 39 drivers upsized.
  [INFO FLW-0980] ECO: Route: 75 nets still over the slew limit, 75 split by a buffer at their detour.
  [INFO FLW-0980] ECO: Route: guides of 1 removed nets dropped, 353 nets rewired by the repair.
  [INFO GRT-0009] rerouting 640 nets.
  [INFO FLW-0980] ECO: Route: nets of 402 moved cells routed again in the global router, 0 nets with a pin outside their guides.

Pin access took 2 min 18 s at 14 threads. The route step of 4bee32e, run on
this run's repaired database (``5_4_eco_bist.odb``) in a folder of its own,
stopped exactly as the report above, on ``net18173``. So both stops repeat
from a clean checkout, and the fixes clear both on the same database.

The ECO's detailed route ended with no violation (14,625, 2,393, 1,661, 33,
1, 1, 0), 610,853 um. On its own extraction, worst of the three corners::

  func, routed and extracted: setup -3.3 ps (1 endpoints), hold -23.5 ps (12 endpoints), 3 slew and 0 capacitance misses

The finishing swaps left two hold misses and two slew pins in every mode,
which no swap of the same footprint clears::

  Finish: func, pass 2, round 1, 0 swaps: setup 2.0 ps (0 endpoints), hold -7.2 ps (2 endpoints), 2 slew and 0 capacitance misses
  Finish:   u_pipe.bank_probe_lookup[7]$_DFF_P_/D: -7.2 ps left, no swap helps
  Finish:   u_pipe.bank_probe_key[314]$_DFF_P_/D: -0.7 ps left, no swap helps
  Finish:   wire15157: no swap clears the slew at wire15156/A
  Finish:   wire18211: no swap clears the slew at eco_split_2719001/A

The hold misses are probe channel stages, the same class that the kept
build's finishing swaps had cleared to +0.005 ps. The top flow passed to
GDS in 21,465 s, and the top's sign-off run then started.

The top's sign-off run then failed ``routing`` on six nets with wire on M8::

  FAIL  routing      5 of 6 items passed, 1146 s
          fail top_layer: 6 nets above M7: key_data[18] on M8 at 1.104 493.636 um, key_data[41] on M8 at 0.272 495.900 um, key_data[45] on M8 at 1.104 493.796 um, key_data[46] on M8 at 0.400 495.900 um, net12593 on M8 at 1.168 290.196 um and 1 more

The flow's detailed route of this run has no wire on M8 and the ECO's has
2 um, all at the west edge, where the key ports are. ``pin_access`` had
run on the global router's layers, which reach M8 (the M8 layer is given
no capacity there, so that M7 stays open over the banks), and the detailed
router used the ports' access points on M8. The ECO script now sets the
detailed router's layers, M2 to M7, before ``pin_access`` and the global
router's after it (``-top_routing_layer`` of ``pin_access`` is refused
as deprecated, DRT-0511). That change ran on the bank's global route as far
as its pin access (2 min 30 s at 6 threads), not on the top, and the top's
ECO needs to run again.

Not run
-------

The top's sign-off run and the project's own checks of this run had not
ended when this record was written, so the top has no verdict from a clean
checkout, and runs/signoff.csv still holds the kept build's top figures.
By the figures above, the top is expected to miss hold (-7.2 ps, ECO's own
extraction) and slew (two pins); these stand in ``signoff/pending`` until
sign-off gives its own figures. No fix for them was tried on this build.
The release bars, ``make views`` and the memory fault runs on the routed
netlists were not run.
