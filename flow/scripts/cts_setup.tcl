# Before the clock tree

# Clock wires are estimated on M5, which the tree's trunks use. The
# platform's clock RC is 2.7 times M5's resistance and makes the builder
# add buffers for wire that isn't there.
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock
# The builder puts macros on a tree of their own, which clocks them well
# ahead of their registers. The pins are hung on the register tree after
# it is built (post_cts.tcl), so that they share its latency.
set ::thurso_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::thurso_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 961 "Clock pins taken off for the tree: [llength $::thurso_sram_clocks]."

# Clock gates copied by location
source [file join [file dirname [info script]] gate_split.tcl]
