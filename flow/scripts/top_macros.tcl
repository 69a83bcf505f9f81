#-------------------------------------------------------------------------------
# top_macros.tcl  Engine row between the south and north strips
#-------------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Engine pins stay on the top's M5 tracks and the rows on the site grid when
# an engine's origin is a multiple of 0.432 um in x. In y, the row and M4
# track grids meet every 2.16 um.
set pitch_x 0.432
set pitch_y 2.16

#-------------------------------------------------------------------------------
# Engines by index
#-------------------------------------------------------------------------------
set engines [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cls_engine"} continue
  if {![regexp {^u_engine(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 930 "Engine instance [$inst getName] has no index"
  }
  dict set engines $index $inst
}
if {[lsort -integer [dict keys $engines]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 931 "Expected u_engine0 to u_engine7, found [dict keys $engines]"
}

#-------------------------------------------------------------------------------
# Row
#-------------------------------------------------------------------------------
set width [expr {double([[[dict get $engines 0] getMaster] getWidth]) / $dbu}]
set step  [expr {ceil(($width + $::env(TOP_CHANNEL)) / $pitch_x) * $pitch_x}]
set west  [expr {ceil(($core_x + $::env(TOP_SIDE)) / $pitch_x) * $pitch_x}]
set south [expr {round(($core_y + $::env(TOP_SOUTH)) / $pitch_y) * $pitch_y}]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]

foreach index [lsort -integer [dict keys $engines]] {
  set inst [dict get $engines $index]
  set x [expr {$west + $index * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst -$halo -$halo $halo $halo
  puts [format "Engine %-10s at (%.3f, %.3f) R0" [$inst getName] $x $south]
}

set top [expr {double([[[dict get $engines 0] getBBox] yMax]) / $dbu}]
puts [format "South strip %.2f um, north strip %.2f um, engine channels %.3f um" \
  [expr {$south - $core_y}] [expr {double([$core yMax]) / $dbu - $top}] [expr {$step - $width}]]

#-------------------------------------------------------------------------------
# Edge strips
#-------------------------------------------------------------------------------
# The engine's abstract leaves M5 and M6 open in a 0.3 um strip along its
# north and south edges, so that the router reaches the pins
# (engine_abstract.py). The engine's own wires in that strip are not in the
# abstract, and top wires run along the strip on M6 shorted engine pins in R24
# (4.3 um at u_engine3's north edge, 101 um at the south edges of u_engine6
# and u_engine7). M6 is closed over the strips again. Pin access on R24's
# global route found an access point for every engine pin with it, on M5
# from outside the engine.
set strip [expr {round(0.3 * $dbu)}]
set m6    [[ord::get_db_tech] findLayer M6]
foreach index [lsort -integer [dict keys $engines]] {
  set box [[dict get $engines $index] getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $strip}]
  odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMax] - $strip}] [$box xMax] [$box yMax]
}
