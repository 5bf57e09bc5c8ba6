# Probe bank repair after the clock tree

# Read the constraints again so that the port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold, at both corners. The scan chains and the probe
# inputs that fan out to every queue entry need about 3,000 hold buffers, more
# than the resizer's default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 40

# Legalise the repair buffers
detailed_placement
check_placement -verbose
