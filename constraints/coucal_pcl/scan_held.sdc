# Coucal-PCL scan ports outside shift

# Hold the chain ends low
# Scan data is ignored while scan_en is low, and scan_out must then be low, so neither port has
# a functional path. The shift mode times both.
set_case_analysis 0 [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_out*]
