#-------------------------------------------------------------------------------
# flavor_eco.tcl  Threshold-voltage ECO on a routed block
#-------------------------------------------------------------------------------
# The top's closure ECO, the policy top's and the policy engine's after its
# patch. The engine's own closure ECO is engine_eco.tcl.
#
# The top's closure ECO swaps flavors alone, as the engine's does
# (engine_eco.tcl), so that every wire stays as routed, with the top's
# engines read through their views.
#
# The top needs it for its boundary paths. The tree step's hold repair runs on
# placement parasitics, with the engines' port registers aimed 69 ps ahead of
# the top's boundary registers (top_clock_balance.tcl), and puts hold buffers
# on the engines' results for that skew. The routed tree of the top's flops
# then runs faster and takes most of the skew back, so the buffers stay: in
# R36 the gathers' lane registers kept 64.6 to 101.6 ps of hold slack at the
# fast corner, while their paths from the engines' result valids, through up
# to eight hold buffers, missed setup at the slow corner by up to 75.6 ps.
# The fast flavor on those paths spends part of that hold slack.
#
# The steps run in another order than the engine's. A trial of the engine's
# order on R36's top (hold, slew, then setup) swapped a table-sequencer clock
# gate to the fast flavor for its output slew after the hold step had run,
# which left a hold miss of -13.9 ps between two capture registers behind
# their gates. Here slew comes first, then setup, and hold last, so that the
# hold step sees every clock and data swap; setup and hold then alternate
# once more. A clock gate that misses its enable check takes the fast flavor
# itself, which shortens its setup time.

# Run a second time after the clock-tree flavor step (clock_flavor.tcl), on
# its database (ECO_DB), whose clock swaps move the mean clock arrival that
# the port budgets count from: the SDC, read here on that database, then
# counts from the mean as it is, and the data paths take up what the move
# left. The routed top's parasitics serve both runs. In the second run the
# clock tree keeps its flavors (ECO_KEEP_CLOCK = 1): on R42's top its slew
# step took the result output's lane gate to the fast flavor, which clocked
# the gate's 50 registers about 50 ps early, 47 port registers over sign-off's
# 40 ps of skew.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$::env(ECO_SOURCE)/6_final.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics
# The SDC counts port budgets from the mean clock arrival, so it is read once
# the layout's parasitics are, and they are read again after its loads.
set spef $::env(ECO_SOURCE)/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
source $::env(CLS_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $spef }

set block        [ord::get_db_block]
# The setup margin (ECO_SETUP_MARGIN, ps) and whether the hold step runs
# (ECO_HOLD_STEP). The policy engine, whose base meets setup by 1.5 ps and
# hold by 0.9 ps at sign-off, takes a margin of 3 ps and no hold step, so
# that only the paths that its patch slowed change.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set hold_step    [expr {[info exists ::env(ECO_HOLD_STEP)] ? $::env(ECO_HOLD_STEP) : 1}]
set hold_margin  3.0
set slew_limit   310.0

proc eco_flavor {inst flavor} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavor" target] || $target eq $name} { return 0 }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  return 1
}

# With ECO_KEEP_CLOCK = 1 (the policy revision's top, whose clock tree is
# frozen against the base's), a cell that drives a clock net keeps its flavor.
proc eco_on_clock {inst} {
  if {![info exists ::env(ECO_KEEP_CLOCK)] || !$::env(ECO_KEEP_CLOCK)} { return 0 }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc eco_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} [$master getName]] && ![eco_on_clock $inst]}]
}

# After the setup step's swaps the session's worst setup slack reads
# -1351.46 ps, while no path that find_timing_paths lists, at either corner,
# is under 0 ps (R45); the figures below count paths, and the written
# database, read again, has no such path.
proc eco_report {label} {
  set setup [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
  set hold  [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]
  puts [format "ECO %s: setup %d endpoints under 0 ps, hold %d" $label [llength $setup] [llength $hold]]
  report_worst_slack -max
  report_worst_slack -min
}

puts "ECO start"
eco_report start

#-------------------------------------------------------------------------------
# Slew
#-------------------------------------------------------------------------------
# The driver of each net with a load pin over the limit takes the fast
# flavor.
set swapped_slew 0
set drivers [dict create]
foreach pin [get_pins -hierarchical -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set drivers [get_full_name $driver] $driver
  }
}
dict for {name driver} $drivers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [eco_on_clock $inst]} continue
  incr swapped_slew [eco_flavor $inst SL]
}
puts "ECO slew: [dict size $drivers] drivers over $slew_limit ps, $swapped_slew to the fast flavor"

