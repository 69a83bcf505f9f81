#-------------------------------------------------------------------------------
# cts_finish.tcl  SRAM taps, engine balance, port budgets and repair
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
# Engine balance
#-------------------------------------------------------------------------------
# The engines' trunk (cts_prepare.tcl) is checked against the top's flops by
# the mean late arrival at the slow corner, with the engines' registers behind
# their clock pins by their view's latency.
if {[llength $::macro_clock_pins]} {
  set port_net [$block findNet $::macro_clock_net]

  # late_arrival(pin): the latest rising arrival of the clock at a pin, slow corner
  proc late_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -scene slow $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      utl::error FLW 942 "No core_clk arrival at [get_full_name $pin]: $text"
    }
    return $late
  }

  proc mean_late_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [late_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
  }

  # The flops of the clock, without macros and clock gates
  set register_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref] || $ref eq "cls_engine"} continue
    lappend register_pins $pin
  }

  # A hardened block's registers lie behind its clock pin by the middle of the
  # rising clock-tree paths of its slow view. An SRAM's clock pin is its register.
  proc macro_latency {master} {
    foreach file $::env(SLOW_LIB_FILES) {
      if {[file tail $file] ne "${master}_slow.lib"} continue
      set stream [open $file]
      set text [read $stream]
      close $stream
      foreach type {min max} {
        if {![regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
                $text -> latency($type)]} {
          utl::error FLW 944 "No ${type}_clock_tree_path in $file"
        }
      }
      return [expr {($latency(min) + $latency(max)) / 2.0}]
    }
    return 0.0
  }

  set macro_pins {}
  set macro_latencies {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name master
    lappend macro_pins [get_pins $inst_name/$pin_name]
    lappend macro_latencies [macro_latency $master]
  }
  set macro_latency 0.0
  foreach latency $macro_latencies { set macro_latency [expr {$macro_latency + $latency / [llength $macro_latencies]}] }

  proc balance_gap {} {
    upvar macro_pins macro_pins register_pins register_pins macro_latency macro_latency
    return [expr {[mean_late_arrival $macro_pins] + $macro_latency - [mean_late_arrival $register_pins]}]
  }

  # Where the macros' registers are still later than the flops, the trunk moves
  # to the clock port ahead of any delay that the tree builder put before it.
  # The earlier side then hangs from its net through a chain of buffers, one
  # added at a time until the two mean arrivals are within half a stage.
  set root [$block findInst clk_macro_root]
  set gap  [balance_gap]
  puts [format "Clock balance: macro registers %.1f ps after the flops (%d macros, view latency %.1f ps, %d flops)" \
          $gap [llength $macro_pins] $macro_latency [llength $register_pins]]
  if {$gap > 0 && [[$root findITerm A] getNet] ne $port_net} {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $port_net
    estimate_parasitics -placement
    set gap [balance_gap]
    puts [format "Clock balance: trunk moved to the clock port, macro registers %.1f ps after the flops" $gap]
  }
  if {$gap < 0} {
    set side        macro
    set chain_loads [get_pins clk_macro_root/A]
    set location    [lrange [[$root findITerm A] getAvgXY] 1 2]
    set location    [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  } else {
    set side        register
    set chain_loads {}
    foreach term [$port_net getITerms] {
      if {[$term isInputSignal] && [[$term getInst] getName] ne "clk_macro_root"} {
        lappend chain_loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
    }
    set location $::trunk_location
  }
  set sign  [expr {$gap < 0 ? -1 : 1}]
  set stage 0
  set step  10.0
  while {$sign * $gap > $step / 2.0} {
    if {$stage == 60} { utl::error FLW 946 "Clock balance still $gap ps off after 60 delay buffers" }
    incr stage
    set name clk_${side}_delay_$stage
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $chain_loads -location $location \
      -buffer_name $name -net_name ${name}_net
    # The inserted buffer now drives the chain's loads, whatever its name.
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $chain_loads 0]] -filter "direction==output"]
    set buffer [get_cells -of_objects $driver]
    if {[get_property $buffer ref_name] ne "BUFx2_ASAP7_75t_L"} {
      utl::error FLW 947 "Delay stage $stage: [get_full_name $driver] drives the chain, not a new buffer"
    }
    set chain_loads [get_pins [get_full_name $buffer]/A]
    estimate_parasitics -placement
    set previous $gap
    set gap [balance_gap]
    set step [expr {abs($gap - $previous)}]
    if {$step <= 0.0} { utl::error FLW 945 "Delay stage $stage moved the balance by $step ps" }
  }
  puts [format "Clock balance: %d delay buffers ahead of the %s side, macro registers %.1f ps after the flops" \
          $stage $side $gap]
  detailed_placement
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
