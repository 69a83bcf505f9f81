#-------------------------------------------------------------------------------
# policy_check.tcl  Design-rule check of the spliced policy route
#-------------------------------------------------------------------------------
# In the routed copy the held nets are special wires, and the router does not
# judge every rule against them: after its last round the copy showed one
# violation, where the spliced database, with every net a plain wire again,
# showed 13 corner-spacing violations between the new routes and held nets
# (R39, R40).
# So the spliced database is checked with the router's own checker, every net
# a plain wire. A marker that the base database shows as well (same rule,
# layer and box) is not the ECO's and is left.
#
# POLICY_CHECK_DB      database to check
# POLICY_CHECK_REPORT  the checker's report
# POLICY_CHECK_BASE    report of the same check on the base (only for the ECO)
# POLICY_ROUND, POLICY_ROUTE_ROUNDS as in policy_route.tcl

read_db $::env(POLICY_CHECK_DB)
set block [ord::get_db_block]
set report $::env(POLICY_CHECK_REPORT)

# Every net a plain wire without guides, checked on a fixed grid of gcells
foreach net [$block getNets] {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {int(13.1 * [$block getDbUnitsPerMicron] / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set start [clock seconds]
drt::check_drc -output_file $report -marker_name policy_check
set category [$block findMarkerCategory policy_check]
if {$category eq "NULL"} { utl::error FLW 965 "Policy check: no marker category written" }
puts "Policy check: [$category getMarkerCount] markers in [file tail $::env(POLICY_CHECK_DB)]\
      ([expr {[clock seconds] - $start}] s)"

# read_markers(path): list of {rule layer box nets}, one for each marker
proc read_markers {path} {
  if {![file exists $path]} { utl::error FLW 966 "Policy check: no report $path" }
  set markers {}
  set rule ""
  set nets {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> rule]} {
      set nets {}
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} { lappend nets $name }
      }
    } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$rule eq ""} { utl::error FLW 967 "Policy check: box without a rule in $path: $line" }
      lappend markers [list $rule $layer "$x1 $y1 $x2 $y2" $nets]
      set rule ""
    } elseif {$line ne "" && ![string match "srcs:*" $line]} {
      utl::error FLW 968 "Policy check: unread line in $path: $line"
    }
  }
  close $handle
  return $markers
}

set markers [read_markers $report]
if {[llength $markers] != [$category getMarkerCount]} {
  utl::error FLW 969 "Policy check: [llength $markers] markers read from $report, [$category getMarkerCount] written"
}
if {![info exists ::env(POLICY_CHECK_BASE)]} exit

set base [dict create]
foreach marker [read_markers $::env(POLICY_CHECK_BASE)] {
  dict set base [lrange $marker 0 2] 1
}

# Each new marker's place is kept free of the next rounds' routes by a small
# blockage on its layer (policy_blockages.txt, in um). Releasing the held net
# in it instead moved the fault: its new route met other held nets (R43).
set new 0
set margin 0.015
set handle [open $::env(RESULTS_DIR)/policy_check_$::env(POLICY_ROUND).txt w]
set blockages [open $::env(RESULTS_DIR)/policy_blockages.txt a]
foreach marker $markers {
  if {[dict exists $base [lrange $marker 0 2]]} continue
  incr new
  lassign $marker rule layer box nets
  puts $handle "$rule/$layer: [join $nets { and }] at $box"
  # The router sees shorts to held nets itself, and a blockage there only
  # takes the changed net's way to its pin.
  if {$rule eq "Short"} continue
  lassign $box x1 y1 x2 y2
  puts $blockages [format "%s %.4f %.4f %.4f %.4f" $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                     [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
close $handle
close $blockages
puts "Policy check: round $::env(POLICY_ROUND), $new markers that the base has not"
if {!$new} exit
if {$::env(POLICY_ROUND) >= $::env(POLICY_ROUTE_ROUNDS)} {
  utl::warn FLW 971 "Policy check: $new markers that the base has not are left after round\
    $::env(POLICY_ROUND), see $::env(RESULTS_DIR)/policy_check_$::env(POLICY_ROUND).txt"
  exit
}
close [open $::env(RESULTS_DIR)/policy_route_again w]
