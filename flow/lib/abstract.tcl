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

# The view SDC leaves the clock port undriven, because write_timing_model
# counts a driving cell into every arc (25 ps) and would hide hold above.
read_sdc $::env(FLOW_VIEW_SDC)

# Timing model and outline
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote $views/${design}_$corner.lib and $views/$design.lef"
