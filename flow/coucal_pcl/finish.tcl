# Top finishing swaps on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(FINISH_MODE)
set results $::env(RESULTS_DIR)
set report $::env(REPORTS_DIR)/5_5_finish.rpt
set_thread_count $::env(NUM_CORES)

# Margins in ps
# They cover the small differences between this extraction and the sign-off's.
set setup_margin 2.0
set hold_margin 2.0

proc finish_note { line } {
  utl::info FLW 990 "Finish: $line"
  set stream [open $::report a]
  puts $stream $line
  close $stream
}

# Load the routed top with the ECO's extraction at every corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$::env(FINISH_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_4_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/coucal_pcl/$mode.sdc
set_propagated_clock [all_clocks]

# Worst slack and misses of the mode at every corner
proc finish_state { label } {
  finish_note [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d slew and %d capacitance misses" \
    $label [expr { [sta::worst_slack_cmd max] * 1e12 }] [sta::endpoint_violation_count max] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Cells of the same footprint
# Every cell has twins in the other two threshold voltages with the same
# layout. BUFx2, BUFx3 and BUFx4 have hold cells of their width (HB2xp67,
# HB3xp67, HB4xp67), whose input pin covers the buffer's and whose output pin
# keeps only the buffer's outer bar.
proc finish_twins { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem vt] } {
    return {}
  }
  set stems [list $stem]
  if { [regexp {^BUFx([234])$} $stem -> drive] } {
    lappend stems HB${drive}xp67
  } elseif { [regexp {^HB([234])xp67$} $stem -> drive] } {
    lappend stems BUFx$drive
  }
  set width [[$::db findMaster $master] getWidth]
  set twins {}
  foreach candidate_stem $stems {
    foreach candidate_vt {R L SL} {
      set name ${candidate_stem}_ASAP7_75t_$candidate_vt
      set candidate [$::db findMaster $name]
      if { $name != $master && $candidate != "NULL" && [$candidate getWidth] == $width } {
        lappend twins $name
      }
    }
  }
  return $twins
}

# A master's name without its threshold voltage, and how fast that voltage is
proc finish_stem { master } {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]
}
proc finish_speed { master } {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  return [dict get {R 0 L 1 SL 2} $vt]
}

# A master's shapes on M1, placed as the instance
# With others set, the shapes of every other signal pin and the obstructions.
proc finish_m1_boxes { inst master pin { others 0 } } {
  set boxes {}
  foreach mterm [$master getMTerms] {
    set mine [expr { [$mterm getName] == $pin }]
    if { (!$others && $mine) || ($others && !$mine && [$mterm getSigType] == "SIGNAL") } {
      foreach mpin [$mterm getMPins] {
        set boxes [concat $boxes [$mpin getGeometry]]
      }
    }
  }
  if { $others } {
    set boxes [concat $boxes [$master getObstructions]]
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set placed {}
  foreach box $boxes {
    if { [$box getTechLayer] == "NULL" || [[$box getTechLayer] getName] != "M1" } {
      continue
    }
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    set top [$box yMax]
    if { $orient == "MY" || $orient == "R180" } {
      lassign [list [expr { $width - $right }] [expr { $width - $left }]] left right
    }
    if { $orient == "MX" || $orient == "R180" } {
      lassign [list [expr { $height - $top }] [expr { $height - $bottom }]] bottom top
    }
    lappend placed [list [expr { $x + $left }] [expr { $y + $bottom }] [expr { $x + $right }] [expr { $y + $top }]]
  }
  return $placed
}

# Overlap of two boxes, empty if they do not overlap
proc finish_overlap { a b } {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  set left [expr { max($a_left, $b_left) }]
  set bottom [expr { max($a_bottom, $b_bottom) }]
  set right [expr { min($a_right, $b_right) }]
  set top [expr { min($a_top, $b_top) }]
  if { $left >= $right || $bottom >= $top } {
    return {}
  }
  return [list $left $bottom $right $top]
}

# Whether the instance's vias land on the new master as they land on the old one
# A swap keeps every wire. Each V1 via on the cell must find pin metal of the
# new master wherever it found the old master's, and touch no other shape of
# the new master on M1.
proc finish_vias_fit { inst master } {
  set old_master [$inst getMaster]
  set cell [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set old_boxes [finish_m1_boxes $inst $old_master $pin]
    set new_boxes [finish_m1_boxes $inst $master $pin]
    set others [finish_m1_boxes $inst $master $pin 1]
    set decoder $::wire_decoder
    $decoder begin [$net getWire]
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op != $odb::dbWireDecoder_TECH_VIA } {
        continue
      }
      set via [$decoder getTechVia]
      lassign [$decoder getPoint] via_x via_y
      if { $via_x < [$cell xMin] || $via_x > [$cell xMax] || $via_y < [$cell yMin] || $via_y > [$cell yMax] } {
        continue
      }
      foreach via_box [$via getBoxes] {
        if { [$via_box getTechLayer] == "NULL" || [[$via_box getTechLayer] getName] != "M1" } {
          continue
        }
        set landing [list [expr { $via_x + [$via_box xMin] }] [expr { $via_y + [$via_box yMin] }] \
                          [expr { $via_x + [$via_box xMax] }] [expr { $via_y + [$via_box yMax] }]]
        foreach old_box $old_boxes {
          set piece [finish_overlap $landing $old_box]
          if { $piece == "" } {
            continue
          }
          set covered 0
          foreach new_box $new_boxes {
            if { [finish_overlap $piece $new_box] == $piece } {
              set covered 1
            }
          }
          if { !$covered } {
            return 0
          }
        }
        foreach other $others {
          if { [finish_overlap $landing $other] != "" } {
            return 0
          }
        }
      }
    }
  }
  return 1
}
set wire_decoder [odb::dbWireDecoder]

