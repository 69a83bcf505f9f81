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
# The 256x64 macro takes the north half of the tier-3 slot of column 3. The
# tier-2 slot below it and the south half of its own slot stay free, in the
# middle of the east side, for the flop tables and their readers.
set slots {
  u_sa_hi     1 0
  u_sa_lo     1 1
  u_da_hi     1 2
  u_da_lo     1 3
  u_sp_trie   2 0
  u_dp_trie   2 1
  u_addr_pair 2 2
  u_final0    3 0
  u_final1    3 1
  u_action    3 2
  u_port_pair 3 3
}
set slot_of [dict create]
foreach {wrapper tier column} $slots { dict set slot_of $wrapper [list $tier $column] }
set halo $::env(MACRO_HALO)

# Macro pins sit on M4 tracks when the macro origin is on the 0.048 um track
# pitch.
set pitch_y 0.048

# Tiers stand 0.192 um (four M4 pitches) apart. Abutting, the lowest M4 pin of
# an upper macro (0.048 um above its edge) broke M4 spacing against the
# blockage of the macro below, six router violations that no round cleared
# (R29). The core's spare height above the tiers takes the two gaps.
set tier_gap 0.192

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

# Columns and tiers
# The backs of the two pairs abut, and the two channels share what the four
# columns leave of the core width. The tiers stand from the core's south edge,
# one tier gap apart.
set tall   [[[dict get $macros u_sa_hi] getMaster] getHeight]
set width  [expr {double([[[dict get $macros u_sa_hi] getMaster] getWidth]) / $dbu}]
set tier_h [expr {double($tall) / $dbu}]
set site    0.054
set channel [expr {($core_w - 4 * $width) / 2.0}]
set west    [expr {round(($width + $channel) / $site) * $site}]
set east    [expr {$core_w - $width}]
set columns [list 0.0 $west [expr {$west + $width}] $east]
if {$channel < 8.0} {
  utl::error FLW 914 "Core width $core_w um leaves channels of $channel um"
}
set base [expr {ceil($core_y / $pitch_y - 1e-9) * $pitch_y}]
if {$base + 3 * $tier_h + 2 * $tier_gap > $core_y + $core_h + 1e-6} {
  utl::error FLW 913 "Core height $core_h um is below the three tiers"
}
set tiers {}
foreach tier {1 2 3} {
  lappend tiers [expr {$base + ($tier - 1) * ($tier_h + $tier_gap)}]
}
puts [format "Engine channels %.3f and %.3f um, tiers at %s um" \
  [expr {$west - $width}] [expr {$east - $west - 2 * $width}] $tiers]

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
  set y [expr {$y + $tier_h - double([[$inst getMaster] getHeight]) / $dbu}]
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
