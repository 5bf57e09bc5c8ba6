#!/usr/bin/env bash
# Whole sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"
step_prefix=signoff
source scripts/steps.sh

bank_cores=${SIGNOFF_CORES:-4}
top_cores=${SIGNOFF_TOP_CORES:-12}
options=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  options+=(--record)
fi
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  options+=(--release)
fi
bank=build/signoff/probe_bank
top=build/signoff/coucal_pcl

# Build the bank to GDS and its views
step bank-flow make --no-print-directory bank-final bank-abstract

# Judge the bank while the top is built to GDS, then judge the top
step bank-signoff signoff run signoff/probe_bank.toml -j "$bank_cores" "${options[@]}" --out "$bank" &
bank_job=$!
step top-flow make --no-print-directory top-final
wait $bank_job
step top-signoff signoff run signoff/coucal_pcl.toml -j "$top_cores" "${options[@]}" --out "$top"

# Run the checks that the command does not make, in four groups side by side
(
  step reset-xcheck scripts/reset_xcheck.sh "$logs/xcheck"
  step bank-floorplan make --no-print-directory bank-check-routed
  step top-floorplan make --no-print-directory top-check
  step bank-scan scripts/scan_shift.sh probe_bank "$logs/scan_bank" "$bank/layout/final.v"
  step top-scan scripts/scan_shift.sh coucal_pcl "$logs/scan_top" "$top/layout/final.v" "$bank/layout/final.v" +balance=8
) &
(
  step bank-flat scripts/flat_timing.sh probe_bank "$logs/flat_bank"
  step top-flat scripts/flat_timing.sh coucal_pcl "$logs/flat_top"
) &
step bist-gates scripts/bist_gates.sh "$logs/bist" "$top/layout/final.v" "$bank/layout/final.v" &
(
  step bist-power scripts/bist_power.sh "$logs/bist_power" "$top" "$bank"
  step bank-ir scripts/ir_load.sh probe_bank "$logs/ir_bank"
  step top-ir scripts/ir_load.sh coucal_pcl "$logs/ir_top" "$logs/ir_bank/ir_load.csv"
) &
wait

summarise
