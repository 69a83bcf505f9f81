#-------------------------------------------------------------------------------
# supply_connect.tcl  Supply pins of cells added by placement
#-------------------------------------------------------------------------------
# Port buffers and repair cells come after the power grid, so their supply pins
# are joined here by the grid's global connection rules.
global_connect
