#-------------------------------------------------------------------------------
# top_timing_eco.tcl  Routed timing ECO of the top on the corrected engine views
#-------------------------------------------------------------------------------
# The top's closure runs on the engine's corrected views (engine_view_ocv.tcl),
# which read the key lanes into the far engines 42 ps short at the slow
# corner where the views as written had met them: flavor swaps alone cannot
# win that back, since those paths' buffers are of the fast flavor already.
# This step follows the flavor ECO (flavor_eco.tcl, clock_flavor.tcl) on its
# database:
#
# - Setup: the resizer sizes up cells on the paths under the setup margin at
#   the slow corner (repair_timing with the sizeup move only: no new cells,
#   no pin swaps, no clones), among them the buffers that drive the long key
#   lanes, whose edges also reach the engines sharper. Its buffer move stops
#   on the incremental global route here (RSZ-0074 on a key-lane flop's
#   output, R51).
# - Hold of the top's input ports into the engines: their budgets count from
#   the mean clock arrival at the top's own registers, since the engines'
#   registers lie inside their views. Over all registers, as flat timing
#   counts it, the mean came 10 ps earlier at the fast corner in R49, and the
#   engine-2 scan inputs that met hold by 4.9 ps here missed it flat by 5.5
#   ps. A path from an input port into an engine that meets hold at the fast
#   corner by less than ECO_PORT_HOLD_MARGIN gets a buffer beside the engine
#   pin.
# - Hold of the top's own paths: hold buffers where a path meets hold by less
#   than ECO_HOLD_MARGIN, as margin for the new route.
# - Slew: an engine input whose edge exceeds the max_transition of the
#   corrected view has its driver taken to the fast flavor.
#
# Only the new and resized cells move: every other cell is locked while the
# placement is legalized. The top is then routed anew from the global
# route's guides, which the incremental global route has updated for the
# changed nets. The parasitics are the routed base's (ECO_SPEF); new nets have none
# until the final report extracts them.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "TOP_TIMING_ECO FAIL $message"
  exit 1
}
foreach name {ECO_DB ECO_SPEF ECO_SDC_SOURCE CLS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(ECO_SPEF)
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
source $::env(CLS_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $spef }

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set port_margin  [expr {[info exists ::env(ECO_PORT_HOLD_MARGIN)] ? $::env(ECO_PORT_HOLD_MARGIN) : 15.0}]
set hold_cell    BUFx2_ASAP7_75t_R
set hold_limit   3

# Path objects go stale at the next timing query, so each list is read at once.
proc eco_count {side} {
  set scenes [expr {$side eq "max" ? "slow" : "fast"}]
  set worst "met"
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -scenes $scenes -slack_max 0 -group_path_count 10000 \
                      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "met" || $slack < $worst} { set worst [format %.1f $slack] }
    incr count
  }
  return [list $count $worst]
}
proc eco_report {label} {
  lassign [eco_count max] setup worst_setup
  lassign [eco_count min] hold worst_hold
  puts [format "TOP_TIMING_ECO %s: setup %d endpoints under 0 ps at the slow corner (worst %s), hold %d at the fast (worst %s)" \
          $label $setup $worst_setup $hold $worst_hold]
}

# The cells as they stand, to find what changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
eco_report start

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

#-------------------------------------------------------------------------------
# Setup
#-------------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -verbose
eco_report "after setup"

#-------------------------------------------------------------------------------
# Hold of input ports into the engines
#-------------------------------------------------------------------------------
proc engine_pin {pin} {
  if {[get_property $pin is_port]} { return 0 }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [expr {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]}]
}
proc from_port {path_end} {
  set start [get_property [lindex [get_property $path_end points] 0] pin]
  return [get_property $start is_port]
}

