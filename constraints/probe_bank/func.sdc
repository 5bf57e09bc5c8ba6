# Probe bank functional mode

# Run the core clock at 1.2 GHz
set clk_period 833.3
source [file join [file dirname [info script]] clocks.sdc]

# Hold scan and test mode off, as in normal operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Constrain the ports
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] clock_driver.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] scan_held.sdc]
