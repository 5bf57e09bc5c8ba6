# Shift mode with scan_en arriving 9.99 ns after the clock edge

# Add a later input delay on scan_en after the shared one
s/^set_input_delay {\*}\$outside -max 6000 \[get_ports {scan_en scan_in\*}\]$/&\nset_input_delay {*}$outside -max 9990 [get_ports scan_en]/
