#!/usr/bin/env bash
# Flat timing across the hierarchy
set -euo pipefail

say() {
  echo "flat_timing: $*"
}

problems=0
fail() {
  say "FAIL: $*"
  problems=$((problems + 1))
}

finish() {
  finished=1
  if [[ $no_parasitics == 1 ]]; then
    echo "FLAT FAIL (no parasitics)"
    exit 1
  elif ((problems)); then
    echo "FLAT FAIL"
    exit 1
  fi
  echo "FLAT PASS"
  exit 0
}

# Fail on any exit that did not reach the verdict
finished=0
trap 'if ((!finished)); then echo "FLAT FAIL"; exit 1; fi' EXIT

no_parasitics=${FLAT_TEST_NO_PARASITICS:-0}
if [[ $# -ne 2 || ! ${1:-} =~ ^(probe_bank|coucal_pcl)$ ]]; then
  echo "usage: scripts/flat_timing.sh probe_bank|coucal_pcl OUT" >&2
  fail "bad arguments"
  finish
fi
level=$1
mkdir -p "$2"
out=$(cd "$2" && pwd)
cd "$(dirname "${BASH_SOURCE[0]}")/.."

# Find the tools and the kit
for tool in sta timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
library_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
[[ -n ${FLOW_HOME:-} && -d $library_dir ]] || fail "no ASAP7 Liberty folder at '$library_dir' (is FLOW_HOME set?)"

# Find the sign-off outputs
bank_signoff=${FLAT_BANK_SIGNOFF:-build/signoff/probe_bank}
top_signoff=${FLAT_TOP_SIGNOFF:-build/signoff/coucal_pcl}
netlists=("$bank_signoff/layout/final.v")
own_signoff=$bank_signoff
if [[ $level == coucal_pcl ]]; then
  netlists=("$top_signoff/layout/final.v" "${netlists[@]}")
  own_signoff=$top_signoff
fi
say "$level from ${netlists[*]}"

# List the Liberty of one corner
liberty() {
  local corner=$1 vt
  for vt in LVT RVT SLVT; do
    echo "$library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
    echo "$library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$patched_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
  done
  for memory in fakeram7_2048x39 fakeram_256x128 fakeram_256x64; do
    echo "$library_dir/$memory.lib"
  done
}

# Patch the clock gates' Liberty
# The sessions read copies of the SEQ libraries whose ICG cells have no when or sdf_cond on their
# CLK to GCLK arcs. Once case analysis makes one of those conditions true (SE held at 1 in shift),
# OpenSTA disables the unconditional arc beside it, the only one with a rising edge, and the gated
# registers lose their clock.
patch_clock_gates() {
  awk -v copy="$2" '
    {
      line = $0
      opens = gsub(/\{/, "{", line)
      closes = gsub(/\}/, "}", line)
    }
    /^[ \t]*cell[ \t]*\(/ {
      gate = ($0 ~ /cell[ \t]*\([ \t]*"?ICG/)
      cells += gate
      counted = 0
    }
    gate && /^[ \t]*pin[ \t]*\([ \t]*"?GCLK"?[ \t]*\)/ {
      output = depth + 1
    }
    output && !timing && /^[ \t]*timing[ \t]*\(/ {
      timing = depth + 1
      lines = 0
      clock = 0
    }
    timing {
      saved[++lines] = $0
      if ($0 ~ /^[ \t]*related_pin[ \t]*:[ \t]*"?CLK"?[ \t]*;/) clock = 1
    }
    { depth += opens - closes }
    timing && depth < timing {
      for (i = 1; i <= lines; i++) {
        if (clock && saved[i] ~ /^[ \t]*(when|sdf_cond)[ \t]*:/) {
          removed++
          patched += !counted
          counted = 1
        } else {
          print saved[i] > copy
        }
      }
      timing = 0
      next
    }
    output && depth < output { output = 0 }
    !timing { print > copy }
    END { print cells + 0, patched + 0, removed + 0 }
  ' "$1"
}

corners=(SS FF)
patched_dir=$out/liberty
mkdir -p "$patched_dir"
for corner in "${corners[@]}"; do
  for vt in LVT RVT SLVT; do
    kit_file=$library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    copy=$patched_dir/$(basename "$kit_file")
    rm -f "$copy"
    if [[ ! -s $kit_file ]]; then
      fail "missing $kit_file"
      continue
    fi
    counts=$(patch_clock_gates "$kit_file" "$copy") || fail "could not patch $kit_file"
    read -r cells patched removed <<< "${counts:-x x x}"
    if [[ $cells =~ ^[1-9][0-9]*$ && $patched == "$cells" ]]; then
      say "$vt/$corner SEQ: removed $removed when and sdf_cond lines from the CLK to GCLK arcs of $cells ICG cells"
    else
      fail "$kit_file: $patched of $cells ICG cells had a conditional CLK to GCLK arc to patch"
      rm -f "$copy"
    fi
  done
done

# Check that every input is there
# A SPEF is also checked for its design's name, to catch one from another block early.
check_spef() {
  local file=$1 design=$2 found
  if [[ ! -s $file ]]; then
    fail "missing $file"
    return
  fi
  found=$(grep -m 1 '^\*DESIGN' "$file" | sed 's/^\*DESIGN *"\(.*\)".*/\1/' || true)
  [[ $found == "$design" ]] || fail "$file is for design '$found', not $design"
}

modes=(func shift capture bist)
for file in "${netlists[@]}" $(liberty SS) $(liberty FF); do
  [[ -s $file ]] || fail "missing $file"
done
for mode in "${modes[@]}"; do
  [[ -s constraints/$level/$mode.sdc ]] || fail "missing constraints/$level/$mode.sdc"
done
for corner in "${corners[@]}"; do
  if [[ $no_parasitics == 1 ]]; then
    say "test only: $level's own $corner.spef is not read (FLAT_TEST_NO_PARASITICS=1)"
  else
    check_spef "$own_signoff/parasitics/$corner.spef" "$level"
  fi
  if [[ $level == coucal_pcl ]]; then
    check_spef "$bank_signoff/parasitics/$corner.spef" probe_bank
  fi
done
((problems == 0)) || finish

# Run one session
run_session() {
  local mode=$1 corner=$2
  local session=$out/${mode}_$corner
  local spef=$own_signoff/parasitics/$corner.spef
  local started=$SECONDS status
  rm -rf "$session"
  mkdir -p "$session"
  [[ $no_parasitics == 1 ]] && spef=""
  set +e
  FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION=$session \
    FLAT_LIBERTY="$(liberty "$corner")" FLAT_NETLISTS="${netlists[*]}" \
    FLAT_SPEF=$spef FLAT_BANK_SPEF=$bank_signoff/parasitics/$corner.spef \
    FLAT_SDC=constraints/$level/$mode.sdc \
    timeout "$time_limit" sta -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    > "$session/sta.log" 2>&1
  status=$?
  set -e
  echo "$status" > "$session/status"
  echo $((SECONDS - started)) > "$session/seconds"
  say "$mode/$corner: finished in $((SECONDS - started)) s with status $status"
}

# Run every mode and corner, four sessions at a time
# Each session is a fresh sta, so one mode's constraints never reach another's.
time_limit=${FLAT_TIME_LIMIT:-7200}
running=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    if ((running >= 4)); then
      wait -n || true
      running=$((running - 1))
    fi
    say "$mode/$corner: started"
    run_session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait

# Compare a number with a bound
below() {
  awk -v value="$1" -v bound="$2" 'BEGIN { exit !(value < bound) }'
}
number='^-?[0-9]+(\.[0-9]+)?$'

# Collect the results
csv=$out/flat_timing.csv
echo "level,mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps" > "$csv"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    name=$mode/$corner
    session=$out/${mode}_$corner
    status=$(cat "$session/status")
    if [[ $status != 0 ]]; then
      fail "$name: sta ended with status $status (124 is the time limit), see $session/sta.log"
      grep -E '^Error' "$session/sta.log" | sed -n "1,5s|^|flat_timing: $name: |p" || true
    fi

    # Fail on every error or warning
    # The session suppresses only the kit's own Liberty warning and the link warnings that its own
    # check replaces. Whatever is left is a SPEF or SDC problem (an SDC name that matches nothing,
    # for one) or a timing warning, which sta writes into the path report that it arose in.
    logs=("$session/sta.log")
    for report in setup hold allowed; do
      if [[ -f $session/$report.rpt ]]; then
        logs+=("$session/$report.rpt")
      fi
    done
    # Allow the missing common period with tap_tck
    # tap_tck is asynchronous to the other clocks, and every crossing with it is bounded by
    # set_max_delay and false-pathed for hold in the SDC, so OpenSTA finding no common period is expected.
    tck_warning='^Warning 1010: No common period was found between clocks ([^ ]+ and tap_tck|tap_tck and [^ ]+)\.$'
    allowed=$(cat "${logs[@]}" | grep -cE "$tck_warning" || true)
    ((allowed)) && say "$name: allowed $allowed warnings 1010 (no common period with tap_tck)"
    messages=$(cat "${logs[@]}" | grep -E '^(Error|Warning)' | grep -cvE "$tck_warning" || true)
    if ((messages)); then
      fail "$name: $messages errors or warnings in ${logs[*]}, by number and the first ones:"
      cat "${logs[@]}" | grep -E '^(Error|Warning)' | grep -vE "$tck_warning" | grep -oE '^(Error|Warning)( [0-9]+)?' |
        sort | uniq -c | sed "s|^ *|flat_timing:   |"
      cat "${logs[@]}" | grep -E '^(Error|Warning)' | grep -vE "$tck_warning" | sed -n "1,5s|^|flat_timing:   |p"
    fi

    # Read the session's summary
    declare -A value=()
    skews=0
    if [[ -f $session/summary.tsv ]]; then
      while IFS=$'\t' read -r key first second third fourth fifth sixth seventh eighth; do
        case $key in
          setup_wns_ps | setup_tns_ps | hold_wns_ps | hold_tns_ps | unclocked_register_pins | unconstrained_endpoints)
            [[ $first =~ $number ]] || fail "$name: unparsed $key '$first'"
            value[$key]=$first
            ;;
          annotation)
            drivers=$first unannotated=$second partial=$third
            percent=$(awk -v all="$drivers" -v missing=$((unannotated + partial)) \
              'BEGIN { printf "%.2f", all ? 100 * (all - missing) / all : 0 }')
            say "$name: parasitics on $percent% of $drivers drivers ($unannotated unannotated, $partial partial)"
            if [[ $no_parasitics != 1 ]] && below "$percent" 99; then
              fail "$name: only $percent% of the drivers have parasitics, see $session/annotation.rpt"
            fi
            ;;
          skew)
            skews=$((skews + 1))
            say "$name: port register skew on $first: worst $second ps (limit $third), mean $fourth ps over $fifth registers, $seventh of $sixth port registers over, at $eighth"
            if ((seventh > 0)); then
              fail "$name: $seventh port registers of $first are over $third ps from the mean, see $session/port_skew.rpt"
            fi
            ;;
          allowed_endpoint)
            if [[ $second =~ $number ]]; then
              say "$name: allowed unconstrained endpoint $first, bounded by set_max_delay $second ps"
            else
              fail "$name: allowed endpoint $first shows no max-delay check, see $session/allowed.rpt"
            fi
            ;;
          excepted_endpoints)
            [[ $first =~ $number ]] || fail "$name: unparsed $key '$first'"
            say "$name: $first scan inputs reached only across the banks' scan ports, whose paths the SDC drops, see $session/excepted.rpt"
            ;;
          scan_en)
            [[ $second =~ $number ]] || fail "$name: unparsed scan_en $first slack '$second'"
            value[scan_en_$first]=$second
            say "$name: scan_en $first slack $second ps at $third, see $session/scan_en_$first.rpt"
            below "$second" 0 && fail "$name: scan_en $first slack $second ps"
            ;;
          own_latency_reads)
            [[ $first =~ $number ]] && ((first > 0)) || fail "$name: unparsed $key '$first'"
            ;;
          budget_reference)
            [[ -n $second ]] || fail "$name: unparsed $key '$first'"
            say "$name: port budgets of $first count from $second, as in sign-off"
            ;;
          physical_only_cells)
            say "$name: $first physical-only cells (taps, fillers, decaps) linked without a view"
            ;;
          sdc_propagated_clocks)
            say "$name: the SDC left $first of $second clocks propagated; every clock is propagated for timing"
            ;;
          elapsed_s | bank | complete)
            value[$key]="${value[$key]:-}${value[$key]:+ }$first${second:+ $second}"
            ;;
          *)
            fail "$name: unparsed summary line '$key'"
            ;;
        esac
      done < "$session/summary.tsv"
    fi
    [[ -n ${value[bank]:-} ]] && say "$name: banks read flat: ${value[bank]}"
    say "$name: elapsed (s): ${value[elapsed_s]:-none}, wall $(cat "$session/seconds")"
    if [[ ${value[complete]:-} != 1 ]]; then
      fail "$name: the session did not finish, see $session/sta.log"
      unset value
      continue
    fi

    # Judge slack and constraints
    for key in setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unclocked_register_pins unconstrained_endpoints; do
      [[ -n ${value[$key]:-} ]] || fail "$name: no $key"
    done
    if [[ -n ${value[setup_wns_ps]:-} && -n ${value[hold_wns_ps]:-} && -n ${value[setup_tns_ps]:-} && -n ${value[hold_tns_ps]:-} ]]; then
      echo "$level,$mode,$corner,${value[setup_wns_ps]},${value[setup_tns_ps]},${value[hold_wns_ps]},${value[hold_tns_ps]}" >> "$csv"
      below "${value[setup_wns_ps]}" 0 && fail "$name: setup slack ${value[setup_wns_ps]} ps, see $session/setup.rpt"
      below "${value[hold_wns_ps]}" 0 && fail "$name: hold slack ${value[hold_wns_ps]} ps, see $session/hold.rpt"
    fi
    if [[ ${value[unclocked_register_pins]:-0} != 0 ]]; then
      fail "$name: ${value[unclocked_register_pins]} register clock pins have no clock, see $session/checks.rpt"
    fi
    if [[ ${value[unconstrained_endpoints]:-0} != 0 ]]; then
      fail "$name: ${value[unconstrained_endpoints]} endpoints are unconstrained, see $session/checks.rpt"
    fi
    if [[ $mode == shift ]] && [[ -z ${value[scan_en_setup]:-} || -z ${value[scan_en_hold]:-} ]]; then
      fail "$name: no scan_en setup or hold check"
    fi
    if [[ $mode == func ]] && ((skews == 0)); then
      fail "$name: no port register found for the skew check"
    fi
    unset value
  done
done

# Print the table
say "results in $csv"
sed "s/^/flat_timing:   /" "$csv"
finish
