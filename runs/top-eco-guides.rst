Top: routed ECO along the flow's guides
=======================================

The routed ECO of runs/top-eco repaired every mode on its estimates, but its
route step made a new global route of the whole top. That route put fewer
nets on M7 than the flow's, the routed top came out at -296.4 ps with 418
slew misses, and the ECO was taken off the way to the final database. This
run keeps the repair steps of that ECO (ffe89f7, the same 216 changed cells)
and changes only how the changed nets are routed (the route step of d8f003a). The input is the routed top
of c8ab365 and the bank of 02ac1dc.

Cause and fix
-------------

The global router decides each net's layers, and a second global route of
the whole top gave different layers to nets that the ECO had not touched.
The route step now reads the flow's guides (``route.guide`` of the global
route stage) and routes again only the nets of changed cells, in the
router's incremental mode. That mode reroutes a net only where one of its
pins has left its global-routing cell. The router builds its nets from the
database when the guides are read, and by then the database already holds
the ECO, so a first trial rerouted nothing:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 0 um
   [INFO GRT-0014] Routed nets: 0

The step therefore moves each changed cell 40 um towards the die's centre
line before the guides are read, starts the incremental mode, puts the cells
back and ends it. The nets of the 224 changed cells (216 from the repair
steps, 8 upsized drivers) were routed again, and every changed net has a
guide. The detailed router then routes every net along the guides, as
before.

.. code-block:: text

   ECO: Route: nets of 224 changed cells routed again in the global router, 0 changed nets left without a guide.
   ECO: Route: 0 violations after detailed routing.

Note that reading guides from a file does not load the routed nets' usage
into the router's capacity map, so the changed nets were routed as if the
grid were empty. The detailed router absorbed this: its violation counts
stayed within 3% of the flow's own detailed route in every iteration.

Results
-------

Each mode was timed by the ECO's report step on the new extraction, at the
slow, typical and fast corners (worst of the three).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's route (c8ab365, sign-off)
     - ECO, new global route (ffe89f7)
     - ECO along the flow's guides
   * - Setup, func
     - -44.3 ps (262)
     - -296.4 ps (93)
     - -38.5 ps (122)
   * - Hold, func
     - -35.7 ps (74)
     - -21.0 ps (19)
     - -0.2 ps (1)
   * - Hold, shift
     - -15.0 ps
     - -21.0 ps (19)
     - -2.7 ps (1)
   * - Slew misses
     - 10
     - 418
     - 2 (``place15863/A`` 0.359 ns)
   * - Wire
     - 632,690 um
     - 674,530 um
     - 632,902 um
   * - Detailed route
     - 70 min, 14 threads
     - 94 min, 14 threads
     - 129 min, 10 threads beside other runs, 27.9 GB

The hold misses into the channel above ``u_bank3`` are gone, and the two
that are left are a key input at the fast corner (-0.2 ps) and a scan input
in shift (-2.7 ps).

Setup is not met. The worst path is the tracker's merge, with the launch
clock 80 ps later than the capture clock:

.. code-block:: text

   Startpoint: u_tracker.slot_lookup[2]$_DFF_P_
   Endpoint: u_tracker.best_rule[9]$_SDFFE_PP0P_
    697.82  697.82   clock network delay (propagated)
    617.36 1450.66   clock network delay (propagated)
    -38.45   slack (VIOLATED)

None of the path's cells was changed by the ECO, yet the func repair step had
reported +2.3 ps after its edits. The repair resized three flops of the
tracker (``slot_lookup[14]``, ``slot_rule[6]``, ``head[21]``) and then
estimated every net of those cells from placement, their clock leaf nets
too. That moved the launch clock of the merge paths in the estimate, and
the miss came back when the ECO was routed.

Repair steps with routed nets kept
----------------------------------

The repair steps were then changed in two ways. A net keeps its routed
extraction while it joins the same pins as before, and only nets whose pins
changed are estimated from placement. Flops, latches and clock gates are kept
at their sizes (``set_dont_use``), so that no clock leaf net is estimated. The
four repair steps were run again from the routed top of c8ab365 at 4 threads
in a scratch folder, and not routed. The start of each step now shows what
the step before it left:

.. list-table::
   :header-rows: 1

   * - Step
     - Start, setup (before)
     - Start, setup (now)
     - Edited, setup (now)
     - Cells changed (now)
   * - func
     - -44.3 ps (262)
     - -44.3 ps (262)
     - +2.3 ps
     - 193
   * - shift
     - +650.4 ps
     - +650.4 ps
     - +650.4 ps
     - 9
   * - capture
     - -26.1 ps (171)
     - -35.1 ps (176)
     - +2.5 ps
     - 9
   * - bist
     - -15.4 ps (34)
     - -29.0 ps (61)
     - +2.3 ps
     - 11

Each step still reports about +2 ps after its own edits, and the next step
finds about 30 ps of it gone. Inside a step the resizer estimates every net
of a cell that it resizes from placement, so the likely cause is that the
setup repair favours nets whose routed wires are much longer than their
estimate. This was not traced net by net. Over a sample of 142 signal nets
(every 100th) the routed wire capacitance is 8% above the placement estimate
at the median and 12% in total, so such nets would be few. The repair cannot
keep the routed extraction of a net that it resizes, so one repair round on
estimates does not close setup.

The tracker's merge also depends on the clock. Its launch clock is 80 ps
later than its capture clock at the slow corner, and the path itself fits
the period at zero skew. That skew comes from the clock step, like the early
channel tree of DR-20, and needs a rebuild from the clock step.

What was not done
-----------------

The repair steps with the new rules were not routed, and no run of this
record was judged by sign-off. The ECO stays off the way to the final
database. The two slew misses are drivers that no larger cell of their
family cleared.
