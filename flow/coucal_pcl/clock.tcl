# Top clock tree setup

source $::env(TOP_FLOW_DIR)/setup.tcl

# Estimate clock wires on M5, where the trees are routed
set_wire_rc -clock -layer M5

# Buffer the tree's long wires as it is built
# Without a buffer distance, the builder balanced long trunk wires first and
# buffered them afterwards, which put up to 185 ps of skew between two
# registers of the tracker. The flow builds its arguments from this variable
# after this script has run.
set ::env(CTS_BUF_DISTANCE) 60

# Take the trie memories and the banks off the core clock
# With the banks on it, the tree builder delayed the whole register tree by
# about 350 ps to match the banks' own latency from their views, but left the
# gated trees and the registers beside the banks out of step with it, by up to
# 380 ps. The memories would get a macro tree clocked well ahead of the
# registers. All twelve are hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master != $::setup(trie_master) && $master != $::setup(bank_master) } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName] $master]
  $iterm disconnect
}
utl::info FLW 950 "Clock pins of [llength $::macro_clock_pins] memories and banks taken off the tree."
