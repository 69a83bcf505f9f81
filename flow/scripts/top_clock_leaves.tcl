#-------------------------------------------------------------------------------
# top_clock_leaves.tcl  Far registers of a leaf on buffers of their own
#-------------------------------------------------------------------------------
# Sourced by top_clock_balance.tcl once the tree of the top's flops is built,
# before the balance. The north strip is 35 um high and 780 um long, and the
# tree builder's leaves there took registers up to 150 um apart: one leaf
# drove the table sequencer's done and start flags of three engines from
# 410 um to 559 um along the strip, and its far flag saw 161.4 ps of clock
# slew at the typical corner (sign-off's limit is 60 ps), as did 31 other
# registers on such leaves (R42). Each leaf net, a buffer that drives
# registers' clock pins alone, whose registers lie more than TOP_LEAF_REACH
# um from the buffer, is cut along the strip into groups no longer than twice
# that: the buffer goes to the middle of its first group and a copy of it,
# on the same input net, to the middle of each other group. Every register
# then stays one buffer below the same node, and the balance that follows
# sees the new leaves.

proc top_leaf_center {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [lrange [$term getAvgXY] 1 2] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

proc top_clock_leaves {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {int($::env(TOP_LEAF_REACH) * $dbu)}]
  set split 0
  set added 0
  foreach net [$block getNets] {
    set driver ""
    set loads {}
    set other 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        if {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
          lappend loads $term
        } else {
          incr other
        }
      }
    }
    if {$driver eq "" || $other || [llength $loads] < 2 || [llength [$net getBTerms]]} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} continue
    lassign [lrange [$driver getAvgXY] 1 2] dx dy
    set far 0
    foreach term $loads {
      lassign [lrange [$term getAvgXY] 1 2] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} { incr far }
    }
    if {!$far} continue

    # Groups along the strip, each no longer than twice the reach
    set keyed [lsort -integer -index 0 [lmap term $loads { list [lindex [$term getAvgXY] 1] $term }]]
    set groups {}
    set group {}
    set start ""
    foreach item $keyed {
      lassign $item x term
      if {$start ne "" && $x - $start > 2 * $reach} {
        lappend groups $group
        set group {}
        set start ""
      }
      if {$start eq ""} { set start $x }
      lappend group $term
    }
    lappend groups $group
    if {[llength $groups] < 2} {
      # One group: the buffer moves to its middle
      lassign [top_leaf_center $loads] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "Clock leaf %s: %s moved to %.1f, %.1f um, the middle of its %d registers" [$net getName] \
        [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads]]
      incr split
      continue
    }
    set index 0
    foreach group $groups {
      lassign [top_leaf_center $group] x y
      if {$index == 0} {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      } else {
        set name  "clk_leaf_${::top_leaf_index}"
        incr ::top_leaf_index
        set copy  [odb::dbInst_create $block [$buffer getMaster] $name]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set leaf  [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $leaf
        foreach term $group {
          $term disconnect
          $term connect $leaf
        }
        incr added
      }
      incr index
    }
    puts [format "Clock leaf %s: %d registers in %d groups along the strip, %d buffers added" [$net getName] \
      [llength $loads] [llength $groups] [expr {[llength $groups] - 1}]]
    incr split
  }
  puts "Clock leaves: $split leaf nets with registers over $::env(TOP_LEAF_REACH) um away, $added buffers added"
}

set ::top_leaf_index 0
top_clock_leaves
global_connect
