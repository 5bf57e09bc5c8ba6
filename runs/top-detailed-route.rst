Top: first detailed route
=========================

The top was routed through the committed flow for the first time
(``make top-route FLOW_CORES=12`` at e90bb6a), on the global route of
top-global-route with the repair after global routing skipped. The guard of
``flow/coucal_pcl/detail_route.tcl`` found no guide above M7 and set the
detailed router's top layer back to M7.

.. code-block:: text

   [INFO FLW-0080] Detailed route: no global route guide above M7.
   [INFO DRT-0199]   Number of violations = 17618.
   [INFO DRT-0199]   Number of violations = 3841.
   [INFO DRT-0199]   Number of violations = 3416.
   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0267] cpu time = 16:59:57, elapsed time = 01:40:50, memory = 19657.96 (MB), peak = 25109.20 (MB)
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 1 h 44 min at 12 threads, and its first pass alone took
28 minutes. The routed wirelength is 651,037 um, against 729,850 um in the
global route. No wire lies on M8 or M9. Antenna checking found no violation,
and 135,606 fill cells were placed.

Four violations stayed through the last 59 iterations
------------------------------------------------------

All four are M4 spacing between the wire to ``read_data[0]`` of a northern
trie memory (level 1 or 2) and the obstruction of the southern memory below
it:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_source_trie.g_level\[3\].u_memory.u_macro net:u_source_trie.g_level\[1\].u_memory.read_data\[0\]
     bbox = (33.6260, 569.6560) - (33.6500, 569.7120) on Layer M4

The two trie rows abut: ``flow/coucal_pcl/macros.tcl`` starts the southern row
at the northern row's bottom edge, so the rows are 8 nm apart
(569.656 and 569.664 um). ``read_data[0]`` is the pin nearest that edge, and
no wire can reach it on M4 without coming within spacing of the memory below.
No ECO on the routed database can mend that. The fix is a gap between the rows
in the floorplan, taken from the four bank channels, which moves every later
stage of the top.

