# ----------------------------------------------------------------------
# cts.tcl
# Timing repair on the built clock tree
# ----------------------------------------------------------------------

# SDC_FILE is unset at this step, so the constraints come by LAYOUT_SDC.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
