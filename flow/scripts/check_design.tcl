#-------------------------------------------------------------------------------
# check_design.tcl  Constraint, macro and supply checks of a placed level
#-------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set mode $::env(CHECK_MODE)
set findings {}

proc verdict {mode findings passed} {
  if {[llength $findings]} {
    foreach finding [lrange $findings 0 49] { puts "FAIL $mode $finding" }
    puts "FAIL $mode: [llength $findings] findings"
    exit 1
  }
  puts "PASS $mode: $passed"
}

#-------------------------------------------------------------------------------
# Constraints
#-------------------------------------------------------------------------------
# Every warning or error while the SDC is read is a finding, a name that
# matches nothing among them.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
    lappend findings "sdc: $line"
  }
}

# The shift mode holds scan_en high, and OpenSTA passes no clock edge through a
# clock gate whose SE is held, so the gated registers are unclocked there and
# only the names of the shift constraints are checked.
if {$mode ne "shift"} {
  # The flow SDC leaves scan_en without an input delay on purpose. It gets one
  # here so that every other input is still held to the rule.
  if {$mode eq "flow"} {
    set_input_delay -clock core_clk 0 [get_ports scan_en]
  }

  utl::teeStringBegin
  check_setup -no_input_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  foreach line [lrange [split $messages "\n"] 0 19] {
    if {$line ne ""} { lappend findings "constrained: $line" }
  }
}

# Macros, placement and supplies don't depend on the mode and are checked once,
# with the flow's own constraints.
if {$mode ne "flow"} {
  verdict $mode $findings "constraints"
  exit
}

#-------------------------------------------------------------------------------
# Macros
#-------------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend findings "macro: $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend findings "macro: $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend findings "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend findings "placement: $message"
}

#-------------------------------------------------------------------------------
# Supplies
#-------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$pin getNet] eq "NULL"} {
      lappend findings "supply: [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend findings "supply: $net: $message"
  }
}

verdict $mode $findings "constraints, [llength $macros] macros, placement and supplies"
