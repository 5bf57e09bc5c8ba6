# Routed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints as after the tree, then the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set corner $::env(CORNERS)
set report $::env(FLOW_REPORT)
puts "report: $corner corner of $::env(FLOW_ODB) into $report"
set out [open $report w]

# Summary of slack, skew and latency
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts $out [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "report: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Clock latency at the register and macro clock pins
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival != "" && $arrival < 1e6 } {
    lappend latencies $arrival
  }
}
set latencies [lsort -real $latencies]
if { [llength $latencies] > 0 } {
  set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
  puts $out [format "Clock latency at %d clock pins: %.1f to %.1f ps, mean %.1f ps" \
    [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean]
}
close $out

# Detail
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: done"
