Design review
=============

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked through step by step. Each fault
below was shown with a failing case, and the design carries the fix. The last
column names the testbench run (``+test=NAME``) or flow run that covers it.
Where that run has not been made yet, the status table in the README says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An idle block gets one key whose feasible tuples are all in bank 0. With
       two probe and two response stages the result came at cycle 29,
       one over the latency limit of 28.
     - high
     - One probe stage and one response stage in the channels, and the
       feasible set is held in the level-4 register. Latency is 18 plus the
       tuples in the busiest bank, so 26 for eight.
     - ``latency`` (1, 2 and 8 tuples in one bank, and all 32)
   * - DR-2
     - Three rules with one tuple mask that differ only in their ports have
       the same masked key, so they hash to one two-way bucket and the third
       cannot be stored.
     - high
     - The bucket hash covers the tuple ID. Software stores the third rule
       under a second tuple ID with the same mask. Capacity is stated as 2,048
       slots and the hash is given in the interface specification.
     - ``tables`` (the three-rule case, and the model's hash against the
       block)
   * - DR-3
     - At full bank load each rule commit took a probe cycle, so every commit
       left one more entry in the queue for good. Latency grew past 28 after
       six commits.
     - medium
     - Each rule command skips one admission slot, which gives the bank its
       cycle back.
     - ``commit_load`` (latency after the commits equals that before)
   * - DR-4
     - The credit loop was miscounted, so a queue of 8 had no margin.
     - medium
     - The loop is six cycles, stated in the interface specification, and a
       queue of 8 keeps two entries of margin.
     - ``workload`` at ``PROBE_QUEUE_DEPTH`` 8 and 14 (``make bench-depth``)
   * - DR-5
     - A placement-ordered chain changed clock tree without a lockup latch,
       between ``clk`` and ``s_axi_aclk`` flops and between the top's channel
       stages and a bank.
     - medium
     - A lockup latch at every change of clock tree, and the
       ``s_axi_aclk`` flops grouped in one run of each chain.
     - Scan shift simulation through all 16 chains on the routed netlists
       (SCAN PASS, runs/top-eco) and shift-mode hold at both corners in
       sign-off (open, see DR-18)
   * - DR-6
     - The banks left reset cycles after the top, so a credit from before the
       reset reached a counter that had been reset. One probe was lost and
       ``key_ready`` stayed low for good.
     - high
     - The top's own reset is delayed to match the banks', so every unit
       leaves reset on the same edge, and ``rst_n`` is stretched to 16 cycles.
       Assertions hold every credit counter within its queue depth.
     - ``reset_core``, ``reset_min``
   * - DR-7
     - A core reset in mid-traffic cleared the tuple masks while the memories
       kept their rules, and an AXI write accepted during it was lost.
     - high
     - The AXI ready signals stay low while the core is in reset, and
       LOOKUP_ENABLE is clear after a core reset. The interface specification
       lists what each reset leaves.
     - ``reset_core``, ``reset_axi``, ``reset_tap``
   * - DR-8
     - BIST shared every memory port with lookups and table writes, so a
       lookup read March data or BIST was starved.
     - high
     - A BIST request closes admission and table commands and waits until
       every result is taken. LOOKUP_ENABLE is clear afterwards.
     - ``bist`` (keys and a table write offered during the run)
   * - DR-9
     - ``tap_tdo`` launched on the falling edge had no time left inside the
       block against a 10 ns budget.
     - medium
     - The 10 ns budget is referred to the falling edge, and the tester
       samples one TCK period after launch.
     - Sign-off timing of ``tap_tdo`` in every mode at both corners. No
       ``tap_tdo`` path is among the misses of the whole sign-off run of
       runs/top-channel-clocks.
   * - DR-10
     - Every lookup has eight feasible tuples in bank 0, so its queue never
       empties and the skipped admission slot never reaches the bank. A
       commit that waits for a free cycle hangs the AXI write, and one written
       at a fixed delay displaces a probe.
     - high
     - A waiting commit or readback holds the queue pop for one cycle and
       takes the memory port in the bubble. The credits absorb the delay.
     - ``commit_load`` (commit under an eight-tuple backlog, response within
       a bound)
   * - DR-11
     - A core reset cleared a bank table read that the AXI target had already
       accepted, so ``s_axi_rvalid`` never came. An AXI reset alone left a
       late reply that was taken as the answer to the next read.
     - high
     - An access cut by a core reset is answered SLVERR. After an AXI reset
       the ready signals stay low until the core side is idle, and its reply
       is dropped.
     - ``reset_core``, ``reset_axi``, ``reset_min``, and ``axi_cut`` for
       accesses that the master holds across the reset: a write with only
       its address or only its data taken, a write behind a read response
       held by ``rready``, and a read behind a write response held by
       ``bready``. Each must get SLVERR, and a cut write must leave its
       register at 0. ``make bench-mutants`` checks that ``axi_cut`` fails
       when either SLVERR answer is removed
   * - DR-12
     - Two matching rules in two banks with equal priorities gave allow or
       deny depending on which response came first, and the plan did not say
       which end of the priority range wins.
     - medium
     - The lower priority value wins, and the lower rule ID wins a tie, in the
       way select, the tracker merge and the reference model alike.
     - ``tables`` (equal priorities with one bank backlogged)
   * - DR-13
     - The response stage of ``u_bank3`` stood in the channel above the bank,
       500 um from the tracker. On the routed top the hop and the merge of four
       responses behind it took 1.04 ns, and setup failed by 356 ps at
       ``u_tracker.slot_valid``.
     - high
     - The response and credit stages are placed beside the tracker and the
       dispatcher. The bank's outputs settle about 190 ps after the clock
       edge, so the long hop fits ahead of the stage. The latency is unchanged.
     - Sign-off timing of the routed top (runs/top-leaf-balance)
   * - DR-14
     - The banks are 136.5 um wide in a 155.4 um core, so the column east
       of them was 18.8 um wide, over the 12 um allowed for a channel. The
       floorplan check measured only the channels above the banks and
       passed.
     - medium
     - The core width is the bank width plus an 11.95 um column, and the
       centre column of the trie rows takes the rest (43.1 um). The strip
       becomes 4.90:1. The floorplan check measures every gap between a
       block and its neighbour or the core edge.
     - ``make top-check``: fails on the earlier floorplan (18.846 um), passes
       on the new one (widest gap 12.000 um); global route without overflow
       (runs/top-closure)
   * - DR-15
     - Static drop at the top was 2.98% on VSS and 2.05% on VDD against
       1.8%, at a bank's centre. The solver loads a bank at the centre of
       each M6 pin, up to 3.9 um along the thin pin from the nearest strap
       of its rail, and the bank's current then crossed about 25 um of M8
       from the nearest bump column.
     - high
     - A VSS and a VDD strap on M7 straddle every bank's centre line, and
       M8 and M9 carry 2.0 um straps every 5 um in place of 1.6 um every
       8 um.
     - Sign-off ``ir`` on the rebuilt top: 0.71% VDD and 1.15% VSS, pass
       (runs/top-eco)
   * - DR-16
     - The tracker's merge missed setup by 38.8 ps with launch and capture
       clocks 83 ps apart, although the clock step had put every leaf within
       29 ps. The step estimates clock wires on M5, and the routers put
       clock nets anywhere from M4 to M7.
     - medium
     - Clock nets are routed on M4 and M5 only, the layers of the estimate.
     - Setup of the routed top in sign-off: not closed, -44.3 ps, with the
       merge at -35.9 ps and the register tree's leaves from 686 to 731 ps
       against 695 to 723 ps at the clock step (runs/top-closure,
       runs/top-eco)
   * - DR-17
     - Hold into a bank's inputs failed by 23.6 ps at the fast corner. The
       bank's clock tap is mostly wire, and wire delay shrinks less than
       cell delay between corners, so at the fast corner the bank's
       registers were clocked late against the channel stages that feed
       them.
     - medium
     - The channel stages of each bank are clocked from that bank's tap,
       behind delay buffers and a small tree of their own, so launch and
       capture share the tap's wire. The routed ECO repairs what is left.
     - Fast-corner hold in sign-off: the bank inputs are no longer the worst
       hold paths, and hold misses by 35.7 ps from the early channel tree
       above ``u_bank3`` (DR-20, runs/top-eco)
   * - DR-18
     - In shift, the path from ``u_bank3``'s last scan cell to
       ``scan_out[11]`` crossed the strip from a falling edge and missed
       its budget by 28.9 ps, and a chain began on a synchroniser's first
       stage. The flow repaired only the merged functional constraints.
     - medium
     - Each chain ends on a top flop next to its ``scan_out`` port and
       starts on an ordinary flop. The routed ECO repairs each sign-off
       mode, shift included, with that mode's constraints.
     - Shift timing in sign-off: the ``scan_out`` budget is met, and input
       hold misses by 15.0 ps at the slow corner; scan shift through all 16
       chains of the rebuilt top passes (runs/top-eco)
   * - DR-19
     - Nine pins were over the 0.32 ns slew limit at the slow corner, on
       nets between two channels that were routed round a bank on M2 and M3
       down the column east of the banks.
     - low
     - The routed ECO upsizes the drivers of such nets on the extracted
       wires and splits each net still over with a buffer in the column
       beside the bank, where its route turns back.
     - Sign-off ``electrical``: 18 pins over on the flow's route of the
       rebuilt top and 1 after the routed ECO, a bus bit that was under the
       limit on the estimate that chose the nets to split
       (runs/top-eco-rounds)
   * - DR-20
     - Routed, the tree of the channel above ``u_bank3`` came 66 ps ahead
       of the register tree at the slow corner, although the two were
       within 11 ps on the global route's estimate. The chain that feeds
       it down the column east of the banks has about half the wire
       capacitance of the estimate, since few wires run beside it.
     - medium
     - Not fixed in the clock step. No single clock wire value puts the
       channel trees and the register tree in their routed relation, and
       every value below the M5 estimate spreads the register tree's error
       further (runs/top-tracker-merge), so the M5 estimate stays. The
       routed ECO repairs the hold that the early channel trees cause.
     - Fast-corner hold in sign-off after the routed ECO: -1.2 ps on one
       AXI input, and none of the channel stages (runs/top-eco-rounds)
   * - DR-21
     - The merge into the tracker's entries still missed setup by 35.9 ps
       after DR-16. The launch and capture clocks differ by 71 ps in the
       report, but clock reconvergence pessimism gives back 54 ps of it and
       the rest is the derate of the two branches: the registers are
       clocked within 3 ps of each other. Of the 808 ps data path, 448 ps
       decode each slot's 5-bit lookup and fan it out to the entries before
       the rank compare starts.
     - medium
     - The slot register also holds each slot's lookup decoded, one bit per
       entry, so the merge starts from a register bit. An assertion holds
       the decoded row to the binary lookup.
     - Every bench run; setup of the routed top in sign-off
       (runs/top-tracker-merge)
   * - DR-22
     - At 1.25 times the BIST load the bank's own drop was 0.97% on VDD and
       0.84% on VSS against its share of 0.75%, west of the port memories,
       where the write data buffers toggle in every cycle of March C-. The
       rails between the M5 straps' via stacks, 5.4 um apart, took most of
       it.
     - medium
     - The bank's M5 straps stand every 3.6 um.
     - ``scripts/ir_load.sh probe_bank`` on the rebuilt bank
       (runs/bank-grid-bist)
   * - DR-23
     - The functional modes timed the hop from a bank's ``scan_out`` to the
       next flop's scan input. A bank chain ends in a lockup latch that
       launches on the falling edge, so the hop had half of the 833 ps
       period and missed by 27.1 ps from ``u_bank1`` on the routed top of
       b9eae44, although ``scan_en`` is 0 in those modes and the flop never
       takes the data. Only the paths from ``u_bank3`` had been dropped.
     - low
     - ``func``, ``capture`` and ``bist`` drop every path through the
       banks' ``scan_out`` pins, with the reason beside the exception.
       ``shift`` still times them.
     - The top floorplan check, which fails if a bank's scan output reaches
       any load but one scan input on ``scan_en``, and its bad-input case
       (runs/top-eco-rounds)
   * - DR-24
     - BIST is requested through the TAP and TCK is then held low. The run
       ends with STATUS 2, a trie entry is written, and ``rst_n`` is pulsed.
       STATUS then reads 1, the March starts again and clears the entry.
       The TAP held the request as a level until a rising TCK edge saw the
       run, and the core reset cleared the register that turned that level
       into a start, so every core reset saw a new request.
     - high
     - The TAP's request is high from the falling edge in Update-DR to the
       next falling edge, and the core's copy of the request follows it
       through a reset, so only a rise seen out of reset starts a run. The
       other TAP levels that reach the core (test mode and TAP reset) are
       used as levels.
     - ``bist_reset``: a core reset after a finished run, during a pending
       run and during a running run, each with TCK stopped since the
       request, then a new request through the TAP
   * - DR-25
     - TCK stops at 0 right after the falling edge in Update-DR of
       BIST_START or TEST_MODE, or in Test-Logic-Reset. The run was not
       requested, the test mode not set or not cleared, until TCK rose
       again, and with TCK running every update reached the core half a TCK
       period late.
     - medium
     - The instruction, the test mode and the BIST request are registers on
       the falling edge of TCK, and the test logic reset is the register
       that rises on the edge that enters Test-Logic-Reset, applied at once.
     - ``tap_update_edge``: each of the three cases with TCK stopped after
       the falling edge named
   * - DR-26
     - The bump plan put each rail on its own 50 um lattice with the two
       lattices 25 um apart, so a VDD and a VSS bump stood 35.4 um apart
       and the strip carried 87 bumps where a 50 um array has 45 sites.
     - medium
     - One 50 um array of 45 sites, VDD and VSS alternating along each row
       and column. The drop is analysed on it.
     - Sign-off ``ir`` and ``scripts/ir_load.sh`` at 1.25 times the
       heavier load on the rebuilt top
   * - DR-27
     - Every sign-off mode held ``scan_en`` by case analysis, so its paths
       to the scan flops and clock gates down the strip had no check on
       the signed-off database.
     - medium
     - ``shift`` leaves ``scan_en`` free at both levels and gives it the
       4 ns port budget at the top and 6 ns at the bank. The test guide
       gives the least times around a capture pulse from that timing.
     - Sign-off ``timing`` in ``shift`` at both levels, and
       ``scripts/flat_timing.sh``, which reports the setup and hold of
       ``scan_en`` in ``shift``
   * - DR-28
     - The bank's SLVT share was taken from its first synthesis and never
       measured on the placed or routed bank.
     - low
     - ``make bank-check-routed`` counts the SLVT cells of the placed and
       the routed bank against 32%.
     - ``make bank-check-routed`` and its bad-input case
   * - DR-29
     - The routed ECO's last detailed route left hold misses of up to
       7.9 ps at the fast corner on a probe channel stage and five pins
       over the slew limit, and no step after that route repaired them.
       The nets were chosen for a split or a larger driver on placement
       estimates, and came out slower once routed.
     - medium
     - A finishing stage after the ECO swaps cells for twins of the same
       footprint (threshold voltage, or a buffer's hold cell where its vias
       still land on pin metal) on the ECO's extraction of its last route,
       in every mode, so no wire changes and no route follows. The ECO
       picks nets within a tenth of the slew limit.
     - Sign-off ``slack`` and ``electrical`` on the finished top, and the
       finishing report (runs/top-finish)
   * - DR-30
     - Flat timing of the top read ``result_ready`` into the tracker 8.7 ps
       worse than sign-off. The SDC's port budgets count from the register
       nearest the mean clock arrival, and read flat, the banks' flops and
       the memories moved that mean, which sign-off takes over the top's
       own registers.
     - low
     - Flat timing takes the mean over the registers that sign-off counts,
       the level's own, and logs the register that each clock's budgets
       count from.
     - ``scripts/flat_timing.sh`` on the finished top (runs/top-finish)
   * - DR-31
     - In ``func``, ``capture`` and ``bist`` the path from a top lockup
       latch into each bank's first scan flop was timed in half a period
       (-3.5 ps in flat timing), though ``scan_en`` is low in those modes.
     - low
     - Those modes drop the paths through the banks' scan inputs, as they
       do through the scan outputs, with the reason beside the exception.
       ``shift`` still times them.
     - The bank floorplan check, which fails if a scan input reaches any
       load but one scan input on ``scan_en``, and its bad-input case
   * - DR-32
     - The routed bank grew to 57.7% utilization (cells and memories) from
       54.1% at the floorplan, over the 57.6% of an earlier build, since
       3,568 ``BUFx2`` hold buffers of 260 um2 repaired hold on nearly
       every scan hop and memory input.
     - low
     - The hold repair after the bank's clock tree may use the kit's hold
       cells, which the flow otherwise bars.
     - ``make bank-check-routed``, which prints the routed utilization
       (runs/top-finish)
