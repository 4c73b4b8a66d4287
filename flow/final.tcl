# ----------------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# Supplies of the cells added since the grid
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------
# DEF and netlist
# ----------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The kit's rules hold one model, which serves both corners. Shorts that
# detailed routing left are extracted as they stand, so that timing can
# still be read; they are counted in the route report.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $::env(RESULTS_DIR)/6_final.spef

# Each corner reads the file by name. One plain read left the fast
# corner's hold a few ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
