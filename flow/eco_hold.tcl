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

proc report_hold { label } {
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    puts [format "ECO: %s, worst hold at %s %.2f ps, %s" $label $corner \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Endpoints under the margin at any corner, by name, each with its pin
# and worst slack
proc short_endpoints { margin } {
  set short [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin   [get_property $path endpoint]
      set name  [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
        dict set short $name [list $pin $slack]
      }
    }
  }
  return [lsort -stride 2 -index 0 $short]
}

proc list_endpoints { short } {
  dict for {name entry} $short {
    puts [format "ECO:   %8.2f ps  %s" [lindex $entry 1] $name]
  }
}

set margin $::env(ECO_HOLD_MARGIN)
report_hold before
set short [short_endpoints $margin]
puts "ECO: [dict size $short] hold endpoints under $margin ps before repair"
list_endpoints $short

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

# The router's own hold repair does not stop at its margin: two short
# endpoints once took 852 cells and lifted every shift path to +17 ps.
# Each short endpoint gets delay cells on its own load pin instead. The
# cell there grows through the sizes a round at a time, and past the
# largest a new one is chained in front of the pin. New nets have no
# parasitics until the route, so hold reads a little low meanwhile.
set delay_cells [get_lib_cells */HB*xp67*]
unset_dont_use $delay_cells
set delay_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set largest     [expr {[llength $delay_sizes] - 1}]
set chain_end   [dict create]
set repaired    [dict create]
set added       0
set resized     0
for {set round 1} {[dict size $short] > 0} {incr round} {
  if {$round > $::env(ECO_HOLD_ROUNDS)} {
    list_endpoints $short
    error "ECO: [dict size $short] hold endpoints still under $margin ps after\
      $::env(ECO_HOLD_ROUNDS) rounds"
  }
  dict for {name entry} $short {
    dict set repaired $name [lindex $entry 0]
    set size $largest
    if {[dict exists $chain_end $name]} {
      set cell [get_cells [dict get $chain_end $name]]
      set size [lsearch $delay_sizes [get_property $cell ref_name]]
    }
    if {$size < $largest} {
      replace_cell $cell [lindex $delay_sizes [expr {$size + 1}]]
      incr resized
    } else {
      set inst [insert_buffer -load_pins [lindex $entry 0] -buffer_cell [lindex $delay_sizes 0] \
                  -buffer_name eco_hold_$added -net_name eco_hold_net_$added]
      dict set chain_end $name [get_full_name $inst]
      incr added
    }
  }
  set short [short_endpoints $margin]
  puts "ECO: round $round, $added delay cells added, $resized grown,\
    [dict size $short] endpoints under $margin ps"
}
set_dont_use $delay_cells
puts "ECO: [dict size $repaired] endpoints repaired with $added delay cells"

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
report_hold after
set short [short_endpoints $margin]
puts "ECO: [dict size $short] hold endpoints under $margin ps after the route"
list_endpoints $short

# Routed wires can take a ps or two off the estimate. Under the margin is
# told above, under zero stops the stage.
set failing [short_endpoints 0]
if {[dict size $failing] > 0} {
  error "ECO: [dict size $failing] shift hold endpoints fail after the route"
}

# ----------------------------------------------------------------------
# Functional setup of the repaired endpoints
# ----------------------------------------------------------------------
# A scan input or synchronizer pin is also a functional endpoint. The
# flow's constraints take the place of the shift ones here, since a first
# named mode drops what the unnamed one held.
read_sdc -mode flow $::env(RESULTS_DIR)/5_1_grt.sdc
set worst_path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
puts [format "ECO: worst setup at slow under the flow's constraints %.2f ps, %s" \
  [get_property $worst_path slack] [get_full_name [get_property $worst_path endpoint]]]

set late 0
dict for {name pin} $repaired {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
  if {$path eq ""} {
    continue
  }
  set slack [get_property $path slack]
  puts [format "ECO:   setup %8.2f ps  %s" $slack $name]
  if {$slack < 0} {
    incr late
  }
}
if {$late > 0} {
  error "ECO: $late repaired endpoints miss setup at slow under the flow's constraints"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_2_eco_hold.odb
