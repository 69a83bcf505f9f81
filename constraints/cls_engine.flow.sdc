#-------------------------------------------------------------------------------
# cls_engine.flow.sdc  Engine partition, implementation constraints
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Clocks
#-------------------------------------------------------------------------------
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

#-------------------------------------------------------------------------------
# Drive and load
#-------------------------------------------------------------------------------
# The clock port has no driving cell, because write_timing_model would count it
# into every arc of the engine's timing views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports core_clk]]
set_load 5 [all_outputs]

# Fanout, slew and load
# Placement parasitics read the slew at the 129 loads of key_lane at 140 ps,
# where routed wires gave 345 ps. A fanout limit makes the flow buffer such
# nets; sign-off reads only the func and shift SDCs. Repair works to a slew
# below sign-off's 320 ps, since routed wires came out slower than their
# estimates (38 pins over 320 ps at SS in R23), and holds the stronger cells
# to the x2 cells' 92 fF, as the top's flow SDC does.
set_max_fanout      32  [current_design]
set_max_transition  250 [current_design]
set_max_capacitance 92  [current_design]

#-------------------------------------------------------------------------------
# Port budgets on core_clk
#-------------------------------------------------------------------------------
# The functional budgets of cls_engine.func.sdc apply.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Keys
set_input_delay  {*}$outside -max 400 [get_ports {key_lane0[*] key_lane1[*] key_take key_lane}]
set_input_delay  {*}$outside -min 0   [get_ports {key_lane0[*] key_lane1[*] key_take key_lane}]

# Results
set_output_delay {*}$outside -max 400 [get_ports {result_valid result_lane result_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {result_valid result_lane result_data[*]}]

# Table configuration
set_input_delay  {*}$outside -max 400 [get_ports {cfg_load cfg_start cfg_word[*] cfg_op[*] cfg_table[*] cfg_index[*] cfg_parity cfg_wdata[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_load cfg_start cfg_word[*] cfg_op[*] cfg_table[*] cfg_index[*] cfg_parity cfg_wdata[*]}]
set_output_delay {*}$outside -max 400 [get_ports {cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -min 0   [get_ports {cfg_done cfg_rdata[*]}]

# Reset
set_input_delay  {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0   [get_ports core_rst_n]

# Scan
set_input_delay  {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# scan_en gets no input delay here, so its tree is sized for slew only and the
# shift paths through the scan muxes still get hold repair. Both sign-off modes
# hold it by case analysis.

#-------------------------------------------------------------------------------
# On-chip variation
#-------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram macros have a typical view only, so they are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
