# Top setup repair after placement

source $::env(TOP_FLOW_DIR)/setup.tcl

# Free the channel stages that place.tcl held through global placement
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && [[$inst getMaster] isSequential] } {
    $inst setPlacementStatus PLACED
  }
}

# Repair setup on the globally placed netlist, ahead of detailed placement,
# so that legalization takes in the cells it sizes and adds.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1

# Remove the channel blockages ahead of detailed placement
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] == $::setup(channel_density) } {
    odb::dbBlockage_destroy $blockage
  }
}
