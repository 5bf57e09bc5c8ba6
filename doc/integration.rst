Coucal-PCL integration notes
============================

Coucal-PCL is delivered as a hardened top level, ``coucal_pcl``, that contains
four instances of the hardened partition ``probe_bank``. The die is
151.038 x 739.530 um. The port list, registers and behaviour are in the
interface specification (Coucal-PCL interface), and the floorplan, clock trees
and power grid are described in the specification (Coucal-PCL
specification). Measured timing, drop and sign-off figures of the current
build are in the status table of the README.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk``
     - 1.2 GHz (period 833.3 ps)
     - Reference
   * - ``s_axi_aclk``
     - 600 MHz (period 1,666.6 ps)
     - ``clk`` divided by two outside the block, rising edges aligned at the block's pins
   * - ``tap_tck``
     - up to 50 MHz
     - Asynchronous to both

You must derive ``s_axi_aclk`` from ``clk`` by dividing it by two, with its
rising edges aligned with those of ``clk`` at the block's pins. The block
times transfers between the two as synchronous paths of one ``clk`` period,
and its own AXI tree is balanced to the core tree inside the block. The
constraints carry 25 ps of setup and 8 ps of hold uncertainty on every clock.
A phase error between ``clk`` and ``s_axi_aclk`` at the pins is not in that
figure and comes straight off the one-period paths between the two clocks.

``tap_tck`` may run at up to 50 MHz with any phase. Every signal between
``tap_tck`` and ``clk`` passes a synchroniser inside the block.

For scan shift, run ``clk`` and ``s_axi_aclk`` both at 100 MHz with their
rising edges aligned. For capture and BIST, run them at their functional
rates.

Port budgets
~~~~~~~~~~~~

The block's constraints leave the time below to the logic outside it, on the
port's clock. The budgets count from the clock as the block's registers see
it, at the register whose arrival is nearest the mean of that clock's
registers, and not from the clock pin. Every input is driven by a
``BUFx2_ASAP7_75t_R`` in the constraints, and the minimum delay outside is
0 ps on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, inputs (ps)
     - Outside, outputs (ps)
     - Output load (fF)
   * - ``key_valid``, ``key_data``, ``key_tag``, ``key_ready``
     - ``clk``
     - 290
     - 290
     - 4
   * - ``result_ready``, ``result_valid``, ``result_data``
     - ``clk``
     - 330
     - 330
     - 4
   * - AXI4-Lite channels
     - ``s_axi_aclk``
     - 830
     - 830
     - 10
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tap_tck``
     - 10,000
     - 10,000, from the falling edge
     - 10
   * - ``scan_in``, ``scan_out``, in shift
     - ``clk``
     - 4,000
     - 4,000
     - 10

``tap_tdo`` changes on the falling edge of ``tap_tck``, as IEEE 1149.1 asks.
Its 10 ns output budget is referred to that edge, so the tester must sample it
one TCK period after it was launched (on the next falling edge), not at the
next rising edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Condition
   * - ``rst_n``
     - 4 cycles of ``clk``
     - ``clk`` running
   * - ``s_axi_aresetn``
     - 4 cycles of ``s_axi_aclk``
     - ``s_axi_aclk`` running
   * - ``tap_trst_n``
     - 20 ns
     - Released while ``tap_tms`` is high

The three resets are independent. You may assert them in any order and alone,
and ``rst_n`` and ``s_axi_aresetn`` may change at any time, because each
enters a two-flop synchroniser on its own clock. ``tap_trst_n`` clears the TAP
directly and has no removal check inside the block. Release it while
``tap_tms`` is high, which keeps the TAP in Test-Logic-Reset whichever edge of
``tap_tck`` first sees the release. Tie ``tap_trst_n`` high only if the chip
resets the TAP by holding ``tap_tms`` high for five TCK cycles at power-up.

If edge ``k`` of ``clk`` is the first to sample ``rst_n`` low, the core and
every bank are in reset from edge ``k+4``. If edge ``m`` is the first to
sample it high again, the core leaves reset at edge ``m+19``, after the
16-cycle stretch and the reset pipeline, and the AXI ready signals rise
within two cycles of ``s_axi_aclk`` after that. Until then the AXI target takes
no access. The interface specification lists what each reset leaves.

Bring-up
--------

The trie and rule memories power up with undefined contents, and no reset
clears them. Bring the block up in this order:

1. Start ``clk`` and ``s_axi_aclk`` with their edges aligned, and hold all
   three resets for at least their minimum length.
2. Release the resets and wait until the AXI ready signals rise. The ID
   register then reads 0xC0CA0100, and the TAP's IDCODE is 0x1C0CA001.
3. Either run BIST through the TAP, which leaves every memory at zero, or
   write every trie entry and every bucket way that lookups can reach.
4. Write the tuple masks, the trie entries and the rules.
5. Set CONTROL.LOOKUP_ENABLE.

A core reset clears LOOKUP_ENABLE and the tuple masks. A BIST run clears
LOOKUP_ENABLE and leaves every memory at zero, but keeps the tuple masks and
the staging registers. In
both cases, write what was lost before you set LOOKUP_ENABLE again.

Supply
------

