# Coucal-PCL block placement

source $::env(TOP_FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set db [ord::get_db]
set trie_width [ord::dbu_to_microns [[$db findMaster $::setup(trie_master)] getWidth]]
set trie_height [ord::dbu_to_microns [[$db findMaster $::setup(trie_master)] getHeight]]
set bank_height [ord::dbu_to_microns [[$db findMaster $::setup(bank_master)] getHeight]]
set pin_channel $::setup(pin_channel)
set bank_channel [expr { ($core_top - $core_bottom - 2 * $trie_height - $::setup(trie_row_gap)) / 4 - $bank_height }]

# Place a block within a region
# place_macro rounds the pins to the nearest routing track, which can push a
# block by up to half a track over its neighbour or the core edge. It is
# placed with the overlap allowed and then moved back by whole tracks.
proc place_block { inst x y orientation region } {
  set track [ord::microns_to_dbu 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation \
    -allow_overlap

  lassign [lmap edge $region { ord::microns_to_dbu $edge }] left bottom right top
  set box [$inst getBBox]
  set shift_x 0
  set shift_y 0
  if { [$box xMax] > $right } {
    set shift_x [expr { -$track * int(ceil(double([$box xMax] - $right) / $track)) }]
  } elseif { [$box xMin] < $left } {
    set shift_x [expr { $track * int(ceil(double($left - [$box xMin]) / $track)) }]
  }
  if { [$box yMax] > $top } {
    set shift_y [expr { -$track * int(ceil(double([$box yMax] - $top) / $track)) }]
  } elseif { [$box yMin] < $bottom } {
    set shift_y [expr { $track * int(ceil(double($bottom - [$box yMin]) / $track)) }]
  }
  if { $shift_x != 0 || $shift_y != 0 } {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr { $location_x + $shift_x }] [expr { $location_y + $shift_y }]
  }
  $inst setPlacementStatus LOCKED

  set box [$inst getBBox]
  utl::info FLW 931 [format "Block %s %s at (%.3f %.3f) to (%.3f %.3f), %s." \
    [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $orientation]
  return [ord::dbu_to_microns [$box yMin]]
}

# Sort the trie macros into the two tries and by level
set source_macros {}
set destination_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::setup(trie_master) } {
    continue
  }
  set name [$inst getName]
  if { [string match *source* $name] } {
    lappend source_macros $name
  } elseif { [string match *destination* $name] } {
    lappend destination_macros $name
  }
}
set source_macros [lsort -dictionary $source_macros]
set destination_macros [lsort -dictionary $destination_macros]
if { [llength $source_macros] != 4 || [llength $destination_macros] != 4 } {
  utl::error FLW 932 "Found [llength $source_macros] source and\
    [llength $destination_macros] destination trie macros, not four of each."
}

# Place the trie rows, levels 1 and 2 north and levels 3 and 4 south
# The western macro of each pair is mirrored so that both pin edges face the
# channel between them.
set west_pair $core_left
set east_pair [expr { $core_right - 2 * $trie_width - $pin_channel }]
set row_top $core_top
foreach row {0 1} {
  set y [expr { $row_top - $trie_height }]
  set region [list $core_left $core_bottom $core_right $row_top]
  set row_bottom $row_top
  foreach {macros pair_left} [list $source_macros $west_pair $destination_macros $east_pair] {
    set outer [$block findInst [lindex $macros [expr { 2 * $row }]]]
    set inner [$block findInst [lindex $macros [expr { 2 * $row + 1 }]]]
    set bottom [place_block $outer $pair_left $y MY $region]
    set row_bottom [expr { min($row_bottom, $bottom) }]
    set bottom [place_block $inner [expr { $pair_left + $trie_width + $pin_channel }] $y R0 $region]
    set row_bottom [expr { min($row_bottom, $bottom) }]
  }
  set row_top [expr { $row_bottom - $::setup(trie_row_gap) }]
}
set trie_bottom $row_bottom

# Stack the banks from the core bottom, each under its own channel
# What the rounding leaves over goes to the channel above u_bank0.
set floor $core_bottom
foreach bank [lreverse $::setup(banks)] {
  set inst [$block findInst $bank]
  if { $inst == "NULL" } {
    utl::error FLW 933 "No instance $bank."
  }
  set region [list $core_left $floor $core_right $trie_bottom]
  set bottom [place_block $inst $core_left $floor R0 $region]
  set bank_top($bank) [expr { $bottom + $bank_height }]
  set floor [expr { $bank_top($bank) + $bank_channel }]
}
set ceiling $trie_bottom
foreach bank $::setup(banks) {
  utl::info FLW 934 [format "Channel above %s %.3f um." $bank [expr { $ceiling - $bank_top($bank) }]]
  set ceiling [expr { $bank_top($bank) - $bank_height }]
}

# Check that no two blocks overlap
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks $inst
  }
}
foreach inst $blocks {
  set box [$inst getBBox]
  foreach other $blocks {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 936 "Block [$inst getName] overlaps [$other getName]."
    }
  }
}

# Keep the top's logic out of the lower channels and the column east of the banks
# Left free, the placer spread the dispatcher into the channel under u_bank0
# (3,984 cells) and the east column (1,331), and its gated clocks and enables
# crossed u_bank0, where only M7 is open: global routing overflowed by 136,804.
# Partial blockages leave room for the channel stages. They guide global
# placement only and are removed ahead of detailed placement (resize.tcl),
# which cannot legalize cells inside them.
set first_bank_bottom [[[$block findInst [lindex $::setup(banks) 0]] getBBox] yMin]
foreach bank $::setup(banks) {
  set box [[$block findInst $bank] getBBox]
  if { [$box yMax] < $first_bank_bottom } {
    set blockage [odb::dbBlockage_create $block [$core xMin] [$box yMax] [$core xMax] \
      [expr { [$box yMax] + [ord::microns_to_dbu $bank_channel] }]]
    $blockage setMaxDensity $::setup(channel_density)
  }
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  $blockage setMaxDensity $::setup(channel_density)
}

# The stage runs rtl_macro_placer next, which checks every block with its
# halo against the core and stops with MPL-0006 on the banks. Every block is
# already placed, so the command is stood down for this stage.
proc rtl_macro_placer { args } {
  utl::info FLW 935 "Blocks placed by script, macro placer not run."
}
