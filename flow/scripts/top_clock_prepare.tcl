#-------------------------------------------------------------------------------
# top_clock_prepare.tcl  Engine clock pins leave the clock net
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] cts_prepare.tcl]

# Engine clock pins
# The tree builder balances a hardened block by the insertion delay of its
# view, and padded every register leaf of the top with up to about 40 delay
# buffers against the engines' latency (R13); with the engines on a trunk of
# their own behind a buffer, it padded the flops' branches with 207 delay
# buffers, 195 ps past the engines' mean, and hold repair then ran out of
# buffers (RSZ-0060). The engines' clock pins therefore leave the clock net
# until the tree of the flops is built; top_clock_balance.tcl then gives them a
# trunk of their own and delays the flops' tree at the port by their latency.
set ::macro_clock_pins {}
set ::macro_clock_net  ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cls_engine"} continue
  set pin [$inst findITerm core_clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 940 "[$inst getName] has no connected clock pin"
  }
  set net [[$pin getNet] getName]
  if {$::macro_clock_net ne "" && $net ne $::macro_clock_net} {
    utl::error FLW 941 "[$inst getName] is clocked by $net, not $::macro_clock_net"
  }
  set ::macro_clock_net $net
  lappend ::macro_clock_pins [list [$inst getName] core_clk cls_engine]
  $pin disconnect
}
puts "Engine clock pins taken off the clock net: [llength $::macro_clock_pins]"

# Group roots
# The key input, the result output, the reset pipeline and each half of the
# result gather hang from a root of their own beside their clock gates and
# ungated registers (the key input's copy of the core reset stage goes with
# the key input). Under the strips' roots the tree builder padded the strips'
# long register trees to their slowest gated branch: at sign-off the port
# registers lay from 34 ps before the mean arrival of all registers (result
# data) to 85 ps after it (key valids), against 40 ps (R24), and the gather's
# gates stood high in the north tree. The roots join the strips' trees below,
# as sinks of the north and south roots. Taken straight from the clock net,
# they spread its tree over the die, and one unbuffered wire of that tree took
# 324 ps at global routing (R26). top_clock_balance.tcl delays each root until
# its registers meet the mean.
set ::group_roots [dict create \
  key         {u_key_input.* u_reset_pipeline.top_rst_n_key*} \
  result      {u_result_output.*} \
  reset       {u_reset_pipeline.*} \
  gather_west {u_gather_west.*} \
  gather_east {u_gather_east.*}]

proc top_group_roots {} {
  set block  [ord::get_db_block]
  set net    [$block findNet $::macro_clock_net]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  dict for {group patterns} $::group_roots {
    set members {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set name [string map {\\ {}} [[$term getInst] getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name]} { lappend members $term; break }
      }
    }
    if {![llength $members]} { utl::error FLW 956 "No clock sinks in the $group group" }
    set sum_x 0
    set sum_y 0
    foreach term $members {
      lassign [lrange [$term getAvgXY] 1 2] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set inst [odb::dbInst_create $block $master clk_${group}_root]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clk_${group}_net]
    $leaf setSigType CLOCK
    [$inst findITerm Y] connect $leaf
    [$inst findITerm A] connect $net
    foreach term $members {
      $term disconnect
      $term connect $leaf
    }
    puts [format "Group root: %d sinks of the %s group on clk_%s_root at %.1f, %.1f um" [llength $members] $group $group \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
top_group_roots

# North and south roots
# The top routes on M1 to M7 and crosses the engine row on M7 only, which runs
# north to south. The tree builder spread one H-tree over all the flops, the
# north strip's and the south strip's, with branch points in the middle of the
# engine row; its branches from one channel to the next then went round the
# engines through a strip, up to 400 um of wire behind one buffer (341 ps at
# the slow corner on global-route parasitics), and the flops' latency reached
# 1,474 ps (R18). The flops and gates on the clock net are therefore split at
# the middle of the row between two roots, one in each strip, so that each
# tree stays within its strip and the channels that it reaches.
proc top_clock_split {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set net    [$block findNet $::macro_clock_net]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set groups [dict create north {} south {}]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [lrange [$term getAvgXY] 1 2] x y
    dict lappend groups [expr {$y > $middle ? "north" : "south"}] [list $term $x]
  }
  foreach side {north south} {
    set members [dict get $groups $side]
    if {![llength $members]} { utl::error FLW 948 "No clock sinks in the $side half" }
    set sum 0
    foreach member $members { incr sum [lindex $member 1] }
    set x [expr {$sum / [llength $members]}]
    set y [expr {$side eq "north" ? [$core yMax] - int(15 * $dbu) : [$core yMin] + int(10 * $dbu)}]
    set inst [odb::dbInst_create $block $master clk_${side}_root]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clk_${side}_net]
    $leaf setSigType CLOCK
    [$inst findITerm Y] connect $leaf
    [$inst findITerm A] connect $net
    foreach member $members {
      set term [lindex $member 0]
      $term disconnect
      $term connect $leaf
    }
    puts [format "Clock split: %d sinks on the %s root at %.1f um" [llength $members] $side [expr {$x / double($dbu)}]]
  }
}
top_clock_split
