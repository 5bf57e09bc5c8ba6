# Coucal-PCL

Coucal-PCL is the security-group packet classifier of a 400G DPU. It takes a
120-bit key from the parser, finds the feasible rule tuples with a source and a
destination prefix trie, probes the four rule banks that own them, and returns
the best matching rule to the connection tracker in key order, one lookup every
two cycles at 1.2 GHz. It is built in ASAP7 as one top level, `coucal_pcl`,
holding eight 2048x39 trie memories and four instances of the hardened
partition `probe_bank`, each with four 256-word memories.

![Placed top level, north at the top: trie memories in two rows, four banks below](runs/coucal_pcl_place.png)

**Not signed off.** The bank signs off whole (SIGNOFF PASS, runs/bank-repair-margin).
The top, built from the RTL after its last two changes (d7a2b85 and 65cb6f7,
runs/rtl-freeze) with the flow of 7cf8de9, is routed to GDS with no routing
violation (runs/top-channel-clocks). Each channel below the first bank now has
a clock tree of its own, fed down the column east of the banks, so no clock
net crosses a bank. Its whole sign-off run gives SIGNOFF OPEN, with setup and
hold, slew and static drop open. Port register skew and clock-pin slew pass.
The worst setup path is the tracker's merge (-38.8 ps). The worst hold paths
run from the channel stages into a bank's inputs (-23.6 ps at the fast
corner) and, in shift, from the scan input ports (-24.7 ps at the typical
corner). No routed ECO is in the flow yet. Open items stand in
`signoff/pending`.

The RTL was frozen at commit c27b1d3 (runs/rtl-freeze). At 54% utilization the
bank's die is 136.512 x 88.560 um (core 134.784 x 84.240 um), and the top's
die is 157.950 x 739.530 um (core 155.358 x 737.370 um), with a 2.16 um gap
between the trie rows. Each later RTL change names its reason from a report,
a review or a failing test, and runs/rtl-freeze lists them.

## Status

