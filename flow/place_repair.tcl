# ----------------------------------------------------------------------
# place_repair.tcl
# Setup repair on the placed block
# ----------------------------------------------------------------------

# Placement repairs slew and load only, so its timing still holds the
# buffer chains of that repair, which drive the long nets from the slot
# muxes to the port registers with the smallest inverters. Setup repair
# on the placement estimates sizes them before the tree is built.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
estimate_parasitics -placement

# The repair sizes every cell together unless told otherwise, and on the
# revision 2 netlist, which met timing before it, that sweep swapped
# 22,288 cells and left a quarter of them SLVT, past the 25 % limit. It
# changes only the cells of failing paths here.
repair_timing -setup -few_cells -verbose
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
