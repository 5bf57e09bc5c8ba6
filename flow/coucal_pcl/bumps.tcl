# Coucal-PCL bump sources

# Bump array over the die
# One array at a 50 um pitch serves both rails, which alternate from site to
# site in each row and column. A 16 um pad feeds every strap of its net beneath
# it, so each bump gives one source point on each such M9 strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_pitch 50.0
set pad_size 16.0
set columns [expr { int(($die_width - $pad_size) / $bump_pitch) + 1 }]
set rows [expr { int(($die_height - $pad_size) / $bump_pitch) + 1 }]
set first_x [expr { ($die_width - ($columns - 1) * $bump_pitch) / 2.0 }]
set first_y [expr { ($die_height - ($rows - 1) * $bump_pitch) / 2.0 }]

# Collect the M9 straps of each rail
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 943 "No supply net $net_name."
  }
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend straps($net_name) [list \
        [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

# Put a source point on each strap under each pad
foreach net_name {VDD VSS} {
  set points($net_name) {}
  set bumps($net_name) 0
}
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set net_name [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
    set x [expr { $first_x + $column * $bump_pitch }]
    set y [expr { $first_y + $row * $bump_pitch }]
    set fed 0
    foreach strap $straps($net_name) {
      lassign $strap strap_x strap_bottom strap_top
      if { abs($strap_x - $x) <= $pad_size / 2.0 && $y >= $strap_bottom && $y <= $strap_top } {
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap_x $y]
        incr fed
      }
    }
    if { $fed == 0 } {
      utl::error FLW 940 [format "No %s strap under the bump at (%.3f %.3f)." $net_name $x $y]
    }
    incr bumps($net_name)
  }
}

# Write them in the form of the sign-off power sources
set bump_file [open $::env(TOP_BUMPS) w]
foreach net_name {VDD VSS} {
  puts $bump_file "sources.$net_name = \[[join $points($net_name) {, }]\]"
  utl::info FLW 941 [format "%s: %d bumps, %d source points on %d M9 straps." $net_name \
    $bumps($net_name) [llength $points($net_name)] [llength $straps($net_name)]]
}
close $bump_file
utl::info FLW 942 "Bump sources written to $::env(TOP_BUMPS)."

# Check that every strap and block pin reaches the grid
# The top has no supply pins, since it is fed at the bumps, and its cells are
# not placed yet.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -dont_require_terminals
}
