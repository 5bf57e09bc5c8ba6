# Probe bank pin sides

source $::env(BANK_FLOW_DIR)/setup.tcl

# Scan outputs leave south toward the next bank, everything else north
set south {}
foreach pattern $::setup(south_pins) {
  foreach port [get_ports $pattern] {
    lappend south [get_full_name $port]
  }
}
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [lsearch -exact $south $name] < 0 } {
    lappend north $name
  }
}

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
utl::info FLW 40 "Pins: [llength $north] north, [llength $south] south."
