#-------------------------------------------------------------------------------
# scan_replace.tcl  Mux-D scan flops in place of plain flops
#-------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Synchronizer instances
# Their modules keep a boundary in synthesis, so their instances are read from
# the netlist and every flop below them stays a plain flop.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set excluded {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> module instance]} continue
  foreach name $::env(SCAN_EXCLUDE_MODULES) {
    if {[regexp "(^|\\\\)${name}(\\\\|\$)" $module]} { lappend excluded $instance }
  }
}
close $netlist
puts "Scan replacement leaves [llength $excluded] synchronizer instances alone"

# Scan enable
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 901 "Scan enable port $::env(SCAN_ENABLE_PORT) is missing or unconnected"
}
set enable_net [$enable_port getNet]

# Flop swap
# DFFHQN and SDFH (DFFLQN and SDFL) share drive and output, so each flop is
# rebuilt on its scan twin under the same name. SI takes the D net until the
# chains are stitched, so the flop captures its own data in shift mode.
set swapped 0
set kept 0
set no_twin {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue

  set inside 0
  foreach instance $excluded {
    if {[string first "$instance/" $name] == 0} { set inside 1; break }
  }
  if {$inside} { incr kept; continue }

  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    lappend no_twin $name
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} { lappend no_twin $name; continue }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set out_net   [[$inst findITerm QN] getNet]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm CLK] connect $clock_net
  [$scan findITerm D]   connect $data_net
  [$scan findITerm SI]  connect $data_net
  [$scan findITerm SE]  connect $enable_net
  if {$out_net ne "NULL"} { [$scan findITerm QN] connect $out_net }
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "Scan replacement: $swapped flops swapped, $kept synchronizer flops kept"
if {[llength $no_twin]} {
  utl::error FLW 902 "Flops without a scan twin: [lrange $no_twin 0 9]"
}
