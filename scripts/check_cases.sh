#!/usr/bin/env bash
# Bad inputs for the own checks
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cases=$root/tests/cases
all=(bist_gates ir_load flat_timing scan_shift reset_xcheck bank_check bank_check_slvt top_check
  bist_gates_garbled ir_load_bad_line flat_timing_missing scan_shift_missing reset_xcheck_syntax
  reset_xcheck_stale bank_check_missing top_check_missing)

say() {
  echo "check-cases: $*"
}
declare -A expect

# Copy a file through a sed script and require a change
edit() {
  local script=$1 from=$2 to=$3
  [ -s "$from" ] || { echo "missing input $from"; return 1; }
  mkdir -p "$(dirname "$to")"
  sed -f "$script" "$from" > "$to" || return 1
  if cmp -s "$from" "$to"; then
    echo "$(basename "$script") changed nothing in $from"
    return 1
  fi
  echo "edited $from into $to"
  diff "$from" "$to" | head -8
  return 0
}

# Link the repository parts that a check reads unchanged
# A check script takes its inputs from the parent of its own folder. A case
# therefore builds a tree that links scripts/ and holds a copy of the part it spoils.
link_tree() {
  local tree=$1 part
  shift
  mkdir -p "$tree"
  for part in "$@"; do
    ln -sfn "$root/$part" "$tree/$part"
  done
}

# Run OpenROAD with a level's flow settings in a case folder
flow_openroad() {
  local level=$1 script=$2 work=$3
  tclsh "$root/flow/lib/flatten_sdc.tcl" "$root/constraints/$level/flow.sdc" "$work/flow.sdc" || return 1
  make -C "$root" --no-print-directory check-cases-openroad CASES_LEVEL="$level" CASES_SCRIPT="$script" \
    CASES_WORK="$work"
}

# Edit a database with a case script
edit_odb() {
  local script=$1 from=$2 to=$3
  [ -s "$from" ] || { echo "missing input $from"; return 1; }
  CASES_INPUT=$from CASES_OUTPUT=$to openroad -exit -no_init -no_splash -threads 1 "$script" || return 1
  [ -s "$to" ] || { echo "$script wrote no database"; return 1; }
}

# Scan shift through a bank netlist with one scan input tied low
expect[scan_shift]='^SCAN FAIL$
^scan: chain [0-9]+ FAILED'
make_scan_shift() {
  edit "$cases/check_scan_shift.sed" "$CASES_BANK_SIGNOFF/layout/final.v" "$1/final.v"
}
run_scan_shift() {
  "$root/scripts/scan_shift.sh" probe_bank "$1/scan" "$1/final.v"
}

# Scan shift on a netlist that is not there
expect[scan_shift_missing]='No such file or directory'
make_scan_shift_missing() {
  :
}
run_scan_shift_missing() {
  "$root/scripts/scan_shift.sh" probe_bank "$1/scan" "$1/absent/final.v"
}

# Flat timing of the bank with its core clock 200 ps faster in functional mode and scan_en
# 9.99 ns late in shift
expect[flat_timing]='^FLAT FAIL$
^flat_timing: FAIL: func/SS: setup slack -
^flat_timing: FAIL: shift/SS: scan_en setup slack -'
make_flat_timing() {
  link_tree "$1/tree" scripts
  mkdir -p "$1/tree/constraints"
  cp -r "$root/constraints/probe_bank" "$1/tree/constraints/probe_bank" || return 1
  edit "$cases/check_flat_timing.sed" "$root/constraints/probe_bank/func.sdc" \
    "$1/tree/constraints/probe_bank/func.sdc" || return 1
  edit "$cases/check_flat_timing_scan_en.sed" "$root/constraints/probe_bank/scan_shift.sdc" \
    "$1/tree/constraints/probe_bank/scan_shift.sdc"
}
run_flat_timing() {
  FLAT_BANK_SIGNOFF=$CASES_BANK_SIGNOFF "$1/tree/scripts/flat_timing.sh" probe_bank "$1/flat"
}

# Flat timing with the bank's sign-off outputs missing
expect[flat_timing_missing]='^FLAT FAIL$
^flat_timing: FAIL: missing .*/layout/final\.v$'
make_flat_timing_missing() {
  mkdir -p "$1/empty"
}
run_flat_timing_missing() {
  FLAT_BANK_SIGNOFF=$1/empty "$root/scripts/flat_timing.sh" probe_bank "$1/flat"
}

# Reset check on RTL whose MBIST engine leaves done out of reset
expect[reset_xcheck]='^XCHECK FAIL$
^xcheck: unknown control output'
make_reset_xcheck() {
  link_tree "$1/tree" scripts tests tb
  cp -r "$root/rtl" "$1/tree/rtl" || return 1
  edit "$cases/check_reset_xcheck.sed" "$root/rtl/mbist_engine.sv" "$1/tree/rtl/mbist_engine.sv"
}
run_reset_xcheck() {
  "$1/tree/scripts/reset_xcheck.sh" "$1/xcheck"
}

