#-------------------------------------------------------------------------------
# clock_leaves.tcl  Late port-register leaves taken up the tree
#-------------------------------------------------------------------------------
# Sourced before global routing, on the tree as the clock stage wrote it. The
# leaf buffers that stand beside far registers put those registers a buffer
# after their branch. Read in this session, the key registers' leaves in the
# south-east corner lay 40 to 49 ps after the mean arrival at the slow corner,
# where the clock stage's own pass had read them within 40 ps (R32). A leaf
# net of port registers whose registers lie more than twice the target after
# the mean is taken one buffer up the tree, once.

# The written SDC leaves the clock ideal until the flow propagates it after
# this hook.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set block  [ord::get_db_block]
set target [expr {$::env(PORT_SKEW_TARGET) * 1e-12}]
estimate_parasitics -placement

# Registers whose worst path starts at an input or ends at an output
set port_registers [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -scenes slow] {
  set end_pin [$end pin]
  set start [get_property $end startpoint]
  if {[$end_pin is_top_level_port]} {
    if {![$start is_top_level_port]} { dict set port_registers [get_full_name [$start instance]] 1 }
  } elseif {[$start is_top_level_port]} {
    dict set port_registers [get_full_name [$end_pin instance]] 1
  }
}

# take_up(net): moves the clock input of the net's driver to the input net of
# the buffer above it, and returns that net's name, or "" where the cell above
# is no buffer. Where the buffer above drives nothing else, that buffer is
# taken up instead.
proc take_up {net} {
  set top ""
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set top [$term getInst] } }
  if {$top eq ""} { return "" }
  set input [$top findITerm [expr {[string match ICG* [[$top getMaster] getName]] ? "CLK" : "A"}]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  set parent ""
  set siblings 0
  foreach term [[$input getNet] getITerms] {
    if {[$term isOutputSignal]} { set parent [$term getInst] } elseif {[$term isInputSignal]} { incr siblings }
  }
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} { return "" }
  if {$siblings < 2} { return [take_up [$input getNet]] }
  set upstream [[$parent findITerm A] getNet]
  if {$upstream eq "NULL"} { return "" }
  $input disconnect
  $input connect $upstream
  return [$upstream getName]
}

set taken [dict create]
set taken_up 0
for {set round 1} {$round <= $::env(PORT_SKEW_ROUNDS)} {incr round} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sums [dict create]
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set leaf_nets [dict create]
  dict for {pin corners} $arrivals {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    dict lappend leaf_nets [[[sta::sta_to_db_pin $pin] getNet] getName] $corners
  }
  set moved 0
  dict for {name rows} $leaf_nets {
    set early 0.0
    set late -1.0
    dict for {corner sum} $sums {
      set mean [expr {$sum / [dict size $arrivals]}]
      foreach row $rows {
        set early [expr {max($early, $mean - [dict get $row $corner])}]
        set late  [expr {max($late, [dict get $row $corner] - $mean)}]
      }
    }
    if {$late - $early <= 2 * $target || [dict exists $taken $name]} continue
    dict set taken $name 1
    set upstream [take_up [$block findNet $name]]
    if {$upstream eq ""} continue
    incr moved
    incr taken_up
    puts [format "Port register leaves: round %d, %s %.1f ps late, taken from %s" $round $name \
      [expr {$late * 1e12}] $upstream]
  }
  estimate_parasitics -placement
  if {!$moved} break
}
puts "Port register leaves: $taken_up taken up, [dict size $port_registers] port registers"
