#-------------------------------------------------------------------------------
# report_place.tcl  Slow-corner timing of a placement step
#-------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(REPORT_STEP)
load_design $step.odb 2_floorplan.sdc
estimate_parasitics -placement

# Threshold-voltage mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  incr area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set dbu [$block getDbUnitsPerMicron]

# Summary
set file $::env(REPORTS_DIR)/timing_$step.rpt
set report [open $file w]
puts $report [format "%s  slow setup WNS %.1f ps  TNS %.1f ps  fast hold WNS %.1f ps" $step \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast]]
puts $report [format "%s  %d cells  %.0f um2  SLVT %.1f%% of cells" $step \
  $cells [expr {double($area) / $dbu / $dbu}] [expr {100.0 * $slvt / max($cells, 1)}]]
close $report

# Worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $file
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
