# Probe bank floorplan

source $::env(BANK_FLOW_DIR)/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan_insert.tcl
source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

# Swap the flops first so that the core is sized with the scan cells
scan_insert $::setup(scan_enable)

# Size the core as tall as the rule memories and as wide as the utilization needs
set db [ord::get_db]
set memory_height [expr { double([[$db findMaster $::setup(rule_master)] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
set min_width [expr { $::setup(strip_width) - 2 * $::setup(side_channel) }]
size_core $::setup(utilization) $::setup(margin_x) $::setup(margin_y) $memory_height \
  $min_width $::setup(strip_width)
