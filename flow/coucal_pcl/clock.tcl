# Top clock tree setup

source $::env(TOP_FLOW_DIR)/setup.tcl

# Estimate clock wires on M5, where the trees are routed
set_wire_rc -clock -layer M5

# Take the trie memories off the core clock
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the registers around them, and hold repair would then pay for the
# difference. They are hung on the register tree once it is built.
set ::trie_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != $::setup(trie_master) } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::trie_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 950 "Clock pins of [llength $::trie_clock_pins] trie memories taken off the tree."
