# ----------------------------------------------------------------------
# groute.tcl
# Global route of the placed block for congestion
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

proc report_clock_slacks { stage } {
  foreach group {in_clk out_clk ring_clk} {
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    set slack [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none" }]
    puts [format "WNS %-10s %-8s %8s ps" $stage $group $slack]
  }
}

# ----------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_clock_slacks placed

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The same layer settings as the route stage's own global route.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set congestion $::env(REPORTS_DIR)/3_6_groute_congestion.rpt

# Overflow is reported and not fatal, so that the database and the
# report stay for reading.
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $congestion
write_db $::env(RESULTS_DIR)/3_6_groute.odb

estimate_parasitics -global_routing
report_clock_slacks routed

# ----------------------------------------------------------------------
# Near-critical paths by class
# ----------------------------------------------------------------------
set ::env(PATH_CLASS_REPORT) $::env(REPORTS_DIR)/3_6_groute_paths.txt
source [file join [file dirname [info script]] path_classes.tcl]
