# ----------------------------------------------------------------------
# route_rounds.tcl
# Further detailed-route calls on the violations left
# ----------------------------------------------------------------------

# The router ends a call once its violations stop falling, at times with
# a few dozen left in one crowded spot. A further call starts from the
# routed wires and works on those alone, so up to ROUTE_EXTRA_ROUNDS are
# made before the stage judges the result.
proc count_route_violations { report } {
  set count 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [string match "violation type:*" [string trim $line]] } {
      incr count
    }
  }
  close $file
  return $count
}

if {![info exists ::route_report]} {
  set ::route_report $::env(REPORTS_DIR)/5_route_drc.rpt
}
set ::route_round 0
while { [count_route_violations $::route_report] > 0 && $::route_round < $::env(ROUTE_EXTRA_ROUNDS) } {
  incr ::route_round
  puts "Route round $::route_round on [count_route_violations $::route_report] violations"
  detailed_route -output_drc $::route_report {*}$::env(DETAILED_ROUTE_ARGS)
}
puts "Route rounds $::route_round, violations left [count_route_violations $::route_report]"
