# Top routed ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TOP_FLOW_DIR)/setup.tcl
set step $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set_thread_count $::env(NUM_CORES)

proc eco_note { line } {
  utl::info FLW 980 "ECO: $line"
  set stream [open $::report a]
  puts $stream $line
  close $stream
}

# Load the database with every corner's libraries
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Master and location of every cell before the ECO
proc eco_original_cells {} {
  set original [dict create]
  set stream [open $::env(RESULTS_DIR)/5_4_eco_cells.txt]
  while { [gets $stream line] >= 0 } {
    dict set original [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $original
}

# Whether the ECO added, resized or moved a cell
proc eco_is_changed { original inst } {
  set name [$inst getName]
  return [expr { ![dict exists $original $name]
                 || [dict get $original $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation]] }]
}

# Nets of every cell that the ECO added, resized or moved
proc eco_touched_nets { block } {
  set original [eco_original_cells]
  set ::eco_changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    if { ![eco_is_changed $original $inst] } {
      continue
    }
    incr ::eco_changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Drop every signal wire
proc eco_remove_wires { block } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Pins of a net, as a sorted list
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Nets whose pins differ from the routed top's
# A repair step that removes a buffer joins its loads to the buffer's input
# net, and none of that net's cells counts as changed.
proc eco_rewired_nets { block } {
  set original [dict create]
  set stream [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
  while { [gets $stream line] >= 0 } {
    dict set original [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  set rewired [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $original $name] || [dict get $original $name] != [eco_net_pins $net] } {
      dict set rewired $name $net
    }
  }
  return $rewired
}

# Time the routed extraction, with estimates on the nets that the ECO rewired
# The repair works on a copy without signal wires. On a routed database,
# repair_timing estimates every net it changes with the incremental global
# router, and that stopped with RSZ-0074 on a net whose resized driver had
# left the net's guides. A net keeps its routed extraction while it joins the
# same pins as before, since resizing a cell leaves its wires as they were.
# Estimating those too put three clock leaf nets of resized flops on their
# placement estimate, which moved the tracker's launch clock and hid a 38 ps
# setup miss until the ECO was routed (runs/top-eco-guides).
proc eco_parasitics { block } {
  eco_remove_wires $block
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -increment -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
  }
  set touched [eco_touched_nets $block]
  set rewired [eco_rewired_nets $block]
  dict for {name net} $rewired {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  eco_note "$::env(ECO_MODE): [dict size $rewired] rewired nets estimated from placement, [dict size $touched] nets on $::eco_changed changed cells."
}

# Read a sign-off mode's constraints, with the trees built
proc eco_mode { mode } {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/coucal_pcl/$mode.sdc
  set_propagated_clock [all_clocks]
}

# Worst slack and misses of the loaded mode at every corner
proc eco_state { label } {
  set line [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d slew and %d capacitance misses" \
    $label [expr { [sta::worst_slack_cmd max] * 1e12 }] [sta::endpoint_violation_count max] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  eco_note $line
}

# Every cell's master and location, to find what a step changed
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Legalize only the new and resized cells
proc eco_legalize { block before } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
         && $status != "LOCKED" } {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
}

# Time one mode on the routed result
if { $step == "report" } {
  set mode $::env(ECO_MODE)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_4_eco.spef
  }
  eco_mode $mode
  eco_state "$mode, routed and extracted"
  report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/5_4_eco_${mode}_hold.rpt
  report_checks -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/5_4_eco_${mode}_setup.rpt
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_${mode}_electrical.rpt
  exit
}

if { $step == "repair" } {
  set mode $::env(ECO_MODE)
  if { $::env(ECO_INPUT) == "5_route.odb" } {
    close [open $report w]
    set stream [open $results/5_4_eco_cells.txt w]
    dict for {name cell} [eco_cells] {
      puts $stream [list $name {*}$cell]
    }
    close $stream
    set stream [open $results/5_4_eco_nets.txt w]
    foreach net [$block getNets] {
      if { ![$net isSpecial] } {
        puts $stream [list [$net getName] {*}[eco_net_pins $net]]
      }
    }
    close $stream

    # Extract the routed top once
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/5_4_eco_routed.spef
  }
  remove_fillers
  eco_parasitics $block
  eco_mode $mode
  eco_state "$mode, start"
  set before [eco_cells]

  # Keep the sizes of the flops, latches and clock gates
  # The resizer estimates every net of a cell it resizes from placement, the
  # clock leaf net of a flop too. Three resized flops of the tracker so moved
  # its launch clock in the estimate and hid a 38 ps setup miss until the ECO
  # was routed (runs/top-eco-guides).
  set_dont_use {*DFF* SDF* DHL* DLL* ICG*}

  # Repair slew, capacitance, setup and hold in rounds
  # Setup in the test modes is repaired too, since shift times the scan
  # outputs against their port budget. The hold margin covers the short
  # wires that new buffers get once routed. Inside a round the resizer
  # estimates every net of a resized cell from placement, and a single round
  # lost about 30 ps of its own gain once the routed extraction was read
  # again (runs/top-eco-guides), so each round starts from that extraction.
  # A round that changes no cell ends the repair.
  for { set round 1 } { $round <= 3 } { incr round } {
    set round_start [eco_cells]
    repair_design -slew_margin 0 -cap_margin 0
    repair_timing -setup -setup_margin 2 -verbose
    repair_timing -hold -hold_margin 4 -max_buffer_percent 5 -verbose
    eco_state "$mode, round $round, edited"
    if { [eco_cells] == $round_start } {
      break
    }
    eco_parasitics $block
    eco_state "$mode, round $round, routed extraction read again"
  }

  eco_legalize $block $before
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      incr changed
    }
  }
  eco_note "$mode: $changed cells new, resized or moved."
  write_db $results/5_4_eco_$mode.odb
  exit
}

