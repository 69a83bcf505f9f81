#-------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain, branch and location
#-------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($::env(SCAN_BAND) * $dbu)}]
set die   [$block getDieArea]

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Band-wise snake; from_top runs north to south
proc scan_snake {flops band from_top top bottom} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set row [expr {$from_top ? ($top - $y) / $band : ($y - $bottom) / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered { lindex $item 2 }]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 920 "Scan port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# The scan output is tied low in the RTL until stitching. The tie cell and the
# buffers between it and the port are removed once they drive nothing else, and
# the port takes the chain's last flop.
proc scan_connect_output {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 921 "Scan port $name not found" }
  set driven [$bterm getNet]
  set path {}
  while {$driven ne "NULL"} {
    set drivers [lmap pin [$driven getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
    if {[llength $drivers] != 1} {
      utl::error FLW 922 "Scan port $name has [llength $drivers] drivers on [$driven getName]"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    lappend path $inst
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      utl::error FLW 923 "Scan port $name is driven by [$inst getName] ($master), not by a tie cell"
    }
    set driven [[$inst findITerm A] getNet]
  }
  $bterm disconnect
  foreach inst $path {
    set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
    set loose [$output getNet]
    if {$loose ne "NULL" && ([llength [$loose getITerms]] > 1 || [llength [$loose getBTerms]])} break
    odb::dbInst_destroy $inst
    if {$loose ne "NULL"} { odb::dbNet_destroy $loose }
  }
  $bterm connect $net
}

#-------------------------------------------------------------------------------
# Chains
#-------------------------------------------------------------------------------
# Each clock's scan flops are ordered by clock branch and location and cut
# into chains of equal length, taken by the scan_in pins from west to east.
set chains [dict create]
foreach {clock scan_in scan_out} $::env(SCAN_CHAINS) {
  dict lappend chains $clock [list $scan_in $scan_out]
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {clock ports} $chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  if {![llength $flops]} { utl::error FLW 924 "No scan flops on $clock" }

  # Chains hold no lockup latches, so every flop on them must share one edge.
  set falling [lsearch -all -glob [lmap inst $flops { [$inst getMaster] getName }] SDFL*]
  if {[llength $falling]} {
    utl::error FLW 925 "[llength $falling] falling-edge scan flops on $clock would need lockup latches"
  }

  # Chains west to east by their scan_in pins
  set keyed {}
  foreach pair $ports {
    set box [[lindex [[$block findBTerm [lindex $pair 0]] getBPins] 0] getBBox]
    lappend keyed [list [$box xMin] $pair]
  }
  set ports [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]

  # Clock branches
  # A chain passes from one clock branch to the next only once, because the
  # tree balances gated branches coarsely and every scan path between two of
  # them needs hold buffers. Branches follow a snake of wide bands over the
  # die by their centroids, and the flops of a branch a snake of their own.
  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set wide [expr {4 * $band}]
  set keyed {}
  dict for {name members} $branches {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [scan_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {([$die yMax] - $y) / $wide}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $members]
  }
  set order {}
  set from_top 1
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[scan_snake [lindex $item 2] $band $from_top [$die yMax] [$die yMin]]
    set from_top [expr {!$from_top}]
  }
  puts "Scan flops on $clock: [llength $order] in [dict size $branches] clock branches"

  # Chains of equal flop count along that order
  set count [llength $ports]
  set total [llength $order]
  set whole $order
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set order [lrange $whole $first $last]

    lassign [lindex $ports $chain] scan_in scan_out
    set previous [scan_port_net $block $scan_in]
    set length 0
    lassign [scan_center [lindex $order 0]] last_x last_y
    foreach inst $order {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [scan_output_net $block $inst]
      lassign [scan_center $inst] x y
      incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
    }
    scan_connect_output $block $scan_out $previous
    puts $report "$clock $scan_in $scan_out [llength $order]"
    puts [format "Scan chain %s to %s on %s: %d flops, %.0f um between flops" \
      $scan_in $scan_out $clock [llength $order] [expr {double($length) / $dbu}]]
  }
}
close $report
