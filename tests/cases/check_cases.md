# Bad inputs for the own checks

Every check that the project runs beside the sign-off command has a bad input
here, and the check must fail on it. `make check-cases` makes each bad input
from a copy of a real one, runs the check on it and passes only when every
check exits non-zero and prints the lines listed for its case. A check that
passes on its bad input, or fails without those lines, makes the target fail,
and so does an edit that leaves its input unchanged.

## Running the cases

By default the cases read the last sign-off run and the flow's results. You
can point them at other copies with these variables:

| Variable | Default | Used by |
| --- | --- | --- |
| `CASES_BANK_SIGNOFF` | `build/signoff/probe_bank` | scan shift, flat timing, BIST, bank IR |
| `CASES_TOP_SIGNOFF` | `build/signoff/coucal_pcl` | BIST, top IR |
| `CASES_TOP_POWER` | `power/instances.tsv` of the top sign-off run | top IR |
| `CASES_BANK_IR` | `build/signoff_all/ir_bank/ir_load.csv` | top IR |
| `CASES_BANK_RESULTS` | the bank's flow results | bank floorplan check |
| `CASES_TOP_RESULTS` | the top's flow results | top floorplan check |
| `CASES_BANK_VIEWS` | the bank's views | top floorplan check |
| `CASES_DIR` | `build/check_cases` | every case |

Each case works in its own folder under `CASES_DIR`, where `make.log` shows
how the bad input was made and `check.log` holds the output of the check. To
run some of the cases, name them in `CASES`:

```
make check-cases CASES="scan_shift bank_check"
```

Two cases run at a time (`CASES_JOBS`). Flat timing still starts four sta
sessions and the IR analysis four OpenROAD threads, so give a taskset list in
`CASES_CPUS` (for example `12,13`) when the run must stay on two cores.

## Cases

Each check has one case with a wrong design or setting and one that it cannot
run. The edits are the `check_*` files beside this guide.

| Case | Check | Bad input | The check must print |
| --- | --- | --- | --- |
| `scan_shift` | scan shift, bank | netlist with the scan input of `u_config.cfg_read_data[0]` tied low | `SCAN FAIL` and a chain that no delay matches |
| `scan_shift_missing` | scan shift, bank | a netlist that does not exist | `No such file or directory` |
| `flat_timing` | flat timing, bank | functional SDC with a 633.3 ps clock, and shift SDC with `scan_en` 9.99 ns after the clock edge | `FLAT FAIL`, a negative `func/SS` setup slack and a negative `shift/SS` setup slack of `scan_en` |
| `flat_timing_missing` | flat timing, bank | a sign-off folder without netlist or SPEF | `FLAT FAIL` and the missing netlist |
| `reset_xcheck` | four-state reset | RTL whose MBIST engine does not clear `done` in reset | `XCHECK FAIL` and an unknown control output |
| `reset_xcheck_syntax` | four-state reset | RTL with a stray line in `key_hash.sv` | the syntax error |
| `reset_xcheck_stale` | four-state reset | the same RTL, in a folder that holds the model of a good run | the syntax error |
| `bist_gates` | BIST on gates | top netlist with fail bit 1 of `u_bank1` tied high | `BIST FAIL` and fail bit 13 set |
| `bist_gates_garbled` | BIST on gates | top netlist with a stray first line | `BIST FAIL` after the failed compile |
| `ir_load` | IR drop, top | bank IR table with ten times the bank's load | `IR FAIL` on a supply net |
| `ir_load_bad_line` | IR drop, bank | a power file whose only line has no number | `IR FAIL` on line 2 |
| `bank_check` | bank floorplan | placed bank with `u_match.u_ports_way0.u_macro` lifted 1.08 um and a gate added on its `scan_in[3]` net | the macro that is not flush, the scan input that reaches two loads, and the count of failures |
| `bank_check_slvt` | bank floorplan, routed | routed bank with every cell that has an SLVT twin swapped to it | the routed SLVT share over 32%, and the count of failures |
| `bank_check_missing` | bank floorplan | a placed database that does not exist | `ORD-0007` |
| `top_check` | top floorplan | placed top with `u_bank1` moved 1.5 um east and a gate added on its `scan_out[15]` net | a failure naming `u_bank1`, the scan output that reaches two loads, and the count of failures |
| `top_check_missing` | top floorplan | a placed database that does not exist | `ORD-0007` |