# Worst slack through an instance and through the drivers of its inputs
# A swap changes the cell's delay and its input load, so both are read. A
# flop's clock pin and its clock leaf are left out, since every path of the
# leaf passes there.
proc finish_slack { inst side } {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin is_clock] } {
      continue
    }
    lappend pins $pin
    if { [get_property $pin direction] == "input" } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net != "" } {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend pins $driver
        }
      }
    }
  }
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Data cells of a path, the endpoint first
# Latches, clock gates and the clock network keep their masters. For hold the
# launching and the capturing flop come last, since a twin of the same
# footprint loads its clock leaf about as much.
proc finish_path_cells { path side } {
  set cells {}
  set points [get_property $path points]
  set flops {}
  foreach point [lreverse $points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if { $inst == "" } {
      continue
    }
    set master [get_property $inst ref_name]
    set end [expr { $point == [lindex $points 0] || $point == [lindex $points end] }]
    if { $side == "min" && $end && [regexp {^(DFF|SDF)} $master] } {
      if { [lsearch -exact $flops [get_full_name $inst]] < 0 } {
        lappend flops [get_full_name $inst]
      }
      continue
    }
    if { [regexp {^(DFF|SDF|DLL|DHL|ICG)} $master] || ![regexp {_ASAP7_75t_} $master] } {
      continue
    }
    if { [lsearch -exact $cells [get_full_name $inst]] < 0 } {
      lappend cells [get_full_name $inst]
    }
  }
  return [concat $cells $flops]
}

# Try each twin of a cell and keep the best one
# side is min to add delay for hold and max to remove it for setup. A twin is
# kept only if it helps the target, keeps the other side's slack through the
# cell at its margin or no worse than before, and adds no slew or capacitance
# miss.
proc finish_swap { name side target_pin } {
  set inst [get_cells $name]
  set db_inst [$::block findInst $name]
  set master [get_property $inst ref_name]
  set other [expr { $side == "min" ? "max" : "min" }]
  set margin [expr { $side == "min" ? $::hold_margin : $::setup_margin }]
  set other_margin [expr { $side == "min" ? $::setup_margin : $::hold_margin }]
  set start [get_property $target_pin slack_$side]
  set other_start [finish_slack $inst $other]
  set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  set best ""
  set best_score ""
  foreach twin [finish_twins $master] {
    if { [finish_stem $twin] != [finish_stem $master] && ![finish_vias_fit $db_inst [$::db findMaster $twin]] } {
      continue
    }
    replace_cell $inst $twin
    set slack [get_property $target_pin slack_$side]
    set other_slack [finish_slack $inst $other]
    set electrical_now [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
    replace_cell $inst $master
    if { $slack <= $start + 0.05 || $electrical_now > $electrical
         || $other_slack < min($other_margin, $other_start) } {
      continue
    }
    # Score: enough slack on the target first, then the least cost to the other side
    set score [list [expr { $slack >= $margin }] [expr { $slack >= $margin ? $other_slack : $slack }]]
    if { $best == "" || [lindex $score 0] > [lindex $best_score 0]
         || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1]) } {
      set best $twin
      set best_score $score
    }
  }
  if { $best == "" } {
    return 0
  }
  replace_cell $inst $best
  incr ::swaps
  finish_note [format "  %s: %s to %s, %s slack %.1f to %.1f ps" $name $master $best \
    [expr { $side == "min" ? "hold" : "setup" }] $start [get_property $target_pin slack_$side]]
  return 1
}

