#-------------------------------------------------------------------------------
# top_pdn.tcl  Top power grid from M1 to M9
#-------------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#-------------------------------------------------------------------------------
# Top grid
#-------------------------------------------------------------------------------
# The strips get the engine's own M1 to M6 grid. M7 runs over the whole top and
# joins the engines' M6 pins, and the M8 and M9 straps are fed at the bump
# sites, where the M9 straps are the block pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe  -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe  -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_stripe  -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 50.0 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays break the via spacing rules above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

#-------------------------------------------------------------------------------
# Engine grid
#-------------------------------------------------------------------------------
define_pdn_grid -name engine -voltage_domains CORE -macro -cells cls_engine -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
