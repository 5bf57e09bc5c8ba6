# Coucal-PCL clocks

# Create the core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Create the AXI clock from its own port
# It is divided from clk outside the block with rising edges aligned, so the two are timed
# together. Its period is exactly twice the core period, to keep the edges aligned in the timer.
create_clock -name s_axi_aclk -period $s_axi_aclk_period [get_ports s_axi_aclk]

# Create the test clock
create_clock -name tap_tck -period 20000 [get_ports tap_tck]

# Set uncertainty on every clock
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The trie memories have a typical view only, so they take twice the cells' derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
