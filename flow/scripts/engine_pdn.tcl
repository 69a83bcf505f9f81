#-------------------------------------------------------------------------------
# engine_pdn.tcl  Engine power grid with M6 block pins
#-------------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#-------------------------------------------------------------------------------
# Standard-cell grid
#-------------------------------------------------------------------------------
# M5 runs over the whole engine, macros included, and M6 carries the block pins
# that the top joins from M7. M5 ends at the core, because straps extended to
# the die edge end in supply shapes beside the signal pins there. The M6 offset
# keeps the last strap pair 4 um below the north die edge, clear of the 0.3 um
# strip that the abstract opens over the edge pins.
define_pdn_grid -name engine -voltage_domains CORE -pins M6
add_pdn_stripe  -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid engine -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2 -extend_to_boundary
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

#-------------------------------------------------------------------------------
# Macro grid
#-------------------------------------------------------------------------------
# The fakeram supply rails run across the macro on M4 and are joined by the M5
# straps that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
