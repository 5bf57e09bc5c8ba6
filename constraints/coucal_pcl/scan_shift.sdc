# Coucal-PCL scan ports in shift

# Time scan_en and the chain ends against clk
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
