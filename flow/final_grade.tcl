# ----------------------------------------------------------------------
# final_grade.tcl
# Final timing of the routed block at a speed grade it was not closed at
# ----------------------------------------------------------------------

# The final database, timed as final.tcl times it at the closing grade:
# func constraints of the grade (FINAL_GRADE), propagated clocks, the
# extracted parasitics read for each corner by name, and the same report
# lines, which the route check reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_grade$::env(FINAL_GRADE)_func.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "speed grade $::speed_grade: in_clk [get_property [get_clocks in_clk] period] ps,\
      out_clk [get_property [get_clocks out_clk] period] ps"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