# Nets over the slew limit, with the pins over it on each
proc eco_slew_nets { report } {
  report_check_types -max_slew -violators > $report
  set nets [dict create]
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name] } {
      set pin [sta::find_pin $pin_name]
      if { $pin != "NULL" } {
        dict incr nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  close $stream
  return $nets
}

# Route step: count what the repair steps changed
set touched [eco_touched_nets $block]
eco_note "Route: $::eco_changed cells new, resized or moved, [dict size $touched] nets changed."

# Upsize the driver of each net over the slew limit
# A net between two channels has no repeater beside a bank, and where M7
# over the bank is full it is routed round the bank on the lower layers
# (about 6 kohm). Ten such nets stayed over the slew limit at the slow
# corner through every repair step, although repair_design reported them
# repaired. A size is kept only if it clears the net's misses.
eco_parasitics $block
eco_mode func
set before [eco_cells]

# Pick the nets within a tenth of the slew limit
# The sizes and splits below are judged on placement estimates for the changed
# nets, and five pins that they left under the limit of 320 ps were over it
# once routed (runs/tap-rebuild).
set_max_transition 288 [current_design]
set slew_nets [eco_slew_nets $::env(REPORTS_DIR)/5_4_eco_slew_start.rpt]
set resized 0
dict for {net_name misses} $slew_nets {
  set driver [get_cells -quiet -of_objects [lindex [sta::net_driver_pins [sta::find_net $net_name]] 0]]
  if { $driver == "" } {
    continue
  }
  set master [get_property $driver ref_name]
  if { ![regexp {^(BUF|INV)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> family drive vt] } {
    continue
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          set barred 1
        }
      }
      if { [regexp "^${family}x(\[0-9\]+)f?_${vt}\$" $name -> size] && $size > $drive && !$barred } {
        lappend sizes [list $size $name]
      }
    }
  }
  set count [sta::max_slew_violation_count]
  set kept $master
  foreach size [lsort -integer -index 0 $sizes] {
    replace_cell $driver [lindex $size 1]
    if { [sta::max_slew_violation_count] <= $count - $misses } {
      set kept [lindex $size 1]
      break
    }
  }
  if { $kept == $master } {
    replace_cell $driver $master
  } else {
    incr resized
  }
}
eco_note "Route: [dict size $slew_nets] nets over the slew limit, $resized drivers upsized."

# Split each net still over the slew limit where its route turns back
# Where M7 over a bank is full, a bus bit is routed round the bank through the
# column east of it on M2 and M3, about 185 um, and no driver size clears
# it. A buffer goes in the guide cell inside the core and off the blocks that
# lies farthest from every pin of the net, so each half takes about half of
# the detour.
set split_nets [eco_slew_nets $::env(REPORTS_DIR)/5_4_eco_slew_split.rpt]