The flat timing, four-state reset and IR cases run the repository's own
scripts from a tree in the case folder. Those scripts take their inputs from
the parent of their own folder, so the tree links `scripts/` and holds a copy
of the part that is spoiled.

Note that the scan shift, four-state reset and floorplan checks print no
verdict line when they cannot run. Their cases for a missing or unparsable
input expect the tool's own error instead.

## Results on 7cf8de9

The whole set was run on the routed and placed databases of 7cf8de9, its
sign-off netlists and parasitics, and the bank IR table of the own checks,
with two cases at a time on two cores. The top power table of that sign-off
run was not kept, so the IR cases read one rebuilt from the instance powers in
its IR deck. Every case failed as expected and the run took 977 s, most of it
the BIST simulation.

| Case | Exit | Time (s) | First line that the case expects |
| --- | --- | --- | --- |
| `bist_gates` | 1 | 977 | `BIST FAIL (2 errors)` |
| `ir_load` | 1 | 371 | `coucal_pcl VDD: 11.914% (83.400 mV) ... limit 2.25%: FAIL` |
| `flat_timing` | 1 | 134 | `FAIL: func/SS: setup slack -193.419 ps` |
| `scan_shift` | 1 | 129 | `scan: chain 7 FAILED, 0 delays match the data` |
| `top_check` | 2 | 63 | `check: FAIL bank u_bank1 starts 1.500 um east of the core edge` |
| `bank_check` | 2 | 24 | `check: FAIL macro u_match.u_ports_way0.u_macro is not flush with a core edge` |
| `top_check_missing` | 2 | 21 | `[ERROR ORD-0007] .../3_place.odb does not exist.` |
| `bank_check_missing` | 2 | 20 | `[ERROR ORD-0007] .../3_place.odb does not exist.` |
| `bist_gates_garbled` | 1 | 4 | `bist_gates: compile failed` |
| `scan_shift_missing` | 1 | 3 | `cat: .../final.v: No such file or directory` |
| `flat_timing_missing` | 1 | 1 | `FAIL: missing .../layout/final.v` |
| `reset_xcheck_stale` | 1 | 1 | `key_hash.sv:3: syntax error` |
| `reset_xcheck` | 1 | 0 | `xcheck: unknown control output at 83000` |
| `reset_xcheck_syntax` | 1 | 0 | `key_hash.sv:3: syntax error` |
| `ir_load_bad_line` | 1 | 0 | `line 2 cannot be read` |

The top floorplan check later learned to trace every bank's scan outputs, and
its case gained a gate on `u_bank1/scan_out[15]`. That case alone was run
again on the placed top of b9eae44: it failed as expected in 51 s, with
`check: FAIL chain 15: the scan output of u_bank1 reaches 2 loads, not one SI`
beside the failure for the moved bank. The flat timing case was run again
after the check learned to accept scan inputs behind the banks, and failed as
expected in 183 s (`func/SS` setup -156.706 ps).

On the bank rebuilt from the files of 53118ae, the flat timing case with the
late `scan_en` failed as expected in 50 s (`func/SS` setup -163.750 ps and
`shift/SS: scan_en setup slack -1190.799 ps`), and `bank_check_slvt` failed
as expected in 17 s (`check: FAIL routed SLVT share 100.0% is over 32%`).

