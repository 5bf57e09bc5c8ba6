# Probe bank test ports left free

# scan_en and test_mode cross the same channel from the top, so they take the channel budget.
set_input_delay {*}$outside -max 200 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# The scan ports and scan_en change only at the shift clock, twelve core periods long. The
# multicycle gives their setup the shift period and keeps hold on the launch edge, so the flow
# repairs shift hold without chasing setup that only the shift mode has.
set_input_delay {*}$outside -max 6000 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
set_multicycle_path -setup 12 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -hold 11 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -setup 12 -to [get_ports {scan_out*}]
set_multicycle_path -hold 11 -to [get_ports {scan_out*}]
