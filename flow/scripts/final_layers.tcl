#-------------------------------------------------------------------------------
# final_layers.tcl  Resistance of the top straps for the final report
#-------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the supply analysis
# of the final report. The extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
