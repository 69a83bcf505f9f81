#-------------------------------------------------------------------------------
# engine_clock_balance.tcl  Engine clock leaves and port register arrivals
#-------------------------------------------------------------------------------
# Sourced by cts_finish.tcl once the tree and the SRAM taps are built and the
# SDC is read, before timing repair.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_cell $::env(CLOCK_LEAF_CELL)

# sta_pin(term): the timer's pin of an instance terminal. Database names
# escape their brackets, which a list of patterns for get_pins then misses.
proc sta_pin {term} {
  return [sta::find_pin [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
}

#-------------------------------------------------------------------------------
# Delay chains
#-------------------------------------------------------------------------------
# The tree builder delays the ungated registers to the gated branches with
# chains of its root buffer, 36 of the 69 BUFx24 that drew 1.55 mW at idle. A
# stage whose loads, at most four, stand within CLOCK_CHAIN_REACH of it becomes
# a CLOCK_CHAIN_CELL, which is about as fast there and draws a third of the
# power. Stages that drive long wires keep their size: as BUFx2 they put a
# gated branch 170 ps late. Port registers are balanced again below.
set chain_master [[ord::get_db] findMaster $::env(CLOCK_CHAIN_CELL)]
set chain_reach  [expr {round($::env(CLOCK_CHAIN_REACH) * $dbu)}]
set chain_stages 0
set chain_small  0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  incr chain_stages
  set output [$inst findITerm Y]
  lassign [lrange [$output getAvgXY] 1 2] driver_x driver_y
  set loads 0
  set near 1
  foreach term [[$output getNet] getITerms] {
    if {![$term isInputSignal]} continue
    incr loads
    lassign [lrange [$term getAvgXY] 1 2] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $chain_reach} { set near 0 }
  }
  if {$loads <= 4 && $near} {
    $inst swapMaster $chain_master
    incr chain_small
  }
}
puts "Delay chains: $chain_small of $chain_stages stages resized to $::env(CLOCK_CHAIN_CELL)"
estimate_parasitics -placement

#-------------------------------------------------------------------------------
# Clock leaves
#-------------------------------------------------------------------------------
# The tree builder leaves the last buffers of a wide branch, such as the field
# gate's, at the branch points of its H-tree, which the macros push into the
# bands up to 100 um from their registers, so that the slew at those clock
# pins exceeded 60 ps at the typical corner. Clock pins farther than
# CLOCK_LEAF_REACH from their driver get a buffer for each square of half that
# size, beside them. Splitting the near pins of such a net too doubled the
# hold buffers.
set reach  [expr {round($::env(CLOCK_LEAF_REACH) * $dbu)}]
set square [expr {$reach / 2}]
set clock_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend clock_nets $net
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} continue
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

set leaves 0
foreach net $clock_nets {
  set driver ""
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
  if {$driver eq ""} continue
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  set squares [dict create]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![regexp {^(SDF|DFF|ICG)} [[[$load getInst] getMaster] getName]]} continue
    lassign [lrange [$load getAvgXY] 1 2] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    dict lappend squares "[expr {$x / $square}],[expr {$y / $square}]" [list $load $x $y]
  }
  dict for {key loads} $squares {
    for {set first 0} {$first < [llength $loads]} {incr first 16} {
      set group [lrange $loads $first [expr {$first + 15}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach entry $group {
        lassign $entry load x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [sta_pin $load]
      }
      incr leaves
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
                         [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
      insert_buffer -buffer_cell $clock_cell -load_pins $pins -location $location \
        -buffer_name clk_leaf_$leaves -net_name clk_leaf_${leaves}_net
    }
  }
}
puts "Clock leaves: $leaves buffers beside clock pins over $::env(CLOCK_LEAF_REACH) um from their driver"
estimate_parasitics -placement

#-------------------------------------------------------------------------------
# Port registers
#-------------------------------------------------------------------------------
# Sign-off holds every register on a port path within 40 ps of the mean clock
# arrival of all registers, at every corner. The tree builder balances gated
# branches only coarsely, and the command, key and result registers came out
# up to 57 ps early at the slow corner. The branch of a port register that is
# earlier than PORT_SKEW_TARGET, from its clock gate down or from the top of the
# ungated subtree, gets a buffer ahead of its loads, one a round, unless one of
# its port registers is already that late. Within a branch the registers can
# spread by 70 ps, so a branch is centred on the mean rather than pushed to
# one bound. A branch whose centre is more than the target late is taken once
# one buffer up the tree: its top cell's clock input moves to the input net of
# the buffer that drove it, unless that would leave the buffer without loads.
# The key registers otherwise stayed 73 ps after the mean at the slow corner
# (R29), since buffers only ever delay.
set target [expr {$::env(PORT_SKEW_TARGET) * 1e-12}]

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

# reaches_gate(net): whether a clock gate hangs below the net
proc reaches_gate {net} {
  set name [$net getName]
  if {[info exists ::gate_below($name)]} { return $::gate_below($name) }
  set found 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[[$load getInst] getMaster] getName]
    if {[string match ICG* $master]} { set found 1; break }
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$load getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [reaches_gate [$output getNet]]} { set found 1; break }
    }
  }
  set ::gate_below($name) $found
  return $found
}