#-------------------------------------------------------------------------------
# Setup
#-------------------------------------------------------------------------------
# Each logic cell on a path that misses the setup margin at the slow corner
# takes the fast flavor in turn, from the endpoint back, until the path meets
# it, as long as the cell's hold slack stays above the hold margin. A clock
# gate at the endpoint goes first.
proc eco_setup {setup_margin hold_margin} {
  set swapped 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                        -group_path_count 500 -endpoint_path_count 1] {
      lappend endpoints [get_property $path_end endpoint]
    }
    if {![llength $endpoints]} break
    set progress 0
    foreach endpoint $endpoints {
      set path_end [find_timing_paths -path_delay max -scenes slow -to $endpoint -endpoint_path_count 1]
      if {![llength $path_end] || [get_property $path_end slack] >= $setup_margin} continue
      set pins {}
      foreach point [lrange [get_property $path_end points] 1 end-1] {
        lappend pins [get_property $point pin]
      }
      set gate [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
      if {[string match ICG* [[$gate getMaster] getName]] && ![eco_on_clock $gate] && [eco_flavor $gate SL]} {
        incr swapped
        set progress 1
        set path_end [find_timing_paths -path_delay max -scenes slow -to $endpoint -endpoint_path_count 1]
        if {[get_property $path_end slack] >= $setup_margin} continue
      }
      foreach pin [lreverse $pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![eco_is_logic $inst] || ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} continue
        if {![eco_flavor $inst SL]} continue
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold < $hold_margin} {
          eco_flavor $inst L
          continue
        }
        incr swapped
        set progress 1
        set path_end [find_timing_paths -path_delay max -scenes slow -to $endpoint -endpoint_path_count 1]
        if {[get_property $path_end slack] >= $setup_margin} break
      }
    }
    if {!$progress} break
  }
  return $swapped
}

#-------------------------------------------------------------------------------
# Hold
#-------------------------------------------------------------------------------
# A logic cell on each path that misses hold at either corner takes the next
# slower flavor (fast to low, low to regular), the one with the most setup
# slack first, as long as its setup slack stays above the margin.
proc eco_hold {setup_margin hold_margin} {
  set swapped 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    # Path objects go stale once a cell changes, so each endpoint's path is
    # found again just before its cells are read.
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                        -group_path_count 200 -endpoint_path_count 1] {
      lappend endpoints [get_property $path_end endpoint]
    }
    if {![llength $endpoints]} break
    set progress 0
    foreach endpoint $endpoints {
      set path_end [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1]
      if {![llength $path_end] || [get_property $path_end slack] >= $hold_margin} continue
      set candidates {}
      foreach point [lrange [get_property $path_end points] 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![eco_is_logic $inst] || ![regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavor]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack < 3 * $setup_margin} continue
        lappend candidates [list $slack $inst $pin $flavor]
      }
      foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack inst pin flavor
        set slower [dict get {SL L L R} $flavor]
        if {![eco_flavor $inst $slower]} continue
        if {[get_property $pin slack_max] < $setup_margin} {
          eco_flavor $inst $flavor
          continue
        }
        incr swapped
        set progress 1
        break
      }
    }
    if {!$progress} break
  }
  return $swapped
}

for {set round 1} {$round <= 2} {incr round} {
  puts "ECO setup $round: [eco_setup $setup_margin $hold_margin] cells to the fast flavor"
  if {$hold_step} { puts "ECO hold $round: [eco_hold $setup_margin $hold_margin] cells to a slower flavor" }
  eco_report "round $round"
}

puts "ECO end"
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
