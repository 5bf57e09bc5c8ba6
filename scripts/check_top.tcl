# Top floorplan check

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

# Placed database, with the clocks of the flow's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and aspect ratio
# The plan gives the strip as about 5:1, so 4:1 to 6:1 is accepted.
set aspect [expr { double([$die dy]) / [$die dx] }]
puts [format "check: %s, die %.3f x %.3f um, core %.3f x %.3f um, aspect ratio %.2f" \
  $::env(FLOW_ODB) [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $aspect]
if { $aspect < 4.0 || $aspect > 6.0 } {
  fail [format "aspect ratio %.2f is outside 4 to 6" $aspect]
}

# Collect the blocks
set banks {}
set tries {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == $::setup(bank_master) } {
    lappend banks $inst
  } elseif { $master == $::setup(trie_master) } {
    lappend tries $inst
  }
}
puts "check: [llength $banks] banks, [llength $tries] trie macros"
if { [llength $banks] != [llength $::setup(banks)] } {
  fail "found [llength $banks] banks, not [llength $::setup(banks)]"
}
if { [llength $tries] != 8 } {
  fail "found [llength $tries] trie macros, not 8"
}

# Banks: flush west, unrotated, and a channel of at most pin_channel above each
foreach bank $banks {
  set name [$bank getName]
  set box [$bank getBBox]
  if { [$bank getOrient] != "R0" } {
    fail "bank $name is [$bank getOrient], not R0"
  }
  if { [$box xMin] != [$core xMin] } {
    fail [format "bank %s starts %.3f um east of the core edge" $name [um [expr { [$box xMin] - [$core xMin] }]]]
  }
  set above [$core yMax]
  set neighbour "core edge"
  foreach other [concat $banks $tries] {
    set other_box [$other getBBox]
    if { $other == $bank || [$other_box yMin] < [$box yMax] } {
      continue
    }
    if { [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin] } {
      continue
    }
    if { [$other_box yMin] < $above } {
      set above [$other_box yMin]
      set neighbour [$other getName]
    }
  }
  set channel [um [expr { $above - [$box yMax] }]]
  puts [format "check: bank %s %.3f x %.3f um at (%.3f %.3f), channel %.3f um to %s" $name \
    [um [$box getDX]] [um [$box getDY]] [um [$box xMin]] [um [$box yMin]] $channel $neighbour]
  if { $channel > $::setup(pin_channel) + 1e-6 } {
    fail [format "channel above %s is %.3f um, over %.1f um" $name $channel $::setup(pin_channel)]
  }
}

