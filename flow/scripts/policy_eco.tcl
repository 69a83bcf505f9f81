#-------------------------------------------------------------------------------
# policy_eco.tcl  Parity policy ECO on the routed engine
#-------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]

# Extracted parasitics
# The SDC counts port budgets from the mean clock arrival, so it is read once
# the layout's parasitics are, and they are read again after its loads.
set spef $::env(ECO_SOURCE)/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
source $::env(CLS_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $spef }

puts "Policy ECO start"
report_worst_slack -max
report_worst_slack -min

#-------------------------------------------------------------------------------
# Helpers
#-------------------------------------------------------------------------------
# Names of the patch are those of the Verilog; the database escapes brackets
# in instance and net names, but not in port names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { utl::error FLW 940 "Policy ECO: no instance $name" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 941 "Policy ECO: no pin $pin on [$inst getName]" }
  return $iterm
}

# Net of a patch reference: new NET, at INSTANCE PIN or port PORT
proc reference_net {words} {
  set block [ord::get_db_block]
  switch [lindex $words 0] {
    new  { set net [$block findNet [lindex $words 1]] }
    at   { set net [[find_iterm [find_inst [lindex $words 1]] [lindex $words 2]] getNet] }
    port { set net [[$block findBTerm [lindex $words 1]] getNet] }
    default { utl::error FLW 942 "Policy ECO: bad reference $words" }
  }
  if {$net eq "NULL"} { utl::error FLW 943 "Policy ECO: reference $words has no net" }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::policy_touched [$net getName] $net }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Nets whose wires lie on the frozen layers must keep them.
set frozen [dict create]
set handle [open $::env(POLICY_AVOID)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} { dict set frozen [string trim $line] 1 }
}
close $handle

proc check_free {net what} {
  if {[dict exists $::frozen [$net getName]]} {
    utl::error FLW 944 "Policy ECO: $what would change net [$net getName], whose wires are frozen"
  }
}

#-------------------------------------------------------------------------------
# Edits
#-------------------------------------------------------------------------------
set ::policy_touched [dict create]
set new_insts {}
set new_flops {}
set siblings  [dict create]
set old_nets  {}

set handle [open $::env(POLICY_PATCH)]
while {[gets $handle line] >= 0} {
  set words [split [string trim $line] " "]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL"} { utl::error FLW 945 "Policy ECO: no master [lindex $words 2]" }
      lappend new_insts [odb::dbInst_create $block $master [lindex $words 1]]
    }
    flop {
      # The register takes the scan twin of its synthesized flop.
      if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [lindex $words 2] -> edge drive suffix]} {
        utl::error FLW 946 "Policy ECO: no scan twin for [lindex $words 2]"
      }
      set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] [db_name [lindex $words 1]]]
      lappend new_insts $flop
      lappend new_flops $flop
    }
    clock {
      dict set siblings [db_name [lindex $words 1]] [lmap name [lrange $words 2 end] { find_inst $name }]
    }
    pin {
      set net [reference_net [lrange $words 3 end]]
      [find_iterm [find_inst [lindex $words 1]] [lindex $words 2]] connect $net
      touch $net
    }
    move {
      set net [reference_net [lrange $words 3 end]]
      if {[lindex $words 1] eq "port"} {
        set bterm [$block findBTerm [lindex $words 2]]
        set old [$bterm getNet]
        check_free $old "moving port [lindex $words 2]"
        $bterm disconnect
        $bterm connect $net
      } else {
        set iterm [find_iterm [find_inst [lindex $words 1]] [lindex $words 2]]
        set old [$iterm getNet]
        check_free $old "moving [lindex $words 1]/[lindex $words 2]"
        $iterm disconnect
        $iterm connect $net
      }
      touch $old
      touch $net
      lappend old_nets $old
    }
    default {
      utl::error FLW 947 "Policy ECO: cannot read patch line '$line'"
    }
  }
}
close $handle
dict for {name net} $::policy_touched {
  if {![string match policy_net_* $name]} { check_free $net "the patch" }
}
puts "Policy ECO: [llength $new_insts] cells added, [llength $old_nets] pins moved"

#-------------------------------------------------------------------------------
# Sweep
#-------------------------------------------------------------------------------
# Logic that drives nothing once its loads have moved is removed, back to the
# registers.
proc is_loaded {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[is_loaded $net]} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set inputs {}
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [is_loaded [$iterm getNet]]} { set dead 0 }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    if {!$dead} continue
    foreach input $inputs { check_free $input "removing [$inst getName]" }
    lappend removed "[$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      lappend pending $input
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset ::policy_touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "Policy ECO: [llength $removed] cells removed"
foreach item $removed { puts "  removed $item" }

