# Coucal-PCL asynchronous inputs and crossings

# rst_n enters a two-stage synchroniser on clk, so it has no hold check and only its wire to the
# first stage is bounded, to one core period.
set_max_delay -ignore_clock_latency 833.3 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn enters a two-stage synchroniser on s_axi_aclk, so it has no hold check and only
# its wire to the first stage is bounded, to one AXI period.
set_max_delay -ignore_clock_latency 1666.6 -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]

# tap_trst_n clears the TAP registers directly. It is released while tap_tms is high, which keeps
# the TAP in Test-Logic-Reset whichever edge first sees the release, so it has no removal check and
# its wire is bounded to half a TCK period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# tap_tck is asynchronous to clk. The test mode, BIST request and TAP reset enter synchronisers on
# clk, so each path is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]

# The BIST status enters the TAP through synchronisers on tap_tck, and the fail bits are held while
# the synchronised done flag qualifies them, so each path is bounded to one TCK period and has no
# hold check.
set_max_delay -ignore_clock_latency 20000 -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
