Coucal-PCL test guide
=====================

Coucal-PCL is tested through 16 scan chains and a memory BIST. Every flop of
the top and of the four banks (``u_bank0`` to ``u_bank3``) is an ASAP7
``SDFH`` scan flop, except the TAP registers and the test mode synchroniser
(``u_test_mode_sync``), which hold the test mode while the chains shift. A
TAP in the style of IEEE 1149.1 selects the test mode, starts the BIST and
reads its result. The BIST applies March C- to all 24 memories in parallel.

The tables in this guide are generated from the routed netlists and are kept
under ``doc/test``. The committed files were made from the routed netlists of
the run tap-rebuild (the final database, after the routed ECO), in which every
chain starts on an ordinary flop and ends on a top flop beside its
``scan_out`` port. How to make them again is described at the end.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use in test
   * - ``scan_en``
     - in
     - High to shift, low to capture and in functional use
   * - ``scan_in[15:0]``
     - in
     - Chain inputs, sampled on the rising edge of ``clk``
   * - ``scan_out[15:0]``
     - out
     - Chain outputs, gated with ``scan_en`` so they read 0 while it is low
   * - ``clk``, ``s_axi_aclk``
     - in
     - Shift clocks (100 MHz, rising edges aligned), capture clocks at speed
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_trst_n``
     - in, in, in, out, in
     - TAP, up to 50 MHz
   * - ``rst_n``, ``s_axi_aresetn``
     - in
     - Hold high during scan

Scan
----

Entering shift
~~~~~~~~~~~~~~

Load TEST_MODE with 1 through the TAP (sequence "test mode on" below), then
hold ``scan_en`` high and run ``clk`` and ``s_axi_aclk`` at 100 MHz. The
shift itself does not need the test mode, but capture does, and the test
mode must already be set when the load ends. It reaches the core through a
two-flop synchroniser on ``clk``, so allow at least three ``clk`` cycles after
the falling edge of ``tap_tck`` in Update-DR before the first capture pulse. Never pass through Test-Logic-Reset
while testing, since it clears the test mode (five TMS highs, or
``tap_trst_n`` low, will do so).

Change ``scan_en`` and ``scan_in`` within 4 ns after a rising edge of ``clk``
and sample ``scan_out`` in the last 4 ns before the next rising edge. These
are the shift constraints of the sign-off.

Chains
~~~~~~

Chain ``i`` runs from ``scan_in[i]`` through a top segment, chain ``i`` of
``u_bank0``, a channel segment, chain ``i`` of ``u_bank1`` and so on, and
leaves ``u_bank3`` for a return flop of the top, placed beside the gate of
``scan_out[i]``, whose output the gate passes while ``scan_en`` is high. The
first cell of a chain is never a synchroniser's first stage. The bank netlist is placed four times,
so every bank holds the same chain order under its own instance name
(``u_bank2/<cell>``).

.. csv-table:: Chains (``doc/test/scan_summary.csv``)
   :file: test/scan_summary.csv
   :header-rows: 2

The flops columns count shift cycles. Lockup latches add none. The
``simulated`` column is the length that ``scripts/scan_shift.sh`` found by
shifting random data through the same netlists, and the generator stops if
the two disagree.

A full load takes 1,175 shift cycles (11.75 us at 100 MHz). The chains of
1,172 flops take their data in the last 1,172 of these cycles, so pad the
start of their vectors with three bits.

Every scan cell is listed in ``doc/test/scan_chains.csv`` in shift order,
from ``scan_in`` to ``scan_out``:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``chain``, ``position``
     - Chain and place of the cell, 1 next to ``scan_in``
   * - ``flop``
     - Place among the chain's flops, empty for a lockup latch
   * - ``instance``
     - Netlist instance, with the bank instance in front for bank cells
   * - ``kind``
     - ``flop`` (``SDFH``) or ``lockup`` (``DLLx1``)
   * - ``clock``, ``edge``
     - Clock port and its active edge (``rise``), or ``low`` for a latch that is transparent while the clock is low
   * - ``clock root``
     - Clock tree root nearest the cell (``clk_regs``, ``clock_channel_1`` and so on), for information
   * - ``inverted``
     - 1 where the bit leaving the cell is the complement of the bit entering it

