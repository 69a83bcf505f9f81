#-------------------------------------------------------------------------------
# engine_view_ocv.tcl  On-chip variation and input slew in the engine's views
#-------------------------------------------------------------------------------
# write_timing_model times the engine without the SDC's derates (0.95 early,
# 1.05 late, 0.90 and 1.10 on the fakerams) and with each input driven by the
# SDC's BUFx4 alone. Its setup and hold checks at the inputs are scalars, and
# the top's derates reach only the views' delay arcs, never their checks. On
# the engine of R49 the slow view's setup check at key_lane0[125] read
# -185.4 ps, the clock-to-register and input-to-register delays without
# derate, where the derated paths give -156.4 ps. The top then read a path into
# u_engine7's key registers at +1.6 ps that flat timing, with the derates and
# the top's 144 ps input slew at that pin, read at -43.4 ps.
#
# This step times the engine as write_timing_model did (the same database,
# parasitics and drive), then with the SDC's derates and the edges that the
# routed top gives the engine (VIEW_INPUT_SLEWS, from top_engine_slews.tcl),
# and moves each input's setup and hold check by the change of its worst
# slack, for rising and falling data apart. Setup is timed with each input's
# slowest edge at the top times VIEW_SLEW_MARGIN, which becomes the input's
# max_transition, so that the top's timing fails where its edge gets slower
# than the view assumes; hold keeps the BUFx4's sharper edge. The outputs'
# clock-to-output delays move by the clock's edge alone, since the top's
# derates reach the views' delays. The changes and limits go to VIEW_OCV_OUT
# as a table that engine_view_ocv.py applies to the view. Run once for each
# corner, in a session of its own, as the views are written.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "ENGINE_VIEW_OCV FAIL $message"
  exit 1
}

foreach name {CORNERS VIEW_OCV_OUT VIEW_INPUT_SLEWS VIEW_SLEW_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $::env(CORNERS)] != 1} { fail "one corner a session, not $::env(CORNERS)" }
set corner $::env(CORNERS)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints: those of the views, without the port delays, whose reference
# pins take the derates too. Every input but the clock gets a delay of 0, as
# in the model.
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [split [read $sdc_in] \n]
close $sdc_in
set derates {}
set drives {}
set kept {}
foreach line $lines {
  if {[regexp {^\s*set_(input|output)_delay\y} $line]} continue
  if {[regexp {^\s*set_timing_derate\y} $line]} { lappend derates $line; continue }
  if {[regexp {^\s*set_driving_cell\y} $line]} { lappend drives $line; continue }
  lappend kept $line
}
if {![llength $drives]} { fail "6_final.sdc sets no driving cell" }
if {![llength $derates]} { fail "6_final.sdc sets no derate" }
set sdc_path $::env(VIEW_OCV_OUT).sdc
set sdc_out [open $sdc_path w]
puts $sdc_out [join $kept \n]
close $sdc_out
read_sdc $sdc_path
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set clocks {}
foreach clock [all_clocks] { lappend clocks {*}[get_full_name [get_property $clock sources]] }
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} { lappend inputs $port }
}
set outputs [all_outputs]
set_input_delay  0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk $outputs

proc derates {on} {
  if {$on} {
    foreach line $::derates { eval $line }
  } else {
    foreach line $::derates {
      regsub {\s(0|1)\.\d+(\s|$)} $line { 1.0\2} line
      eval $line
    }
  }
}

# slacks(ports, side): {port {rise slack fall slack}} of every timed port
proc slacks {ports side} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {[string match -nocase *inf* $slack] || $slack eq ""} continue
      dict set found $name $edge $slack
    }
  }
  return $found
}

