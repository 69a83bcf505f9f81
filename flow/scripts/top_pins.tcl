#-------------------------------------------------------------------------------
# top_pins.tcl  Top pin sides by interface
#-------------------------------------------------------------------------------

# Keys enter at the west edge and results leave at the east edge. The AHB-Lite
# slave, clocks, resets and scan use the north edge, the core clock at the
# middle of the engine row, where the engines' clock trunk starts.
set block [ord::get_db_block]
set west  {}
set east  {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match key* $name]} {
    lappend west $name
  } elseif {[string match result* $name]} {
    lappend east $name
  } elseif {$name in {core_clk scan_in[32] scan_out[32]}} {
    continue
  } else {
    lappend north $name
  }
}
puts "Top pins: [llength $west] west, [llength $east] east, [expr {[llength $north] + 3}] north"

set_io_pin_constraint -pin_names $west  -region left:*
set_io_pin_constraint -pin_names $east  -region right:*
set_io_pin_constraint -pin_names $north -region top:*

set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names core_clk -region top:[expr {$middle - 4}]-[expr {$middle + 4}]

# The top's core chain runs in a snake of bands from the west end of the north
# edge and ends in the south-west corner, at the key input registers
# (top_key_place.tcl). The functional mode times its input against the key
# budget and its output against the result budget, so both pins stand at the
# west end of the north edge: from the middle of that edge the output missed
# by 196 ps at placement (R18), and from its east end the input by 215.3 ps at
# sign-off (R19).
set_io_pin_constraint -pin_names {scan_in[32] scan_out[32]} -region top:[expr {[$die xMin] / double($dbu)}]-[expr {[$die xMin] / double($dbu) + 20}]
