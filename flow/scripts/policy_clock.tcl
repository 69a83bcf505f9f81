#-------------------------------------------------------------------------------
# policy_clock.tcl  Clock latency of the policy engine's port registers
#-------------------------------------------------------------------------------
# engine_clock.tcl with outputs traced through logic, since the policy stage
# stands between the result register and the result port. That script stays
# as it is, because its hash is part of the key that the top's synthesis reads.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(CLS_SDC)
set_propagated_clock [all_clocks]

# The fan-in search crashes on a graph that no timing query has built yet.
report_worst_slack -max

# Port registers
# The registers that a register of the top reaches in one path, through every
# port but the clock, the scan ports and the scan enable. The top balances its
# trunk against their clock arrival, not against the middle of the view's
# clock-tree paths, which the gated tables set.
set excluded {core_clk scan_en}
set registers {}

# register_clock(inst): the clock pin of a register, or nothing
proc register_clock {inst} {
  foreach term [$inst getITerms] {
    if {[$term isClocked] || [[$term getMTerm] getName] in {CLK clk}} {
      return "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  return ""
}

foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $excluded || [string match scan_* $name]} continue
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $end is_port]} continue
      foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
        if {[get_property $pin is_register_clock]} { dict set registers [get_full_name $pin] 1 }
      }
    }
    continue
  }

  # The fan-in search crashes from an output, so the drivers are followed back
  # through every input of the logic to the registers.
  set pending [list [$bterm getNet]]
  set seen [dict create]
  set found 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { utl::error FLW 951 "Output $name reads net [$net getName], which has no driver" }
    set inst  [$driver getInst]
    set clock [register_clock $inst]
    if {$clock ne ""} {
      dict set registers $clock 1
      incr found
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
    }
  }
  if {!$found} { utl::error FLW 952 "Output $name comes from no register" }
}
if {![dict size $registers]} { utl::error FLW 950 "No port register found in [ord::get_db_block]" }

# Late rising arrival at the slow corner, as the view's clock-tree paths
set sum 0.0
set latest 0.0
foreach name [dict keys $registers] {
  set arrival [get_property [sta::find_pin $name] arrival_max_rise]
  set sum     [expr {$sum + $arrival}]
  set latest  [expr {max($latest, $arrival)}]
}
set mean [expr {$sum / [dict size $registers]}]

set stream [open $::env(RESULTS_DIR)/cls_engine_clock.txt w]
puts $stream [format "port_registers %d" [dict size $registers]]
puts $stream [format "port_register_latency_slow %.2f" $mean]
puts $stream [format "port_register_latest_slow %.2f" $latest]
close $stream
puts [format "Engine port registers: %d, mean late arrival %.1f ps, latest %.1f ps" [dict size $registers] $mean $latest]
