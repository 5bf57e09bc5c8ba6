Integration notes
=================

Coucal-PCL is delivered as a hardened top level, ``coucal_pcl``, that contains
four instances of the hardened partition ``probe_bank``. This document tells
you what the block needs from the chip around it and how to bring it up. The
port list, registers and behaviour are in the interface specification.

Clocks
------

``s_axi_aclk`` must be ``clk`` divided by two outside the block, with its
rising edges aligned with those of ``clk`` at the block's pins. The block
times transfers between the two as synchronous paths of one ``clk`` period,
so a phase error between them at the pins comes straight off that period.
``tap_tck`` may run at up to 50 MHz with any phase.

``tap_tdo`` changes on the falling edge of ``tap_tck``, as IEEE 1149.1 asks.
Its 10 ns output budget is referred to that edge, so the tester must sample it
one TCK period after it was launched (on the next falling edge), not at the
next rising edge.

Resets
------

Hold ``rst_n`` low for at least 4 ``clk`` cycles with ``clk`` running,
``s_axi_aresetn`` for at least 4 ``s_axi_aclk`` cycles, and ``tap_trst_n`` for
at least 20 ns. The three resets may be asserted in any order and alone. The
interface specification lists what each leaves. Tie ``tap_trst_n`` high
only if the chip resets the TAP by holding ``tap_tms`` high for five TCK
cycles at power-up.

Bring-up
--------

The trie and rule memories power up with undefined contents, and no reset
clears them. Bring the block up in this order:

1. Release the resets.
2. Either run BIST through the TAP, which leaves every memory at zero, or write
   every trie entry and every bucket way that lookups can reach.
3. Write the tuple masks, the trie entries and the rules.
4. Set CONTROL.LOOKUP_ENABLE.

After a core reset, or after BIST, LOOKUP_ENABLE is clear and the tuple masks
are zero. Write the masks again before you set it.

Test
----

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
output, so data inverts at each stage. The chain order, with the inversion of
each stage, is written by the flow with the hand-off views.

Views
-----

``make bank-abstract`` writes the bank's LEF and its slow, typical and fast
Liberty, each corner in a session of its own, from the routed database. The
GDS, netlist and SPEF of the bank are the flow's final results under
``build/probe_bank``. The top is not routed yet, so its views do not exist.
Timing figures that rest on the memories' typical-only views are estimates.
