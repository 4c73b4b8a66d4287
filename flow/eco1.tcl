# ----------------------------------------------------------------------
# eco1.tcl
# ECO 1: reset of the capture pulse counters
# ----------------------------------------------------------------------

# The routed block of release 1.0 takes the changed cones of the patched
# netlist (ECO_CONES, written by scripts/eco_cones.py). Only new cells are
# legalized, with every other cell locked, and only nets whose pins
# changed lose their wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set flow_dir [file dirname [file normalize [info script]]]
set db    [ord::get_db]
set block [ord::get_db_block]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------
# Starting state
# ----------------------------------------------------------------------
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
proc patch_net { reference } {
  global block new_nets
  lassign [split $reference :] kind name
  if {$kind eq "new"} {
    return [dict get $new_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the layout"
  }
  return $net
}

set new_cells [dict create]
set new_nets  [dict create]
set loads     {}
set lines     {}
set file [open $::env(ECO_CONES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend lines $line
}
close $file

foreach line $lines {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "ECO: no master $master_name"
      }
      dict set new_cells $name [odb::dbInst_create $block $master $name]
    }
    net {
      set name [lindex $words 1]
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    connect - load {}
    default {
      error "ECO: unread line: $line"
    }
  }
}

# Nets whose pins change lose their wires below
set touched [dict create]
foreach line $lines {
  set words [split $line " "]
  switch [lindex $words 0] {
    connect {
      lassign $words - cell pin reference
      set net [patch_net $reference]
      [[dict get $new_cells $cell] findITerm $pin] connect $net
      dict set touched [$net getName] 1
    }
    load {
      lassign $words - register pin reference
      set inst [$block findInst $register]
      if {$inst eq "NULL"} {
        error "ECO: no register $register in the layout"
      }
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      $iterm disconnect
      set net [patch_net $reference]
      $iterm connect $net
      dict set touched [$net getName] 1
      lappend loads [$old_net getName]
      puts "ECO: $register/$pin from [$old_net getName] to [$net getName]"
    }
  }
}

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------
# The old cones are taken out from the registers' former inputs back, as
# far as their gates drive nothing else.
set removed_cells {}
set queue $loads
while {[llength $queue] > 0} {
  set net   [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0 || $driver eq "NULL"} {
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {$outputs != 1 || [[$driver getMaster] isSequential]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend queue [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO: [dict size $new_cells] cells added, [llength $removed_cells] cells removed"
foreach item $removed_cells {
  puts "ECO: removed $item"
}

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets, twice
# over so that cells between new cells follow them. Filler cells around
# that point make room, and the rows are filled again after routing.
proc neighbours_mean { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach round {1 2} {
  dict for {name inst} $new_cells {
    lassign [neighbours_mean $inst] x y
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
}

# The mean can fall on an SRAM or in a keep-out, so each cell starts on
# the nearest filler or decap cell at least as wide as itself, which
# stands in a free row. Both kinds are physical only and are placed again
# after routing.
proc is_filler { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

proc start_on_filler { inst } {
  global block
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best "NULL"
  set best_distance -1
  foreach filler [$block getInsts] {
    if {![is_filler $filler] || [[$filler getMaster] getWidth] < $width} {
      continue
    }
    lassign [$filler getLocation] filler_x filler_y
    set distance [expr {abs($filler_x - $x) + abs($filler_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $filler
      set best_distance $distance
    }
  }
  $inst setLocation {*}[$best getLocation]
  $inst setOrient [$best getOrient]
  $inst setPlacementStatus PLACED
}

# Filler cells around the cells to place make room. Where a spot has too
# few, the room is widened and the legalizer tries again. Every other cell
# is locked.
proc take_fillers { cells room_x room_y } {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    dict for {name cell} $cells {
      lassign [$cell getLocation] x y
      if {[$box xMax] > $x - $room_x && [$box xMin] < $x + $room_x
          && [$box yMax] > $y - $room_y && [$box yMin] < $y + $room_y} {
        odb::dbInst_destroy $inst
        incr count
        break
      }
    }
  }
  return $count
}

proc legalize { cells } {
  global block site_height removed_fillers
  foreach scale {4 8 16} {
    incr removed_fillers [take_fillers $cells [expr {$scale * $site_height}] [expr {$scale / 2 * $site_height}]]
    puts "ECO: $removed_fillers filler cells taken out around the new cells"
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      check_placement -verbose
      dict for {name inst} $cells {
        puts "ECO: $name [[$inst getMaster] getName] at [$inst getLocation]"
      }
      return
    }
    puts "ECO: legalizing failed ($message), more room"
  }
  error "ECO: the new cells found no legal place"
}

proc route_again { names } {
  global block flow_dir
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $names] nets to route again: [lsort $names]"
  global_route -end_incremental

  set ::route_report $::env(REPORTS_DIR)/5_route_drc.rpt
  detailed_route -output_drc $::route_report {*}$::env(DETAILED_ROUTE_ARGS)
  source [file join $flow_dir route_rounds.tcl]
  if {![design_is_routed]} {
    error "ECO: nets left unrouted"
  }
}

set removed_fillers 0
dict for {name inst} $new_cells {
  start_on_filler $inst
}
legalize $new_cells

# Cells that moved or changed master, new ones aside
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    continue
  }
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict get $placed_before $name] ne $now} {
    incr moved
    puts "ECO: moved or changed $name"
  }
}
if {$moved > 0} {
  error "ECO: $moved cells of the routed block moved or changed"
}

global_connect

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------
set_propagated_clock [all_clocks]
route_again [dict keys $touched]

# ----------------------------------------------------------------------
# Slew of the nets that the new cells read
# ----------------------------------------------------------------------
# A joined net can now run far from its driver. Where an input pin of a
# new cell exceeds the cells' 320 ps slew limit at the slow corner, a
# buffer is put beside the net's driver and the net is routed again.
proc read_parasitics { name } {
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

read_parasitics 5_eco1_routed
report_check_types -max_slew -violators

set slew_limit 320.0
set slow_nets {}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set slew [get_property [get_pins $name/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > $slew_limit && [lsearch -exact $slow_nets [$net getName]] < 0} {
      lappend slow_nets [$net getName]
      puts "ECO: $name/[[$iterm getMTerm] getName] slew $slew ps on [$net getName]"
    }
  }
}

set buffers [dict create]
set microns [$block getDbUnitsPerMicron]
foreach name $slow_nets {
  set net [$block findNet $name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "ECO: net $name has no driving cell"
  }
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name eco1_slew_buffer -net_name eco1_slew_net]
  set buffer [$block findInst [get_full_name $buffer]]
  dict set buffers [$buffer getName] $buffer
}

if {[dict size $buffers] > 0} {
  dict for {name inst} $buffers {
    start_on_filler $inst
  }
  legalize $buffers
  global_connect
  set buffer_nets {}
  dict for {name inst} $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend buffer_nets [$net getName]
      }
    }
  }
  route_again $buffer_nets
  read_parasitics 5_eco1_buffered
  report_check_types -max_slew -violators
}
puts "ECO: [dict size $buffers] slew buffers"

set violations [sta::max_slew_violation_count]
if {$violations > 0} {
  error "ECO: $violations pins over their slew limit"
}

# ----------------------------------------------------------------------
# Fill and timing of the routed ECO
# ----------------------------------------------------------------------
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
check_placement

report_worst_slack -max
report_worst_slack -min
set eco_registers [get_pins {u_in_clock.pulse_count*/D u_in_clock.capture_enable*/D
                             u_out_clock.pulse_count*/D u_out_clock.capture_enable*/D}]
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -to $eco_registers
  report_checks -path_delay min -corner $corner -to $eco_registers
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