#-------------------------------------------------------------------------------
# Scan chain
#-------------------------------------------------------------------------------
# Both new flops enter the chain just ahead of a sibling on the CONTROL
# register's gate, so the chain stays on the gate's branch. The flop ahead of
# that sibling then drives the first new flop's scan input too, so the
# sibling is taken whose scan input net has the most setup slack, and a
# buffer keeps the new load off that net where its slack is under the margin.
proc net_slack {net} {
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack eq "INF"} { set slack 1e9 }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}

set first [lindex $new_flops 0]
set last  [lindex $new_flops end]
set head  ""
foreach sibling [dict get $siblings [$first getName]] {
  set net [[$sibling findITerm SI] getNet]
  if {$net eq "NULL" || [dict exists $frozen [$net getName]] || [llength [$net getBTerms]]} continue
  set slack [net_slack $net]
  if {$head eq "" || $slack > $head_slack} {
    set head $sibling
    set head_slack $slack
  }
}
if {$head eq ""} { utl::error FLW 948 "Policy ECO: no sibling whose scan input may be rewired" }
set scan_in [[$head findITerm SI] getNet]
[$head findITerm SI] disconnect
touch $scan_in
if {$head_slack < $::env(POLICY_MARGIN)} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] policy_buffer_scan]
  lappend new_insts $buffer
  set isolated [odb::dbNet_create $block policy_net_scan]
  [$buffer findITerm A] connect $scan_in
  [$buffer findITerm Y] connect $isolated
  touch $isolated
  set scan_in $isolated
}
[$first findITerm SI] connect $scan_in
set previous $first
foreach flop [lrange $new_flops 1 end] {
  [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
  set previous $flop
}
[$head findITerm SI] connect [[$last findITerm QN] getNet]
puts [format "Policy ECO: new flops enter the chain ahead of %s, whose scan input net has %.1f ps of slack" \
        [$head getName] $head_slack]

# Drivers of tight nets
# The logic cell that drives a tight net which now feeds a new buffer takes
# the fast flavor, whose layout is the same, to win back the buffer's load.
# A driver whose paths have little hold slack keeps its flavor, since hold
# buffers on scan paths are such drivers.
set hold_margin 20
set swapped {}
foreach inst $new_insts {
  if {![string match policy_buffer_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    set master [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL fast]} continue
    set fast_master [$db findMaster $fast]
    if {$fast_master eq "NULL"} continue
    set hold [get_property [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"] slack_min]
    if {$hold ne "INF" && $hold < $hold_margin} {
      puts [format "  kept %s %s, %.1f ps of hold slack" [$driver getName] $master $hold]
      continue
    }
    $driver swapMaster $fast_master
    lappend swapped "[$driver getName] $master -> $fast"
  }
}
puts "Policy ECO: [llength $swapped] drivers of tight nets to the fast flavor"
foreach item $swapped { puts "  swapped $item" }

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
# Each new cell starts at the mean place of the drivers of its inputs and the
# loads of its outputs, the flops with their clock siblings as well, and is
# legalised with every other cell locked.
set position [dict create]
foreach inst $new_insts { dict set position [$inst getName] {} }

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
      lappend found [$other getInst]
    }
    if {[$iterm isOutputSignal]} {
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $found
}

set die [$block getDieArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set points {}
    foreach other [neighbours $inst] {
      if {[llength $other] == 2 && [string is integer -strict [lindex $other 0]]} {
        lappend points $other
      } elseif {[dict exists $position [$other getName]]} {
        if {[dict get $position [$other getName]] ne ""} { lappend points [dict get $position [$other getName]] }
      } else {
        lappend points [center $other]
      }
    }
    if {[dict exists $siblings [$inst getName]]} {
      foreach sibling [dict get $siblings [$inst getName]] { lappend points [center $sibling] }
    }

    # A buffer that keeps the new loads off a tight net stands at its driver.
    if {[string match policy_buffer_* [$inst getName]]} {
      set points {}
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend points [center [$iterm getInst]] }
      }
      foreach bterm [[[$inst findITerm A] getNet] getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {![llength $points]} { set points [list $middle] }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set position [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
# Clock and scan enable
# A new flop takes the clock leaf of the sibling on the CONTROL register's
# gate nearest its mean place, and the scan enable of the nearest flop, each
# on a net whose wires may change.
proc nearest {point candidates} {
  set best ""
  set best_distance 0
  foreach other $candidates {
    set gap [distance $point [center $other]]
    if {$best eq "" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  return $best
}

set enables {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && ![dict exists $frozen [$net getName]]} { lappend enables $inst }
}
if {![llength $enables]} { utl::error FLW 949 "Policy ECO: no scan enable net may be rewired" }

foreach flop $new_flops {
  set point [dict get $position [$flop getName]]
  set clocked {}
  foreach sibling [dict get $siblings [$flop getName]] {
    set net [[$sibling findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $frozen [$net getName]]} { lappend clocked $sibling }
  }
  if {![llength $clocked]} {
    utl::error FLW 954 "Policy ECO: every clock leaf of [$flop getName]'s siblings has frozen wires"
  }
  set clock [[[nearest $point $clocked] findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock
  touch $clock
  puts "Policy ECO: [$flop getName] on clock net [$clock getName]"

  set enable [[[nearest $point $enables] findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  touch $enable
}

# Hold
# A new flop's scan input, and that of the sibling after it, may hang on a
# flop's output with no cell between. Where the hold slack at such a pin is
# under the flow's margin, buffers go in front of it, at its place. The
# changed nets have no parasitics yet, which reads hold early.
proc hold_slack {inst pin} {
  set slack [get_property [get_pins "[$inst getName]/$pin"] slack_min]
  return [expr {$slack eq "INF" ? 1e9 : $slack}]
}

set hold_master [$db findMaster BUFx2_ASAP7_75t_L]
set hold_count 0
set hold_pins {}
foreach flop $new_flops { lappend hold_pins [list $flop SI] [list $flop D] }
lappend hold_pins [list $head SI]
foreach item $hold_pins {
  lassign $item inst pin
  set slack [hold_slack $inst $pin]
  set before $slack
  set added 0
  while {$slack < $::env(POLICY_HOLD_MARGIN) && $added < 4} {
    set buffer [odb::dbInst_create $block $hold_master policy_hold_[incr hold_count]]
    set net [odb::dbNet_create $block policy_net_hold_$hold_count]
    set iterm [$inst findITerm $pin]
    set source [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    touch $net
    lappend new_insts $buffer
    set place [expr {[dict exists $position [$inst getName]] ? [dict get $position [$inst getName]] : [center $inst]}]
    dict set position [$buffer getName] $place
    incr added
    set slack [hold_slack $inst $pin]
  }
  puts [format "Policy ECO: hold at %s/%s %.1f ps, %d buffers, then %.1f ps" [$inst getName] $pin $before $added $slack]
  if {$slack < 0} { utl::error FLW 955 "Policy ECO: hold at [$inst getName]/$pin stays at $slack ps" }
}

foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Fill
# The fill is taken out for legalisation and put back where no new cell
# stands, so that the other fill keeps its names.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                    [$inst getPlacementStatus] [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
                    [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
}
remove_fillers

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Cells over frozen wires
# A new cell with inner shapes on M2, as a scan flop has, would short a
# frozen net's M2 wire or via over it, and that wire may not be rerouted. Such
# a cell moves to the nearest free sites in its rows' reach that no frozen
# shape on M1 or M2 covers.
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

proc overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 1 }
  }
  return 0
}

set upper [lmap inst $new_insts { expr {"M2" in [master_layers [$inst getMaster]] ? $inst : [continue]} }]
if {[llength $upper]} {
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set wx1 1e12
  set wy1 1e12
  set wx2 -1e12
  set wy2 -1e12
  foreach inst $upper {
    set box [$inst getBBox]
    set wx1 [expr {min($wx1, [$box xMin] - $reach)}]
    set wy1 [expr {min($wy1, [$box yMin] - $reach)}]
    set wx2 [expr {max($wx2, [$box xMax] + $reach)}]
    set wy2 [expr {max($wy2, [$box yMax] + $reach)}]
  }
  set shapes {}
  foreach name [dict keys $frozen] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::new_dbWirePath]
    while {[$paths getNextPath $path]} {
      set item [odb::new_dbWirePathShape]
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        set box [$shape getBox]
        if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list [list $wx1 $wy1 $wx2 $wy2]]]} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list [list $wx1 $wy1 $wx2 $wy2]]]} {
      lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
    }
  }
  foreach inst $upper {
    set box [$inst getBBox]
    if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shapes]} continue
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[overlaps [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax] \
             [list [list $wx1 $wy1 $wx2 $wy2]]]} {
        lappend taken [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set other_box [$blockage getBBox]
      lappend taken [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
    set candidates {}
    foreach row $rows {
      lassign $row rx1 ry1 rx2 ry2 orient site
      if {$ry2 - $ry1 != $height} continue
      set first [expr {$rx1 + max(0, ([$box xMin] - $reach - $rx1) / $site) * $site}]
      for {set x $first} {$x + $width <= min($rx2, [$box xMax] + $reach)} {incr x $site} {
        lappend candidates [list [expr {abs($x - [$box xMin]) + abs($ry1 - [$box yMin])}] $x $ry1 $orient]
      }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate gap x y orient
      set x2 [expr {$x + $width}]
      set y2 [expr {$y + $height}]
      if {[overlaps $x $y $x2 $y2 $taken] || [overlaps $x $y $x2 $y2 $shapes]} continue
      $inst setOrient $orient
      $inst setLocation $x $y
      set placed 1
      puts [format "Policy ECO: %s moved %.2f um off frozen wires" [$inst getName] \
              [expr {double($gap) / [$block getDbUnitsPerMicron]}]]
      break
    }
    if {!$placed} { utl::error FLW 956 "Policy ECO: no free place for [$inst getName] off frozen wires" }
  }
}
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0
foreach inst $new_insts {
  set wanted [dict get $position [$inst getName]]
  incr moved [distance $wanted [center $inst]]
}
puts [format "Policy ECO: new cells placed %.1f um from their mean places on average" \
        [expr {double($moved) / [llength $new_insts] / [$block getDbUnitsPerMicron]}]]

# The fill that a new cell covers is replaced by fill of the kit's fill
# masters, widest first, in the gaps that the new cells leave of it. The
# placer's own fill pass would cover the rest of the fill a second time.
set boxes [lmap inst $new_insts { $inst getBBox }]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set masters {}
foreach name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  if {$master ne "NULL" && [string match *_ASAP7_75t_L $name]} { lappend masters [list [$master getWidth] $master] }
}
set masters [lsort -integer -decreasing -index 0 $masters]
set restored 0
set refilled 0
foreach item $fill {
  lassign $item name master x y orient status x1 y1 x2 y2
  set gaps [list [list $x1 $x2]]
  foreach box $boxes {
    if {!($y1 < [$box yMax] && [$box yMin] < $y2)} continue
    set cut {}
    foreach gap $gaps {
      lassign $gap from to
      if {[$box xMax] <= $from || $to <= [$box xMin]} {
        lappend cut $gap
        continue
      }
      if {$from < [$box xMin]} { lappend cut [list $from [$box xMin]] }
      if {[$box xMax] < $to} { lappend cut [list [$box xMax] $to] }
    }
    set gaps $cut
  }
  if {$gaps eq [list [list $x1 $x2]]} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
    continue
  }
  foreach gap $gaps {
    lassign $gap from to
    while {$to - $from >= $site} {
      set filler ""
      foreach pair $masters {
        lassign $pair width filler
        if {$width <= $to - $from} break
        set filler ""
      }
      if {$filler eq ""} {
        utl::error FLW 952 "Policy ECO: no fill master fits a gap of [expr {$to - $from}] at $from $y"
      }
      set inst [odb::dbInst_create $block $filler "policy_fill_[incr refilled]"]
      $inst setOrient $orient
      $inst setLocation $from $y
      $inst setPlacementStatus $status
      incr from $width
    }
  }
}
puts "Policy ECO: [llength $fill] fill cells, $restored kept, [expr {[llength $fill] - $restored}] replaced by $refilled"

