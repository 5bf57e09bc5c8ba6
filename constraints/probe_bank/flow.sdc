# Probe bank physical flow

# Run functional timing with scan_en and the test mode free
# The flow then repairs the shift paths too, and the sign-off modes hold both by case analysis.
set clk_period 833.3
source [file join [file dirname [info script]] clocks.sdc]

# Constrain the ports
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] clock_driver.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
