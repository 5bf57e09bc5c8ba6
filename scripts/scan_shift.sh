#!/usr/bin/env bash
# Scan shift simulation through every chain of a netlist
# Usage: scan_shift.sh LEVEL OUT NETLIST [BANK_NETLIST] [plusargs]
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
level=$1
out=$2
netlist=$3
shift 3
bank_netlist=""
if [ "$level" = coucal_pcl ]; then
  bank_netlist=$1
  shift
fi
mkdir -p "$out"
platform="$FLOW_HOME/platforms/asap7"

# Build cell models from the typical Liberty
if [ ! -s "$out/cells.v" ]; then
  echo "scan: building cell models from Liberty"
  commands=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      zcat "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz > "$out/${group}_${vt}.lib"
      commands+="read_liberty -ignore_miss_func $out/${group}_${vt}.lib; "
    done
    commands+="read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; "
  done
  yosys -q -p "$commands write_verilog -noattr $out/cells.v"
fi

# Add the clock gate of every flavour, which Liberty gives no function
for flavour in R L SL; do
  sed "s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_$flavour/" "$root/tb/icg_cell.v" > "$out/icg_$flavour.v"
done

# Copy the memory models with a plain write and no timing checks
for memory in fakeram7_2048x39 fakeram_256x128 fakeram_256x64; do
  sed -e '/specify/,/endspecify/d' -e 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' \
    "$platform/verilog/$memory.v" > "$out/$memory.v"
done

# Give physical-only cells (taps, fill, decap) empty models
cat "$netlist" $bank_netlist | sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* ();$/\1/p' | sort -u \
  | sed 's/.*/module &(); endmodule/' > "$out/physical.v"

# Count the scan flops the chains must hold
flops=$(grep -c "^ *SDFH" "$netlist" || true)
defines=()
if [ -n "$bank_netlist" ]; then
  bank_flops=$(grep -c "^ *SDFH" "$bank_netlist" || true)
  flops=$((flops + 4 * bank_flops))
  defines+=(-DSCAN_TOP_COUCAL_PCL)
fi
if [ "$flops" -eq 0 ]; then
  echo "scan: no scan flops found in $netlist"
  exit 1
fi
echo "scan: $flops scan flops in $level"

# Compile and shift
iverilog -g2012 "${defines[@]}" -o "$out/scan.vvp" -s scan_shift_tb "$root/tests/scan_shift_tb.sv" \
  "$netlist" $bank_netlist "$out/cells.v" "$out"/icg_*.v "$out/physical.v" "$out"/fakeram*.v
vvp -n "$out/scan.vvp" +flops="$flops" "$@" | grep -v "^warning: ce_in" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log"