# Gaps between blocks, and between a block and the core edge
# Every side of a block is flush or faces a channel of at most pin_channel.
# The one exception is the centre column between the two trie pairs, which
# holds the top's logic.
set blocks [concat $banks $tries]
set channel_count 0
set widest_channel 0
foreach inst $blocks {
  set box [$inst getBBox]
  foreach side {west east south north} {
    switch $side {
      west  { set gap [expr { [$box xMin] - [$core xMin] }] }
      east  { set gap [expr { [$core xMax] - [$box xMax] }] }
      south { set gap [expr { [$box yMin] - [$core yMin] }] }
      north { set gap [expr { [$core yMax] - [$box yMax] }] }
    }
    set neighbour "core edge"
    foreach other $blocks {
      set other_box [$other getBBox]
      if { $other == $inst } {
        continue
      }
      if { $side == "west" || $side == "east" } {
        if { [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin] } {
          continue
        }
        set distance [expr { $side == "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax] }]
      } else {
        if { [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin] } {
          continue
        }
        set distance [expr { $side == "south" ? [$box yMin] - [$other_box yMax] : [$other_box yMin] - [$box yMax] }]
      }
      if { $distance >= 0 && $distance < $gap } {
        set gap $distance
        set neighbour [$other getName]
      }
    }
    if { $gap == 0 } {
      continue
    }
    set is_centre [expr { ($side == "east" || $side == "west") && [lsearch -exact $tries $inst] >= 0
      && $neighbour != "core edge" && [[[$block findInst $neighbour] getMaster] getName] == $::setup(trie_master)
      && [um $gap] > 2 * $::setup(pin_channel) }]
    if { $is_centre } {
      if { $side == "east" } {
        puts [format "check: centre column %.3f um between %s and %s" [um $gap] [$inst getName] $neighbour]
      }
      continue
    }
    incr channel_count
    set widest_channel [expr { max($widest_channel, $gap) }]
    if { [um $gap] > $::setup(pin_channel) + 1e-6 } {
      fail [format "%s side of %s faces a %.3f um channel to %s, over %.1f um" $side [$inst getName] \
        [um $gap] $neighbour $::setup(pin_channel)]
    }
  }
}
puts [format "check: %d channels beside blocks, widest %.3f um (limit %.1f um)" $channel_count \
  [um $widest_channel] $::setup(pin_channel)]

# Trie macros: in each row the western macro of each pair is mirrored
set rows {}
foreach inst $tries {
  lappend rows [[$inst getBBox] yMin]
}
foreach row [lsort -unique -integer $rows] {
  set in_row {}
  foreach inst $tries {
    if { [[$inst getBBox] yMin] == $row } {
      lappend in_row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $in_row] {
    set inst [lindex $entry 1]
    set wanted [expr { $index % 2 == 0 ? "MY" : "R0" }]
    puts [format "check: trie %s at (%.3f %.3f) %s" [$inst getName] [um [lindex $entry 0]] [um $row] [$inst getOrient]]
    if { [$inst getOrient] != $wanted } {
      fail "trie macro [$inst getName] is [$inst getOrient], not $wanted"
    }
    incr index
  }
}

# Pins: keys west and results east in the northern third, all others north
set third [expr { [$die yMax] - [$die dy] / 3.0 }]
array set placed {west 0 east 0 north 0}
foreach term [$block getBTerms] {
  if { [$term getSigType] != "SIGNAL" } {
    continue
  }
  set name [$term getName]
  set wanted north
  if { [string match $::setup(west_pins) $name] } {
    set wanted west
  } elseif { [string match $::setup(east_pins) $name] } {
    set wanted east
  }
  set edges {}
  set low 0
  foreach pin [$term getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if { [lsearch -exact $::setup(pin_layers) $layer] < 0 } {
        fail "pin $name is on $layer"
      }
      if { [$pin_box xMin] == [$die xMin] } { lappend edges west }
      if { [$pin_box xMax] == [$die xMax] } { lappend edges east }
      if { [$pin_box yMax] == [$die yMax] } { lappend edges north }
      if { [$pin_box yMin] == [$die yMin] } { lappend edges south }
      if { [$pin_box yMin] < $third } { set low 1 }
    }
  }
  set edges [lsort -unique $edges]
  if { $edges != $wanted } {
    fail "pin $name is on edge {$edges}, not $wanted"
  } elseif { $wanted != "north" && $low } {
    fail "pin $name lies below the northern third"
  } else {
    incr placed($wanted)
  }
}
puts [format "check: pins %d west, %d east (above %.3f um), %d north" \
  $placed(west) $placed(east) [um $third] $placed(north)]

# Routing layers: the flow's setting, and no signal wire above it
if { $::env(MAX_ROUTING_LAYER) != $::setup(top_layer) } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $::setup(top_layer)"
}
set top_level [[[$block getTech] findLayer $::setup(top_layer)] getRoutingLevel]
set high_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
      incr high_nets
      break
    }
  }
}
puts "check: signal routing up to $::env(MAX_ROUTING_LAYER), $high_nets nets above $::setup(top_layer)"
if { $high_nets > 0 } {
  fail "$high_nets signal nets are routed above $::setup(top_layer)"
}

# Supply rails: a via from every row's M2 rails up to the straps at least
# every 12 um, twice the M5 strap pitch. A rail whose straps all stop short
# of it is fed only from its far end through the thin M2 rail.
set rail_via_gap 12.0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      if { [[$via getBottomLayer] getName] != "M2" } {
        continue
      }
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lappend rail_vias($y) [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
}
set rail_tolerance [expr { [$block getDbUnitsPerMicron] / 50 }]
set worst_gap 0
set rails 0
set bare_rails 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach rail_y [list [$box yMin] [$box yMax]] {
    set xs {}
    foreach via_y [array names rail_vias] {
      if { abs($via_y - $rail_y) > $rail_tolerance } {
        continue
      }
      foreach x $rail_vias($via_y) {
        if { $x >= [$box xMin] && $x <= [$box xMax] } {
          lappend xs $x
        }
      }
    }
    set previous [$box xMin]
    set gap 0
    foreach x [concat [lsort -integer $xs] [$box xMax]] {
      set gap [expr { max($gap, $x - $previous) }]
      set previous $x
    }
    incr rails
    set worst_gap [expr { max($worst_gap, $gap) }]
    if { [um $gap] > $rail_via_gap } {
      incr bare_rails
      fail [format "rail at y %.3f um of %s has %.3f um without a via to the straps" \
        [um $rail_y] [$row getName] [um $gap]]
    }
  }
}
puts [format "check: %d row rails, longest stretch without a via %.3f um (limit %.1f um), %d over" \
  $rails [um $worst_gap] $rail_via_gap $bare_rails]

