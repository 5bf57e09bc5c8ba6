# Coucal-PCL

Coucal-PCL is the security-group packet classifier of a 400G DPU. It takes a
120-bit key from the parser, finds the feasible rule tuples with a source and a
destination prefix trie, probes the four rule banks that own them, and returns
the best matching rule to the connection tracker in key order, one lookup every
two cycles at 1.2 GHz. It is built in ASAP7 as one top level, `coucal_pcl`,
holding eight 2048x39 trie memories and four instances of the hardened
partition `probe_bank`, each with four 256-word memories.

![Routed top level, north at the top: trie memories in two rows, four banks below](runs/coucal_pcl_route.png)

**Not signed off.** The bank signs off whole (SIGNOFF PASS, runs/bank-grid-bist).
The top of b9eae44, built with the bank of 02ac1dc, gives SIGNOFF FAIL on its
whole sign-off run (runs/top-tracker-merge): slack and electrical are open,
and levels failed only because that bank's report predates the tracker's RTL
change, which the bank's bench also reads. Setup misses by 27.1 ps at the
slow corner (31 endpoints), hold by 32.7 ps at the fast corner, and 20 pins
are over the slew limit. The routed ECO stage (`make top-eco`) has not been
run on this top. On the top before it, it took hold from -35.7 to -2.7 ps and
the slew misses from 10 to 2 (runs/top-eco-guides), so the final database is
still the flow's route without it. The bank's M5 straps are now closer
(41ad691), and the top has not yet been built with that bank. Open items
stand in `signoff/pending`.

Release 1.0 is commit b27c61a (runs/release-1.0). It was built from a clean
clone by `make signoff SIGNOFF_RELEASE=1` and `make views`, and repeated the
figures below. With the release bars the bank gave SIGNOFF FAIL on its
gate-level BIST fault run, whose fault never reached the renamed memories of
that bench. The run passes from cc68010, where the bank gives SIGNOFF PASS
with the release bars on the release's database. The top gave SIGNOFF FAIL
on slack and electrical, and on levels through the bank's report.

The RTL was frozen at commit c27b1d3 (runs/rtl-freeze), and the outline at
RTL freeze is in the lock: the bank's die is 136.512 x 88.560 um (at most
12,150 um2) and the top's 151.038 x 739.530 um (111,697 um2, at most
117,000 um2).

## Status

The last column names the record under runs/ or the check that made each
figure, and the commit whose files made it. `est.` marks a figure that rests
on the memories' typical-only timing views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained lookups | at least 0.5 a cycle | 0.5 at depths 8 and 14 | `make bench-depth` in the CI rehearsal, 566e14d |
| Latency without contention | at most 28 cycles | 26 (eight tuples in one bank, and all 32) | sign-off bench, 1f56e34 |
| BIST through the TAP | at most 25,000 cycles | 20,856 (bench); 20,508 on the routed netlists, no memory failing | sign-off bench and `scripts/bist_gates.sh`, top-tracker-merge, b9eae44 |
| BIST detects faulty memory cells | every injected fault reported for its memory alone | 15 of 15 faults (stuck at 0 and 1, transition, decoder, coupling in a trie, a rule and a port memory) on RTL and on the routed netlists of 7cf8de9 | `make bench-faults`, `scripts/bist_gates.sh --faults`, 1f56e34 |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | pass at both levels; bank survivors 16 and 90 (26 killed by the fault run) | CI rehearsal, 566e14d; mutant-survivors |
| Four-state reset (Icarus) | no unknown control output | none | `scripts/reset_xcheck.sh` in the CI rehearsal, files of 41ad691 |
| Bank timing | 0 ps | setup +43.3 / +229.1 ps, hold +30.0 / +8.0 ps, slow / fast (est.); flat timing met in every mode | bank-grid-bist and `scripts/flat_timing.sh`, 41ad691 |
| Top setup at placement | no worse than -42 ps | +4.3 ps (est.) | flow's placement repair, top-tracker-merge, b9eae44 |
| Top setup and hold at global routing | 0 ps | setup -6.8 ps, hold +10.0 ps after three rounds of repair and reroute, 19 slew misses, no overflow | top-tracker-merge, b9eae44 |
| Top setup and hold, routed | 0 ps | setup -27.1 ps (slow, 31 endpoints: a bank's scan output, the decode ahead of the tracker's slot register, the head entry's read), hold -32.7 ps (fast, 115 endpoints, the dispatcher's queue into its issue registers and the key input), -2.1 ps slow (est.) | sign-off, top-tracker-merge, b9eae44 |
| Slew | at most 0.32 ns | 20 pins over at the slow corner (worst 0.388 ns) | sign-off, top-tracker-merge, b9eae44 |
| Port register skew and clock pin slew | 5% of the period; 60 ps | both pass (sign-off `clocks`, clock pins up to 57.6 ps); flat, 31.4 ps on `clk` against 41.7 ps | sign-off and `scripts/flat_timing.sh`, top-tracker-merge, b9eae44 |
| Outline | strip of about 5:1 | 4.90:1 | floorplan step and `make top-check`, top-tracker-merge, b9eae44 |
| Channels | at most 12 um | 35 gaps beside blocks, widest 12.000 um (east of the banks 11.934 um) | `make top-check`, top-eco, c8ab365 (same floorplan at b9eae44, check passed) |
| Bank utilization | 54% | 54.0% at the floorplan, 57.6% routed | bank-grid-bist, 41ad691 |
| Pin sides and SLVT share | key west, result east in the northern third, rest north; at most 32% | met; top 11.9% placed, bank 18.3% synthesised | `make top-check`, top-tracker-merge, b9eae44; bank-first-synthesis |
| Scan chains | 16, within eight flops | 16 chains of 1,172 to 1,175 flops (363 to 364 at the top), 70 lockup latches at the top; shift through every chain of the routed netlists passes | `make top-check` and `scripts/scan_shift.sh`, top-tracker-merge, b9eae44 |
| Static drop, sign-off load | 0.6% bank, 1.8% top | bank 0.25% VDD, 0.25% VSS; top 0.71% VDD, 1.15% VSS | bank-grid-bist, 41ad691; sign-off `ir`, top-tracker-merge, b9eae44 |
| Static drop at 1.25 times the heavier load (BIST) | 0.75% bank, 2.25% top, 3% in all | bank 0.37% VDD, 0.38% VSS (41ad691); top 0.79% and 0.97%; 1.72% and 1.81% in all with the bank of 02ac1dc (0.97% and 0.84%), not yet measured with the new bank | `scripts/bist_power.sh` and `scripts/ir_load.sh`, bank-grid-bist and top-tracker-merge |
| DRC, LVS, routing | clean | top: no violation after detailed routing (605,541 um); LVS, routing and drc pass | top-tracker-merge, b9eae44 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS; top SIGNOFF FAIL (levels, through the bank report that predates the tracker change; open: slack, electrical) | bank-grid-bist, 41ad691; top-tracker-merge, b9eae44 |
| Release bars | nothing open | bank SIGNOFF FAIL at b27c61a (gate-level fault run), SIGNOFF PASS at cc68010 on the same database; top SIGNOFF FAIL (slack, electrical, levels) | release-1.0, b27c61a and cc68010 |