set buffers {}
set ends {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $port_margin \
                    -group_path_count 2000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  if {![engine_pin $endpoint] || ![from_port $path_end]} continue
  lappend ends [get_full_name $endpoint]
}
foreach name [lsort -unique $ends] {
  for {set count 0} {$count < $hold_limit} {incr count} {
    set pin [get_pins $name]
    set path_end [find_timing_paths -path_delay min -scenes fast -to $pin -endpoint_path_count 1]
    if {![llength $path_end]} break
    set slack [get_property $path_end slack]
    if {$slack >= $port_margin} break
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $setup_margin + 20.0} {
      puts [format "TOP_TIMING_ECO %s: hold %.1f ps, setup %.1f ps, no buffer" $name $slack $setup]
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set index [llength $buffers]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_hold_$index -net_name port_hold_net_$index
    lappend buffers port_hold_$index
    puts [format "TOP_TIMING_ECO %s: hold %.1f ps at the fast corner, buffer port_hold_%d" $name $slack $index]
  }
}
eco_report "after port hold"

#-------------------------------------------------------------------------------
# Hold of the top's own paths
#-------------------------------------------------------------------------------
# The top is routed anew below, which moves each path's parasitics by a few
# picoseconds, and the flavor ECO left the top's paths at +3.3 ps at the fast
# corner (R50). Paths under ECO_HOLD_MARGIN get hold buffers from the
# resizer, which keeps the setup slack that it finds.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 4.0}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
eco_report "after hold"

#-------------------------------------------------------------------------------
# Slew at the engines' inputs
#-------------------------------------------------------------------------------
set slew_swaps 0
with_output_to_variable violators { report_check_types -max_slew -violators }
foreach line [split $violators \n] {
  if {![regexp {^(u_engine\d+/\S+)\s} $line -> name]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target] && [set found [[ord::get_db] findMaster $target]] ne "NULL"} {
      $inst swapMaster $found
      incr slew_swaps
      puts "TOP_TIMING_ECO $name: slew over its limit, driver [$inst getName] to $target"
    }
  }
}
puts "TOP_TIMING_ECO slew: $slew_swaps drivers of engine inputs to the fast flavor"

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name new
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    set old [lindex [dict get $before $name] 0]
    # A swap of flavor keeps the footprint and the pins.
    regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_base
    regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} new_base
    dict set changed $name [expr {$old_base eq $new_base ? "flavor" : "size"}]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters $hold_cell -left 1 -right 1
detailed_placement
set_placement_padding -masters $hold_cell -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set counts {new 0 size 0 flavor 0 moved 0}
set nets {}
dict for {name kind} $changed {
  dict incr counts $kind
  set inst [$block findInst $name]
  set moved [expr {$kind ne "new" && [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
  if {$moved} { dict incr counts moved }
  if {$kind eq "flavor" && !$moved} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
set changed_nets [dict size $nets]

puts "TOP_TIMING_ECO cells: [dict get $counts new] new, [dict get $counts size] resized,\
      [dict get $counts flavor] flavor swaps, [dict get $counts moved] moved; $changed_nets nets on changed cells"

#-------------------------------------------------------------------------------
# Route
#-------------------------------------------------------------------------------
global_route -end_incremental
# In their incremental mode the global and detailed routers leave the old wires
# in place around the changed nets. In R50 that route rerouted the clock nets
# of 16 resized scan flops, whose non-default spacing then broke against the
# rails at 1,700 places that no iteration mended (2,161 violations after 64
# iterations), and twice stopped on an untouched pin beside a moved cell
# (DRT-1231). Every signal and clock wire is therefore removed, the global
# route's guides are kept, and the whole top is routed anew, as the base flow
# routed it.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "TOP_TIMING_ECO route: wires of $destroyed nets removed, guides kept"
# The router can stop on a pin that has no access point (DRT-1231): that
# pin's net is routed anew, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/timing_eco_drc.rpt \
                       -output_maze $::env(RESULTS_DIR)/timing_eco_maze.log} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins] || $attempt >= 3} { error $message }
  foreach {line name} $pins {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net   [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    puts "TOP_TIMING_ECO $name without access, [$net getName] routed anew"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
if {![design_is_routed]} { fail "unrouted nets after the detailed route" }

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC_SOURCE) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "TOP_TIMING_ECO done"
