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
#   lanes, whose edges also reach the engines sharper.
# - Hold of the top's input ports into the engines: their budgets count from
#   the mean clock arrival at the top's own registers, since the engines'
#   registers lie inside their views. Over all registers, as flat timing
#   counts it, the mean came 10 ps earlier at the fast corner in R49, and the
#   engine-2 scan inputs that met hold by 4.9 ps here missed it flat by 5.5
#   ps. A path from an input port into an engine that meets hold at the fast
#   corner by less than ECO_PORT_HOLD_MARGIN gets a buffer beside the engine
#   pin.
# - Slew: an engine input whose edge exceeds the max_transition of the
#   corrected view has its driver taken to the fast flavor.
#
# Only the new and resized cells move: every other cell is locked while the
# placement is legalized. The nets on the changed cells' pins lose their
# wires and are routed again by the detailed router, around the wires that
# stay. The parasitics are the routed base's (ECO_SPEF); new nets have none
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

# Neighbours
# Twice in R50 the router stopped in its third iteration with DRT-1231 on an
# untouched flop beside a moved or resized cell (a scan input, a data input),
# whose old wire then blocked the pin's last access point, and each restart
# began the whole route again. The signal nets of every cell within
# ECO_NEIGHBOUR um of a changed one are routed again as well.
set reach [expr {round([expr {[info exists ::env(ECO_NEIGHBOUR)] ? $::env(ECO_NEIGHBOUR) : 2.0}] * $dbu)}]
set boxes {}
dict for {name kind} $changed {
  set inst [$block findInst $name]
  if {$kind eq "flavor" && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  foreach area $boxes {
    lassign $area a0 b0 a1 b1
    if {$x1 < $a0 || $x0 > $a1 || $y1 < $b0 || $y0 > $b1} continue
    incr neighbours
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets [$net getName] $net
    }
    break
  }
}
puts "TOP_TIMING_ECO cells: [dict get $counts new] new, [dict get $counts size] resized,\
      [dict get $counts flavor] flavor swaps, [dict get $counts moved] moved, $neighbours neighbours;\
      [dict size $nets] nets to route ($changed_nets on changed cells)"

#-------------------------------------------------------------------------------
# Route
#-------------------------------------------------------------------------------
global_route -end_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# The router can stop on an untouched pin that has lost its access point
# beside its old wire (DRT-1231): that pin's net is routed anew, and the route
# runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/timing_eco_drc.rpt} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins] || $attempt >= 4} { error $message }
  foreach {line name} $pins {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net   [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    puts "TOP_TIMING_ECO $name without access, [$net getName] routed anew"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC_SOURCE) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "TOP_TIMING_ECO done"