The specification's clock-path slew limit is not set in the constraints
(no `set_max_transition -clock_path`), so no clock-slew script is run.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocks, test and floorplan
- `doc/interface.rst`: ports, registers, behaviour and resets, enough to verify from
- `doc/integration.rst`: what the chip must provide, bring-up, test access
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/test.rst`: the test group's guide to the chains, the TAP and BIST
- `runs/`: the run table and a record of each run that decided something

## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME` (asap7 platform), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GNU make and ImageMagick's
`convert` (for the layout picture). Nothing else is fetched.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI checks (about 20 minutes on 15 cores), which `.ci/run` calls: design, bench, mutants and coverage at both levels, the bank flow through global placement with its checks, early sign-off of both levels, the floorplan check, the queue-depth workload at 8 and 14, the memory fault runs, the four-state reset check |
| `make signoff` | Both levels from the sources to GDS, the whole sign-off of each, then the project's own checks (`scripts/signoff.sh`, hours, outside CI; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` applies the release bars to both levels' runs) |
| `make bench` | The ten testbench runs on the RTL |
| `make bench-depth` | The sustained workload at `PROBE_QUEUE_DEPTH` 8 and 14 |
| `make bench-faults` | Fifteen BIST runs, each with one memory fault chosen by plusarg (`tests/cases/memory_faults.txt`) |
| `make bank-place`, `make top-place` | A level through placement |
| `make top-eco` | The top's routed ECO, from which the final database is made: each sign-off mode repaired in rounds on its own extraction, the nets that detour round a bank split, then the changed nets routed along the flow's guides (`flow/coucal_pcl/eco.tcl`) |
| `make bank-final`, `make top-final` | A level to a routed database and GDS |
| `make views` | The hand-off views of both levels into `build/views/LEVEL`: GDS, LEF, Liberty at three corners, netlists with and without physical cells, SPEF, the four mode SDCs, then reads each back |
| `make test-data` | The scan chain order, TAP codes and sequences and BIST run time from the routed netlists into `doc/test/` |
| `make check-cases` | Each own check on its bad input in `tests/cases/`, passing only if every one fails |
| `make bank-signoff` | The whole sign-off of the bank |
| `make bank-abstract` | The bank's LEF and slow, typical and fast Liberty, one corner a session |
| `make bank-check`, `make top-check` | Floorplan, pin, layer, SLVT and scan-chain checks of a placed level; the top's also checks that every row rail has a via to the straps at least every 12 um |
| `scripts/reset_xcheck.sh` | Four-state reset simulation in Icarus |
| `scripts/scan_shift.sh LEVEL OUT NETLIST [BANK_NETLIST]` | Scan shift through every chain of a netlist (the top with the bank's netlist) |
| `scripts/flat_timing.sh LEVEL OUT` | Flat timing of a level and the levels below it in sta, every mode at both corners, with the port-register skew |
| `scripts/bist_gates.sh OUT TOP_NETLIST BANK_NETLIST` | BIST started and read through the TAP on the netlists of both levels (`--faults CASES` for the fault runs) |
| `scripts/bist_power.sh OUT` | Instance power in all-macro BIST from a window of BIST on the routed netlists |
| `scripts/ir_load.sh LEVEL OUT [BANK_CSV]` | Static drop at 1.25 times the stated load in lookups and in BIST, against each level's share of 3% |

`build/` holds every result and can be deleted. Each stage restarts from the
database of the stage before it, and is redone when the content of its
committed inputs changes (content stamps under `build/stamps`). Results repeat
exactly only at the thread count that each stage ran at, so the counts are
pinned: the bank at 4 (`FLOW_CORES`), the top at 8 up to global routing
(`coucal_pcl_CORES`) and at 14 in detailed routing and the ECO
(`coucal_pcl_ROUTE_CORES`, `TOP_ECO_CORES`). Detailed routing of the top needs
about 27 GB at that count, so run it alone.
