# Placed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Apply the sign-off OCV margin whatever the SDC holds
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set report $::env(FLOW_REPORT)
set out [open $report w]
puts "report: slow-corner setup of $::env(FLOW_ODB) into $report"

# Cells by kind and Vt
set block [ord::get_db_block]
array set count {cells 0 flops 0 scan 0 gates 0 L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr count(cells)
  if { [regexp {^(DFF|SDF)} $name] } { incr count(flops) }
  if { [regexp {^SDFH} $name] } { incr count(scan) }
  if { [regexp {^ICG} $name] } { incr count(gates) }
  if { [regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt] } { incr count($vt) }
}
set slvt [expr { 100.0 * $count(SL) / max(1, $count(cells)) }]
puts $out [format "Cells %d (flops %d, scan flops %d, clock gates %d), LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  $count(cells) $count(flops) $count(scan) $count(gates) $count(L) $count(R) $count(SL) $slvt]

# Summary
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts $out [format "Setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps, SLVT %.1f%% of %d cells" $wns $tns $slvt $count(cells)]

# Worst paths with their logic depth, ports first and then inner paths
proc path_line { path_end } {
  set ends {}
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if { [regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst] } {
      lappend ends $inst
    }
  }
  set cells {}
  foreach point [get_property $path_end points] {
    if { ![regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> inst] } {
      continue
    }
    if { [lsearch -exact $cells $inst] < 0 && [lsearch -exact $ends $inst] < 0 } {
      lappend cells $inst
    }
  }
  return [format "%8.1f %3d  %s -> %s" [get_property $path_end slack] [llength $cells] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set port_paths {}
set inner_paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if { [get_property $start is_port] || [get_property $end is_port] } {
    lappend port_paths $path_end
  } else {
    lappend inner_paths $path_end
  }
}
puts $out "\nWorst port endpoints (slack ps, logic depth, start, end)"
foreach path_end [lrange $port_paths 0 9] {
  puts $out [path_line $path_end]
}
puts $out "\nWorst inner endpoints (slack ps, logic depth, start, end)"
foreach path_end [lrange $inner_paths 0 19] {
  puts $out [path_line $path_end]
}
close $out

# Full worst path
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: done"
