#-------------------------------------------------------------------------------
# grid_rebuild.tcl  Top database with its power grid built anew
#-------------------------------------------------------------------------------

foreach name {GRID_ODB GRID_PDN GRID_OUT_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "grid_rebuild: $name is not set"
    exit 1
  }
}
read_db $::env(GRID_ODB)
set block [ord::get_db_block]

# Old grid and its block pins
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
}

source $::env(GRID_PDN)
pdngen
write_db $::env(GRID_OUT_ODB)
