#-------------------------------------------------------------------------------
# clock_flavor.tcl  Clock-tree flavor swaps after a closure ECO
#-------------------------------------------------------------------------------
# Runs on the database that a closure ECO (engine_eco.tcl, flavor_eco.tcl) has
# written (CLK_DB), with the routed block's parasitics (CLK_SPEF) and the
# sign-off's functional constraints (CLK_SDC), and writes it back. It swaps
# the threshold-voltage flavor of clock buffers and clock gates alone, whose
# three flavors share one layout, so that no wire moves. The steps (CLK_STEPS)
# are, in this order:
#   slew   a register clock pin over CLOCK_SLEW_PS of slew at the slow corner
#          takes the fast flavor at its driver;
#   port   a port register whose clock arrives more than PORT_WINDOW_PS from
#          the port registers' mean takes the fast flavor (late) or the slow
#          flavor (early) on its clock path, from the leaf up;
#   setup  an endpoint under 0 ps of setup slack takes a faster clock gate (a
#          gate at the endpoint, alone or with the first buffers of its gated
#          tree slower), then the slow flavor on its capture clock path and
#          the fast flavor on its launch clock path, from the leaf up;
#   hold   an endpoint under 0 ps of hold slack takes the fast flavor on its
#          capture clock path and the slow flavor on its launch clock path.
# A swap stays only when no figure of the block gets worse: worst and total
# negative slack of setup and hold at both corners, and the number of
# endpoints under the margins (5 ps of setup, 3 ps of hold).
#
# The SDC counts port budgets from the register nearest the mean clock
# arrival, which it finds when it is read, so swaps on the clock paths move
# the mean without moving the budgets. With CLK_SDC_REFRESH = 1 the SDC and
# the parasitics are read again after each step and at the end, so that each
# step, and the figures that it prints, count from the mean as it then is.
# The top's flavor step of R42 ended at +0.2 ps against a reference register
# 749.2 ps after the clock port at the slow corner, while sign-off, reading
# the finished top, counted the key inputs from one at 759.3 ps and found
# -9.9 ps.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The closure ECO's database (CLK_DB) with the routed block's parasitics
# (CLK_SPEF): flavor swaps leave every wire as routed.
read_db $::env(CLK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(CLK_SPEF)
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
# The sign-off's functional constraints (CLK_SDC) where given, else the flow's
source [expr {[info exists ::env(CLK_SDC)] ? $::env(CLK_SDC) : $::env(CLS_SDC)}]
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $spef }

# refresh_budgets: the SDC and the parasitics read again (CLK_SDC_REFRESH)
set refresh [expr {[info exists ::env(CLK_SDC_REFRESH)] && $::env(CLK_SDC_REFRESH)}]
proc refresh_budgets {label} {
  global refresh spef
  if {!$refresh} return
  source [expr {[info exists ::env(CLK_SDC)] ? $::env(CLK_SDC) : $::env(CLS_SDC)}]
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  puts "CLK budgets read again ($label): [format {setup %.1f/%.1f/%d hold %.1f/%.1f/%d} {*}[figures]]"
}

set setup_margin 5.0
set hold_margin  3.0
set port_window  [expr {[info exists ::env(PORT_WINDOW_PS)] ? $::env(PORT_WINDOW_PS) : 32.0}]
# The steps to run (CLK_STEPS), all by default
set steps        [expr {[info exists ::env(CLK_STEPS)] ? $::env(CLK_STEPS) : "slew port setup hold"}]
set clock_slew   [expr {[info exists ::env(CLOCK_SLEW_PS)] ? $::env(CLOCK_SLEW_PS) : 66.0}]

proc flavor_of {inst} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> f]} { return $f }
  return ""
}
proc set_flavor {inst flavor} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavor" target] || $target eq $name} { return 0 }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  return 1
}
proc faster {f} { return [dict get {R L L SL SL ""} $f] }
proc slower {f} { return [dict get {SL L L R R ""} $f] }

# Clock cells from a register's clock pin up to the root, leaf first
proc clock_path {clk_pin} {
  set cells {}
  set pin $clk_pin
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} break
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|HB)} $master]} break
    lappend cells $inst
    set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    if {[string match ICG* $master]} { set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "name==CLK"] }
    if {[llength $input] != 1} break
    set pin $input
  }
  return $cells
}

proc count_under {delay margin} {
  llength [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
}
proc figures {{relaxed 0}} {
  global setup_margin hold_margin
  if {$relaxed} {
    return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [count_under max 0] \
                 [sta::worst_slack -min] [sta::total_negative_slack -min] [count_under min 0]]
  }
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [count_under max $setup_margin] \
               [sta::worst_slack -min] [sta::total_negative_slack -min] [count_under min $hold_margin]]
}
# No figure worse than before (slacks may not fall, counts may not rise)
proc no_worse {before after} {
  lassign $before ws ts cs wh th ch
  lassign $after  ws2 ts2 cs2 wh2 th2 ch2
  expr {$ws2 >= $ws - 0.05 && $ts2 >= $ts - 0.5 && $cs2 <= $cs && $wh2 >= $wh - 0.05 && $th2 >= $th - 0.5 && $ch2 <= $ch}
}

