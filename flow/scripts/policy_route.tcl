#-------------------------------------------------------------------------------
# policy_route.tcl  Detailed route of the policy ECO's nets alone
#-------------------------------------------------------------------------------
# The router stops on any net that already has wires (DRT-0415), and after an
# incremental global route it routes every net again. So the placed ECO is
# routed in a copy in which every other routed net is held: its wire becomes
# special boxes that the router keeps, and its cell pins are let go, since
# the router crashes writing access points for them on a special net. Block
# pins stay on their nets: above the top routing layer and without a net,
# they crash the router as it reads the design.
# policy_splice.py then appends the new wires to the placed database.
#
# A held net that the router cannot pass without a violation is released in
# the next round: its wires are destroyed and it is routed with the changed
# nets, unless its wires lie on a frozen layer.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/policy_placed.odb
set block [ord::get_db_block]
set round $::env(POLICY_ROUND)
set again $::env(RESULTS_DIR)/policy_route_again
file delete -force $again

proc read_names {path} {
  set names [dict create]
  if {![file exists $path]} { return $names }
  set handle [open $path]
  while {[gets $handle name] >= 0} {
    if {$name ne ""} { dict set names $name 1 }
  }
  close $handle
  return $names
}

set routed   [read_names $::env(RESULTS_DIR)/policy_nets.txt]
set released [read_names $::env(RESULTS_DIR)/policy_release.txt]
set frozen   [read_names $::env(POLICY_AVOID)]
foreach name [concat [dict keys $routed] [dict keys $released]] {
  if {[$block findNet $name] eq "NULL"} { utl::error FLW 960 "Policy route: no net $name" }
}

# Nets over the new cells
# A held wire or via over a new cell, on a layer of the cell's own shapes,
# would short its pins or inner shapes, and the router checks no held shape
# against a cell, so such nets are released in the first round. The scan
# flops have inner shapes on M2 as well as M1. A shape beside a cell is left,
# as the kit's cells keep their inner shapes half a spacing from their outline.
proc master_layers {master} {
  set layers [dict create]
  foreach box [$master getObstructions] { dict set layers [[$box getTechLayer] getName] 1 }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  return [dict keys $layers]
}

if {$round == 1} {
  set cells {}
  foreach name [dict keys [read_names $::env(RESULTS_DIR)/policy_cells.txt]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 962 "Policy route: no cell $name" }
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [master_layers [$inst getMaster]]]
  }
  if {![llength $cells]} { utl::error FLW 963 "Policy route: no new cell listed" }
  set crossing {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $routed $name] || [dict exists $released $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    set path [odb::new_dbWirePath]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      set item [odb::new_dbWirePathShape]
      while {!$hit && [$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {![string match {M[12]} [lindex $layers 0]]} continue
        set box [$shape getBox]
        foreach cell $cells {
          lassign $cell x1 y1 x2 y2 cell_layers
          if {!([$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax])} continue
          foreach layer $layers {
            if {$layer in $cell_layers} { set hit 1 }
          }
          if {$hit} break
        }
      }
    }
    if {$hit} { lappend crossing $name }
  }
  set handle [open $::env(RESULTS_DIR)/policy_release.txt a]
  foreach name $crossing {
    if {[dict exists $frozen $name]} {
      utl::error FLW 964 "Policy route: net $name has shapes over a new cell and frozen wires"
    }
    dict set released $name 1
    puts $handle $name
    puts "  release $name, over a new cell"
  }
  close $handle
  puts "Policy route: [llength $crossing] held nets with shapes over the new cells released"
}

