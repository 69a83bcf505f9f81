#-------------------------------------------------------------------------------
# grid_drop.tcl  Static drop of one supply net of the top
#-------------------------------------------------------------------------------

# Settings
foreach name {GRID_ODB GRID_NET GRID_BUMPS GRID_POWER GRID_MACRO_MW GRID_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "grid_drop: $name is not set"
    exit 1
  }
}
set net_name $::env(GRID_NET)
set out      $::env(GRID_OUT)
set supply   0.7
file mkdir $out

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Sheet and cut resistances of the sign-off's ir check
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487
  V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3
  M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Instance power from the sign-off's power report
set watts [dict create]
set stream [open $::env(GRID_POWER)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  dict set watts $name $total
}
close $stream
set macro_watts [dict create]
foreach {master milliwatts} $::env(GRID_MACRO_MW) { dict set macro_watts $master [expr {$milliwatts / 1000.0}] }
set total 0.0
set macros 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set power [dict get $macro_watts $master]
    incr macros
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } else {
    continue
  }
  if {$power > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
  }
}
if {$macros == 0} {
  puts "grid_drop: no instance of $::env(GRID_MACRO_MW)"
  exit 1
}
puts [format "grid_drop: %.1f mW on %s, %d macros" [expr {$total * 1000}] $net_name $macros]

# Feed points from the bumps file
set text [read [open $::env(GRID_BUMPS)]]
if {![regexp -line "^$net_name = \\\[(.*)\\\]\$" $text -> list]} {
  puts "grid_drop: no $net_name sources in $::env(GRID_BUMPS)"
  exit 1
}
set points [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $list]

# Each point becomes a square as wide as the wire under it, kept inside the
# wire, as the sign-off's ir check draws it.
set net [$block findNet $net_name]
set wires {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} { lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
}
set squares {}
foreach {all layer x y} $points {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set under {}
  foreach wire $wires {
    lassign $wire on left low right high
    if {$on eq $layer && $left <= $x && $x <= $right && $low <= $y && $y <= $high} { set under $wire ; break }
  }
  if {$under eq ""} {
    puts "grid_drop: source $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lies on no wire of $net_name"
    exit 1
  }
  lassign $under on left low right high
  set width [expr {min($right - $left, $high - $low)}]
  set x0 [expr {min(max($x - $width / 2, $left), $right - $width)}]
  set y0 [expr {min(max($y - $width / 2, $low), $high - $width)}]
  lappend squares [list $layer $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $width}]]
}

# The solver feeds a net over all of its pins, so the block pins become
# plain wires and the feed points become the only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net feed] }
set pin [odb::dbBPin_create $port]
foreach square $squares {
  lassign $square layer x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
$pin setPlacementStatus FIRM
puts "grid_drop: [llength $squares] feed points on $net_name"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv

# Drop maps in 2 um bins, which need the GUI (offscreen will do)
if {[info exists ::env(GRID_MAP_LAYERS)] && $::env(GRID_MAP_LAYERS) ne ""} {
  if {![gui::enabled]} {
    puts "grid_drop: GRID_MAP_LAYERS needs openroad -gui"
    exit 1
  }
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop GridX 2
  gui::set_heatmap IRDrop GridY 2
  foreach layer $::env(GRID_MAP_LAYERS) {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out/$net_name.$layer.csv
  }
}
exit
