#-------------------------------------------------------------------------------
# engine_pins.tcl  Engine pin sides by interface
#-------------------------------------------------------------------------------

# Keys enter at the south edge. Results, table configuration, clock, reset and
# scan use the north edge.
set block [ord::get_db_block]
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match key_* $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
puts "Engine pins: [llength $south] south, [llength $north] north"

set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
