# Coucal-PCL scan ports outside shift

# Hold the chain ends low
# Scan data is ignored while scan_en is low, and scan_out must then be low, so neither port has
# a functional path. The shift mode times both.
set_case_analysis 0 [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_out*]

# Drop the paths from the banks' scan outputs
# Each reaches only the scan input (SI) of the next top flop in its chain, whose SE is on
# scan_en, and scan_en is low in this mode. The chain leaves a bank through the bank's lockup
# latch on the falling edge, so at 1.2 GHz the path would be timed in half a period that it never
# needs. The shift mode times every one of them, and the top floorplan check traces each bank's
# scan outputs into a single SI. The synthesised netlist leaves the banks' scan outputs open until
# the chains are stitched, so the paths are dropped only where they exist.
set bank_scan_nets [get_nets -quiet -of_objects [get_pins u_bank*/scan_out*]]
if { [llength [get_pins -quiet -of_objects $bank_scan_nets -filter "direction == input"]] > 0 } {
  set_false_path -through [get_pins u_bank*/scan_out*]
}

# Drop the paths into the banks' scan inputs
# Each reaches only the SI of the bank's first flop in its chain, whose SE is on scan_en, and
# scan_en is low in this mode. The chain enters a bank from a top lockup latch that opens on the
# falling edge, so at 1.2 GHz the path would be timed in half a period that it never needs. The
# shift mode times every one of them, and the bank floorplan check traces each scan input into a
# single SI whose SE is on scan_en. Until the chains are stitched the inputs are tied low, so the
# paths are dropped only where a lockup latch drives them.
set bank_scan_drivers [get_pins -quiet -filter "direction == output" \
  -of_objects [get_nets -quiet -of_objects [get_pins u_bank*/scan_in*]]]
if { [llength [get_cells -quiet -of_objects $bank_scan_drivers -filter "ref_name =~ DLL*"]] > 0 } {
  set_false_path -through [get_pins u_bank*/scan_in*]
}
