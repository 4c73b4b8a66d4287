# ----------------------------------------------------------------------
# handoff_model.tcl
# Liberty model of the final block at one corner
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# With several corners loaded, one corner's model can take another's
# clock to output, so each corner is written in a session of its own.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 821 "the model needs exactly one corner, not '$corner'"
}

read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc  $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The constraints come without port drivers, so that the arcs count
# from the block's pins and the top adds its own driver once. Source
# latency belongs to the top as well.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name euanthe_xbar_${corner} $::env(HANDOFF_DIR)/euanthe_xbar_${corner}.lib
