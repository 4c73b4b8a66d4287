# ----------------------------------------------------------------------
# final_paths.tcl
# Near-critical setup paths of the routed block, grouped by class
# ----------------------------------------------------------------------

# The final database with the constraints that the layout closes at and
# the extracted parasitics, read for each corner by name as final.tcl
# does. The classes are those of the global-route report, so that the
# closure record compares like with like.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max

set ::env(PATH_CLASS_REPORT) $::env(REPORTS_DIR)/6_final_paths.txt
source [file join [file dirname [info script]] path_classes.tcl]
