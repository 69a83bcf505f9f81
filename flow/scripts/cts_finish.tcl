#-------------------------------------------------------------------------------
# cts_finish.tcl  SRAM taps, clock balance, port budgets and repair
#-------------------------------------------------------------------------------

set block [ord::get_db_block]

# The SDC counts port budgets from the mean clock arrival once the tree is
# built, so it is read again here and before repair.
set ::clock_tree_built 1
source $::env(CLS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

#-------------------------------------------------------------------------------
# SRAM taps
#-------------------------------------------------------------------------------
# An SRAM's clock hangs on a buffer of its own beside its clock pin, fed from
# the nearest net of the tree that is ungated and clocks registers or clock
# gates. Those nets lie with the registers that talk to the SRAM, so the tap
# is clocked about as early as they are, at every corner.
proc ungated_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        lappend sinks $load
      }
    }
    if {[llength $sinks]} { lappend nets [list $net $sinks] }
  }
  return $nets
}

set taps {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 0
  foreach candidate [ungated_nets [$block findNet $root_name]] {
    lassign $candidate net sinks
    foreach sink $sinks {
      lassign [lrange [$sink getAvgXY] 1 2] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { utl::error FLW 931 "No ungated clock net for $inst_name" }
  $pin connect $best
  lappend taps [list $inst_name $pin_x $pin_y]
  puts "$inst_name/clk tapped from [$best getName], nearest sink [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
estimate_parasitics -placement
set index 0
foreach tap $taps {
  lassign $tap inst_name pin_x pin_y
  incr index
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $inst_name/clk] \
    -location [list [ord::dbu_to_microns [expr {$pin_x - 2000}]] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clk_sram_tap_$index -net_name clk_sram_tap_${index}_net
  estimate_parasitics -placement
}
if {[llength $::sram_clock_pins]} {
  detailed_placement
  estimate_parasitics -placement
}

#-------------------------------------------------------------------------------
# Level's own clock balance
#-------------------------------------------------------------------------------
if {[info exists ::env(CLS_CLOCK_BALANCE_TCL)]} {
  source $::env(CLS_CLOCK_BALANCE_TCL)
}
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb

#-------------------------------------------------------------------------------
# Port budgets and repair
#-------------------------------------------------------------------------------
source $::env(CLS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Adder outputs
# Hold repair stops with ODB-1200 when it buffers a net that a half or full
# adder drives, so those nets are kept from the resizer.
foreach inst [$block getInsts] {
  if {![regexp {^(HA|FA)} [[$inst getMaster] getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { [$pin getNet] setDoNotTouch 1 }
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
