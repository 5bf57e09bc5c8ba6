# Abstract views

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(FLOW_VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(FLOW_VIEWS)
puts "views: $design at the $corner corner from $::env(FLOW_ODB)"

# Find whether the stage has a clock tree and routed wires
set block [ord::get_db_block]
set tree 0
set routed 0
foreach inst [$block getInsts] {
  if { [string match "clkbuf_*" [$inst getName]] } {
    set tree 1
    break
  }
}
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
set ::clock_tree_built $tree

# The view SDC leaves the clock port undriven, because write_timing_model
# counts a driving cell into every arc (25 ps) and would hide hold above.
read_sdc $::env(FLOW_VIEW_SDC)
if { $tree } {
  set_propagated_clock [all_clocks]
}

# Parasitics from the stage's extraction once routed
if { $routed } {
  if { ![file exists $::env(FLOW_SPEF)] } {
    utl::error FLW 60 "Routed database without its parasitics $::env(FLOW_SPEF)."
  }
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}
puts "views: clock tree $tree, routed $routed"

# Timing model and outline
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote $views/${design}_$corner.lib and $views/$design.lef"
