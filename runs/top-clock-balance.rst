Top: clock trees balanced by hand around the tree builder
=========================================================

The top's first clock-tree runs (top-scan-and-clock) missed setup by 354 ps
and hold by 378 ps. The committed flow of 85d77eb was run again on the same
placement, to the end of its clock-tree balancing and without repair, and its
timing was read (8 threads, slow corner, placement parasitics):

.. code-block:: text

   worst slack max -354.20
   worst slack min -377.77
   tns max -134771.17

The hold misses, counted by the kind of start and end point, were not only
scan paths:

.. code-block:: text

   609 SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L/SI
   524 SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L/D
   259 probe_bank -> SDFHx1_ASAP7_75t_L/D
   110 fakeram7_2048x39 -> SDFHx1_ASAP7_75t_L/D

The clock arrival at every register, grouped by unit, gave the cause:

.. list-table:: Clock arrival at the slow corner (ps)
   :header-rows: 1

   * - Sinks
     - Arrival
   * - Registers on the main tree
     - 1,020 to 1,285
   * - Registers behind the dispatcher's eight clock gates
     - 753 to 970
   * - Bank clock pins (each bank adds 277 ps inside)
     - 565 to 617
   * - Channel registers above the banks
     - 1,230 to 1,250 on average

The tree builder read the banks' own latency from their views and balanced
for it by putting 23 delay buffers on the trunk of the register tree. The
gated trees got none, so the dispatcher's stores ran about 250 ps ahead of
the registers they feed, and the banks' own registers (about 860 ps) ran
about 370 ps ahead of the channel registers above them. That one fault gave
both the setup misses at the banks' ``rst_n``, ``test_mode`` and ``scan_in``
pins (launched late at the top, captured early in the bank) and the hold
misses on bank outputs and from the stores. No RTL change follows from it:
the reset already has its channel register, and the test mode and scan paths
meet their setup once the bank is clocked with its channel.

Fix
---

``flow/coucal_pcl/clock.tcl`` now takes the banks off the clock with the trie
memories, so that the builder makes a plain register tree, and sets a buffer
distance of 60 um. ``flow/coucal_pcl/clock_repair.tcl`` then:

- feeds each bank and trie memory through a tap of its own, a chain of
  ``BUFx12`` every 60 um from the latest net of the register tree that is
  early enough, and pads it with delay buffers to its target. A bank's target
  is the mean arrival of the registers within 30 um above it, less the bank's
  latency from its slow view (276.5 ps). A memory's target is the mean of the
  registers within 30 um of it;
- delays each clock gate until its registers match the registers within
  20 um of them;
- delays the AXI tree at its root to the core tree's mean, as before.

A first try hung the macros' buffers straight on the tree's nets. Eight of
them landed on the net after the clock port, whose wire then reached across
the strip, and the registers' mean arrival moved from 658 to 897 ps, which
left every target stale. The taps fix that.

Result after balancing (flow files of this commit, ``make top-cts
FLOW_CORES=8``):

.. code-block:: text

   u_bank0 from net16095 through 1 tap buffers and 3 delay buffers: clocked at 403.3 ps, target 402.9 ps.
   u_bank1 from net16096 through 2 tap buffers and 0 delay buffers: clocked at 336.4 ps, target 338.1 ps.
   u_bank2 from net16100 through 8 tap buffers and 0 delay buffers: clocked at 433.9 ps, target 364.5 ps.
   u_bank3 from net16100 through 10 tap buffers and 0 delay buffers: clocked at 513.2 ps, target 397.9 ps.
   Clock gate u_dispatch.g_store\[0\].u_gate.u_icg: 125 registers at 718.2 ps, neighbours 711.9 ps, 5 delay buffers.
   Mean insertion delay: clk 692.2 ps, s_axi_aclk 247.5 ps.
   Added 19 delay buffers: clk 692.2 ps, s_axi_aclk 684.2 ps.
   Found 2165 endpoints with hold violations.