Inversion
~~~~~~~~~

``SDFH`` has only a QN output, so each flop passes on the complement of the
bit at its SI pin. Lockup latches, buffers and the ``scan_out`` gates do not
invert. In a chain of ``L`` flops:

- After a load of ``L`` cycles, the QN output of flop ``k`` holds the bit
  applied at cycle ``L - k + 1``, complemented ``k`` times.
- On unload, the QN value of flop ``k`` reaches ``scan_out`` after
  ``L - k`` shift edges, complemented ``L - k`` times.
- A bit passing the whole chain is complemented ``L`` times, so chains 0 to 2
  (1,175 flops) invert end to end and the others do not.

How a register of the RTL maps onto QN depends on how synthesis mapped it, so
compute patterns on the netlist.

Lockup latches
~~~~~~~~~~~~~~

A ``DLLx1`` latch stands wherever the chain changes level (top to bank, bank
to top) and wherever it changes between ``s_axi_aclk`` and ``clk``. Each latch
is clocked like the flop before it and is transparent while that clock is
low, so the next flop sees the data half a cycle later. Every chain holds 8 or
9 latches, 75 at the top and 16 in each bank. The generator checks that no
change of level or clock goes without a latch.

Capture
~~~~~~~

Drop ``scan_en``, keep the test mode set and pulse ``clk`` (and
``s_axi_aclk``) at the functional rates, 1.2 GHz and 600 MHz. In test mode the
memories are never written, so capture leaves the tables untouched.
``scan_out`` reads 0 while ``scan_en`` is low. Raise ``scan_en`` before you
sample the first unload bit.

The sign-off times ``scan_en`` in ``shift`` with the same 4 ns as
``scan_in``. On the routed top of tap-rebuild its worst setup slack at the
slow corner is 1.49 ns (into the gate of ``scan_out[14]``, so every scan flop
and clock gate has more), so leave at least 8.5 ns from the last shift edge
to the first capture pulse, with ``scan_en`` falling within 4 ns of that
shift edge. Its worst hold slack in flat timing is 87 ps at the fast corner
with ``scan_en`` changing at the clock edge itself, so ``scan_en`` may rise
at the capture pulse or at any time after it that is at least 4.5 ns before
the next shift edge.

TAP
---

The instruction register has 4 bits and captures ``0101``. A TAP reset
selects IDCODE. TDI enters and TDO leaves least significant bit first, and
``tap_tdo`` changes on the falling edge of ``tap_tck``. Sample it one TCK
period after it changes, as the Integration notes ask (section Clocks).

.. csv-table:: Instructions (``doc/test/tap_codes.csv``)
   :file: test/tap_codes.csv
   :header-rows: 2

The ``captures`` and ``update`` columns are read from the RTL. TEST_MODE
loads the current test mode at Capture-DR and sets it from the shifted bit at
Update-DR. BIST_START requests a run when a 1 is shifted in. Both take effect
on the falling edge of ``tap_tck`` in Update-DR.

Sequences
~~~~~~~~~

Each sequence is given as TMS, TDI and TDO strings, one character for each
TCK cycle, the first character first. TMS and TDI are sampled on the rising
edge that ends the cycle. In the TDO string, ``0`` and ``1`` are fixed
values and ``x`` is data (the test mode or a BIST_STATUS bit) or, during the
reset, not defined. TDO is 0 outside Shift-IR and Shift-DR. Every sequence
ends in Run-Test/Idle, and all but the reset start there.

.. csv-table:: TAP sequences (``doc/test/tap_sequences.csv``)
   :file: test/tap_sequences.csv
   :header-rows: 2

``doc/test/tap_steps.csv`` gives the same sequences cycle by cycle, with the
state, the next state and the name of every TDO bit. The instruction and data
scans are the ones that the top-level testbench and the gate-level BIST test
drive, and the generator stops if those drive other TMS patterns, codes or
register lengths.

Memory BIST
-----------

Running BIST
~~~~~~~~~~~~

1. Release the resets and reset the TAP, which also clears the test mode.
   Keep the test mode at 0 for the run, because in test mode no memory is
   written and the run cannot pass.
