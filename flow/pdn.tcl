# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from followpins to M7 supply pins
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# M7 straps are the block's supply pins. The keep-out's routing
# obstructions cut every strap that would cross it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays break the deck's cut spacing: 78 nm pitch keeps 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# Each macro has horizontal M4 supply rails. Dense M5 straps over the
# macro cross every rail, sized for about 11 mW a macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
