#-------------------------------------------------------------------------------
# route_layers.tcl  Global-route capacity of the engine layers
#-------------------------------------------------------------------------------

# The platform takes a quarter of every layer's tracks off for global routing.
# Beside the engine's flop tables that left about 18,000 tracks of overflow
# that thirty rounds didn't clear, and at 0.10 the same placement fell to about
# 1,000 within five.
set_global_routing_layer_adjustment M2-M6 0.15

# Port-register leaves
if {[info exists ::env(CLS_CLOCK_LEAVES_TCL)]} {
  source $::env(CLS_CLOCK_LEAVES_TCL)
}
