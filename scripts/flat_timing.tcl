#-------------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of cls_top through the engine netlists
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Inputs
#-------------------------------------------------------------------------------
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_ENGINE_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_SPEFS FLAT_SDC FLAT_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set files [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
foreach {instance spef} $::env(FLAT_ENGINE_SPEFS) { lappend files $spef }
foreach file $files {
  if {![file readable $file]} { fail "missing file $file" }
}
file mkdir $::env(FLAT_OUT)

set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 10}]
set summary [open $::env(FLAT_OUT)/summary.tsv w]
set started [clock seconds]

#-------------------------------------------------------------------------------
# Liberty
#-------------------------------------------------------------------------------
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

#-------------------------------------------------------------------------------
# Netlists
#-------------------------------------------------------------------------------
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design cls_top

# A cell or module that is not found is linked as an empty black box.
set leaf_cells 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaf_cells
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} { fail "[llength $unlinked] unlinked instances: [lrange $unlinked 0 9]" }

set engines {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "cls_engine"} { lappend engines [get_full_name $instance] }
}
if {![llength $engines]} { fail "cls_top has no cls_engine instance" }
puts [format "%-28s %d leaf cells, engines %s" netlist $leaf_cells $engines]
puts $summary "cells\t$leaf_cells"

#-------------------------------------------------------------------------------
# Parasitics
#-------------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
set read {}
foreach {instance spef} $::env(FLAT_ENGINE_SPEFS) {
  if {$instance ni $engines} { fail "engine SPEF $spef names $instance, which is not a cls_engine instance of cls_top" }
  if {$instance in $read} { fail "$instance has two engine SPEFs" }
  read_spef -path $instance $spef
  lappend read $instance
}
foreach instance $engines {
  if {$instance ni $read} { fail "$instance has no engine SPEF" }
}

# Drivers without a load (unused adder outputs, spare inputs) carry no wire
# and are often left out of the SPEF, so they are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set dangling 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} continue
  if {$section ne "" || ![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { fail "report_parasitic_annotation names $name, which is not found" }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} { if {[[$edges next] role] eq "wire"} { incr loads } }
    $edges finish
  }
  if {$loads} { lappend missing $name } else { incr dangling }
}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> whole partial]} {
  fail "report_parasitic_annotation gave no counts"
}
puts [format "%-28s %d drivers unannotated (%d without loads), %d partially" parasitics $whole $dangling $partial]
puts $summary "unannotated\t[llength $missing]\ndangling\t$dangling\npartially_unannotated\t$partial"
if {[llength $missing] + $partial > $unannotated_limit} {
  fail "[expr {[llength $missing] + $partial}] driven nets lack parasitics (limit $unannotated_limit): [lrange $missing 0 9]"
}

#-------------------------------------------------------------------------------
# Constraints
#-------------------------------------------------------------------------------
# The helper of the SDC takes its reference pins from the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top SDC leaves the fakeram derate to the engine views. Flat, the macros
# are timed directly, so they get the 10% of cls_engine.func.sdc.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts [format "%-28s %s" "reference $clock" $pin]
    puts $summary "reference_$clock\t$pin"
  }
}
foreach clock [all_clocks] {
  puts $summary "period_[get_name $clock]\t[get_property $clock period]"
}

#-------------------------------------------------------------------------------
# Unclocked registers
#-------------------------------------------------------------------------------
# A register counts as clocked when its active edge arrives. OpenSTA passes
# only the falling edge through an ICG whose SE is held at 1 by stock ASAP7
# Liberty, so a register behind it has a clock but no rising arrival.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set active {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} { lappend active [[lindex [$edge timing_arcs] 0] from_edge_name] }
  }
  $edges finish
  if {![llength $active]} { set active {rise fall} }
  set arrived 0
  foreach edge [lsort -unique $active] {
    if {![string match -nocase *inf* [get_property $pin arrival_max_$edge]]} { set arrived 1 }
  }
  if {!$arrived} { lappend unclocked [get_full_name $pin] }
}
puts $summary "unclocked\t[llength $unclocked]"
if {[llength $unclocked]} { fail "[llength $unclocked] register clock pins get no active clock edge: [lrange $unclocked 0 9]" }