#-------------------------------------------------------------------------------
# Scan chain list
#-------------------------------------------------------------------------------
# Each chain is traced from its scan input through buffers and inverters to
# its scan output, and the list gets its new length.
proc scan_next {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [dict size $seen] < 64} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return $found
}

set chains {}
set handle [open $::env(POLICY_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line clock scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 950 "Policy ECO: chain from $scan_in has [llength $next] successors after $length flops"
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} break
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$item ne $scan_out} { utl::error FLW 951 "Policy ECO: chain from $scan_in ends at $item, not $scan_out" }
  lappend chains "$clock $scan_in $scan_out $length"
  puts "Policy ECO: chain $scan_in to $scan_out, $length flops"
}
close $handle
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle [join $chains \n]
close $handle

#-------------------------------------------------------------------------------
# Routing
#-------------------------------------------------------------------------------
# Only the changed nets are routed again, by policy_route.tcl. Their old wires
# and guides are destroyed here.
global_connect

dict for {name net} $::policy_touched {
  if {![string match policy_net_* $name]} { check_free $net "the ECO" }
}
set changed [dict values $::policy_touched]
foreach net $changed {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Policy ECO: [llength $changed] nets to route"
foreach net $changed { puts "  route [$net getName]" }

#-------------------------------------------------------------------------------
# Result
#-------------------------------------------------------------------------------
check_placement
orfs_write_db $::env(RESULTS_DIR)/policy_placed.odb
set handle [open $::env(RESULTS_DIR)/policy_nets.txt w]
foreach net $changed { puts $handle [$net getName] }
close $handle
set handle [open $::env(RESULTS_DIR)/policy_cells.txt w]
foreach inst $new_insts { puts $handle [$inst getName] }
close $handle
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
