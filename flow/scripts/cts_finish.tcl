#-------------------------------------------------------------------------------
# cts_finish.tcl  SRAM clock pins, port budgets and repair after the tree
#-------------------------------------------------------------------------------

# Register tree leaves
# Leaves are the nets reached from a root through tree buffers alone that drive
# a register, so that a gated branch never clocks an SRAM, and neither does a
# delay chain that the tree builder put ahead of a clock gate.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[string match BUFx* [$master getName]]} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [lrange [$term getAvgXY] 1 2] }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return {}
}

# SRAM clock pins
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves $root] {
    set location [driver_location $leaf]
    if {![llength $location]} continue
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "No register tree leaf for [$inst getName]"
  }
  $pin connect $best
  puts "[$inst getName]/clk on [$best getName], driver [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

# Port budgets
# The SDC counts port budgets from the mean clock arrival once the tree is
# built, so it is read again before repair.
set ::clock_tree_built 1
source $::env(CLS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Adder outputs
# Hold repair stops with ODB-1200 when it buffers a net that a half or full
# adder drives, so those nets are kept from the resizer.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(HA|FA)} [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { [$pin getNet] setDoNotTouch 1 }
  }
}

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