set swaps {}
proc try_swap {inst flavor why} {
  global swaps
  set old [flavor_of $inst]
  if {$flavor eq "" || $old eq ""} { return 0 }
  set before [figures]
  if {![set_flavor $inst $flavor]} { return 0 }
  set after [figures]
  if {![no_worse $before $after]} {
    puts "CLK kept [$inst getName] $old, not $flavor ($why): [format {setup %.1f/%.1f/%d hold %.1f/%.1f/%d} {*}$after]"
    set_flavor $inst $old
    return 0
  }
  lappend swaps [list [$inst getName] $old $flavor $why]
  puts "CLK swap [$inst getName] $old -> $flavor ($why): [format {setup %.1f/%.1f/%d hold %.1f/%.1f/%d} {*}$after]"
  return 1
}

# Several swaps judged together: a clock gate's faster flavor with the first
# buffers of its gated tree slower, so that its registers stay where they were
proc try_swaps {pairs why {relaxed 0}} {
  global swaps
  set before [figures $relaxed]
  set done {}
  foreach pair $pairs {
    lassign $pair inst flavor
    set old [flavor_of $inst]
    if {$flavor eq "" || $old eq "" || ![set_flavor $inst $flavor]} continue
    lappend done [list $inst $old $flavor]
  }
  if {![llength $done]} { return 0 }
  set after [figures $relaxed]
  # Judged together, the setup count may rise where worst and total slack fall
  if {$relaxed} { lset after 2 [expr {min([lindex $after 2], [lindex $before 2])}] }
  if {![no_worse $before $after]} {
    puts "CLK kept [join [lmap d $done {[lindex $d 0] getName}] {, }] ($why): [format {setup %.1f/%.1f/%d hold %.1f/%.1f/%d} {*}$after]"
    foreach d $done { set_flavor [lindex $d 0] [lindex $d 1] }
    return 0
  }
  foreach d $done {
    lassign $d inst old flavor
    lappend swaps [list [$inst getName] $old $flavor $why]
    puts "CLK swap [$inst getName] $old -> $flavor ($why)"
  }
  puts "CLK figures: [format {setup %.1f/%.1f/%d hold %.1f/%.1f/%d} {*}$after]"
  return 1
}
# The clock buffers that a clock gate drives
proc gated_buffers {cell} {
  set out {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name==GCLK"]] -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend out $inst }
  }
  return $out
}

proc arrival {pin} { get_property $pin arrival_max_rise }

puts "CLK start: [format {setup %.1f/%.1f/%d hold %.1f/%.1f/%d} {*}[figures]]"

#-------------------------------------------------------------------------------
# 1 Clock-pin slew
#-------------------------------------------------------------------------------
if {"slew" in $steps} {
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew} continue
    set path [clock_path $pin]
    if {![llength $path]} continue
    set driver [lindex $path 0]
    puts "CLK slew [get_full_name $pin] $slew ps, driver [$driver getName]"
    try_swap $driver [faster [flavor_of $driver]] slew
  }
}

refresh_budgets "after the slew step"

#-------------------------------------------------------------------------------
# 2 Port-register arrival
#-------------------------------------------------------------------------------
# Port registers: the registers of the core clock (CLK_PORT_CLOCK) at the end
# of a path from an input port or at the start of a path to an output port,
# clock gates aside
set port_clock [expr {[info exists ::env(CLK_PORT_CLOCK)] ? $::env(CLK_PORT_CLOCK) : "core_clk"}]
set port_regs [dict create]
foreach pe [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  set ep [get_property $pe endpoint]
  if {[get_property $ep is_port]} continue
  if {[get_full_name [get_property $pe endpoint_clock]] ne $port_clock} continue
  set cell [get_cells -of_objects $ep]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict set port_regs [get_full_name $cell] 1
}
foreach pe [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set sp [get_property $pe startpoint]
  if {[get_property $sp is_port]} continue
  if {[get_full_name [get_property $pe startpoint_clock]] ne $port_clock} continue
  dict set port_regs [get_full_name [get_cells -of_objects $sp]] 1
}
set port_clk {}
dict for {name _} $port_regs {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin]} { lappend port_clk $pin }
}
proc port_mean {} {
  global port_clk
  set sum 0.0
  foreach pin $port_clk { set sum [expr {$sum + [arrival $pin]}] }
  expr {$sum / [llength $port_clk]}
}
proc port_spread {} {
  global port_clk
  set mean [port_mean]
  set worst 0.0
  foreach pin $port_clk { set worst [expr {max($worst, abs([arrival $pin] - $mean))}] }
  return [list $mean $worst]
}
puts "CLK port registers [llength $port_clk], mean and spread [port_spread]"
if {"port" in $steps} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set progress 0
    set mean [port_mean]
    foreach pin $port_clk {
      set off [expr {[arrival $pin] - $mean}]
      if {abs($off) <= $port_window} continue
      puts "CLK port [get_full_name $pin] [format %.1f $off] ps from the mean"
      foreach inst [clock_path $pin] {
        set off [expr {[arrival $pin] - [port_mean]}]
        if {abs($off) <= $port_window} break
        set f [flavor_of $inst]
        if {$off > 0} { set target [faster $f] } else { set target [slower $f] }
        if {[try_swap $inst $target port]} { set progress 1 }
      }
    }
    if {!$progress} break
  }
  puts "CLK port registers, mean and spread [port_spread]"
}

