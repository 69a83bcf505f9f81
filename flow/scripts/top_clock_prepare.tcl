#-------------------------------------------------------------------------------
# top_clock_prepare.tcl  Engine clock pins leave the clock net
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] cts_prepare.tcl]

# Engine clock pins
# The tree builder balances a hardened block by the insertion delay of its
# view, and padded every register leaf of the top with up to about 40 delay
# buffers against the engines' latency (R13); with the engines on a trunk of
# their own behind a buffer, it padded the flops' branches with 207 delay
# buffers, 195 ps past the engines' mean, and hold repair then ran out of
# buffers (RSZ-0060). The engines' clock pins therefore leave the clock net
# until the tree of the flops is built; top_clock_balance.tcl then gives them a
# trunk of their own and delays the flops' tree at the port by their latency.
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
