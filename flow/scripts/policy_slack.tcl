#-------------------------------------------------------------------------------
# policy_slack.tcl  Setup slack of every net of the routed base
#-------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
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
report_worst_slack -max

# Slack of each net at its driver, in ps, INF where no path is timed
set handle [open $::env(RESULTS_DIR)/net_slack.txt w]
set written 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      puts $handle "[$net getName] [get_property $pin slack_max]"
      incr written
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port [get_ports -quiet [$bterm getName]]
    if {$port ne "" && ![catch {get_property $port slack_max} slack]} {
      puts $handle "[$net getName] $slack"
      incr written
    }
  }
}
close $handle
if {!$written} { utl::error FLW 939 "Policy slack: no net of the base was timed" }
puts "Policy slack: $written drivers written to net_slack.txt"