The block has one supply, VDD and VSS, at 0.7 V nominal. The bank's supply
pins are its M6 straps, which run the bank's whole width every 5.4 um, and the
top joins them from its M7 straps. The top's grid ends on 2.0 um M9 straps,
one of each rail every 5 um, and is fed from bumps placed on them, not through
pins at its edge.

The chip must place its bumps as in the bump plan of the specification
(section Power grid, Bumps): 16 um pads on one array at a 50 um pitch, with
VDD and VSS alternating from site to site in each row and column. The drop figures rest on
these points, which the ``[power]`` table of the top's sign-off configuration
lists. If the chip moves the bumps, analyse the drop again with its own
points.

The drop budget is 3% in all at 1.25 times the heavier load, with 0.6% in a
bank and 1.8% at the top on the sign-off workload. The derivation is in the
specification (section Power grid, IR drop budget).

Pins
----

Signal pins sit on three edges of the top. The pin placer keeps M4 for the
west and east edges and M5 for the north edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Edge
     - Layer
     - Span
   * - ``coucal_pcl``
     - ``key_*`` (130)
     - west
     - M4
     - y 493.020 to 739.530 um
   * - ``coucal_pcl``
     - ``result_*`` (42)
     - east
     - M4
     - y 493.020 to 739.530 um
   * - ``coucal_pcl``
     - all others (156): clocks, resets, AXI, TAP, ``scan_*``
     - north
     - M5
     - whole edge
   * - ``probe_bank``
     - all signal pins but ``scan_out``
     - north
     - M5
     - whole edge
   * - ``probe_bank``
     - ``scan_out``
     - south
     - M5
     - whole edge
   * - ``probe_bank``
     - VDD, VSS
     - straps
     - M6
     - whole width

The top routes signals up to M7 and uses M8 and M9 for power only. Its LEF
abstract covers every layer that the block occupies as a whole, so chip
wires cannot cross the block.

Test access
-----------

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Instruction
   * - ``0001``
     - IDCODE (0x1C0CA001), the instruction after a TAP reset
   * - ``0010``
     - TEST_MODE
   * - ``0011``
     - BIST_START
   * - ``0100``
     - BIST_STATUS
   * - ``1111``, others
     - BYPASS

To run BIST, load BIST_START, shift in 1 and pass Update-DR, then load
BIST_STATUS and poll until ``done`` (the first bit out) is set. A run takes
about 20,500 cycles of ``clk`` once the pipeline is empty, within the limit of
25,000.

For scan, set the test mode through TEST_MODE, hold ``scan_en`` high to shift
at up to 100 MHz and low to capture. Each of the 16 chains runs from
``scan_in[i]`` to ``scan_out[i]``. ``SDFH`` scan flops have only an inverted
output, so data inverts at each stage. The chain order, the inversion and the
TAP sequences are given in the test guide (Coucal-PCL test guide), whose
tables are generated from the routed netlists.

Hand-off views
--------------

``make views`` writes the views of both levels from their routed results into
``build/views/probe_bank`` and ``build/views/coucal_pcl``, and then reads every
view back (``scripts/check_views.sh``). It never runs the flow. It stops if a
level's routed database, GDS or SPEF is missing, and remakes the views when
the content of those inputs changes. ``make views-check`` reads existing views back, and
``make views-check-bad`` shows the check failing on broken views.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout of the routed level. The top's holds the bank's layout merged in
   * - ``LEVEL.lef``
     - Abstract with the outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models
   * - ``LEVEL.v``
     - Netlist without physical cells (fill, tap and decap cells)
   * - ``LEVEL.pg.v``
     - Netlist with every cell and the supply connections
   * - ``LEVEL.spef``
     - Parasitics of the routed level
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_bist.sdc``
     - The level's own sign-off constraints of each mode, in one file each

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - Voltage
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The top's timing models are written on the bank's hand-off models of the same
corner. The kit has one set of extraction rules, so one SPEF serves every
corner. The kit has no layout for the memory macros, so they are empty cells
in both GDS files and the chip must supply their layout.

The mode constraints source nothing, since the sign-off tool's procedures for
the port budgets are copied into them. The procedures measure the registers'
mean clock arrival when the file is read. Read each file after the netlist and
the parasitics, with ``::clock_tree_built`` set to 1 as the flow does, or the
budgets count from the ideal clock edge.

Limits of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The memories have a typical timing view only (0.7 V, 25 C). Every corner
  uses it, derated by 10% on cell delay against 5% on the standard cells and
  wires, so every figure that rests on a memory is an estimate.
- Each Liberty model is written in an OpenROAD session of its own with only
  that corner loaded, since with several corners loaded every model gets the
  slow clock-to-output.
- The models are written from an SDC without a driving cell on the clock
  ports, with propagated clocks and no source latency, because the model
  writer counts a driving cell into every arc (25 ps) and would hide hold.
  Their arcs therefore include the block's own insertion delay from the clock
  pin, and you must add your own clock driver and source latency.
- The models keep ``scan_en`` and the test mode free, so their scan and test
  arcs stay in them. Apply your own mode to them by case analysis.
- Wire resistance and capacitance are the same at every corner, so at the
  fast corner wire delay keeps more of its share than cell delay. Hold between a bank and its channel stages
  rests on the stages sharing the bank's clock tap.
