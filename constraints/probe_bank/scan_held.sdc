# Probe bank scan ports outside shift

# Hold scan_in low, since scan data is ignored while scan_en is low
set_case_analysis 0 [get_ports scan_in*]

# scan_out carries chain data only while scan_en is high, and the shift mode times it there.
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
