# Coucal-PCL port budgets

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]
set test_outside [at_mean_arrival tap_tck]

# Key interface from the parser
set key_inputs [get_ports {key_valid key_data* key_tag*}]
set_input_delay {*}$core_outside -max 290 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max 290 [get_ports key_ready]
set_output_delay {*}$core_outside -min 0 [get_ports key_ready]

# Result interface to the connection tracker
set_input_delay {*}$core_outside -max 330 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data*}]
set_output_delay {*}$core_outside -max 330 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$axi_outside -max 830 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$axi_outside -max 830 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Test access port
set_input_delay {*}$test_outside -max 10000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$test_outside -min 0 [get_ports {tap_tms tap_tdi}]

# tap_tdo launches on the falling edge of tap_tck and the tester samples it one TCK period
# later, so its budget counts from the falling edge.
set_output_delay {*}$test_outside -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$test_outside -clock_fall -min 0 [get_ports tap_tdo]