# Reset check on RTL with an unparsable line
expect[reset_xcheck_syntax]='key_hash\.sv:[0-9]+: syntax error'
make_reset_xcheck_syntax() {
  link_tree "$1/tree" scripts tests tb
  cp -r "$root/rtl" "$1/tree/rtl" || return 1
  edit "$cases/check_reset_xcheck_syntax.sed" "$root/rtl/key_hash.sv" "$1/tree/rtl/key_hash.sv"
}
run_reset_xcheck_syntax() {
  "$1/tree/scripts/reset_xcheck.sh" "$1/xcheck"
}

# Reset check on an unparsable line, in a folder that holds the model of an earlier good run
expect[reset_xcheck_stale]='key_hash\.sv:[0-9]+: syntax error'
make_reset_xcheck_stale() {
  link_tree "$1/tree" scripts tests tb
  cp -r "$root/rtl" "$1/tree/rtl" || return 1
  "$1/tree/scripts/reset_xcheck.sh" "$1/xcheck" || return 1
  edit "$cases/check_reset_xcheck_syntax.sed" "$root/rtl/key_hash.sv" "$1/tree/rtl/key_hash.sv"
}
run_reset_xcheck_stale() {
  "$1/tree/scripts/reset_xcheck.sh" "$1/xcheck"
}

# BIST through the TAP with fail bit 1 of u_bank1 tied high
expect[bist_gates]='^BIST FAIL
fail bit 13 \(bank 1 way 1 rule memory\) is 1'
make_bist_gates() {
  edit "$cases/check_bist_gates.sed" "$CASES_TOP_SIGNOFF/layout/final.v" "$1/final.v"
}
run_bist_gates() {
  "$root/scripts/bist_gates.sh" "$1/bist" "$1/final.v" "$CASES_BANK_SIGNOFF/layout/final.v"
}

# BIST through the TAP on a top netlist with an unparsable line
expect[bist_gates_garbled]='^BIST FAIL$
^bist_gates: compile failed$'
make_bist_gates_garbled() {
  edit "$cases/check_bist_gates_garbled.sed" "$CASES_TOP_SIGNOFF/layout/final.v" "$1/final.v"
}
run_bist_gates_garbled() {
  "$root/scripts/bist_gates.sh" "$1/bist" "$1/final.v" "$CASES_BANK_SIGNOFF/layout/final.v"
}

# Top IR drop with each bank at ten times its load
expect[ir_load]='^ir_load: IR FAIL$
^ir_load: coucal_pcl (VDD|VSS): .*: FAIL$'
make_ir_load() {
  link_tree "$1/tree" scripts signoff
  [ -s "$CASES_BANK_IR" ] || { echo "missing input $CASES_BANK_IR"; return 1; }
  awk -f "$cases/check_ir_load.awk" "$CASES_BANK_IR" > "$1/bank_ir.csv" || return 1
  ! diff "$CASES_BANK_IR" "$1/bank_ir.csv"
}
run_ir_load() {
  IR_LOAD_ODB=$CASES_TOP_SIGNOFF/layout/final.odb IR_LOAD_POWER=$CASES_TOP_POWER \
    IR_LOAD_BIST_POWER=$CASES_TOP_BIST_POWER \
    "$1/tree/scripts/ir_load.sh" coucal_pcl "$1/ir" "$1/bank_ir.csv"
}

# Bank IR drop with an unparsable power line
expect[ir_load_bad_line]='^ir_load: IR FAIL$
line 2 cannot be read'
make_ir_load_bad_line() {
  link_tree "$1/tree" scripts signoff
}
run_ir_load_bad_line() {
  IR_LOAD_ODB=$CASES_BANK_SIGNOFF/layout/final.odb IR_LOAD_POWER=$cases/check_ir_load_bad_line.tsv \
    "$1/tree/scripts/ir_load.sh" probe_bank "$1/ir"
}

# Bank floorplan check with a memory lifted off the core edge and a gate on a scan input
expect[bank_check]='^check: [0-9]+ failures$
^check: FAIL macro u_match\.u_ports_way0\.u_macro is not flush with a core edge$
^check: FAIL chain 3: scan_in reaches 2 loads, not one SI$'
make_bank_check() {
  edit_odb "$cases/check_bank_check.tcl" "$CASES_BANK_RESULTS/3_place.odb" "$1/3_place.odb"
}
run_bank_check() {
  FLOW_ODB=$1/3_place.odb FLOW_FLOORPLAN_ODB=$CASES_BANK_RESULTS/2_floorplan.odb \
    FLOW_SETUP=$root/flow/probe_bank/setup.tcl flow_openroad probe_bank "$root/scripts/check_floorplan.tcl" "$1"
}