# Estimate every net from placement again
# insert_buffer stops with EST-0104 on the mix of extracted and estimated nets,
# and nothing below this point is timed.
estimate_parasitics -placement
set guides [dict create]
set stream [open $results/route.guide]
set current ""
while { [gets $stream line] >= 0 } {
  if { $line == "(" } {
    continue
  } elseif { $line == ")" } {
    set current ""
  } elseif { [llength $line] == 5 } {
    if { $current != "" } {
      dict lappend guides $current [lrange $line 0 3]
    }
  } else {
    set name [string map {\\ ""} $line]
    set current [expr { [dict exists $split_nets $name] ? $name : "" }]
  }
}
close $stream
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks [$inst getBBox]
  }
}
set split 0
dict for {name unused} $split_nets {
  set net [$block findNet $name]
  if { $net == "NULL" || ![dict exists $guides $name] } {
    continue
  }
  set ends {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend ends [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set best -1
  foreach guide [dict get $guides $name] {
    lassign $guide x1 y1 x2 y2
    set x [expr { ($x1 + $x2) / 2 }]
    set y [expr { ($y1 + $y2) / 2 }]
    set blocked [expr { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] }]
    foreach box $blocks {
      if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
        set blocked 1
      }
    }
    if { $blocked } {
      continue
    }
    set nearest ""
    foreach end $ends {
      set distance [expr { abs($x - [lindex $end 0]) + abs($y - [lindex $end 1]) }]
      if { $nearest == "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $best } {
      set best $nearest
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  if { $best <= 0 } {
    continue
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $name] -location $location \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  incr split
}
eco_note "Route: [dict size $split_nets] nets still over the slew limit, $split split by a buffer at their detour."

eco_legalize $block $before

# Route the changed nets in the global router
# A new global route of the whole top put fewer nets on M7 than the flow's
# and left 418 slew misses (runs/top-eco), so every unchanged net keeps the
# flow's guides. The incremental router routes a net again only where its
# pins have moved, so the changed cells, and one standard cell on each net
# that the repair rewired, are moved off while the guides are read and put
# back afterwards. Detailed routing then routes every net along the guides,
# since guided nets laid over kept wires gave 767,000 violations.

# Find the access points of every pin again, as the flow's global route does
# The global router places a cell's pin at its preferred access point, and a
# cell resized by the repair keeps the points of its former master. The
# output of a BUFx6f resized to a BUFx24 so got a guide one gcell west of
# its pin, and the pin check below stopped the step. The points are found
# on the detailed router's layers, since on the global router's, which reach
# M8, ports on the west edge got points on M8 that the detailed router used.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set access_args {}
if { [env_var_exists_and_non_empty dbProcessNode] } {
  lappend access_args -db_process_node $::env(dbProcessNode)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
pin_access {*}$access_args
source $::env(TOP_FLOW_DIR)/global_route.tcl

set original [eco_original_cells]
set rewired [eco_rewired_nets $block]
set movers [dict create]
foreach inst [$block getInsts] {
  if { [eco_is_changed $original $inst] } {
    dict set movers [$inst getName] $inst
  }
}
dict for {name net} $rewired {
  set mover ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] } {
      set mover $inst
      break
    }
  }
  if { $mover == "" } {
    utl::error FLW 985 "ECO: rewired net $name has no standard cell to move."
  }
  dict set movers [$mover getName] $mover
}
set moved {}
set middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
set offset [expr { 40 * [$block getDbUnitsPerMicron] }]
dict for {name inst} $movers {
  lassign [$inst getLocation] x y
  lappend moved [list $inst $x $y]
  $inst setLocation [expr { $x < $middle ? $x + $offset : $x - $offset }] $y
}

# Keep the guides of the nets that are still there
# A repair step that removes a buffer deletes one of its nets, and read_guides
# stops on the guide of a net that the block no longer holds (GRT-0234).
set input [open $results/route.guide]
set output [open $results/5_4_eco_kept.guide w]
set keep 1
set dropped 0
while { [gets $input line] >= 0 } {
  set tokens [regexp -all -inline {\S+} $line]
  if { [llength $tokens] == 1 && $line != "(" && $line != ")" } {
    set keep [expr { [$block findNet [lindex $tokens 0]] != "NULL" }]
    if { !$keep } {
      incr dropped
    }
  }
  if { $keep } {
    puts $output $line
  }
}
close $input
close $output
eco_note "Route: guides of $dropped removed nets dropped, [dict size $rewired] nets rewired by the repair."
read_guides $results/5_4_eco_kept.guide
global_route -start_incremental
foreach entry $moved {
  lassign $entry inst x y
  $inst setLocation $x $y
}
global_route -end_incremental -verbose

# Stop on a pin of a changed or rewired net outside the net's guides
set unguided {}
dict for {name net} [dict merge [eco_touched_nets $block] $rewired] {
  set terms [concat [$net getITerms] [$net getBTerms]]
  if { [llength $terms] < 2 } {
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  foreach term $terms {
    set pin [$term getBBox]
    set inside 0
    foreach box $boxes {
      if { [$pin xMax] >= [$box xMin] && [$pin xMin] <= [$box xMax] && [$pin yMax] >= [$box yMin] && [$pin yMin] <= [$box yMax] } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      lappend unguided $name
      break
    }
  }
}
eco_note "Route: nets of [llength $moved] moved cells routed again in the global router, [llength $unguided] nets with a pin outside their guides."
if { [llength $unguided] > 0 } {
  utl::error FLW 984 "ECO: [llength $unguided] changed nets have a pin outside their guides: [lrange $unguided 0 4]"
}

# Route every net along its new guide
source $::env(TOP_FLOW_DIR)/detail_route.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
eco_note "Route: $violations violations after detailed routing."
if { $violations > 0 } {
  utl::error FLW 981 "ECO: detailed route ends with $violations violations."
}

# Repair antennas as the route step does
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  eco_note "Route: $violations violations after antenna repair."
  if { $violations > 0 } {
    utl::error FLW 982 "ECO: detailed route ends with $violations violations after antenna repair."
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Stop on a net named as an instance
# Verilog readers reject such a netlist, and a clock step that named its leaf
# nets after their buffers stopped every sign-off check that reads final.v.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if { [dict exists $instance_names [$net getName]] } {
    lappend clashes [$net getName]
  }
}
if { [llength $clashes] > 0 } {
  utl::error FLW 983 "ECO: [llength $clashes] nets share their names with instances: [lrange $clashes 0 4]"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/5_4_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco.spef
