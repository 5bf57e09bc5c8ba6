# Probe bank repair after the clock tree

# Read the constraints again so that the port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at both corners
repair_timing_helper -setup -max_buffer_percent 40

# Repair hold at both corners with the hold cells
# The scan chains and the probe inputs that fan out to every queue entry need
# about 3,500 hold buffers, more than the resizer's default cap of a fifth of
# the instances. The platform bars every xp67 cell, the hold cells too, and
# BUFx2 then served as the hold buffer: five sites for about 12 ps. HB1xp67
# takes four sites and gives more delay, so only this repair may use the hold
# cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Legalise the repair buffers
detailed_placement
check_placement -verbose
