#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

step_prefix=ci
source scripts/steps.sh

# Check the bench, mutants and coverage on the RTL at both levels
function_checks() {
  step top-function signoff run signoff/coucal_pcl.toml -j 4 --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci.coucal_pcl.function
}
bank_function_checks() {
  step bank-function signoff run signoff/probe_bank.toml -j 4 --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci.probe_bank.function
}

# Check throughput at both ends of the queue depth range, memory faults, RTL mutants and the four-state reset
bench_checks() {
  step bench-depth make --no-print-directory bench-depth
  step bench-faults make --no-print-directory bench-faults
  step bench-mutants make --no-print-directory bench-mutants
  step reset-xcheck scripts/reset_xcheck.sh build/ci/xcheck
}

function_checks &
function_job=$!
bank_function_checks &
bank_function_job=$!
bench_checks &
bench_job=$!

# Place the bank and judge it, then the top's netlist
# The top reads views of the placed bank here, since routing the bank takes over an hour.
step bank-flow make --no-print-directory ci-flow
step bank-early make --no-print-directory signoff-early-bank
step bank-floorplan make --no-print-directory bank-check
step top-early make --no-print-directory signoff-early-top probe_bank_VIEW_STAGE=3_place

wait $function_job $bank_function_job $bench_job

summarise
