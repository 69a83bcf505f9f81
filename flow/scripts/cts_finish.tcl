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
# an ungated net of the tree that clocks registers or clock gates within
# SRAM_TAP_REACH of the pin. The macros want 50 ps of hold, so the net chosen
# is the latest one that still clocks the SRAM SRAM_TAP_LEAD ahead of the
# earliest register that launches into its inputs, at the fast corner. The
# nearest net, chosen before, hung the SRAMs behind the ungated registers'
# delay chain, up to 73 ps after their write-data registers, and hold repair
# ran out of buffers.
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

# net_arrival(net): fast-corner clock arrival at the net's driver, in ps
proc net_arrival {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach {clock corners} $times { return [expr {[dict get $corners fast] * 1e12}] }
  }
  foreach bterm [$net getBTerms] { return 0.0 }
  return ""
}

set register_arrival [dict create]
if {[llength $::sram_clock_pins]} {
  set reach [expr {round($::env(SRAM_TAP_REACH) * [$block getDbUnitsPerMicron])}]
  set lead  $::env(SRAM_TAP_LEAD)
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set register_arrival [get_full_name [$pin instance]] [expr {[dict get $corners fast] * 1e12}]
  }
}

set taps {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y

  # Earliest launching register, found by walking back from the inputs
  # through logic (the clock pin is off the net, so no check times them yet)
  set target ""
  set pending {}
  set seen [dict create]
  foreach term [[$block findInst $inst_name] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] ne "clk"} {
      lappend pending [$term getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      set name [$driver getName]
      if {[dict exists $register_arrival $name]} {
        set arrival [dict get $register_arrival $name]
        if {$target eq "" || $arrival < $target} { set target $arrival }
      } elseif {![[$driver getMaster] isBlock] && ![regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
      }
    }
  }

  # Candidate nets by distance and arrival
  set best ""
  set nearest ""
  foreach candidate [ungated_nets [$block findNet $root_name]] {
    lassign $candidate net sinks
    set distance ""
    foreach sink $sinks {
      lassign [lrange [$sink getAvgXY] 1 2] x y
      set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance eq "" || $d < $distance} { set distance $d }
    }
    set arrival [net_arrival $net]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $net $distance $arrival] }
    if {$distance > $reach || $arrival eq ""} continue
    set fits [expr {$target eq "" || $arrival + $lead <= $target}]
    if {$best eq ""} {
      set best [list $net $distance $arrival $fits]
      continue
    }
    lassign $best best_net best_distance best_arrival best_fits
    if {($fits && !$best_fits) || ($fits && $arrival > $best_arrival) ||
        (!$fits && !$best_fits && $arrival < $best_arrival)} {
      set best [list $net $distance $arrival $fits]
    }
  }
  if {$best eq ""} { set best $nearest }
  if {$best eq ""} { utl::error FLW 931 "No ungated clock net for $inst_name" }
  lassign $best net distance arrival
  $pin connect $net
  lappend taps [list $inst_name $pin_x $pin_y]
  puts [format "%s/clk tapped from %s at %.1f ps (fast), %.1f um away, earliest launching register at %s ps" \
    $inst_name [$net getName] $arrival [ord::dbu_to_microns $distance] \
    [expr {$target eq "" ? "none" : [format %.1f $target]}]]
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