# Bank check with the routed bank's cells swapped to SLVT
expect[bank_check_slvt]='^check: [0-9]+ failures$
^check: FAIL routed SLVT share [0-9.]+% is over 32%$'
make_bank_check_slvt() {
  edit_odb "$cases/check_bank_slvt.tcl" "$CASES_BANK_RESULTS/6_final.odb" "$1/6_final.odb"
}
run_bank_check_slvt() {
  FLOW_ODB=$CASES_BANK_RESULTS/3_place.odb FLOW_FLOORPLAN_ODB=$CASES_BANK_RESULTS/2_floorplan.odb \
    FLOW_ROUTED_ODB=$1/6_final.odb FLOW_SETUP=$root/flow/probe_bank/setup.tcl \
    flow_openroad probe_bank "$root/scripts/check_floorplan.tcl" "$1"
}

# Bank floorplan check without its placed database
expect[bank_check_missing]='ORD-0007'
make_bank_check_missing() {
  :
}
run_bank_check_missing() {
  FLOW_ODB=$1/absent/3_place.odb FLOW_FLOORPLAN_ODB=$CASES_BANK_RESULTS/2_floorplan.odb \
    FLOW_SETUP=$root/flow/probe_bank/setup.tcl flow_openroad probe_bank "$root/scripts/check_floorplan.tcl" "$1"
}

# Top floorplan check with u_bank1 moved 1.5 um east and a gate on its scan output
expect[top_check]='^check: [0-9]+ failures$
^check: FAIL .*u_bank1
^check: FAIL chain 15: the scan output of u_bank1 reaches 2 loads'
make_top_check() {
  edit_odb "$cases/check_top_check.tcl" "$CASES_TOP_RESULTS/3_place.odb" "$1/3_place.odb"
}
run_top_check() {
  FLOW_ODB=$1/3_place.odb FLOW_SETUP=$root/flow/coucal_pcl/setup.tcl \
    flow_openroad coucal_pcl "$root/scripts/check_top.tcl" "$1"
}

# Top floorplan check without its placed database
expect[top_check_missing]='ORD-0007'
make_top_check_missing() {
  :
}
run_top_check_missing() {
  FLOW_ODB=$1/absent/3_place.odb FLOW_SETUP=$root/flow/coucal_pcl/setup.tcl \
    flow_openroad coucal_pcl "$root/scripts/check_top.tcl" "$1"
}

# Make one bad input, run its check and judge the outcome
run_case() {
  local name=$1 work=$out/$1 started=$SECONDS status pattern missing=""
  rm -rf "$work"
  mkdir -p "$work"
  echo fail > "$work/verdict"
  say "$name started"
  if ! "make_$name" "$work" > "$work/make.log" 2>&1; then
    say "$name FAILED: its bad input could not be made, see $work/make.log"
    tail -5 "$work/make.log" | sed "s/^/check-cases:   /"
    return
  fi
  "run_$name" "$work" > "$work/check.log" 2>&1
  status=$?
  while IFS= read -r pattern; do
    grep -qE -- "$pattern" "$work/check.log" || missing+="${missing:+, }'$pattern'"
  done <<< "${expect[$name]}"
  if [ $status -eq 0 ]; then
    say "$name FAILED: the check passed on its bad input, see $work/check.log"
  elif [ -n "$missing" ]; then
    say "$name FAILED: exit $status without $missing, see $work/check.log"
    tail -5 "$work/check.log" | sed "s/^/check-cases:   /"
  else
    echo pass > "$work/verdict"
    say "$name fails as expected (exit $status, $((SECONDS - started)) s)"
    while IFS= read -r pattern; do
      grep -m 1 -E -- "$pattern" "$work/check.log" | sed "s/^/check-cases:   /"
    done <<< "${expect[$name]}"
  fi
}

# Check the inputs
for variable in CASES_DIR CASES_BANK_SIGNOFF CASES_TOP_SIGNOFF CASES_BANK_RESULTS CASES_TOP_RESULTS \
    CASES_BANK_VIEWS CASES_TOP_POWER CASES_BANK_IR; do
  if [ -z "${!variable:-}" ]; then
    say "$variable is not set, run make check-cases"
    exit 1
  fi
  printf -v "$variable" '%s' "$(realpath -m "${!variable}")"
done
names=("$@")
[ ${#names[@]} -gt 0 ] || names=("${all[@]}")
for name in "${names[@]}"; do
  if ! declare -F "make_$name" > /dev/null; then
    say "no case $name, the cases are: ${all[*]}"
    exit 1
  fi
done
out=$CASES_DIR
mkdir -p "$out"

# Run the cases a few at a time, slowest first
jobs=${CASES_JOBS:-2}
started=$SECONDS
say "${#names[@]} cases into $out, $jobs at a time"
running=0
for name in "${names[@]}"; do
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_case "$name" &
  running=$((running + 1))
done
wait

# Count the cases that failed as they should
expected=0
for name in "${names[@]}"; do
  [ "$(cat "$out/$name/verdict")" = pass ] && expected=$((expected + 1))
done
say "$expected of ${#names[@]} cases fail as expected, in $((SECONDS - started)) s"
[ $expected -eq ${#names[@]} ]
