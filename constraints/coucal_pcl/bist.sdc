# Coucal-PCL memory BIST

# Run the core clock at 1.2 GHz and the AXI clock at half that
set clk_period 833.3
set s_axi_aclk_period 1666.6
source [file join [file dirname [info script]] clocks.sdc]

# Hold scan and test mode off, since BIST runs through the functional memory ports
set_case_analysis 0 [get_ports scan_en]
set test_mode 0
source [file join [file dirname [info script]] test_mode.sdc]

# Constrain the ports
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] asynchronous.sdc]
source [file join [file dirname [info script]] scan_held.sdc]