# Edges at the top, one line a port: the slowest and the fastest edge over the
# engine's copies in ps, or '-' for an input without one. Every input, the
# clock too, must be listed.
set slowest {}
set fastest {}
set slews_in [open $::env(VIEW_INPUT_SLEWS)]
foreach line [split [read $slews_in] \n] {
  if {$line eq "" || [string match #* $line] || $line eq "pin\tslew\tfastest"} continue
  set fields [split $line \t]
  if {[llength $fields] != 3} { fail "$::env(VIEW_INPUT_SLEWS): cannot read: $line" }
  lassign $fields name slow fast
  foreach value [list $slow $fast] {
    if {$value ne "-" && ![string is double -strict $value]} { fail "$::env(VIEW_INPUT_SLEWS): cannot read: $line" }
  }
  dict set slowest $name $slow
  dict set fastest $name $fast
}
close $slews_in
set names $clocks
foreach port $inputs { lappend names [get_full_name $port] }
foreach name [dict keys $slowest] {
  if {$name ni $names} { fail "$::env(VIEW_INPUT_SLEWS) names $name, which is no input of the engine" }
}
foreach name $names {
  if {![dict exists $slowest $name]} { fail "$name has no edge in $::env(VIEW_INPUT_SLEWS)" }
}
set limits {}
foreach port $inputs {
  set name [get_full_name $port]
  if {[dict get $slowest $name] ne "-"} {
    dict set limits $name [expr {ceil([dict get $slowest $name] * $::env(VIEW_SLEW_MARGIN))}]
  }
}
set clock_ports {}
foreach name $clocks {
  if {[dict get $slowest $name] eq "-"} { fail "clock input $name has no edge in $::env(VIEW_INPUT_SLEWS)" }
  lappend clock_ports [get_ports $name]
}
proc clock_edge {which} {
  foreach port $::clock_ports {
    set name [get_full_name $port]
    set value [expr {$which eq "none" ? 0 : [dict get [set ::$which] $name]}]
    set_input_transition $value $port
  }
}

# The timings
# write_timing_model's own: no derate, a BUFx4 at each input, an ideal edge
# at the clock. Setup against it: the derates, each input's slowest edge with
# the margin (or the BUFx4 where the top gives none), and the clock's fastest
# edge, which clocks the registers earliest; also the BUFx4 edge, where that
# is the worse. Hold: the derates, the BUFx4 edge and the clock's slowest
# edge. The outputs' clock-to-output delays move by the clock's slowest edge
# alone, since the top derates the views' delays itself.
# OpenSTA takes a port's driving cell before its input slew, so the slews are
# set first and the driving cells of the SDC afterwards.
derates 1
clock_edge fastest
foreach port $inputs {
  set name [get_full_name $port]
  if {[dict exists $limits $name]} { set_input_transition [dict get $limits $name] $port }
}
foreach line $drives {
  if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> name]} { fail "6_final.sdc: cannot read: $line" }
  if {![dict exists $limits $name]} { eval $line }
}
set slew_max [slacks $inputs max]
foreach line $drives { eval $line }
set ocv_max  [slacks $inputs max]
clock_edge slowest
set ocv_min  [slacks $inputs min]
derates 0
set late_out [slacks $outputs max]
clock_edge none
set free_max [slacks $inputs max]
set free_min [slacks $inputs min]
set free_out [slacks $outputs max]
if {[info exists ::env(VIEW_OCV_PROBE)]} {
  foreach {name edge} $::env(VIEW_OCV_PROBE) {
    if {[dict exists $free_out $name]} {
      puts [format "ENGINE_VIEW_OCV probe %s %s: output slack free %.2f clock edge %.2f" \
              $name $edge [dict get $free_out $name $edge] [dict get $late_out $name $edge]]
      continue
    }
    puts [format "ENGINE_VIEW_OCV probe %s %s: setup slack free %.2f ocv %.2f slew %.2f, hold slack free %.2f ocv %.2f" \
            $name $edge [dict get $free_max $name $edge] [dict get $ocv_max $name $edge] [dict get $slew_max $name $edge] \
            [dict get $free_min $name $edge] [dict get $ocv_min $name $edge]]
  }
}

set out [open $::env(VIEW_OCV_OUT) w]
puts $out "# Written by flow/scripts/engine_view_ocv.tcl: change of each input check, of each output's"
puts $out "# delay and each input's slew limit (ps), corner $corner, edges of $::env(VIEW_INPUT_SLEWS),"
puts $out "# inputs' slowest times $::env(VIEW_SLEW_MARGIN)"
puts $out "pin\tcheck\tedge\tchange"
dict for {name limit} $limits {
  puts $out [format "%s\tmax_transition\t-\t%.1f" $name $limit]
}
set count 0
set worst {0 "" 0 "" 0 ""}
dict for {name edges} $free_max {
  dict for {edge free} $edges {
    if {![dict exists $ocv_max $name $edge] || ![dict exists $slew_max $name $edge]} {
      fail "$name $edge has a setup slack without derates but not with them"
    }
    set late [expr {min([dict get $ocv_max $name $edge], [dict get $slew_max $name $edge])}]
    set change [expr {$free - $late}]
    puts $out [format "%s\tsetup\t%s\t%.3f" $name $edge $change]
    incr count
    if {$change > [lindex $worst 0]} { lset worst 0 $change; lset worst 1 "$name $edge" }
  }
}
dict for {name edges} $free_min {
  dict for {edge free} $edges {
    if {![dict exists $ocv_min $name $edge]} { fail "$name $edge has a hold slack without derates but not with them" }
    set change [expr {$free - [dict get $ocv_min $name $edge]}]
    puts $out [format "%s\thold\t%s\t%.3f" $name $edge $change]
    incr count
    if {$change > [lindex $worst 2]} { lset worst 2 $change; lset worst 3 "$name $edge" }
  }
}
dict for {name edges} $free_out {
  dict for {edge free} $edges {
    if {![dict exists $late_out $name $edge]} { fail "$name $edge has a slack with an ideal clock edge but not with the top's" }
    set change [expr {$free - [dict get $late_out $name $edge]}]
    puts $out [format "%s\tdelay\t%s\t%.3f" $name $edge $change]
    incr count
    if {abs($change) > abs([lindex $worst 4])} { lset worst 4 $change; lset worst 5 "$name $edge" }
  }
}
close $out
if {!$count} { fail "no port of the engine has a timed check or delay" }
puts [format "ENGINE_VIEW_OCV %s: %d checks and delays; setup up to %.1f ps (%s), hold up to %.1f ps (%s), delay up to %.1f ps (%s)" \
        $corner $count {*}$worst]
