# Coucal-PCL scan shift

# Shift at 100 MHz on both functional clocks
set clk_period 10000
set s_axi_aclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Hold test mode high while the chains shift
# scan_en stays free, so that its paths to the scan flops and clock gates are timed.
set test_mode 1
source [file join [file dirname [info script]] test_mode.sdc]

# Constrain the ports
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] asynchronous.sdc]
source [file join [file dirname [info script]] scan_shift.sdc]
