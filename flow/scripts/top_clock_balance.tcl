#-------------------------------------------------------------------------------
# top_clock_balance.tcl  Engine trunk and the flops' delay at the clock port
#-------------------------------------------------------------------------------
# Sourced by cts_finish.tcl once the tree of the top's flops is built and the
# SDC is read, before timing repair. The engines' clock pins, which
# top_clock_prepare.tcl took off the clock net, get a trunk of their own, each
# engine is trimmed to the latest, and the earlier side is then delayed at the
# port until the mean late arrival of the engines' port registers (their clock
# pins plus the latency measured on the finished engine) meets that of the
# top's boundary registers at the slow corner. The group roots are then delayed
# until their registers meet the mean arrival of all the top's registers.

set block [ord::get_db_block]

# Far registers of the tree's leaves on buffers of their own
source [file join [file dirname [info script]] top_clock_leaves.tcl]
estimate_parasitics -placement

# Engine trunk
# An H-tree of buffers in the north strip, above the engines' clock pins, from
# a root at the middle of the row next to the clock port (top_pins.tcl). A
# single net with repeaters along it clocked the engines from 54 to 621 ps. The
# tree's long branches get repeaters as the tree builder's own do, and the
# same geometry in every branch gives each the same delay.
set dbu      [$block getDbUnitsPerMicron]
set port_net [$block findNet $::macro_clock_net]
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::trunk_index  0

# Views before the engine's tree
# ORFS writes an abstract with ideal clocks when its source has no tree yet.
# The arcs of the floorplan's and the placement's views then start at the
# clock pin, and the pin carries the placed engine's whole clock net (474.8 fF
# at the slow corner on the placed engine). The trunk's lowest buffers drove
# two such pins, and a trim buffer at one of them made both it and its
# neighbour earlier (FLW-0955, -82.4 ps). With these views each engine gets a
# buffer of its own at its clock pin, which the trunk and the trims drive.
set ::ideal_views [expr {[info exists ::env(ENGINE_VIEW_SOURCE)] && $::env(ENGINE_VIEW_SOURCE) in {2_floorplan 3_place}}]
set ::pin_buffers [dict create]
if {$::ideal_views} {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set term [[$block findInst $inst_name] findITerm $pin_name]
    lassign [lrange [$term getAvgXY] 1 2] x y
    set inst [odb::dbInst_create $block $master ${inst_name}_clock_pin]
    $inst setLocation $x [expr {$y + 2 * $dbu}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${inst_name}_clock_pin_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $term connect $net
    dict set ::pin_buffers $inst_name [$inst findITerm A]
  }
  puts "Engine pin buffers: [dict size $::pin_buffers] for the $::env(ENGINE_VIEW_SOURCE) views"
}

set sinks {}
set strip_y 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set term [[$block findInst $inst_name] findITerm $pin_name]
  if {[dict exists $::pin_buffers $inst_name]} { set term [dict get $::pin_buffers $inst_name] }
  lassign [lrange [$term getAvgXY] 1 2] x y
  lappend sinks [list $x $y $term]
  set strip_y [expr {max($strip_y, $y + 3 * $dbu)}]
}
set ::trunk_y $strip_y
set sinks [lsort -integer -index 0 $sinks]

