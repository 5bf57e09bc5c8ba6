# Coucal-PCL drivers and loads

# Drive every input, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load the key and result outputs
set_load 4 [get_ports {key_ready result_valid result_data*}]

# Load the AXI, TAP and scan outputs
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_load 10 [get_ports {tap_tdo scan_out*}]
