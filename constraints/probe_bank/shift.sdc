# Probe bank scan shift

# Shift at 100 MHz
set clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Hold test mode high while the chains shift
# scan_en stays free, so that its paths to the scan flops and clock gates are timed.
set_case_analysis 1 [get_ports test_mode]

# Constrain the ports
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] clock_driver.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] scan_shift.sdc]
