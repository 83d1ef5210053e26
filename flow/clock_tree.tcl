set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4 to M7, and M5 is typical
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on the tree of the clock gates and balances it apart from the
# registers, so their clock pins leave the clock net here. After the tree is built they get a buffer
# of their own on the register tree (post_cts.tcl).
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  lappend sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "SRAM clock pins off the tree: [expr {[llength $sram_clocks] / 2}]"

# Handed to post_cts.tcl in the same session
set ::sram_clocks $sram_clocks
