# Probe bank abstract views

# Run functional timing with scan_en and test_mode free
# The top applies its own modes to the views, so the scan and test arcs must stay in them.
set clk_period 833.3
source [file join [file dirname [info script]] clocks.sdc]

# Constrain the ports
# The clock port has no driving cell, because the timing model would count it into every arc.
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
