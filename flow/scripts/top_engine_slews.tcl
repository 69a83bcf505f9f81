#-------------------------------------------------------------------------------
# top_engine_slews.tcl  Input slew at the engines' pins in the routed top
#-------------------------------------------------------------------------------
# The engine's views time each input's checks at one slew. The top's routed
# wires bring slower edges than the BUFx4 that write_timing_model assumes: at
# the slow corner of R49, half of the 2,528 engine input pins saw more than
# 114 ps and the slowest 308 ps, which made the engine's first cell on the key
# lanes up to 20 ps slower than its view said. This script times the routed
# top of the base flow on its engines' views, with its own parasitics, and
# writes for each engine input the slowest edge that any of the eight copies
# gets, and the fastest (SLEWS_OUT: port, slowest, fastest, ps), the clock
# input among them. engine_view_ocv.tcl times the engine's setup checks at the
# slowest edge, and its clock at the edges that the top gives it. An input
# without an edge gets '-'. Run once for each corner, in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "TOP_ENGINE_SLEWS FAIL $message"
  exit 1
}

foreach name {CORNERS SLEWS_OUT CLS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $::env(CORNERS)] != 1} { fail "one corner a session, not $::env(CORNERS)" }
set corner $::env(CORNERS)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(CLS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cls_engine"} { lappend engines $inst }
}
if {![llength $engines]} { fail "the top has no cls_engine instance" }

set slews {}
set fastest {}
set clocks {}
foreach inst $engines {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set port [$mterm getName]
    set pin [get_pins "[$inst getName]/$port"]
    if {[get_property $pin is_clock]} { dict set clocks $port 1 }
    set slew [get_property $pin slew_max]
    if {[string match -nocase *inf* $slew] || $slew eq "" || $slew <= 0} {
      if {[dict exists $clocks $port]} { fail "clock input $port of [$inst getName] has no edge" }
      if {![dict exists $slews $port]} { dict set slews $port "-"; dict set fastest $port "-" }
      continue
    }
    if {![dict exists $slews $port] || [dict get $slews $port] eq "-" || $slew > [dict get $slews $port]} {
      dict set slews $port $slew
    }
    if {![dict exists $fastest $port] || [dict get $fastest $port] eq "-" || $slew < [dict get $fastest $port]} {
      dict set fastest $port $slew
    }
  }
}
if {![dict size $slews]} { fail "no engine input has a slew" }

set out [open $::env(SLEWS_OUT) w]
puts $out "# Written by flow/scripts/top_engine_slews.tcl: slowest edge at each engine input"
puts $out "# over [llength $engines] copies in the routed top, corner $corner, ps"
puts $out "pin\tslew\tfastest"
set worst 0
set timed 0
foreach port [lsort -dictionary [dict keys $slews]] {
  set slew [dict get $slews $port]
  if {$slew eq "-"} {
    puts $out "$port\t-\t-"
  } else {
    puts $out [format "%s\t%.2f\t%.2f" $port $slew [dict get $fastest $port]]
    incr timed
    if {$slew > $worst} { set worst $slew }
  }
}
close $out
puts [format "TOP_ENGINE_SLEWS %s: %d inputs, %d with an edge, slowest %.1f ps; clock %s" \
        $corner [dict size $slews] $timed $worst [dict keys $clocks]]
