# ----------------------------------------------------------------------
# handoff.tcl
# Slack by clock of the final block
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set mode   $::env(HANDOFF_MODE)
set grade  $::env(HANDOFF_GRADE)
set out    $::env(HANDOFF_DIR)

# Port budgets count from the mean arrival of the built tree, so the
# parasitics come before the constraints.
read_db  $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------
# Each clock's own paths, ports included, and then every path with the
# crossings.
proc slack_line { clock delay } {
  set paths [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] \
    -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set lines {}
lappend lines [format "%-8s %-7s %-10s %10s %10s" mode corner group setup_ps hold_ps]
foreach group {in_clk out_clk ring_clk scan_clk} {
  lappend lines [format "%-8s %-7s %-10s %10s %10s" $mode $corner $group \
    [slack_line $group max] [slack_line $group min]]
}
lappend lines [format "%-8s %-7s %-10s %10.1f %10.1f" $mode $corner worst \
  [worst_slack -max] [worst_slack -min]]
lappend lines [format "%-8s %-7s %-10s %10.1f %10.1f" $mode $corner total \
  [total_negative_slack -max] [total_negative_slack -min]]

# Grade 1 keeps the names of release 2.0
set tag [expr {$grade == 1 ? "" : "grade${grade}_"}]
set handle [open $out/timing_${tag}${corner}_${mode}.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
