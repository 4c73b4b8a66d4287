# ----------------------------------------------------------------------
# eco_hold.tcl
# Hold ECO on the routed block
# ----------------------------------------------------------------------

# The shift hold repair after the tree works on placement estimates, and
# the routed wires then take part of its margin. This round reads the
# extracted parasitics of the routed block at each corner, repairs the
# shift-mode hold paths that fall under ECO_HOLD_MARGIN, and routes only
# the nets that the new and moved cells touch.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_1_droute.odb 5_2_eco.sdc

# ----------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------
# The kit's rules hold one model. Each corner reads the file by name, since
# a plain read leaves the fast corner with other delays than sign-off.
set eco_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

# As in the shift hold repair, the gate cells' CLK to GCLK arcs are cut,
# since the timer does not stop the fast clocks at the gate outputs.
set_disable_timing -from CLK -to GCLK [get_cells {u_in_clock.u_gate.u_icg u_out_clock.u_gate.u_icg}]

report_worst_slack -min
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1 -format end
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Every cell in place is recorded, so that only the nets of new, resized
# or moved cells lose their wires.
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}

global_route -start_incremental

set delay_cells [get_lib_cells */HB*xp67*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $delay_cells

# Cells already in place are locked, so that legalizing moves only the
# new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $placed_before $name] 3] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "ECO: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"

dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------
set_propagated_clock [all_clocks]
# The report takes the place of the first route's, which is kept beside
# it, so that the route check reads the last state of the wires.
set ::route_report $::env(REPORTS_DIR)/5_route_drc.rpt
file copy -force $::route_report $::env(REPORTS_DIR)/5_2_1_droute_drc.rpt
detailed_route -output_drc $::route_report {*}$::env(DETAILED_ROUTE_ARGS)
source [file join [file dirname [info script]] route_rounds.tcl]

if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}

# ----------------------------------------------------------------------
# Hold after the round
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $::env(RESULTS_DIR)/5_2_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_after.spef
}
report_worst_slack -min
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
