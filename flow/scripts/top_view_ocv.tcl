#-------------------------------------------------------------------------------
# top_view_ocv.tcl  On-chip variation in the top's timing views
#-------------------------------------------------------------------------------
# write_timing_model leaves the SDC's derates (0.95 early, 1.05 late) out of
# the views that it writes, as engine_view_ocv.tcl sets out for the engine's.
# A chip that reads the top's views would then take its input checks as that
# much easier than the top is: the derates reach the views' clock-to-output
# delays at the chip, never their checks. This step times the top as
# write_timing_model did (the database, parasitics and constraints of the
# views' stage, VIEW_STEM), once with the derates set to 1 and once with the
# SDC's, and writes the change of each input's worst setup and hold slack,
# for rising and falling data apart (over all clocks that the view relates
# the input to: the scan enable has checks against both), as a table
# (VIEW_OCV_OUT) that
# engine_view_ocv.py applies to the view. The top's edges at the chip are not
# known here: inputs keep the SDC's BUFx4 and the clocks an ideal edge, as in
# the model, so the outputs' delays do not move and no input gets a slew
# limit. Each input is timed against the clocks that the view relates its
# checks to (VIEW_LIB). Run once for each corner, in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "TOP_VIEW_OCV FAIL $message"
  exit 1
}
foreach name {CORNERS VIEW_OCV_OUT VIEW_STEM VIEW_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $::env(CORNERS)] != 1} { fail "one corner a session, not $::env(CORNERS)" }
set corner $::env(CORNERS)

# Related clock of each pin of the view as written
set related {}
set lib [open $::env(VIEW_LIB)]
set pin ""
foreach line [split [read $lib] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} { set pin $name; continue }
  if {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    if {![dict exists $related $pin] || $clock ni [dict get $related $pin]} { dict lappend related $pin $clock }
  }
}
close $lib
if {![dict size $related]} { fail "$::env(VIEW_LIB) relates no pin to a clock" }

read_db $::env(RESULTS_DIR)/$::env(VIEW_STEM).odb
read_spef $::env(RESULTS_DIR)/$::env(VIEW_STEM).spef

# Constraints: those of the views, without the port delays, whose reference
# pins take the derates too
set sdc_in [open $::env(RESULTS_DIR)/$::env(VIEW_STEM).sdc]
set derates {}
set kept {}
foreach line [split [read $sdc_in] \n] {
  if {[regexp {^\s*set_(input|output)_delay\y} $line]} continue
  if {[regexp {^\s*set_timing_derate\y} $line]} { lappend derates $line; continue }
  lappend kept $line
}
close $sdc_in
if {![llength $derates]} { fail "$::env(VIEW_STEM).sdc sets no derate" }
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
  set name [get_full_name $port]
  if {$name in $clocks || ![dict exists $related $name]} continue
  foreach clock [dict get $related $name] { set_input_delay 0 -clock [get_clocks $clock] -add_delay $port }
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $related $name]} continue
  foreach clock [dict get $related $name] { set_output_delay 0 -clock [get_clocks $clock] -add_delay $port }
  lappend outputs $port
}

proc derates {on} {
  foreach line $::derates {
    if {!$on} { regsub {\s(0|1)\.\d+(\s|$)} $line { 1.0\2} line }
    eval $line
  }
}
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

derates 0
set free_max [slacks $inputs max]
set free_min [slacks $inputs min]
derates 1
set ocv_max  [slacks $inputs max]
set ocv_min  [slacks $inputs min]

set out [open $::env(VIEW_OCV_OUT) w]
puts $out "# Written by flow/scripts/top_view_ocv.tcl: change of each input check (ps) with the"
puts $out "# derates, corner $corner; the outputs' delays keep their values"
puts $out "pin\tcheck\tedge\tchange"
set count 0
set worst {0 "" 0 ""}
foreach {check free ocv index} [list setup $free_max $ocv_max 0 hold $free_min $ocv_min 2] {
  dict for {name edges} $free {
    dict for {edge value} $edges {
      if {![dict exists $ocv $name $edge]} { fail "$name $edge has a $check slack without derates but not with them" }
      set change [expr {$value - [dict get $ocv $name $edge]}]
      puts $out [format "%s\t%s\t%s\t%.3f" $name $check $edge $change]
      incr count
      if {$change > [lindex $worst $index]} { lset worst $index $change; lset worst [expr {$index + 1}] "$name $edge" }
    }
  }
}
foreach port $outputs {
  foreach edge {rise fall} { puts $out "[get_full_name $port]\tdelay\t$edge\t0.000" }
}
close $out
if {!$count} { fail "no input of the top has a timed check" }
puts [format "TOP_VIEW_OCV %s: %d checks; setup up to %.1f ps (%s), hold up to %.1f ps (%s)" $corner $count {*}$worst]
