#-------------------------------------------------------------------------------
# cts_prepare.tcl  Clock wire layer and SRAM clock pins
#-------------------------------------------------------------------------------

# Clock wires
# The platform's clock estimate is for a thin layer. The tree is routed on M4
# to M6 (route_layers.tcl), so its wires are estimated on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of their registers. Their clock pins leave the clock net until the register
# tree is built, and cts_finish.tcl then hangs each on a buffer of its own,
# fed from the nearest ungated net of that tree. A trunk of their own, as the
# engines get at the top, was wire-bound: balanced by its mean at the slow
# corner, it clocked the SRAMs up to 240 ps after their address registers at
# the fast corner.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"
