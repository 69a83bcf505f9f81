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

# The same repair removed 41 buffers for setup (R42), among them one on the
# scan path from the table sequencer's start flag of engine 6 in the north
# strip to a key register in the south-west corner, and no repair of slew
# follows it in this step: the last buffer then drove the key register's scan
# input over 334 um, 62.8 ps of slew on placement parasitics after the tree
# and 712.6 ps after this step, 498.2 ps at sign-off's slow corner against
# 320. The top's repair here keeps its buffers.
set ::env(SKIP_BUFFER_REMOVAL) 1