On the same inputs without the edits, the bank's scan shift, flat timing and
floorplan check, the four-state reset and the top IR drop passed. The
unedited bank had 6.581 ps of functional setup slack at the slow corner, and
the top IR drop was 1.225% on VDD and 1.675% on VSS.

Note that the top IR case reads the bump sources from the sign-off
configuration in the work tree. When those no longer match the database, the
check stops at its first bump and the case fails without the line it expects.

## Adding a case

Put the edit in `tests/cases/check_<case>` with the suffix of its tool
(`.sed`, `.awk`, `.tcl`). Then add `make_<case>` and `run_<case>` to
`scripts/check_cases.sh` with the lines that the check must print, and add the
name to the list at the top of that script.

On the bank laid out again from the files of cc67693 (runs/top-finish), with
flat timing counting port budgets from the level's own registers and the bank
check tracing each scan input, `flat_timing` failed as expected in 31 s
(`func/SS` setup -167.037 ps and `shift/SS: scan_en setup slack -1242.157 ps`),
and `flat_timing_missing` and `bank_check` failed as expected, the latter
with `check: FAIL chain 3: scan_in reaches 2 loads, not one SI` beside the
failure for the lifted memory. The top check's case also failed as expected
after the scan trace took over its single-load test.

## Bench mutants

`make bench-mutants` copies `rtl/` once for each line of
`tests/cases/bench_mutants.txt`, changes the one line that the case names,
builds the bench from the copy and runs the named test, which must fail. It
is not one of the `make check-cases` cases, because every mutant costs a
bench build of about 35 s. Its bad inputs were run by hand, each as a case
file of its own outside the repository that was not kept. The file is given
with `MUTANTS_CASES`:

```
make bench-mutants MUTANTS_CASES=/tmp/axi_cut_probe/harmless.txt
```

| Case | Check | Bad input | The check must print |
| --- | --- | --- | --- |
| `bench_mutants_harmless` | bench mutants | `writes first` changed to `writes ahead of reads` on line 185 of `rtl/axi_target.sv`, a comment, for `axi_cut` | `SURVIVED: axi_cut passes on the mutant` |
| `bench_mutants_line` | bench mutants | the read mutant given on line 197, one line above its text | `is not on line 197` |
| `bench_mutants_syntax` | bench mutants | line 190 changed to `s_axi_bvalid <= ;` | `bench: build failed` |
| `bench_mutants_test` | bench mutants | the write mutant run by the test `axi_cutt` | `axi_cutt fails on the unchanged RTL` |
| `bench_mutants_empty` | bench mutants | an empty case file, and one that does not exist | `is missing or empty` |
| `bench_mutants_comment` | bench mutants | a case file of comments only | `no mutant in` |

On the RTL of 76897a5 every case made the target exit with 2. With the
committed case file the target passed in 63 s, and `axi_cut` caught both of
its mutants (lines 190 and 198 of `rtl/axi_target.sv`). The other twelve bench
tests passed on both mutants with seed 3.

| Case | Exit | Time (s) | First line that the case expects |
| --- | --- | --- | --- |
| `bench_mutants_harmless` | 2 | 29 | `SURVIVED: axi_cut passes on the mutant, see build/bench_mutants/1/axi_cut.log` |
| `bench_mutants_syntax` | 2 | 0 | `bench: build failed, see build/bench_mutants/1/build.log` |
| `bench_mutants_line` | 2 | 0 | `'s_axi_rvalid <= 1'b1;' is not on line 197 of rtl/axi_target.sv:` |
| `bench_mutants_test` | 2 | 0 | `axi_cutt fails on the unchanged RTL (exit 1, see build/bench_mutants/1/unchanged.log)` |
| `bench_mutants_empty` | 2 | 0 | `bench-mutants: case file /tmp/axi_cut_probe/empty.txt is missing or empty` |
| `bench_mutants_comment` | 2 | 0 | `bench-mutants: no mutant in /tmp/axi_cut_probe/comment.txt` |
