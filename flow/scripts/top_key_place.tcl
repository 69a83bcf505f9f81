#-------------------------------------------------------------------------------
# top_key_place.tcl  Key input registers beside the key pins
#-------------------------------------------------------------------------------

# The key input registers and their clock gates stand in the west strip beside
# the key pins. Placed freely, they went about 300 um east towards the
# engines, so that each key valid reached its lane's gates through four
# buffers (245 ps at the slow corner) and missed the gates' enable check by
# 97 ps after the tree (R18). The global placer takes no region that admits
# other cells, and cells moved after it leave their input buffers and reset
# gates behind (-281.5 ps from key1_valid). So before global placement, in
# the hook ahead of it, each register is put at the height of its key pin in
# one of eight columns by bit, each gate at the middle of its registers and
# each valid register beside its pin, all fixed while the placer places the
# logic around them (FIRM); the hook after it frees them for legalisation.
# The scan chains are stitched once they stand there.

proc top_key_pin_y {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "top_key_place: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc top_key_place {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set west   [$core xMin]
  set column [expr {int(2.0 * $dbu)}]

  set registers 0
  set gates     {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match {u_key_input.*} $name]} continue
    if {[regexp {^u_key_input\.g_group\[(\d+)\]\.lane(\d)_q\[(\d+)\]} $name -> group lane bit]} {
      set y [top_key_pin_y $block "key${lane}_data\[[expr {$group * 16 + $bit}]\]"]
      set x [expr {$west + int(1.0 * $dbu) + ($bit % 8) * $column}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::top_key_cells $inst
      lappend ::top_key_rows($group,$lane) $y
      incr registers
    } elseif {[regexp {^u_key_input\.lane(\d)_valid} $name -> lane]} {
      $inst setLocation [expr {$west + int(1.0 * $dbu)}] [top_key_pin_y $block "key${lane}_valid"]
      $inst setPlacementStatus FIRM
      lappend ::top_key_cells $inst
      incr registers
    } elseif {[regexp {^u_key_input\.g_group\[(\d+)\]\.u_gate_lane(\d)\.} $name -> group lane]} {
      lappend gates [list $inst $group $lane]
    } else {
      error "top_key_place: unexpected key input cell $name"
    }
  }
  foreach gate $gates {
    lassign $gate inst group lane
    set rows $::top_key_rows($group,$lane)
    set y [expr {int([tcl::mathop::+ {*}$rows] / double([llength $rows]))}]
    $inst setLocation [expr {$west + int(17.0 * $dbu)}] $y
    $inst setPlacementStatus FIRM
    lappend ::top_key_cells $inst
  }
  if {$registers != 258 || [llength $gates] != 16} {
    error "top_key_place: moved $registers key registers and [llength $gates] gates, expected 258 and 16"
  }
  puts "Key input: $registers registers and [llength $gates] gates beside the key pins"
}

proc top_key_release {} {
  foreach inst $::top_key_cells {
    $inst setPlacementStatus PLACED
  }
  puts "Key input: [llength $::top_key_cells] cells free for legalisation"
}

# Sourced ahead of global placement (PRE_GLOBAL_PLACE_TCL) and after it
# (POST_GLOBAL_PLACE_TCL), in one session
if {![info exists ::top_key_cells]} {
  set ::top_key_cells {}
  top_key_place
  source [file join [file dirname [info script]] scan_stitch.tcl]
} else {
  top_key_release
}