# Released nets
# The nets that this round routes are listed for policy_splice.py, since the
# release list may grow at the round's end.
set handle [open $::env(RESULTS_DIR)/policy_routed_nets.txt w]
foreach name [concat [dict keys $routed] [dict keys $released]] { puts $handle $name }
close $handle
foreach name [dict keys $released] {
  set net [$block findNet $name]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Patches
# The router's patches (RECT in a DEF path) are not shapes of the wire's
# paths, so a held wire would lose them and the new routes would break
# spacing to them unseen. They are read from a DEF of the copy and held too.
set start [clock seconds]
set def $::env(RESULTS_DIR)/policy_route_$round.def
write_def $def
set patches [dict create]
set handle [open $def]
set in_nets 0
set name ""
set layer ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} continue
  if {[regexp {(?:ROUTED|FIXED|COVER|NEW) (\S+)} $line -> layer]} {}
  if {[regexp {\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> x y x1 y1 x2 y2]} {
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $handle
file delete $def
set count 0
dict for {key value} $patches { incr count [llength $value] }
puts "Policy route: round $round, $count patches on [dict size $patches] nets ([expr {[clock seconds] - $start}] s)"

# Held nets
set start [clock seconds]
set held 0
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $routed $name] || [dict exists $released $name]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  set path [odb::new_dbWirePath]
  while {[$paths getNextPath $path]} {
    set item [odb::new_dbWirePathShape]
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  set key [string map {\\ ""} $name]
  foreach patch [expr {[dict exists $patches $name] ? [dict get $patches $name] : \
                       ([dict exists $patches $key] ? [dict get $patches $key] : {})}] {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
      [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] NONE
  }
  odb::dbWire_destroy $wire
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
  }
  $net setSpecial
  incr held
}
puts "Policy route: round $round, $held nets held, [dict size $routed] changed and\
      [dict size $released] released nets to route ([expr {[clock seconds] - $start}] s)"

# Blockages
# policy_check.tcl keeps the places of the spliced route's violations free of
# the next rounds' routes, on the violation's layer.
set blocked 0
set path $::env(RESULTS_DIR)/policy_blockages.txt
if {[file exists $path]} {
  set units [$block getDbUnitsPerMicron]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} { utl::error FLW 972 "Policy route: unread blockage '$line'" }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { utl::error FLW 973 "Policy route: no layer $name" }
    odb::dbObstruction_create $block $layer {*}[lmap value [list $x1 $y1 $x2 $y2] \
      { expr {round($value * $units)} }]
    incr blocked
  }
  close $handle
}
puts "Policy route: round $round, $blocked blockages at earlier violations"

# Route
# The global route, which sees the held nets as blockages, guides the nets
# around the SRAMs on M2 to M4.
set_routing_layers -signal M2-M4 -clock M2-M4
set report $::env(REPORTS_DIR)/policy_route_drc_$round.rpt
set start [clock seconds]
global_route -verbose
detailed_route -verbose 1 -droute_end_iter $::env(POLICY_ROUTE_ITERATIONS) -output_drc $report \
  -output_maze $::env(RESULTS_DIR)/policy_maze.log
puts "Policy route: round $round, detailed route [expr {[clock seconds] - $start}] s"

# Violations
set violations 0
set blocking [dict create]
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $routed $name] || [dict exists $released $name]} continue
    dict set blocking $name 1
  }
}
close $handle
# The routed copy is written in every round, since policy_check.tcl judges
# each round's splice.
orfs_write_db $::env(RESULTS_DIR)/policy_routed.odb
if {!$violations} {
  puts "Policy route: round $round routed without violations"
  exit
}

set free [lmap name [dict keys $blocking] { expr {[dict exists $frozen $name] ? [continue] : $name} }]
puts "Policy route: round $round left $violations violations, [dict size $blocking] held nets in them,\
      [llength $free] of them free to release"
# Last round
# The route is kept with its violations, so that the revision is finished
# and sign-off's routing and DRC checks judge them.
if {$round >= $::env(POLICY_ROUTE_ROUNDS)} {
  utl::warn FLW 961 "Policy route: $violations violations left after round $round, see $report"
  exit
}
if {![llength $free]} exit
set handle [open $::env(RESULTS_DIR)/policy_release.txt a]
foreach name $free {
  puts $handle $name
  puts "  release $name"
}
close $handle
close [open $again w]
