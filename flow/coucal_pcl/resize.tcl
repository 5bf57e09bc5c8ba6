# Top setup repair after placement

# Repair setup on the globally placed netlist, ahead of detailed placement,
# so that legalization takes in the cells it sizes and adds.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