# trunk_node(sinks): a buffer midway between the two halves' nodes; its input
proc trunk_node {sinks} {
  if {[llength $sinks] == 1} { return [lindex $sinks 0] }
  set half  [expr {[llength $sinks] / 2}]
  set west  [trunk_node [lrange $sinks 0 [expr {$half - 1}]]]
  set east  [trunk_node [lrange $sinks $half end]]
  set x     [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
  set block [ord::get_db_block]
  set name  [expr {[llength $sinks] == [llength $::macro_clock_pins] ? "clk_macro_root" : "clk_trunk_[incr ::trunk_index]"}]
  set inst  [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation $x $::trunk_y
  $inst setPlacementStatus PLACED
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [lindex $west 2] connect $net
  [lindex $east 2] connect $net
  return [list $x $::trunk_y [$inst findITerm A]]
}
set root [trunk_node $sinks]
[lindex $root 2] connect $port_net
set ::trunk_location [list [ord::dbu_to_microns [lindex $root 0]] [ord::dbu_to_microns $::trunk_y]]
global_connect
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# late_arrival(pin): the latest rising arrival of the clock at a pin, slow corner
proc late_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 942 "No core_clk arrival at [get_full_name $pin]: $text"
  }
  return $late
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [late_arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

# Boundary registers
# The top's registers that reach an engine pin in one path, through every pin
# but the clock, the scan pins and the scan enable. The balance holds their
# mean against that of the engines' port registers, which face them, and not
# against all the flops: in R22 the engines' port registers were clocked 54 to
# 94 ps after the top's, with the mean of all flops balanced.
proc boundary_walk {net direction} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$direction eq "back"} {
      set terms [list [$net getFirstOutput]]
    } else {
      set terms {}
      foreach term [$net getITerms] { if {[$term isInputSignal]} { lappend terms $term } }
    }
    foreach term $terms {
      if {$term eq "NULL"} continue
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found [get_pins [$inst getName]/CLK]
      } elseif {![regexp {^(ICG|cls_engine|fakeram)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
          if {($direction eq "back" && [$other isInputSignal]) || ($direction eq "forward" && [$other isOutputSignal])} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set boundary {}
foreach entry $::macro_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {$name in {core_clk scan_en} || [string match scan_* $name]} continue
    foreach pin [boundary_walk [$term getNet] [expr {[$term isInputSignal] ? "back" : "forward"}]] {
      dict set boundary [get_full_name $pin] $pin
    }
  }
}
set register_pins [dict values $boundary]
if {![llength $register_pins]} { utl::error FLW 953 "No register of the top faces an engine pin" }

# Engine port registers
# The views stage measures their mean late arrival behind the clock port on the
# finished engine at the slow corner (engine_clock.tcl). An SRAM's clock pin
# is its register.
#
# Views with ideal clocks put their port registers at the clock pin, 0 ps
# here. A clock file beside such views is left over from an earlier build of
# the finished engine and is not read.
proc macro_latency {master} {
  if {$::ideal_views} { return 0.0 }
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master}_slow.lib"} continue
    set path [file join [file dirname $file] ${master}_clock.txt]
    if {![file readable $path]} { utl::error FLW 944 "No port register latency of $master: $path is missing" }
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {port_register_latency_slow ([-0-9.]+)} $text -> latency]} {
      utl::error FLW 949 "No port_register_latency_slow in $path"
    }
    return $latency
  }
  return 0.0
}

set macro_pins {}
set macro_latencies {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name master
  lappend macro_pins [get_pins $inst_name/$pin_name]
  lappend macro_latencies [macro_latency $master]
}
set macro_latency 0.0
foreach latency $macro_latencies { set macro_latency [expr {$macro_latency + $latency / [llength $macro_latencies]}] }
puts [format "Engine port registers: %.1f ps behind the clock pin%s" $macro_latency \
        [expr {$::ideal_views ? ", on the views' ideal clocks" : ""}]]

proc balance_gap {} {
  upvar macro_pins macro_pins register_pins register_pins macro_latency macro_latency
  return [expr {[mean_late_arrival $macro_pins] + $macro_latency - [mean_late_arrival $register_pins]}]
}

# Engine trim
# The trunk's branches differ after repair (engines 0 to 3 at 371 ps and 4 to
# 7 at 347 ps in R22), so each earlier engine gets delay buffers at its clock
# pin, or ahead of its pin buffer, until it is within half a stage of the
# latest.
set latest 0.0
foreach pin $macro_pins { set latest [expr {max($latest, [late_arrival $pin])}] }
foreach pin $macro_pins {
  set name  [get_full_name $pin]
  set term  [$block findITerm $name]
  lassign [lrange [$term getAvgXY] 1 2] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 2 * $dbu}]]]
  set inst  [lindex [split $name /] 0]
  set loads $pin
  if {[dict exists $::pin_buffers $inst]} { set loads [get_pins ${inst}_clock_pin/A] }
  set stage 0
  set step  20.0
  set early [expr {$latest - [late_arrival $pin]}]
  while {$early > $step / 2.0} {
    if {$stage == 20} { utl::error FLW 954 "$name still $early ps early after 20 trim buffers" }
    incr stage
    set buffer ${inst}_clock_trim_$stage
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    # The inserted buffer now drives the loads, whatever its name.
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]
    set loads  [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    estimate_parasitics -placement
    set previous $early
    set early [expr {$latest - [late_arrival $pin]}]
    set step  [expr {$previous - $early}]
    if {$step <= 0.0} { utl::error FLW 955 "Trim stage $stage at $name moved it by $step ps" }
  }
  puts [format "Clock trim: %s with %d buffers, %.1f ps before the latest engine" $name $stage $early]
}

# Aim
# The routed tree of the top's flops ran 69 ps faster than its estimate here
# (R22: boundary registers at 743 ps on placement parasitics at this step and
# 672 ps on the final extraction, after the later repairs moved its upper
# buffers to SLVT), while the engines' trunk kept its estimate (369 and
# 371 ps). The engines are aimed that much early.
set aim -69.0

# The earlier side hangs from its net through a chain of buffers, one added
# at a time until the two mean arrivals are within half a stage of the aim.
set root [$block findInst clk_macro_root]
set gap  [balance_gap]
puts [format "Clock balance: engine port registers %.1f ps after the top's boundary registers (%d engines, port register latency %.1f ps, %d registers)" \
        $gap [llength $macro_pins] $macro_latency [llength $register_pins]]
