#-------------------------------------------------------------------------------
# top_gate_place.tcl  Clock gates beside their registers
#-------------------------------------------------------------------------------
# Sourced by top_key_place.tcl after global placement, before legalisation.
# The result output's registers stand at the east end of the north strip,
# beside the result pins, but the global placer put the two lane gates next to
# their enables, 243 um west of their registers' median, and three of lane 1's
# registers and one of lane 0's with them (R42). The tree then ran from a gate
# over a 126 um wire to its root buffer (357.6 ps of slew at the slow corner)
# and on to leaf buffers that stood 55 um from their registers (clock slew up
# to 73 ps at 19 registers at the typical corner, against 60), and the lone
# registers hung on long leaves and were clocked 88 ps after the port
# registers' mean. The table sequencer's eight capture gates stood 17 to
# 138 um from their registers, between the sequencer and the engines; with the
# result output's gates alone moved (R46), their root buffers' inputs read 350
# to 502 ps of slew at global routing. Here each clock gate named in
# TOP_GATE_PLACE goes to the median of its registers, and a register more
# than TOP_RESULT_REACH um from that median goes there too, so that the tree
# builder finds one cluster a gate. The gate is then clocked beside its
# registers, later than where it stood, which makes up for its longer enable
# wire. TOP_GATE_COUNT is the number of gates that the names must match.

proc top_gate_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc top_gate_place {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {int($::env(TOP_RESULT_REACH) * $dbu)}]
  set gates 0
  set pulled 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set listed 0
    foreach pattern $::env(TOP_GATE_PLACE) { if {[string match $pattern $name]} { set listed 1 } }
    if {!$listed || ![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "top_gate_place: [$inst getName] drives no clock net" }
    set registers {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set register [$term getInst]
      if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
        error "top_gate_place: [$inst getName] drives [$register getName], not a register"
      }
      lappend registers $register
    }
    if {![llength $registers]} { error "top_gate_place: [$inst getName] drives no register" }
    set xs {}
    set ys {}
    foreach register $registers {
      lassign [$register getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [top_gate_median $xs]
    set y [top_gate_median $ys]
    foreach register $registers {
      lassign [$register getLocation] rx ry
      if {abs($rx - $x) + abs($ry - $y) <= $reach} continue
      $register setLocation $x $y
      incr pulled
    }
    lassign [$inst getLocation] gx gy
    puts [format "Clock gate: %s from %.1f, %.1f to %.1f, %.1f um beside its %d registers" [$inst getName] \
      [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [llength $registers]]
    $inst setLocation $x $y
    incr gates
  }
  if {$gates != $::env(TOP_GATE_COUNT)} { error "top_gate_place: moved $gates clock gates, expected $::env(TOP_GATE_COUNT)" }
  puts "Clock gates: $pulled registers more than $::env(TOP_RESULT_REACH) um from their gate's median moved to it"
}

top_gate_place
