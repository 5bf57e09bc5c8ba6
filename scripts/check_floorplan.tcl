# Floorplan and scan check

source $::env(FLOW_SETUP)
set failures 0

proc fail { message } {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc corners { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { a b } {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr { $a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top }]
}

# Cell and macro area over the core, taps and fill left out
proc utilization { block } {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE" } {
      set cells [expr { $cells + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  set core [$block getCoreArea]
  return [expr { 100.0 * $cells / ([$core dx] * double([$core dy])) }]
}

# Utilization as sized, on the floorplan database. The die width moves in
# steps of 0.432 um (about 0.2 points) and the floorplan's own sizing repair
# changes a little area, so 0.5 points either way are allowed.
set tolerance 0.5
set target [expr { 100.0 * $::setup(utilization) }]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOW_FLOORPLAN_ODB)
set sized [utilization [[$floorplan_db getChip] getBlock]]
puts [format "check: utilization at the floorplan %.2f%% (target %.0f%% +- %.1f)" $sized $target $tolerance]
if { abs($sized - $target) > $tolerance } {
  fail [format "floorplan utilization %.2f%% is off the target %.0f%%" $sized $target]
}
odb::dbDatabase_destroy $floorplan_db

# Placed database
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check: %s, die %.3f x %.3f um, core %.3f x %.3f um, placed utilization %.2f%%" \
  $::env(FLOW_ODB) [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [utilization $block]]

# Outline width within the strip, on the 0.432 um grid
set die_width [um [$die dx]]
set min_width [expr { $::setup(strip_width) - 2 * $::setup(side_channel) }]
if { $die_width < $min_width - 1e-6 || $die_width > $::setup(strip_width) + 1e-6 } {
  fail [format "die width %.3f um is outside %.3f to %.3f um, so the strip's side channels are wrong" \
    $die_width $min_width $::setup(strip_width)]
}
if { abs($die_width / 0.432 - round($die_width / 0.432)) > 1e-6 } {
  fail [format "die width %.3f um is not a multiple of 0.432 um" $die_width]
}

# Macros: flush with the core, pin edge facing the core's inside, and no
# standard cell within the row keep-out
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron]) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron]) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
puts "check: [llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set flush {}
  if { [$box xMin] == [$core xMin] } { lappend flush west }
  if { [$box xMax] == [$core xMax] } { lappend flush east }
  if { [$box yMin] == [$core yMin] } { lappend flush south }
  if { [$box yMax] == [$core yMax] } { lappend flush north }
  if { [llength $flush] == 0 } {
    fail "macro $name is not flush with a core edge"
  }

  # Find the edge that holds the signal pins
  set sides {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$pin_box xMin] == [$box xMin] } { lappend sides west }
    if { [$pin_box xMax] == [$box xMax] } { lappend sides east }
    if { [$pin_box yMin] == [$box yMin] } { lappend sides south }
    if { [$pin_box yMax] == [$box yMax] } { lappend sides north }
  }
  set sides [lsort -unique $sides]
  if { [llength $sides] != 1 } {
    fail "macro $name has signal pins on edges {$sides}"
  } elseif { [lsearch -exact $flush $sides] >= 0 } {
    fail "macro $name faces its pins to the core edge"
  }
  puts "check: macro $name [$inst getOrient], flush [join $flush ,], pins face $sides"

  set keep_out [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] isBlock] || ![$cell isPlaced] } {
      continue
    }
    if { [overlaps [corners [$cell getBBox]] $keep_out] } {
      fail "cell [$cell getName] lies in the keep-out of $name"
      break
    }
  }
  foreach other $macros {
    if { $other != $inst && [overlaps [corners $box] [corners [$other getBBox]]] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# Rows: none without a tap, short ones beside the macros included
set taps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    lappend taps [corners [$inst getBBox]]
  }
}
set tapless 0
foreach row [$block getRows] {
  set row_box [corners [$row getBBox]]
  set found 0
  foreach tap $taps {
    if { [overlaps $tap $row_box] } {
      set found 1
      break
    }
  }
  if { !$found } {
    incr tapless
    fail "row [$row getName] has no tap"
  }
}
puts "check: [llength [$block getRows]] rows, [llength $taps] taps, $tapless rows without a tap"

