# Floorplan helpers

# Cell and macro area of the netlist in um2
proc design_area { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  return [list $cell_area $macro_area]
}

# Set DIE_AREA and CORE_AREA for a fixed width and a target utilization. The
# core is never made shorter than min_height, the tallest memory standing, and
# the utilization then falls below the target. The die width is kept to a
# multiple of 0.432 um, a common multiple of the site width and the M5 pitch,
# so that the level above can place it on both grids.
proc size_core { die_width utilization margin_x margin_y min_height } {
  set row_height 0.27
  lassign [design_area] cell_area macro_area

  set die_width [expr { floor($die_width / 0.432 + 1e-6) * 0.432 }]
  set core_width [expr { $die_width - 2 * $margin_x }]
  set core_area [expr { ($cell_area + $macro_area) / $utilization }]
  set rows [expr { round($core_area / $core_width / $row_height) }]
  set bound "utilization"
  set min_rows [expr { int(ceil($min_height / $row_height - 1e-6)) }]
  if { $rows < $min_rows } {
    set rows $min_rows
    set bound "memory height"
  }
  set core_height [expr { $rows * $row_height }]
  set die_height [expr { $core_height + 2 * $margin_y }]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

  set actual [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
  utl::info FLW 20 [format "Core sizing: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %d rows set by %s, utilization %.2f%%." \
    $cell_area $macro_area $core_width $core_height $rows $bound $actual]
  if { $bound != "utilization" } {
    utl::warn FLW 21 [format "Utilization %.2f%% is below the target %.0f%%, since the memories need %.2f um of core height." \
      $actual [expr { 100 * $utilization }] $min_height]
  }
}

# Fix a macro with its lower left corner at x y (um)
proc fix_macro { inst x y orientation } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}
