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

# Core reset copy for the key input
# The core reset's third stage (u_reset_pipeline.top_rst_n) stands with the
# table sequencer in the north strip, and its tree reached the key valid
# registers in the south-west corner at -112.0 ps at global routing (R19). The
# RTL leaves copies of that stage to the flow, since synthesis merges equal
# registers: a copy with the same data, clock and scan pins takes the gates
# whose registers all lie in the key input, through an inverter where the
# stage's tree inverts, and stands beside the key valid registers.
proc top_reset_registers {inst depth} {
  set found {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[regexp {^(SDF|DFF)} [[$next getMaster] getName]]} {
        lappend found [string map {\\ {}} [$next getName]]
      } elseif {$depth > 0} {
        lappend found {*}[top_reset_registers $next [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# top_reset_loads(net, inverted): {pin inverted} of the key input's gates
# behind the net's buffers and inverters
proc top_reset_loads {net inverted} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[top_reset_loads [[$inst findITerm Y] getNet] \
                          [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      continue
    }
    set registers [top_reset_registers $inst 2]
    if {![llength $registers]} continue
    if {[llength [lsearch -all -not -glob $registers {u_key_input.*}]]} continue
    lappend found [list $load $inverted]
  }
  return $found
}

proc top_reset_copy {x y} {
  set block [ord::get_db_block]
  set stage [$block findInst {u_reset_pipeline.top_rst_n$_DFF_P_}]
  if {$stage eq "NULL"} { error "top_reset_copy: no core reset stage u_reset_pipeline.top_rst_n" }
  set loads [top_reset_loads [[$stage findITerm QN] getNet] 0]
  if {[llength $loads] != 2} {
    error "top_reset_copy: [llength $loads] key input gates on the core reset, expected one a lane"
  }
  set copy [odb::dbInst_create $block [$stage getMaster] {u_reset_pipeline.top_rst_n_key$_DFF_P_}]
  foreach name {CLK D SE SI} {
    [$copy findITerm $name] connect [[$stage findITerm $name] getNet]
  }
  set output [odb::dbNet_create $block top_rst_n_key_qn]
  [$copy findITerm QN] connect $output
  set nets  [dict create 0 $output]
  set placed [list $copy]
  if {[llength [lsearch -all -index 1 $loads 1]]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] top_rst_n_key_inv]
    set inverted [odb::dbNet_create $block top_rst_n_key]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect $inverted
    dict set nets 1 $inverted
    lappend placed $inverter
  }
  foreach load $loads {
    lassign $load pin polarity
    $pin disconnect
    $pin connect [dict get $nets $polarity]
  }
  foreach inst $placed dx {0 3.0} {
    if {$inst eq ""} continue
    $inst setLocation [expr {$x + int($dx * [$block getDbUnitsPerMicron])}] $y
    $inst setPlacementStatus FIRM
    lappend ::top_key_cells $inst
  }
  puts "Core reset copy: [llength $loads] key input gates on [$copy getName]"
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
  set block [ord::get_db_block]
  top_reset_copy [expr {[[$block getCoreArea] xMin] + int(4.0 * [$block getDbUnitsPerMicron])}] \
    [expr {([top_key_pin_y $block key0_valid] + [top_key_pin_y $block key1_valid]) / 2}]
  source [file join [file dirname [info script]] scan_stitch.tcl]
} else {
  top_key_release
  source [file join [file dirname [info script]] top_gate_place.tcl]
}