# Repair the endpoints under a margin on one side
proc finish_repair { side } {
  set margin [expr { $side == "min" ? $::hold_margin : $::setup_margin }]
  set tried [dict create]
  # Path objects do not outlive the next timing update, so only names are kept.
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint_name [lsort -unique $endpoints] {
    set endpoint [get_pins -quiet $endpoint_name]
    if { $endpoint == "" } {
      set endpoint [get_ports $endpoint_name]
    }
    while { [get_property $endpoint slack_$side] < $margin } {
      set path [lindex [find_timing_paths -path_delay $side -to $endpoint -group_path_count 1] 0]
      set swapped 0
      foreach name [finish_path_cells $path $side] {
        if { [dict exists $tried $endpoint_name $name] } {
          continue
        }
        dict set tried $endpoint_name $name 1
        if { [finish_swap $name $side $endpoint] } {
          set swapped 1
          break
        }
      }
      if { !$swapped } {
        finish_note [format "  %s: %.1f ps left, no swap helps" $endpoint_name [get_property $endpoint slack_$side]]
        break
      }
    }
  }
}

# Pins over the slew limit
proc finish_slew_pins {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name] } {
      lappend pins $pin_name
    }
  }
  return $pins
}

# Speed up the driver of each net over the slew limit
# A driver is swapped to a faster threshold voltage of the same footprint and
# kept where the misses fall and hold through it stays at its margin.
proc finish_repair_slew {} {
  set done {}
  foreach pin_name [finish_slew_pins] {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if { $net == "" } {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if { $driver == "" } {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if { [lsearch -exact $done $name] >= 0 } {
      continue
    }
    lappend done $name
    set master [get_property $inst ref_name]
    if { [regexp {^(DFF|SDF|DLL|DHL|ICG)} $master] } {
      continue
    }
    set start [sta::max_slew_violation_count]
    set hold_start [finish_slack $inst min]
    set setup_start [finish_slack $inst max]
    set faster {}
    foreach twin [finish_twins $master] {
      if { [finish_stem $twin] == [finish_stem $master] && [finish_speed $twin] > [finish_speed $master] } {
        lappend faster [list [finish_speed $twin] $twin]
      }
    }
    set kept $master
    foreach entry [lsort -integer -index 0 $faster] {
      set twin [lindex $entry 1]
      replace_cell $inst $twin
      if { [sta::max_slew_violation_count] < $start && [finish_slack $inst min] >= min($::hold_margin, $hold_start)
           && [finish_slack $inst max] >= min($::setup_margin, $setup_start) } {
        set kept $twin
        break
      }
      replace_cell $inst $master
    }
    if { $kept != $master } {
      incr ::swaps
      finish_note "  $name: $master to $kept, slew misses $start to [sta::max_slew_violation_count]"
    } else {
      finish_note "  $name: no swap clears the slew at $pin_name"
    }
  }
}

# Swap cells in place until the mode has no miss or no swap helps
# Only masters of the same footprint are used and the wires stay as routed, so
# the extraction stays true and no route follows.
set ::swaps 0
finish_state "$mode, pass $::env(FINISH_PASS), start"
for { set round 1 } { $round <= 3 } { incr round } {
  set before $::swaps
  finish_repair_slew
  finish_repair min
  finish_repair max
  finish_state "$mode, pass $::env(FINISH_PASS), round $round, $::swaps swaps"
  if { $::swaps == $before } {
    break
  }
}

# Write the mode's reports
set stem $::env(REPORTS_DIR)/5_5_finish_$mode
report_checks -path_delay min -group_path_count 5 > ${stem}_hold.rpt
report_checks -path_delay max -group_path_count 5 > ${stem}_setup.rpt
report_check_types -max_slew -max_capacitance -violators > ${stem}_electrical.rpt
write_db $results/$::env(FINISH_OUTPUT)
