# Probe bank floorplan

source $::env(BANK_FLOW_DIR)/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan_insert.tcl
source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

# Swap the flops first so that the core is sized with the scan cells
scan_insert $::setup(scan_enable)

# Size the core for the strip width, at least as tall as the rule memories
set db [ord::get_db]
set memory_height [expr { double([[$db findMaster $::setup(rule_master)] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
size_core $::setup(die_width) $::setup(utilization) $::setup(margin_x) $::setup(margin_y) $memory_height