# Threshold voltage share of the standard cells
source [file dirname [info script]]/vt_share.tcl
lassign [slvt_count $block] cells slvt
set share [expr { 100.0 * $slvt / max(1, $cells) }]
puts [format "check: %d cells, %d SLVT (%.1f%%, limit %.0f%%)" $cells $slvt $share $::setup(slvt_limit)]
if { $share > $::setup(slvt_limit) } {
  fail [format "SLVT share %.1f%% is over %.0f%%" $share $::setup(slvt_limit)]
}

# Scan chains: scan_in, the top's runs, the banks in order and the scan_out gate
source [file dirname [info script]]/scan_trace.tcl
foreach clock $::setup(scan_clocks) {
  foreach register [all_registers -clock $clock -cells] {
    set flop_clock([sta::sta_to_db_inst $register]) $clock
  }
}
set scan_flops [scan_flop_count $block]
set shares {}
set chained 0
set latch_total 0
for { set chain 0 } { $chain < $::setup(scan_chains) } { incr chain } {
  set in_term [$block findBTerm "$::setup(scan_in)\[$chain\]"]
  if { $in_term == "NULL" || [$in_term getNet] == "NULL" } {
    fail "chain $chain has no scan input"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set visited {}
  set previous ""
  set previous_clock ""
  while 1 {
    set scan_loads [scan_loads $net]
    if { [llength $scan_loads] != 1 } {
      fail "chain $chain branches or breaks after $length top flops ([llength $scan_loads] scan loads)"
      break
    }
    lassign [lindex $scan_loads 0] kind object pin
    if { $kind == "flop" } {
      if { ![info exists flop_clock($object)] } {
        fail "chain $chain: [$object getName] is on no scan clock"
        break
      }
      if { $previous == "flop" && $previous_clock != $flop_clock($object) } {
        fail "chain $chain changes from $previous_clock to $flop_clock($object) without a lockup latch"
      }
      set previous_clock $flop_clock($object)
      incr length
      set net [[$object findITerm QN] getNet]
    } elseif { $kind == "latch" } {
      incr latch_total
      set net [[$object findITerm Q] getNet]
    } elseif { $kind == "block" } {
      if { $pin != "$::setup(scan_in)\[$chain\]" } {
        fail "chain $chain enters [$object getName] at $pin"
      }
      if { $previous == "flop" } {
        fail "chain $chain enters [$object getName] without a lockup latch"
      }
      lappend visited [$object getName]
      set net [[$object findITerm "$::setup(scan_out)\[$chain\]"] getNet]

      # A bank's scan output must reach one flop's SI alone, whose SE is on
      # scan_en, since the functional modes drop every such path
      if { $net != "NULL" } {
        set reason [single_scan_load $net]
        if { $reason != "" } {
          fail "chain $chain: the scan output of [$object getName] $reason"
        }
      }
    } else {
      if { [$object getName] != "$::setup(scan_out)\[$chain\]" } {
        fail "chain $chain ends at [$object getName]"
      }
      break
    }
    set previous $kind
    if { $net == "NULL" } {
      fail "chain $chain stops at an open output"
      break
    }
  }
  if { $visited != $::setup(banks) } {
    fail "chain $chain passes {$visited}, not {$::setup(banks)}"
  }
  lappend shares $length
  incr chained $length
}
set shares [lsort -integer $shares]
puts "check: $::setup(scan_chains) chains hold [lindex $shares 0] to [lindex $shares end] top flops, $chained of $scan_flops, and $latch_total lockup latches"
if { [lindex $shares end] - [lindex $shares 0] > 1 } {
  fail "the top's shares of the chains differ by more than one flop"
}
if { $chained != $scan_flops } {
  fail "[expr { $scan_flops - $chained }] top scan flops are on no chain"
}

if { $failures > 0 } {
  puts "check: $failures failures"
  exit 1
}
puts "check: PASS"