2. Apply "start BIST". The run waits until every accepted key has its result
   taken, then runs.
3. Apply "read BIST status" once and then "poll BIST status" until ``done``
   (the first TDO bit) is 1. A poll takes 31 TCK cycles (0.62 us at 50 MHz).
4. Read the fail bits from the same scan. They read 0 until ``done`` is 1.

``done`` reaches the TAP through a synchroniser, a few TCK cycles after
STATUS.BIST_DONE is set on the AXI side. At the end of a run every memory
holds zeros and CONTROL.LOOKUP_ENABLE is clear. A TAP reset during a run ends
it and leaves the tables undefined. The Coucal-PCL interface (section Memory
BIST) gives the rest of the behaviour.

.. csv-table:: BIST_STATUS bits in TDO order (``doc/test/tap_status_bits.csv``)
   :file: test/tap_status_bits.csv
   :header-rows: 2

Run time
~~~~~~~~

March C- takes 10 operations a word, so the 2,048-word trie memories set the
run time at 20,480 cycles of ``clk``. The limit is 25,000 cycles, 20.83 us at
1.2 GHz. Both runs below count from the ``clk`` edge of Update-DR of
BIST_START to the AXI read of STATUS that first shows BIST_DONE.

.. csv-table:: BIST run time (``doc/test/bist_time.csv``)
   :file: test/bist_time.csv
   :header-rows: 2

The bench run is the ``bist`` test of the top-level testbench on the RTL, in
the whole sign-off run of tap-rebuild. It requests the run with 33 results still
waiting, so it includes the drain. The gate-level run is
``scripts/bist_gates.sh`` on the routed netlists of tap-rebuild, with an empty
pipeline and no memory failing.

Known gaps
~~~~~~~~~~

In the whole sign-off run of tap-rebuild every port budget of ``shift`` is
met. Hold in ``shift`` misses by 0.5 ps at the typical corner on
``s_axi_wdata[16]`` and by 7.9 ps at the fast corner on a probe channel
stage, the same paths as in the functional modes. No ATPG run has been made
on these netlists, so no pattern count or coverage is given here.

Generated files
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``scan_chains.csv``
     - Every scan cell in shift order, with clock, edge and inversion
   * - ``scan_summary.csv``
     - Ports, length, flops at each level and lockup latches of each chain
   * - ``tap_codes.csv``
     - Instruction codes and data registers
   * - ``tap_sequences.csv``, ``tap_steps.csv``
     - TAP sequences, whole and cycle by cycle
   * - ``tap_status_bits.csv``
     - BIST_STATUS bits and the memory behind each fail bit
   * - ``bist_time.csv``
     - BIST run time on the RTL and on the routed netlists

``make test-data`` runs ``scripts/test_data.py`` and writes them again in a
few seconds. By default it reads the netlists and logs that ``make signoff``
leaves, and you can point it elsewhere:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TEST_DATA_TOP``
     - ``build/signoff/coucal_pcl/layout/final.v``
   * - ``TEST_DATA_BANK``
     - ``build/signoff/probe_bank/layout/final.v``
   * - ``TEST_DATA_SCAN_LOG``
     - ``build/signoff_all/scan_top/scan.log``
   * - ``TEST_DATA_GATES_LOG``
     - ``build/signoff_all/bist/bist.log``
   * - ``TEST_DATA_BENCH_LOG``
     - ``build/signoff/coucal_pcl/bench/run.test=bist.log``
   * - ``TEST_DATA_OUT``
     - ``doc/test``

The shift simulation and the gate-level BIST run must have been made on the
same netlists. The generator compares the chain lengths with the first and
the cell counts with the second, but it cannot tell apart two netlists of the
same size. It traces the chains through the netlists themselves, reads the
cell functions from the ASAP7 Liberty under ``$FLOW_HOME``, and reads the TAP
codes and the fail bit order from the RTL. It stops with an error, and writes
nothing, when an input is missing or cannot be read, when a chain does not
close, when a scan flop is left out, or when the TAP testbenches, the shift
simulation or the BIST log disagree with what it found.
``make test-data-case`` feeds it a truncated bank netlist
(``tests/cases/test_data_truncated.v``) and passes only if it is refused.
