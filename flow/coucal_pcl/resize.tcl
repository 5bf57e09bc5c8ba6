# Top setup repair after placement

source $::env(TOP_FLOW_DIR)/setup.tcl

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