# Pins: scan outputs on the south edge, all others on the north edge
set south 0
set north 0
foreach term [$block getBTerms] {
  if { [$term getSigType] != "SIGNAL" } {
    continue
  }
  set name [$term getName]
  set edge {}
  foreach pin [$term getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if { [lsearch -exact $::setup(pin_layers) $layer] < 0 } {
        fail "pin $name is on $layer"
      }
      if { [$pin_box yMax] == [$die yMax] } { lappend edge north }
      if { [$pin_box yMin] == [$die yMin] } { lappend edge south }
    }
  }
  set wanted north
  foreach pattern $::setup(south_pins) {
    if { [string match $pattern $name] } {
      set wanted south
    }
  }
  if { [lsort -unique $edge] != $wanted } {
    fail "pin $name is on edge {[lsort -unique $edge]}, not $wanted"
  } else {
    incr $wanted
  }
}
puts "check: pins $north north, $south south"

# Routing layers: the flow's setting, and nothing above it in the block
if { $::env(MAX_ROUTING_LAYER) != $::setup(top_layer) } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $::setup(top_layer)"
}
set top_level [[[$block getTech] findLayer $::setup(top_layer)] getRoutingLevel]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [expr { [$shape isVia] ? "NULL" : [$shape getTechLayer] }]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
        fail "supply shape of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach pin_box [$pin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  if { [lsort -unique $layers] != $::setup(top_layer) } {
    fail "supply pins of $net are on {[lsort -unique $layers]}"
  }
}
puts "check: routing up to $::env(MAX_ROUTING_LAYER), supply pins on $::setup(top_layer)"

# Scan chains: follow each from scan_in through buffers to scan_out
source [file dirname [info script]]/scan_trace.tcl

set scan_flops [scan_flop_count $block]
set lengths {}
set chained 0
for { set chain 0 } { $chain < $::setup(scan_chains) } { incr chain } {
  set in_term [$block findBTerm "$::setup(scan_in)\[$chain\]"]
  if { $in_term == "NULL" || [$in_term getNet] == "NULL" } {
    fail "chain $chain has no scan input"
    continue
  }
  set net [$in_term getNet]

  # The scan input must reach one flop's SI alone, whose SE is on scan_en,
  # since the top's functional modes drop every path through it
  set reason [single_scan_load $net]
  if { $reason != "" } {
    fail "chain $chain: scan_in $reason"
  }

  set length 0
  set latches 0
  set last ""
  while 1 {
    set scan_loads [scan_loads $net]
    if { [llength $scan_loads] != 1 } {
      fail "chain $chain branches or breaks after $length flops ([llength $scan_loads] scan loads)"
      break
    }
    lassign [lindex $scan_loads 0] kind object
    if { $kind == "flop" } {
      incr length
      set last $object
      set net [[$object findITerm QN] getNet]
    } elseif { $kind == "latch" } {
      incr latches
      set net [[$object findITerm Q] getNet]
    } else {
      if { [$object getName] != "$::setup(scan_out)\[$chain\]" } {
        fail "chain $chain ends at [$object getName]"
      }
      break
    }
    if { $net == "NULL" } {
      fail "chain $chain stops at an open output"
      break
    }
  }
  if { $latches != 1 } {
    fail "chain $chain has $latches lockup latches"
  }
  if { $last != "" && [string match $::setup(sync_first_stage) [$last getName]] } {
    fail "chain $chain ends on the synchroniser stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
set lengths [lsort -integer $lengths]
puts "check: $::setup(scan_chains) chains of [lindex $lengths 0] to [lindex $lengths end] flops, $chained of $scan_flops scan flops"
if { [lindex $lengths end] - [lindex $lengths 0] > 1 } {
  fail "chain lengths differ by more than one flop"
}
if { $chained != $scan_flops } {
  fail "[expr { $scan_flops - $chained }] scan flops are on no chain"
}

# Legal placement
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

# Threshold voltage share of the standard cells, the specification's 32% at most
source [file dirname [info script]]/vt_share.tcl
proc slvt_share { block stage } {
  set slvt_limit 32
  lassign [slvt_count $block] cells slvt
  set share [expr { 100.0 * $slvt / max(1, $cells) }]
  puts [format "check: %s, %d cells, %d SLVT (%.1f%%, limit %d%%)" $stage $cells $slvt $share $slvt_limit]
  if { $cells == 0 } {
    fail "$stage database holds no standard cells"
  }
  if { $share > $slvt_limit } {
    fail [format "%s SLVT share %.1f%% is over %d%%" $stage $share $slvt_limit]
  }
}

slvt_share $block placed

# Measure the routed database too when one is given
if { [info exists ::env(FLOW_ROUTED_ODB)] } {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(FLOW_ROUTED_ODB)
  set routed_block [[$routed_db getChip] getBlock]
  puts [format "check: routed utilization %.2f%%" [utilization $routed_block]]
  slvt_share $routed_block routed
  odb::dbDatabase_destroy $routed_db
}

if { $failures > 0 } {
  puts "check: $failures failures"
  exit 1
}
puts "check: PASS"