Hold repair after the tree then added 896 buffers and ended at +10.0 ps.
Read again on the saved database (placement parasitics, clock wires on M5):

.. code-block:: text

   worst slack max -126.19
   worst slack min 8.22
   tns max -86911.69

.. list-table:: Before and after (slow corner, placement parasitics)
   :header-rows: 1

   * - Figure
     - Builder's balance (85d77eb, no repair)
     - Taps and pads, after hold repair
   * - Mean register arrival, clk
     - 967 ps
     - 692 ps
   * - Worst setup
     - -354.2 ps
     - -126.2 ps
   * - Setup endpoints missed
     - 1,838
     - 1,445 (-86.9 ns)
   * - Worst hold
     - -377.8 ps
     - +8.2 ps (2,165 endpoints missed ahead of repair, -18.5 ns)

The worst setup endpoints are now inside the top: the scan input of
``u_key.lookup_key[43]``, the dispatcher's issue registers for ``u_bank3`` and
the tracker's merge registers, at -110 to -126 ps. None is at a bank pin.

On the blockage placement
-------------------------

The clock step was run again on the placement with partial channel blockages
(4dcc299). It first stopped (``FLW-0955``): the 30 um box around the north-east
trie memory held no ``clk`` register, because its address and data registers
stand in the centre column. Each trie memory is now hung at the mean clock of
the registers that feed its inputs or take its outputs (154 to 406 of them).
The second run matched the AXI root badly. Its loop had put in as many delay
buffers as the last buffer's delay said were missing, and a chain's later
buffers are slower than its first, so it reached 1,267.5 ps against 678.3 ps
and left -617 ps of hold on the AXI registers' scan inputs. The loop now fills
half the gap each time.

.. code-block:: text

   [INFO FLW-0952] u_bank2 from clk_regs through 2 tap buffers and 1 delay buffers: clocked at 482.3 ps, target 461.4 ps.
   [INFO FLW-0952] u_bank3 from net17503 through 6 tap buffers and 1 delay buffers: clocked at 512.7 ps, target 514.5 ps.
   [INFO FLW-0953] Mean insertion delay: clk 678.3 ps, s_axi_aclk 107.1 ps.
   [INFO FLW-0954] Added 23 delay buffers: clk 678.3 ps, s_axi_aclk 680.6 ps.
   [INFO RSZ-0046] Found 1382 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2155 hold buffers.

The banks are now within 21 ps of their targets (``u_bank0`` 15.6 ps late,
``u_bank2`` 20.9 ps late), against 69 and 115 ps before, because the register
tree above the southern banks is later on this placement (channel registers at
737.9 and 791.0 ps). Read in a scratch session on the written database
(slow corner, placement parasitics, 4 threads):

.. list-table:: After the tree, taps and hold repair (slow corner)
   :header-rows: 1

   * - Figure
     - 2921e66, first placement
     - 6478013, blockage placement
   * - Mean register arrival, clk
     - 692 ps
     - 678.3 ps
   * - Worst setup
     - -126.2 ps
     - -89.2 ps
   * - Setup endpoints missed
     - 1,445 (-86.9 ns)
     - 80 (-0.76 ns)
   * - Worst hold after repair
     - +8.2 ps (896 buffers)
     - +7.4 ps (2,155 buffers)

The hold buffers more than doubled. That was not studied.

Open
----

- The register tree itself still spreads by up to 185 ps between neighbours
  (``u_tracker.slot_rule[3]`` at 791 ps feeding ``u_tracker.best_rule[148]``
  at 606 ps). Its long wires are buffered after the builder has balanced them
  (``Found 7 long wires``, 13 buffers), and the buffer distance did not change
  that.
- Setup is now repaired after global routing only. In the run before this one, the repair after the tree,
  bounded to 20 passes, had run 12 minutes and moved the worst slack from
  -122 to -100 ps.
