#-------------------------------------------------------------------------------
# cts_prepare.tcl  Clock wire layer, SRAM and engine clock pins
#-------------------------------------------------------------------------------

# Clock wires
# The platform's clock estimate is for a thin layer. The tree is routed on M4
# to M6 (route_layers.tcl), so its wires are estimated on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of their registers. Their clock pins leave the clock net until the register
# tree is built, and cts_finish.tcl then hangs each on a buffer of its own,
# fed from the nearest ungated net of that tree. A trunk of their own, as the
# engines get at the top, was wire-bound: balanced by its mean at the slow
# corner, it clocked the SRAMs up to 240 ps after their address registers at
# the fast corner.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"

# Engine clock pins
# The tree builder balances a hardened block by the insertion delay of its
# view, and padded every register leaf of the top with up to about 40 delay
# buffers against the engines' latency (R13). The engines' clock pins move to
# a trunk of their own behind one buffer at the clock port, which the tree
# builder then buffers and balances like a clock gate's branch. cts_finish.tcl
# checks that balance and delays the earlier side at the port where it is
# still off.
set ::macro_clock_pins {}
set ::macro_clock_net  ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cls_engine"} continue
  set pin [$inst findITerm core_clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 940 "[$inst getName] has no connected clock pin"
  }
  set net [[$pin getNet] getName]
  if {$::macro_clock_net ne "" && $net ne $::macro_clock_net} {
    utl::error FLW 941 "[$inst getName] is clocked by $net, not $::macro_clock_net"
  }
  set ::macro_clock_net $net
  lappend ::macro_clock_pins [list [$inst getName] core_clk cls_engine]
  $pin disconnect
}
puts "Engine clock pins taken off the clock net: [llength $::macro_clock_pins]"

#-------------------------------------------------------------------------------
# Engine trunk
#-------------------------------------------------------------------------------
if {[llength $::macro_clock_pins]} {
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set port_net [$block findNet $::macro_clock_net]
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set core     [$block getCoreArea]
  set margin   [expr {2 * $dbu}]
  set root_x   [expr {min(max([$port_box xCenter], [$core xMin] + $margin), [$core xMax] - $margin)}]
  set root_y   [expr {min(max([$port_box yCenter], [$core yMin] + $margin), [$core yMax] - $margin)}]
  set ::trunk_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

  set trunk [odb::dbNet_create $block clk_macro_trunk]
  $trunk setSigType CLOCK
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_macro_root]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $trunk
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $trunk
  }
  global_connect
}