The last column names the record under runs/ or the check that made each
figure, and the commit whose files made it. `est.` marks a figure that rests
on the memories' typical-only timing views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained lookups | at least 0.5 a cycle | 0.5 at depth 14; 0.5 at depths 8 and 14 (`make bench-depth`) | sign-off bench and CI, f294a93 |
| Latency without contention | at most 28 cycles | 26 (eight tuples in one bank, and all 32) | sign-off bench, f294a93 |
| BIST through the TAP | at most 25,000 cycles | 20,856 (bench, keys in flight first); 20,508 on the routed netlists of both levels, no macro failing | sign-off bench, f294a93; `scripts/bist_gates.sh`, top-channel-clocks, 7cf8de9 |
| Coverage, top and bank | 90% of lines and branches | top 99.2% and 99.5%; bank 100% and 100% | CI rehearsal, a32ff55 |
| Mutants, top and bank | 85% of 30, 70% of 20 in control | top 100% and 90%; bank 93% and 95%; five survivors traced to their cells | CI rehearsal, a32ff55; mutant-survivors |
| Four-state reset (Icarus) | no unknown control output | none | `scripts/reset_xcheck.sh` in the CI rehearsal, a32ff55 |
| Bank cells | planned 20,000 | 9,539 logic cells, 14,952 placed after the tree and hold repair | bank-grid-and-hold, 3738c3c |
| Top cells | planned 16,000 | 34,556 placed before the clock tree, then 211 leaf delay buffers and 2,188 hold buffers at the clock step and 261 hold buffers after global routing; 39,146 placed cells routed; over the plan (the tracker's 32 merge entries) | `make top-check`, e4084c4; top-channel-clocks, 7cf8de9 |
| Bank setup, slow / fast | 0 ps | +6.6 / +217.1 ps (est.) | sign-off, bank-repair-margin, 02ac1dc |
| Bank hold, slow / fast | 0 ps | +28.7 / +9.1 ps (est.) | sign-off, bank-repair-margin, 02ac1dc |
| Bank flat timing | 0 ps in four modes | met in every mode at both corners | `scripts/flat_timing.sh`, bank-repair-margin, 02ac1dc |
| Top flat timing, routed | 0 ps in four modes | setup -38.8 ps (func, capture and bist, slow, the tracker's merge), shift setup -27.3 ps, hold -16.4 ps (slow) and -33.4 ps (fast, a channel stage into a bank's queue) | `scripts/flat_timing.sh`, top-channel-clocks, 7cf8de9 |
| Port register skew, bank | 5% of the period (41.7 ps) | 32.4 ps slow, 18.8 ps fast | `scripts/flat_timing.sh`, bank-repair-margin, 02ac1dc |
| Port register skew, top (flat) | 5% of the period (41.7 ps) | 25.2 ps slow, 37.1 ps fast on clk (none of 252 port registers over); s_axi_aclk 12.2 ps; sign-off's own port skew check passes | `scripts/flat_timing.sh` and sign-off, top-channel-clocks, 7cf8de9 |
| Top setup at placement | no worse than -42 ps | +7.3 ps (est.) | top-bank-reset, e4084c4 |
| Top setup and hold at global routing | 0 ps | setup -4.3 ps, hold +10.0 ps after two rounds of repair and reroute, with 1 slew miss (global route estimate, clock nets at the clock step's estimate) | top-channel-clocks, 7cf8de9 |
| Top setup and hold, routed | 0 ps | setup -38.8 ps (slow, 306 endpoints, the tracker's merge), hold -23.6 ps (fast, 171 endpoints in func, channel stages into a bank's inputs), shift output -28.9 ps (slow) and scan input hold -24.7 ps (typical) (est.) | whole sign-off run, top-channel-clocks, 7cf8de9 |
| Bank utilization | 54% | 54.0% at the floorplan, 57.7% routed | bank-sizing, bank-repair-margin |
| Outline at 54% | | bank die 136.512 x 88.560 um (core 134.784 x 84.240); top die 157.950 x 739.530 um | bank-sizing, top-channel-stages |
| RTL freeze | declared, with the outline | frozen at c27b1d3 | rtl-freeze |
| Channels | at most 12 um | 11.81 to 11.99 um above the banks | `make top-check`, e4084c4 |
| Strip outline | about 5:1 | 4.68:1 | `make top-check`, e4084c4 |
| Pin sides | key west, result east, northern third; rest north | met at both levels | `make top-check`, 3c87797; `make bank-check` in the CI rehearsal, f294a93 |
| SLVT share | at most 32% at each level | bank 18.3% synthesised; top 17.2% placed | bank-first-synthesis; `make top-check`, e4084c4 |
| Scan chains | 16, within eight flops | 16 chains of 1,164 to 1,167 flops shift through the routed netlists of both levels (18,633 flops, 73 lockup latches at the top, 16 in each bank) | `scripts/scan_shift.sh`, top-channel-clocks, 7cf8de9; `make top-check`, e4084c4 |
| Static drop at 1.25 times the stated load | 0.75% bank, 2.25% top, 3% in all | bank 0.41% VDD, 0.53% VSS; top 1.23% VDD, 1.68% VSS; 1.64% and 2.20% in all | `scripts/ir_load.sh`, top-channel-clocks, 7cf8de9 |
| Static drop on the workload (sign-off) | 0.6% bank, 1.8% top | bank 0.33% VDD, 0.42% VSS; top VDD 2.05%, VSS 2.98%, worst at the centre node of a bank | bank-repair-margin, 02ac1dc; top-channel-clocks, 7cf8de9 |
| DRC, LVS, routing | clean | bank clean; top global route without overflow, no violation after detailed routing, LVS traced clean, drc with no marker beyond the stock rules (237 of 1,184 windows, 167,696 markers in 18 stock rules) | bank-repair-margin; whole sign-off run, top-channel-clocks, 7cf8de9 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS (again on the same GDS with the RTL of a1d5f2d); top SIGNOFF OPEN in a whole run on its routed database (26 passed; open: slack, electrical and ir) | bank-repair-margin, 02ac1dc; top-channel-clocks, 7cf8de9 |

The specification's clock-path slew limit is not set in the constraints
(no `set_max_transition -clock_path`), so no clock-slew script is run. The
sign-off command's own clock slew at the bank's registers is 23.1 ps at the
typical corner (bank-repair-margin).

## Documents

- `doc/specification.rst`: the design, its pipeline, clocks, test and floorplan
- `doc/interface.rst`: ports, registers, behaviour and resets, enough to verify from
- `doc/integration.rst`: what the chip must provide, bring-up, test access
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `runs/`: the run table and a record of each run that decided something

## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME` (asap7 platform), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GNU make and ImageMagick's
`convert` (for the layout picture). Nothing else is fetched.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI checks (about 20 minutes on 15 cores), which `.ci/run` calls: design, bench, mutants and coverage at both levels, the bank flow through global placement with its checks, early sign-off of both levels, the floorplan check, the queue-depth workload at 8 and 14, the four-state reset check |
| `make signoff` | Both levels from the sources to GDS, the whole sign-off of each, then the project's own checks (`scripts/signoff.sh`, hours, outside CI; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make bench` | The ten testbench runs on the RTL |
| `make bench-depth` | The sustained workload at `PROBE_QUEUE_DEPTH` 8 and 14 |
| `make bank-place`, `make top-place` | A level through placement |
| `make bank-final`, `make top-final` | A level to a routed database and GDS |
| `make bank-signoff` | The whole sign-off of the bank |
| `make bank-abstract` | The bank's LEF and slow, typical and fast Liberty, one corner a session |
| `make bank-check`, `make top-check` | Floorplan, pin, layer, SLVT and scan-chain checks of a placed level; the top's also checks that every row rail has a via to the straps at least every 12 um |
| `scripts/reset_xcheck.sh` | Four-state reset simulation in Icarus |
| `scripts/scan_shift.sh LEVEL OUT NETLIST [BANK_NETLIST]` | Scan shift through every chain of a netlist (the top with the bank's netlist) |
| `scripts/flat_timing.sh LEVEL OUT` | Flat timing of a level and the levels below it in sta, every mode at both corners, with the port-register skew |
| `scripts/bist_gates.sh OUT TOP_NETLIST BANK_NETLIST` | BIST started and read through the TAP on the netlists of both levels |
| `scripts/ir_load.sh LEVEL OUT [BANK_CSV]` | Static drop at 1.25 times the stated load, against each level's share of 3% |

`build/` holds every result and can be deleted. Each stage restarts from the
database of the stage before it, and is redone when the content of its
committed inputs changes (content stamps under `build/stamps`). Results repeat
exactly only at one thread count (`FLOW_CORES`, 4 by default), and the runs
under runs/ name the count they used.