if {$gap < $aim} {
  set side        macro
  set chain_loads [get_pins clk_macro_root/A]
  set location    [lrange [[$root findITerm A] getAvgXY] 1 2]
  set location    [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
} else {
  set side        register
  set chain_loads {}
  set location    $::trunk_location
  foreach term [$port_net getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getName] ne "clk_macro_root"} {
      lappend chain_loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      # The chain stands beside the flops' tree root, not at the port, so that
      # its last stage drives no long wire (a first stage at the port moved
      # the balance by 69 to 78 ps).
      lassign [lrange [$term getAvgXY] 1 2] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
set gap [expr {$gap - $aim}]
set sign  [expr {$gap < 0 ? -1 : 1}]
set stage 0
set step  20.0
while {$sign * $gap > $step / 2.0} {
  if {$stage == 60} { utl::error FLW 946 "Clock balance still $gap ps off after 60 delay buffers" }
  incr stage
  set name clk_${side}_delay_$stage
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $chain_loads -location $location \
    -buffer_name $name -net_name ${name}_net
  # The inserted buffer now drives the chain's loads, whatever its name.
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $chain_loads 0]] -filter "direction==output"]
  set buffer [get_cells -of_objects $driver]
  if {[get_property $buffer ref_name] ne "BUFx4f_ASAP7_75t_L"} {
    utl::error FLW 947 "Delay stage $stage: [get_full_name $driver] drives the chain, not a new buffer"
  }
  set chain_loads [get_pins [get_full_name $buffer]/A]
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[balance_gap] - $aim}]
  set step [expr {abs($gap - $previous)}]
  if {$step <= 0.0} { utl::error FLW 945 "Delay stage $stage moved the balance by $step ps" }
}
puts [format "Clock balance: %d delay buffers ahead of the %s side, engine port registers %.1f ps after the top's, aimed at %.1f" \
        $stage $side [expr {$gap + $aim}] $aim]
foreach pin $macro_pins {
  puts [format "Clock balance: %s at %.1f ps" [get_full_name $pin] [late_arrival $pin]]
}

# Group roots
# Each group root (top_clock_prepare.tcl) gets delay buffers at its input until
# the mean arrival of its registers lies within half a stage of the mean of
# all the top's registers at the slow corner. The port budgets count from that
# mean, and sign-off holds every port register within 40 ps of it at each
# corner. Arrivals are taken as the SDC's at_mean_arrival takes them.
proc root_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        dict set found [get_full_name [get_pins [$inst getName]/CLK]] 1
      }
    }
  }
  return $found
}

# group_offsets(members): {corner {mean offset, earliest, latest}} of the
# members' arrivals against the mean of all registers, in ps
proc group_offsets {members} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set result {}
  dict for {corner mean} $means {
    set offsets {}
    dict for {pin corners} $pins {
      if {[dict exists $members [get_full_name $pin]]} {
        lappend offsets [expr {([dict get $corners $corner] - $mean) * 1e12}]
      }
    }
    dict set result $corner [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
                               [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return $result
}

foreach group [dict keys $::group_roots] {
  set root    [$block findInst clk_${group}_root]
  set members [root_registers [[$root findITerm Y] getNet]]
  set offsets [group_offsets $members]
  if {![dict exists $offsets slow]} { utl::error FLW 957 "No slow corner among [dict keys $offsets]" }
  set location [lrange [[$root findITerm A] getAvgXY] 1 2]
  set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  set chain_loads [get_pins clk_${group}_root/A]
  set gap   [lindex [dict get $offsets slow] 0]
  set stage 0
  set step  20.0
  while {$gap < -$step / 2.0} {
    if {$stage == 40} { utl::error FLW 958 "clk_${group}_root still $gap ps early after 40 delay buffers" }
    incr stage
    set name clk_${group}_delay_$stage
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $chain_loads -location $location \
      -buffer_name $name -net_name ${name}_net
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $chain_loads 0]] -filter "direction==output"]
    set chain_loads [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    estimate_parasitics -placement
    set previous $gap
    set offsets [group_offsets $members]
    set gap  [lindex [dict get $offsets slow] 0]
    set step [expr {$gap - $previous}]
    if {$step <= 0.0} { utl::error FLW 959 "Delay stage $stage of clk_${group}_root moved its registers by $step ps" }
  }
  dict for {corner figures} $offsets {
    puts [format "Group balance: clk_%s_root with %d delay buffers, %d registers at %+.1f ps from the mean of all registers (%+.1f to %+.1f), %s corner" \
            $group $stage [dict size $members] {*}$figures $corner]
  }
}
detailed_placement

# Repair settings
# The repair that follows swapped pins on a gate behind a half adder, whose
# output net is kept from the resizer, and stopped with ODB-0372. Pin swaps
# and gate cloning are left out of it, as at global routing (top_route.tcl).
set ::env(SKIP_PIN_SWAP)     1
set ::env(SKIP_GATE_CLONING) 1
