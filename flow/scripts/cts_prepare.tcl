#-------------------------------------------------------------------------------
# cts_prepare.tcl  Clock wire layer and SRAM clock pins
#-------------------------------------------------------------------------------

# Clock wires
# The platform's clock estimate is for a thin layer. The tree is routed on M5
# and upward, so its wires are estimated there.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins leave the clock net until the register
# tree is built and are then joined to its nearest leaf by cts_finish.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [$pin getNet]]
  $pin disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"
