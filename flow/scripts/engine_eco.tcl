#-------------------------------------------------------------------------------
# engine_eco.tcl  Threshold-voltage ECO on the routed engine
#-------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics
# The SDC counts port budgets from the mean clock arrival, so it is read once
# the layout's parasitics are, and they are read again after its loads.
set spef $::env(ECO_SOURCE)/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
source $::env(CLS_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $spef }

# Only threshold-voltage flavors change. The three flavors of a cell share
# one layout apart from their implant, so every wire stays as routed. A
# buffering ECO with the router's incremental mode left 2,385 violations after
# a first round of 40 minutes on this block.
set block        [ord::get_db_block]
set setup_margin 5.0
set hold_margin  3.0
set slew_limit   310.0

proc eco_flavor {inst flavor} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavor" target] || $target eq $name} { return 0 }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  return 1
}

proc eco_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} [$master getName]]}]
}

puts "ECO start"
report_worst_slack -max
report_worst_slack -min

#-------------------------------------------------------------------------------
# Hold
#-------------------------------------------------------------------------------
# A logic cell on each path that misses hold at the fast corner takes the
# slow flavor, the one with the most setup slack first, as long as its setup
# slack stays above the margin.
set swapped_hold 0
for {set pass 1} {$pass <= 6} {incr pass} {
  # Path objects go stale once a cell changes, so each endpoint's path is
  # found again just before its cells are read.
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
                      -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [get_property $path_end endpoint]
  }
  if {![llength $endpoints]} break
  set progress 0
  foreach endpoint $endpoints {
    set path_end [find_timing_paths -path_delay min -scenes fast -to $endpoint -endpoint_path_count 1]
    if {![llength $path_end] || [get_property $path_end slack] >= $hold_margin} continue
    set pins {}
    foreach point [lrange [get_property $path_end points] 1 end-1] {
      lappend pins [get_property $point pin]
    }
    set candidates {}
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![eco_is_logic $inst] || ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack < 3 * $setup_margin} continue
      lappend candidates [list $slack $inst $pin]
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate slack inst pin
      if {![eco_flavor $inst R]} continue
      if {[get_property $pin slack_max] < $setup_margin} {
        eco_flavor $inst L
        continue
      }
      incr swapped_hold
      set progress 1
      break
    }
  }
  if {!$progress} break
}
puts "ECO hold: $swapped_hold cells to the slow flavor"

#-------------------------------------------------------------------------------
# Slew
#-------------------------------------------------------------------------------
# The driver of each net with a load pin over the limit takes the fast
# flavor.
set swapped_slew 0
set drivers [dict create]
foreach pin [get_pins -hierarchical -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set drivers [get_full_name $driver] $driver
  }
}
dict for {name driver} $drivers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
  incr swapped_slew [eco_flavor $inst SL]
}
puts "ECO slew: [dict size $drivers] drivers over $slew_limit ps, $swapped_slew to the fast flavor"

#-------------------------------------------------------------------------------
# Setup
#-------------------------------------------------------------------------------
# Each logic cell on a path that misses the setup margin at the slow corner
# takes the fast flavor in turn, from the endpoint back, until the path meets
# it, as long as the cell's hold slack stays above the hold margin. The
# resizer's own flavor swap stops in the global router's callback on a routed
# database.
set swapped_setup 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                      -group_path_count 500 -endpoint_path_count 1] {
    lappend endpoints [get_property $path_end endpoint]
  }
  if {![llength $endpoints]} break
  set progress 0
  foreach endpoint $endpoints {
    set path_end [find_timing_paths -path_delay max -scenes slow -to $endpoint -endpoint_path_count 1]
    if {![llength $path_end] || [get_property $path_end slack] >= $setup_margin} continue
    set pins {}
    foreach point [lrange [get_property $path_end points] 1 end-1] {
      lappend pins [get_property $point pin]
    }
    foreach pin [lreverse $pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![eco_is_logic $inst] || ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} continue
      if {![eco_flavor $inst SL]} continue
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < $hold_margin} {
        eco_flavor $inst L
        continue
      }
      incr swapped_setup
      set progress 1
      set path_end [find_timing_paths -path_delay max -scenes slow -to $endpoint -endpoint_path_count 1]
      if {[get_property $path_end slack] >= $setup_margin} break
    }
  }
  if {!$progress} break
}
puts "ECO setup: $swapped_setup cells to the fast flavor"

# Hold buffers, when the flow asks for them (ENGINE_HOLD_BUFFERS = 1)
if {[info exists ::env(ENGINE_HOLD_BUFFERS)] && $::env(ENGINE_HOLD_BUFFERS) eq "1"} {
  source $::env(CLS_ROOT)/flow/scripts/hold_buffers.tcl
} else {
  puts "Hold buffers: not asked for (ENGINE_HOLD_BUFFERS = 0)"
}

puts "ECO end"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
