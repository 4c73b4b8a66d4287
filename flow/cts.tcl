# ----------------------------------------------------------------------
# cts.tcl
# Timing repair on the built clock tree
# ----------------------------------------------------------------------

# SDC_FILE is unset at this step, so the constraints come by LAYOUT_SDC.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement
# The platform bars the delay cells by their size. Hold repair takes
# them here, so that one cell covers most of an SRAM input's 50 ps in
# place of a string of buffers in the crowded channels.
set delay_cells [get_lib_cells */HB*xp67*]
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
detailed_placement
