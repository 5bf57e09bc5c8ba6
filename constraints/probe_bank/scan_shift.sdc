# Probe bank scan ports in shift

# A lockup latch drives scan_in and opens at the falling edge, so its data arrives a little after
# mid-period. The 6,000 ps input budget covers the latch and the channel wire, and scan_out keeps
# 4,000 ps for the top's latch or the next bank. scan_en gets the same 6,000 ps, the top's 4,000 ps
# at its port and the top's buffer tree down the strip.
set_input_delay {*}$outside -max 6000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
