#-------------------------------------------------------------------------------
# hold_buffers.tcl  Routed hold buffers for the engine's last hold misses
#-------------------------------------------------------------------------------
# Sourced by engine_eco.tcl once the flavor swaps are done, with the extracted
# parasitics and the SDC read.

set hold_buffer_margin 8.0
set hold_buffer_cell   BUFx2_ASAP7_75t_R
set hold_buffer_limit  4
set block              [ord::get_db_block]

# Endpoints
# A scan input fed straight from a register on an earlier gated branch has no
# cell on its path that a flavor swap could slow.
# The slow corner has hold misses of its own, on port registers' paths.
proc hold_slack {pin} {
  set slack ""
  foreach scene {fast slow} {
    set path_end [find_timing_paths -path_delay min -scenes $scene -to $pin -endpoint_path_count 1]
    if {![llength $path_end]} continue
    set value [get_property $path_end slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

set hold_pins {}
foreach scene {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_buffer_margin \
                      -group_path_count 100 -endpoint_path_count 1] {
    lappend hold_pins [get_full_name [get_property $path_end endpoint]]
  }
}
set hold_pins [lsort -unique $hold_pins]
puts "Hold buffers: [llength $hold_pins] endpoints under $hold_buffer_margin ps at the fast or slow corner"

if {[llength $hold_pins]} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment M2-M4 0.15
  set_global_routing_layer_adjustment M5-M6 0.10
  global_route -start_incremental

  set new_buffers  {}
  foreach name $hold_pins {
    for {set count 0} {$count < $hold_buffer_limit} {incr count} {
      set pin [get_pins $name]
      set slack [hold_slack $pin]
      if {$slack eq "" || $slack >= $hold_buffer_margin} break
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < 50.0} {
        puts "  $name: setup slack $setup ps, no buffer"
        break
      }
      set net [get_nets -of_objects $pin]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      set index [llength $new_buffers]
      insert_buffer -buffer_cell $hold_buffer_cell -net $net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_eco_$index -net_name hold_eco_net_$index
      lappend new_buffers hold_eco_$index
      puts "  $name: slack [format %.1f $slack] ps, buffer hold_eco_$index"
    }
  }

  # Placement
  # Only the new buffers move; every other cell keeps its place and wires. A
  # buffer that abutted a scan flop left its SE pin without an access point
  # (DRT-1231), so each keeps a site free on both sides.
  set_placement_padding -masters $hold_buffer_cell -left 1 -right 1
  # insert_buffer appends a number to the name that it is given.
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match hold_eco_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set_placement_padding -masters $hold_buffer_cell -left 0 -right 0

  # Route
  # In its incremental mode the router left 110 violations between the new
  # nets and old wires, which it does not rip up. Every signal wire is
  # removed, the global route's guides are kept, and the block is routed anew.
  global_route -end_incremental
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }

  # The router can stop on an untouched pin that has lost its access point
  # beside its old wire (DRT-1231). That pin's net is routed anew, and the
  # route is run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/hold_buffers_drc.rpt \
                         -output_maze $::env(RESULTS_DIR)/hold_buffers_maze.log} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt >= 4} { error $message }
    foreach {line name} $pins {
      set slash [string last / $name]
      set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set net   [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      puts "Hold buffers: $name without access, [$net getName] routed anew"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "Hold buffers: [llength $new_buffers] buffers on [llength [lsort -unique $hold_pins]] endpoints"
}