#-------------------------------------------------------------------------------
# Slack
#-------------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  puts [format "%-28s WNS %9.2f ps  TNS %11.2f ps  %d endpoints failing" $check $wns $tns $violations]
  puts $summary "${check}_wns\t$wns\n${check}_tns\t$tns\n${check}_failing\t$violations"
}

#-------------------------------------------------------------------------------
# Boundary paths
#-------------------------------------------------------------------------------
set through {}
foreach instance $engines {
  foreach pin [get_pins $instance/*] {
    if {[get_full_name $pin] ne "$instance/core_clk"} { lappend through $pin }
  }
}

# A later arrival query can free these path ends (OpenSTA 3.1 crashed on
# one), so each is written out before anything else is asked.
set crossings [open $::env(FLAT_OUT)/crossings.tsv w]
puts $crossings "check\tslack\tstartpoint\tendpoint"
set boundary_paths 100000
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $through -path_delay $side -group_path_count $boundary_paths -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { fail "no $check path crosses an engine boundary" }
  if {[llength $ends] >= $boundary_paths} { fail "$check boundary paths reach the limit of $boundary_paths, so some are missing" }
  foreach end $ends {
    puts $crossings [join [list $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
  }
  set worst [lindex $ends 0]
  puts [format "%-28s %9.2f ps  %s -> %s  (%d endpoints)" "boundary $check" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [llength $ends]]
  puts $summary "boundary_${check}_wns\t[get_property $worst slack]\nboundary_${check}_endpoints\t[llength $ends]"
}
close $crossings

file delete $::env(FLAT_OUT)/boundary.rpt
foreach side {max min} {
  report_checks -through $through -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 2 >> $::env(FLAT_OUT)/boundary.rpt
}

#-------------------------------------------------------------------------------
# Boundary registers
#-------------------------------------------------------------------------------
# The clock pin of the register that owns a pin, or nothing for a port or a
# clock gate
proc register_clock {pin} {
  if {[get_property $pin is_port]} { return "" }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} { return [get_full_name $other] }
  }
  return ""
}

# Each register in the fan-in of an engine pin is paired with each register
# in its fan-out.
set pairs [open $::env(FLAT_OUT)/boundary_pairs.tsv w]
puts $pairs "boundary_pin\tlaunch_clock_pin\tcapture_clock_pin"
set registers {}
set paired 0
set unpaired 0
foreach pin $through {
  set launches {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [register_clock $start]
    if {$name eq ""} { incr unpaired } else { lappend launches $name }
  }
  set captures {}
  foreach finish [get_fanout -from $pin -endpoints_only -flat] {
    set name [register_clock $finish]
    if {$name eq ""} { incr unpaired } else { lappend captures $name }
  }
  foreach launch $launches {
    foreach capture $captures {
      puts $pairs "[get_full_name $pin]\t$launch\t$capture"
      dict set registers $launch 1
      dict set registers $capture 1
      incr paired
    }
  }
}
close $pairs
if {!$paired} { fail "no register pair crosses an engine boundary" }
puts [format "%-28s %d register pairs, %d registers, %d port or clock gate ends" "boundary registers" $paired [dict size $registers] $unpaired]
puts $summary "boundary_pairs\t$paired\nboundary_registers\t[dict size $registers]\nboundary_other_ends\t$unpaired"

# Clock arrival, the mean of the early and the late rise
proc mean_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set arrivals [open $::env(FLAT_OUT)/boundary_registers.tsv w]
puts $arrivals "clock_pin\tarrival"
foreach name [dict keys $registers] {
  puts $arrivals "$name\t[mean_arrival [sta::find_pin $name]]"
}
close $arrivals

# Engine clock pins, at the first cells inside
foreach instance $engines {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $instance/core_clk]] {
    if {![get_property $pin is_hierarchical] && [string match $instance/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend arrivals [mean_arrival $pin]
    }
  }
  if {![llength $arrivals]} { fail "$instance/core_clk reaches no cell" }
  puts $summary "clock_pin_$instance\t[tcl::mathfunc::min {*}$arrivals]"
}

#-------------------------------------------------------------------------------
# Worst paths
#-------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 > $::env(FLAT_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 > $::env(FLAT_OUT)/hold.rpt

puts $summary "seconds\t[expr {[clock seconds] - $started}]"
close $summary
puts "FLAT DONE"
