#-------------------------------------------------------------------------------
# cls_top.shift.sdc  Top level, scan shift mode
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Clocks
#-------------------------------------------------------------------------------
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

#-------------------------------------------------------------------------------
# Mode
#-------------------------------------------------------------------------------
# Scan shift holds scan_en high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]

# The synchronous resets are held inactive so that they cannot disturb the chains.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fabric_rst_n]

#-------------------------------------------------------------------------------
# Drive and load
#-------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

#-------------------------------------------------------------------------------
# Port budgets on core_clk
#-------------------------------------------------------------------------------
# The tester's shift clock leaves half of its 10 ns period to the path outside
# the chip at every port.

# Scan
set scan_in_core  [delete_from_list [get_ports {scan_in[*]}]  [get_ports {scan_in[33]}]]
set scan_out_core [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[33]}]]
set_input_delay  {*}$core -max 5000 $scan_in_core
set_input_delay  {*}$core -min 0    $scan_in_core
set_output_delay {*}$core -max 5000 $scan_out_core
set_output_delay {*}$core -min 0    $scan_out_core

# Keys
set_input_delay  {*}$core -max 5000 [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}]
set_input_delay  {*}$core -min 0    [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}]

# Results
set_output_delay {*}$core -max 5000 [get_ports {result0_valid result0_data[*] result1_valid result1_data[*]}]
set_output_delay {*}$core -min 0    [get_ports {result0_valid result0_data[*] result1_valid result1_data[*]}]

#-------------------------------------------------------------------------------
# Port budgets on fabric_clk
#-------------------------------------------------------------------------------
# Scan
set_input_delay  {*}$fabric -max 5000 [get_ports {scan_in[33]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[33]}]
set_output_delay {*}$fabric -max 5000 [get_ports {scan_out[33]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[33]}]

# AHB-Lite slave
set_input_delay  {*}$fabric -max 5000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 5000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

#-------------------------------------------------------------------------------
# Crossings
#-------------------------------------------------------------------------------
# core_clk and fabric_clk stay asynchronous in shift mode. The functional
# crossings keep the bound of one core_clk period and lose their hold check.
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
