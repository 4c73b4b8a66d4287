# ----------------------------------------------------------------------
# shift_hold.tcl
# Hold repair on the shift-mode paths
# ----------------------------------------------------------------------

# In shift both fast trees carry scan_clk, so the pointer and handshake
# crossings become hold paths of one clock, and the scan inputs meet
# their first flops. The flow's constraints leave both without a hold
# check, so they are repaired here under the shift constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_2_shift.sdc
estimate_parasitics -placement

# The router's timer doesn't stop the fast clocks at the gate outputs as
# the shift constraints ask, and then checks clock gating at the muxes
# against a stopped clock. Those arcs are cut for this repair alone.
set_disable_timing -from CLK -to GCLK [get_cells {u_in_clock.u_gate.u_icg u_out_clock.u_gate.u_icg}]

set delay_cells [get_lib_cells */HB*xp67*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
set_dont_use $delay_cells

detailed_placement
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
