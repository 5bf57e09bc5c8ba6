# Top repair on the global route

source $::env(TOP_FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# Nets of the clock trees, from the clock ports through buffers, inverters
# and clock gates to the registers, memories and banks
proc clock_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend nets [$block findNet [get_full_name $port]]
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set output "NULL"
      if { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        set output [[$iterm getInst] findITerm Y]
      } elseif { [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] == "CLK" } {
        set output [[$iterm getInst] findITerm GCLK]
      }
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# Time signal nets on the global route and clock nets as the clock step did
# The global route's estimate put the registers' clock 51 ps later on average
# than the clock step's M5 estimate, and spread them over 148 ps instead of
# 54. The extracted routed top had them 53 ps earlier than the clock step
# and spread over 100 ps. Repair on the global route's clock tree therefore
# buffered hold misses that the routed top does not have. The clock nets of
# the snapshot are replaced by their placement estimate on M5, since a net
# left out of a SPEF file that is read has no parasitics at all.
proc time_global_route { name } {
  set clocks [clock_nets]
  set spef $::env(RESULTS_DIR)/$name.spef
  set placed $::env(RESULTS_DIR)/${name}_clock.spef
  estimate_parasitics -global_routing -spef_file $spef
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $placed
  foreach corner $::env(CORNERS) {
    set output [open [file rootname $spef]_$corner.spef.merged w]
    set replaced 0
    foreach { file wanted } [list [file rootname $spef]_$corner.spef 0 [file rootname $placed]_$corner.spef 1] {
      set input [open $file]
      set keep [expr { !$wanted }]
      while { [gets $input line] >= 0 } {
        if { [string match {\*D_NET *} $line] } {
          set clock [dict exists $clocks [string map {\\ {}} [lindex [split $line] 1]]]
          set keep [expr { $clock == $wanted }]
          if { $clock && $wanted } {
            incr replaced
          }
        }
        if { $keep } {
          puts $output $line
        }
        if { $line == "*END" } {
          set keep [expr { !$wanted }]
        }
      }
      close $input
    }
    close $output
    read_spef -corner $corner [file rootname $spef]_$corner.spef.merged
  }
  utl::info FLW 976 "Global route timing: $replaced of [dict size $clocks] clock nets at the clock step's estimate in $name."
}

# Time the global route from a snapshot of its parasitics
# With the global route's own estimate live, every repair step legalized the
# whole top and rerouted it, about a minute a step. Read back as SPEF, the
# estimate stays fixed while the cells change, as extracted wires do, and the
# nets that the repair changes are estimated from placement.
set_propagated_clock [all_clocks]
time_global_route 5_1_grt_estimate

proc report_state { label } {
  utl::info FLW 975 [format "Global route repair %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses." \
    $label [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "start"

# Repair slew, then setup, then hold, with the router following each change
# Setup repair is bounded, because each pass times the whole top. The margins
# cover the step from the global route's estimate to the extracted wires. With
# 20% of slew and 0 ps of setup here, the routed top still had 93 pins up to
# 40% over the slew limit and setup misses of 20 to 70 ps in the tracker. The
# hold margin stays at 10 ps. At 25 ps it took 8,804 hold buffers, and the
# incremental route after them had not finished in 45 minutes.
set ::slew_margin 35
set ::setup_margin 20
set ::setup_passes 20
set ::hold_margin 10
proc repair_route { round } {
  set block [ord::get_db_block]

  # Note every cell's master before the edits
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design -slew_margin $::slew_margin -cap_margin $::env(CAP_MARGIN)
  report_state "$round after repair_design"
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -max_passes $::setup_passes
  report_state "$round after setup repair"
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 20
  report_state "$round after hold repair"

  # Legalize only the new and resized cells, and reroute the nets that changed
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists master_before($name)] && $master_before($name) == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  write_db $::env(RESULTS_DIR)/5_1_grt_repaired_$round.odb
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt

  # Time the new route
  time_global_route 5_1_grt_rerouted_$round
  report_state "$round rerouted"
}

# Repair three times, each time on the route that the one before left
# A repaired net is timed with wires estimated from placement until it is
# routed again, and that estimate is short for the long nets between the
# channels and the AXI target. Rerouted, the first round's -6.3 ps became
# -109.0 ps and the second round's +2.3 ps became -48.2 ps on such paths.
repair_route first
repair_route second
repair_route third
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded
write_guides $::env(RESULTS_DIR)/route.guide
