#-------------------------------------------------------------------------------
# top_route.tcl  Repair settings of the top's global-routing step
#-------------------------------------------------------------------------------

# The repair after global routing swapped pins on a gate behind a half adder,
# whose output net the clock-tree step keeps from the resizer (ODB-1200), and
# stopped with ODB-0372 after 22 minutes on 701 endpoints that it did not
# improve (R17). In this step only, pin swaps and gate cloning are left out and
# the repair ends after the worst tenth of the endpoints.
set ::env(SKIP_PIN_SWAP)     1
set ::env(SKIP_GATE_CLONING) 1
set ::env(TNS_END_PERCENT)   10
