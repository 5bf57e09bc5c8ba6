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

# Set DIE_AREA and CORE_AREA for a target utilization. The core is as tall as
# the tallest memory standing, rounded up to whole rows, and the width follows
# from the netlist's area. The die width is rounded to a multiple of 0.432 um,
# a common multiple of the site width and the M5 pitch, so that the level
# above can place the block on both grids.
proc size_core { utilization margin_x margin_y min_height min_die_width max_die_width } {
  set row_height 0.27
  set grid 0.432
  lassign [design_area] cell_area macro_area

  set rows [expr { int(ceil($min_height / $row_height - 1e-6)) }]
  set core_height [expr { $rows * $row_height }]
  set die_height [expr { $core_height + 2 * $margin_y }]

  set wanted [expr { ($cell_area + $macro_area) / $utilization / $core_height }]
  set die_width [expr { round(($wanted + 2 * $margin_x) / $grid) * $grid }]
  set core_width [expr { $die_width - 2 * $margin_x }]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

  set actual [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
  utl::info FLW 20 [format "Core sizing: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.2f%%." \
    $cell_area $macro_area $core_width $core_height $rows $die_width $die_height $actual]

  # The strip above leaves only narrow channels beside the block
  if { $die_width < $min_die_width - 1e-6 || $die_width > $max_die_width + 1e-6 } {
    utl::error FLW 21 [format "Die width %.3f um is outside %.3f to %.3f um." \
      $die_width $min_die_width $max_die_width]
  }
}

# Fix a macro with its lower left corner at x y (um)
proc fix_macro { inst x y orientation } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}