# branch_net(net): the clock gate's output above a register's clock net, or
# the top of the ungated subtree that holds it
proc branch_net {net} {
  set current $net
  while {1} {
    set driver ""
    foreach term [$current getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} { return $current }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { return $current }
    set upstream [[$driver findITerm A] getNet]
    if {$upstream eq "NULL" || [reaches_gate $upstream]} { return $current }
    set current $upstream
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

# centre(rows, sums, count): how far the registers of a group lie before and
# after the mean, at the worst corner for each
proc centre {rows sums count} {
  set early 0.0
  set late -1.0
  dict for {corner sum} $sums {
    set mean [expr {$sum / $count}]
    foreach row $rows {
      set early [expr {max($early, $mean - [dict get $row $corner])}]
      set late  [expr {max($late, [dict get $row $corner] - $mean)}]
    }
  }
  return [list $early $late]
}

for {set round 1} {$round <= $::env(PORT_SKEW_ROUNDS)} {incr round} {
  array unset ::gate_below
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sums [dict create]
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set branches [dict create]
  dict for {pin corners} $arrivals {
    set inst [$pin instance]
    if {![dict exists $port_registers [get_full_name $inst]]} continue
    dict lappend branches [[branch_net [[sta::sta_to_db_pin $pin] getNet]] getName] $corners
  }
  set moved 0
  dict for {name rows} $branches {
    set early 0.0
    set late -1.0
    dict for {corner sum} $sums {
      set mean [expr {$sum / [dict size $arrivals]}]
      foreach row $rows {
        set early [expr {max($early, $mean - [dict get $row $corner])}]
        set late  [expr {max($late, [dict get $row $corner] - $mean)}]
      }
    }
    set net [$block findNet $name]
    if {$late - $early > 2 * $target} {
      if {[info exists ::taken_up($name)]} continue
      set ::taken_up($name) 1
      set upstream [take_up $net]
      if {$upstream eq ""} continue
      incr moved
      puts [format "Port registers: round %d, %s %.1f ps late, taken from %s" $round $name \
        [expr {$late * 1e12}] $upstream]
      continue
    }
    if {$early - $late <= $target} continue
    set driver ""
    set pins {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term; continue }
      lappend pins [sta_pin $term]
    }
    lassign [lrange [$driver getAvgXY] 1 2] x y
    insert_buffer -buffer_cell $clock_cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_port_${round}_[incr moved] -net_name clk_port_${round}_${moved}_net
    puts [format "Port registers: round %d, %s %.1f ps early, %.1f ps late, buffered" $round $name \
      [expr {$early * 1e12}] [expr {$late * 1e12}]]
  }
  estimate_parasitics -placement
  if {!$moved} break
}

# Leaves
# The clock leaves that stand beside far registers put those registers a
# buffer after their branch: the key registers in the south-east corner came
# out 49.5 ps after the mean at the slow corner once their branch was centred.
# A leaf net of port registers that lies late is taken one buffer up, once.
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
    lassign [centre $rows $sums [dict size $arrivals]] early late
    if {$late - $early <= 2 * $target || [info exists ::taken_up($name)]} continue
    set ::taken_up($name) 1
    set upstream [take_up [$block findNet $name]]
    if {$upstream eq ""} continue
    incr moved
    puts [format "Port register leaves: round %d, %s %.1f ps late, taken from %s" $round $name \
      [expr {$late * 1e12}] $upstream]
  }
  estimate_parasitics -placement
  if {!$moved} break
}

detailed_placement
estimate_parasitics -placement
