#-------------------------------------------------------------------------------
# engine_macros.tcl  Engine macro tiers, halos and channel blockages
#-------------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

#-------------------------------------------------------------------------------
# Slots
#-------------------------------------------------------------------------------
# Columns 0 and 2 hold the mirrored left macro of a pair, columns 1 and 3 the
# right one, so that the pins of a pair face each other across its channel.
set slots {
  u_sa_hi     1 0
  u_sa_lo     1 1
  u_da_hi     1 2
  u_da_lo     1 3
  u_sp_trie   2 0
  u_dp_trie   2 1
  u_addr_pair 2 2
  u_port_pair 2 3
  u_final0    3 0
  u_final1    3 1
  u_action    3 2
}
set slot_of [dict create]
foreach {wrapper tier column} $slots { dict set slot_of $wrapper [list $tier $column] }
set channel 12.0
set gap     1.0
set halo    $::env(MACRO_HALO)
set mouth   4.32

# Row and M4 track grids meet every 2.16 um from the die origin, so the tiers
# start on that pitch.
set pitch_y 2.16

#-------------------------------------------------------------------------------
# Macros by wrapper instance
#-------------------------------------------------------------------------------
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram_* [$master getName]]} continue
  if {![regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
    utl::error FLW 910 "Macro [$inst getName] is not the u_macro of a wrapper"
  }
  if {![dict exists $slot_of $wrapper]} {
    utl::error FLW 911 "Macro [$inst getName] has no slot in the engine floorplan"
  }
  dict set macros $wrapper $inst
}
foreach {wrapper tier column} $slots {
  if {![dict exists $macros $wrapper]} {
    utl::error FLW 912 "No macro found for slot $wrapper"
  }
}

# Column x and tier height from the 256x128 macro
set tall  [[[dict get $macros u_sa_hi] getMaster] getHeight]
set width [expr {double([[[dict get $macros u_sa_hi] getMaster] getWidth]) / $dbu}]
set tier_h [expr {double($tall) / $dbu}]
set east    [expr {$core_w - $width}]
set columns [list 0.0 [expr {$width + $channel}] [expr {$east - $width - $channel}] $east]
if {[lindex $columns 2] - [lindex $columns 1] - $width < $gap} {
  utl::error FLW 914 "Core width $core_w um leaves less than $gap um between the pairs"
}

# Four equal bands share what the tiers leave of the core height.
set band [expr {($core_h - 3 * $tier_h) / 4.0}]
if {$band < $pitch_y} {
  utl::error FLW 913 "Core height $core_h um leaves bands of $band um between the tiers"
}
set tiers {}
foreach tier {1 2 3} {
  set y [expr {$core_y + $tier * $band + ($tier - 1) * $tier_h}]
  lappend tiers [expr {round($y / $pitch_y) * $pitch_y}]
}

#-------------------------------------------------------------------------------
# Utilization outside the macros
#-------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Engine cells %.0f um2, macros %.0f um2, utilization outside the macros %.1f%%, height for 52%% %.2f um" \
  $cell_area $macro_area [expr {100.0 * $cell_area / ($core_w * $core_h - $macro_area)}] \
  [expr {($cell_area / 0.52 + $macro_area) / $core_w}]]

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
foreach {wrapper tier column} $slots {
  set inst [dict get $macros $wrapper]
  set x [expr {$core_x + [lindex $columns $column]}]
  set y [lindex $tiers [expr {$tier - 1}]]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "Macro %-22s tier %d column %d at (%.3f, %.3f) %s" [$inst getName] $tier $column $x $y $orient]
}

#-------------------------------------------------------------------------------
# Halos
#-------------------------------------------------------------------------------
set halo_dbu [expr {round($halo * $dbu)}]
dict for {wrapper inst} $macros {
  odb::dbBox_create $inst -$halo_dbu -$halo_dbu $halo_dbu $halo_dbu
}

#-------------------------------------------------------------------------------
# Channel mouths
#-------------------------------------------------------------------------------
# Global routing overflows where a channel between two facing macros meets a
# band, so soft blockages keep the placer from crowding the channel ends.
foreach {left right} {u_sa_hi u_sa_lo u_da_hi u_da_lo u_sp_trie u_dp_trie
                      u_addr_pair u_port_pair u_final0 u_final1} {
  set left_box  [[dict get $macros $left] getBBox]
  set right_box [[dict get $macros $right] getBBox]
  set x1 [expr {[$left_box xMax] + $halo_dbu}]
  set x2 [expr {[$right_box xMin] - $halo_dbu}]
  set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
  set top    [expr {min([$left_box yMax], [$right_box yMax])}]
  set depth  [expr {round($mouth * $dbu)}]
  foreach {y1 y2} [list $bottom [expr {$bottom + $depth}] [expr {$top - $depth}] $top] {
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
}
