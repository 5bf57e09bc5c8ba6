# Probe bank macro placement

source $::env(BANK_FLOW_DIR)/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]

# Find the four memories by master and way
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { ![regexp {way([01])} [$inst getName] -> way] } {
    utl::error FLW 30 "Macro [$inst getName] has no way index in its name."
  }
  switch [$master getName] \
    $::setup(rule_master) { set rule($way) $inst } \
    $::setup(ports_master) { set ports($way) $inst } \
    default { utl::error FLW 31 "Unexpected macro [$inst getName]." }
}
foreach name {rule(0) rule(1) ports(0) ports(1)} {
  if { ![info exists $name] } {
    utl::error FLW 32 "Memory $name not found."
  }
}
set macro_width [expr { double([[$rule(0) getMaster] getWidth]) / $dbu }]

# Pin edges (west in the LEF) face the compare logic of their way. Way 0 sits
# west and way 1 east of the port memories, which stand back to back in the
# middle with the hash and queue logic above them. Every memory is flush with
# the core's south edge, where its pins fall on the M4 tracks.
set middle [expr { round(($core_left + $core_right) / 2 / 0.054) * 0.054 }]
fix_macro $rule(0) $core_left $core_bottom MY
fix_macro $ports(0) [expr { $middle - $macro_width }] $core_bottom R0
fix_macro $ports(1) $middle $core_bottom MY
fix_macro $rule(1) [expr { $core_right - $macro_width }] $core_bottom R0

# Report where they went
foreach inst [list $rule(0) $ports(0) $ports(1) $rule(1)] {
  set box [$inst getBBox]
  utl::info FLW 33 [format "Macro %s %s at (%.3f %.3f) to (%.3f %.3f), %s." \
    [$inst getName] [[$inst getMaster] getName] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }] \
    [$inst getPlacementStatus]]
}
