#-------------------------------------------------------------------------------
# cls_top.flow.sdc  Top level, implementation constraints
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Clocks
#-------------------------------------------------------------------------------
create_clock -name core_clk   -period 800  [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

#-------------------------------------------------------------------------------
# Drive and load
#-------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

#-------------------------------------------------------------------------------
# Electrical limits
#-------------------------------------------------------------------------------
# Repair works to limits below the Liberty bars that sign-off holds (320 ps of
# slew), since routed wires came out slower than their estimates. With the
# Liberty limits alone, buffers that carry one key bit to three engines
# (BUFx2, 260 um) kept up to 392 ps at global routing, where repair inserted
# no buffer on them, and 183 pins passed 320 ps at sign-off (R24). Liberty
# gives the x1 cells 46 fF and the x2 cells 92 fF, and the stronger cells are
# held to 92 fF as well. The fanout limit splits nets such as the gather's lane
# selects, which drove 29 and 45 loads on the way to its clock-gate enables.
set_max_transition  250 [current_design]
set_max_capacitance 92  [current_design]
set_max_fanout      16  [current_design]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

#-------------------------------------------------------------------------------
# Port budgets on core_clk
#-------------------------------------------------------------------------------
# Keys
set_input_delay  {*}$core -max 380 [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}]

# Results
set_output_delay {*}$core -max 340 [get_ports {result0_valid result0_data[*] result1_valid result1_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {result0_valid result0_data[*] result1_valid result1_data[*]}]

# Reset
# core_rst_n is a synchronous input of core_clk and has the budget of the keys.
set_input_delay  {*}$core -max 380 [get_ports core_rst_n]
set_input_delay  {*}$core -min 0   [get_ports core_rst_n]

# Scan enable
# scan_en gets no input delay here, so its tree is sized for slew only and the
# shift paths through the scan muxes still get hold repair. Both sign-off modes
# hold it by case analysis.

# Scan
# The engine chains and the top's own core chain (bits 31 to 0 and 32) have
# the key budget at their inputs and the result budget at their outputs, as in
# the functional mode, which times the scan inputs at the flops' scan pins
# (-215.3 ps at sign-off from scan_in[32] with the whole period here, R19).
# The top's core chain starts and ends at the west end of the north edge,
# beside its pins (top_pins.tcl).
set scan_in_core  [delete_from_list [get_ports {scan_in[*]}]  [get_ports {scan_in[33]}]]
set scan_out_core [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[33]}]]
set_input_delay  {*}$core -max 380 $scan_in_core
set_input_delay  {*}$core -min 0   $scan_in_core
set_output_delay {*}$core -max 340 $scan_out_core
set_output_delay {*}$core -min 0   $scan_out_core

#-------------------------------------------------------------------------------
# Port budgets on fabric_clk
#-------------------------------------------------------------------------------
# AHB-Lite slave
set_input_delay  {*}$fabric -max 1250 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Reset
# fabric_rst_n is a synchronous input of fabric_clk and has the AHB budget.
set_input_delay  {*}$fabric -max 1250 [get_ports fabric_rst_n]
set_input_delay  {*}$fabric -min 0    [get_ports fabric_rst_n]

# Scan
# Bit 33 carries the top's fabric chain.
set_input_delay  {*}$fabric -max 1250 [get_ports {scan_in[33]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[33]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[33]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[33]}]

#-------------------------------------------------------------------------------
# Crossings
#-------------------------------------------------------------------------------
# core_clk and fabric_clk are asynchronous. Each crossing passes a cls_sync
# synchronizer or is a word held stable by the command handshake, so the data
# path is bounded to one core_clk period and its hold check is removed.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

#-------------------------------------------------------------------------------
# On-chip variation
#-------------------------------------------------------------------------------
# The fakeram macros lie inside the engine views, whose arcs already carry
# their 10% derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
