# Coucal-PCL pin sides

source $::env(TOP_FLOW_DIR)/setup.tcl

# Key pins west and result pins east, in the northern third; all others north
set die [[ord::get_db_block] getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set third [format "%.3f-%.3f" [expr { 2.0 * $die_height / 3.0 }] $die_height]
set west {}
set east {}
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [string match $::setup(west_pins) $name] } {
    lappend west $name
  } elseif { [string match $::setup(east_pins) $name] } {
    lappend east $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $west -region left:$third
set_io_pin_constraint -pin_names $east -region right:$third
set_io_pin_constraint -pin_names $north -region top:*
utl::info FLW 920 "Pins: [llength $west] west and [llength $east] east in $third um, [llength $north] north."