refresh_budgets "after the port step"

#-------------------------------------------------------------------------------
# 3 Setup by useful skew
#-------------------------------------------------------------------------------
if {"setup" in $steps} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set progress 0
    set endpoints {}
    foreach pe [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      lappend endpoints [get_property $pe endpoint]
    }
    foreach ep $endpoints {
      if {[get_property $ep is_port]} continue
      # A clock gate at the endpoint takes the fast flavor first, for its setup time
      set gate [sta::sta_to_db_inst [get_cells -of_objects $ep]]
      if {[string match ICG* [[$gate getMaster] getName]]} {
        if {[try_swap $gate [faster [flavor_of $gate]] gate]} { set progress 1 }
        if {[try_swap $gate [faster [flavor_of $gate]] gate]} { set progress 1 }
        set pe [find_timing_paths -path_delay max -to $ep -endpoint_path_count 1]
        if {[get_property $pe slack] < 0} {
          set pairs [list [list $gate [faster [flavor_of $gate]]]]
          foreach buffer [gated_buffers [get_cells -of_objects $ep]] { lappend pairs [list $buffer [slower [flavor_of $buffer]]] }
          if {[try_swaps $pairs gate-balanced 1]} { set progress 1 }
        }
      }
      set clk [get_pins -quiet -of_objects [get_cells -of_objects $ep] -filter "name==CLK"]
      if {![llength $clk]} continue
      foreach inst [clock_path $clk] {
        set pe [find_timing_paths -path_delay max -to $ep -endpoint_path_count 1]
        if {[get_property $pe slack] >= 0} break
        if {[try_swap $inst [slower [flavor_of $inst]] setup]} { set progress 1 }
      }
      # The launching register or macro takes the fast flavor on its clock path
      set pe [find_timing_paths -path_delay max -to $ep -endpoint_path_count 1]
      if {[get_property $pe slack] >= 0} continue
      set sp [get_property $pe startpoint]
      if {[get_property $sp is_port]} continue
      set sclk [get_pins -quiet -of_objects [get_cells -of_objects $sp] -filter "direction==input"]
      set sclk [lsearch -inline -all -regexp [lmap p $sclk {get_full_name $p}] {/(CLK|clk)$}]
      if {[llength $sclk] != 1} continue
      foreach inst [clock_path [get_pins $sclk]] {
        set pe [find_timing_paths -path_delay max -to $ep -endpoint_path_count 1]
        if {[get_property $pe slack] >= 0} break
        if {[try_swap $inst [faster [flavor_of $inst]] launch]} { set progress 1 }
      }
    }
    if {!$progress} break
  }
}

refresh_budgets "after the setup step"

#-------------------------------------------------------------------------------
# 4 Hold by useful skew
#-------------------------------------------------------------------------------
if {"hold" in $steps} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set progress 0
    set endpoints {}
    foreach pe [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
      lappend endpoints [get_property $pe endpoint]
    }
    foreach ep $endpoints {
      if {[get_property $ep is_port]} continue
      set clk [get_pins -quiet -of_objects [get_cells -of_objects $ep] -filter "name==CLK"]
      if {![llength $clk]} continue
      foreach inst [clock_path $clk] {
        set pe [find_timing_paths -path_delay min -to $ep -endpoint_path_count 1]
        if {[get_property $pe slack] >= 0} break
        if {[try_swap $inst [faster [flavor_of $inst]] hold]} { set progress 1 }
      }
      set pe [find_timing_paths -path_delay min -to $ep -endpoint_path_count 1]
      if {[get_property $pe slack] >= 0} continue
      set sp [get_property $pe startpoint]
      if {[get_property $sp is_port]} continue
      set sclk [get_pins -quiet -of_objects [get_cells -of_objects $sp] -filter "name==CLK"]
      if {[llength $sclk] != 1} continue
      foreach inst [clock_path $sclk] {
        set pe [find_timing_paths -path_delay min -to $ep -endpoint_path_count 1]
        if {[get_property $pe slack] >= 0} break
        if {[try_swap $inst [slower [flavor_of $inst]] hold-launch]} { set progress 1 }
      }
    }
    if {!$progress} break
  }
}

refresh_budgets "at the end"
puts "CLK end: [format {setup %.1f/%.1f/%d hold %.1f/%.1f/%d} {*}[figures]], [llength $swaps] swaps"
puts "CLK port registers, mean and spread [port_spread]"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(CLK_DB)
