#-------------------------------------------------------------------------------
# route_layers.tcl  Global-route capacity of the engine layers
#-------------------------------------------------------------------------------

# The platform takes a quarter of every layer's tracks off for global routing.
# Beside the engine's flop tables that left about 18,000 tracks of overflow
# that thirty rounds didn't clear, and at 0.10 the same placement fell to about
# 1,000 within five.
set_global_routing_layer_adjustment M2-M4 0.15

# M5 and M6 carry the buses over the tier-3 macros. With 20 more buffers the
# placement of R32 kept 130 tracks of overflow there (2 at most in a gcell of
# 6), where it had converged without them.
set_global_routing_layer_adjustment M5-M6 0.10

# Port-register leaves
if {[info exists ::env(CLS_CLOCK_LEAVES_TCL)]} {
  source $::env(CLS_CLOCK_LEAVES_TCL)
}

# Adder outputs
# The clock stage keeps the half and full adders' output nets from the
# resizer, and a setup move at global routing that joined a pin to one of them
# stopped the flow (ODB-0373). Their loads move behind a buffer each, so that
# only the short net from the adder stays untouched.
set adder_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(HA|FA)} [[$inst getMaster] getName]]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lappend loads [sta::find_pin [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
    }
    if {![llength $loads]} continue
    $net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
      -buffer_name adder_out_[incr adder_buffers] -net_name adder_out_${adder_buffers}_net
    $net setDoNotTouch 1
  }
}
if {$adder_buffers} { detailed_placement }
puts "Adder outputs: $adder_buffers buffered"
