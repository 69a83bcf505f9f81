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
# The strips get the engine's own M1 to M6 grid, with M5 at twice its density,
# since the key lanes' buffers in the south strip draw up to 18 W/mm2 through
# the via stacks from the rails to M5. M7 runs over the whole top and joins the
# engines' M6 pins, and the M8 and M9 straps are fed at the bump sites, where
# the M9 straps are the block pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe  -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Bump feed
# M8 and M9 alternate between VDD and VSS every 3.125 um. The offsets put each
# site of the 50 um bump array, centred on the die, midway between a VDD and a
# VSS strap on both layers, so that every 16 um pad covers a crossing of its
# own rail's straps; scripts/bump_sources.py fails where one does not.
# On the 316.8 um die the array's 7 rows come within 0.4 um of the north and
# south edges, and its 17 columns within 4 um of the west and east edges, so
# both layers reach the die's edge. Ended at their last crossing inside the
# core, the straps held 6 rows and 16 columns.
add_pdn_stripe  -grid top -layer M8 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 2.617 -extend_to_boundary
add_pdn_stripe  -grid top -layer M9 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 2.962 -extend_to_boundary

# Vias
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
# A halo of 1 um cut the top's M5 straps back from the last row under the
# engines' key pins, which left that row's VSS rail without a via over 30 um.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells cls_engine -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
