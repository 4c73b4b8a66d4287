# ----------------------------------------------------------------------
# path_classes.tcl
# Near-critical setup paths grouped by class
# ----------------------------------------------------------------------

# Sourced in a session whose design, constraints and parasitics are
# loaded. Every endpoint within PATH_CLASS_WINDOW ps of failing is read,
# and each class reports its worst path with the logic depth, the cell
# and wire delay and the distance from launch to capture.
set window      [expr {[info exists ::env(PATH_CLASS_WINDOW)] ? $::env(PATH_CLASS_WINDOW) : 40}]
set report_path $::env(PATH_CLASS_REPORT)
set block       [ord::get_db_block]

proc path_class {start end start_ref end_ref} {
  if {![string match */* $start] || ![string match */* $end]} {
    return "port paths"
  }
  if {[string match ICG* $end_ref]} {
    return "gate enables"
  }
  if {[string match fakeregfile* $start_ref]} {
    return "SRAM read stage"
  }
  if {[string match fakeregfile* $end_ref]} {
    return "SRAM write stage"
  }
  foreach {prefix name} {
    u_ingress   "ingress gather"
    u_scheduler "scheduler readiness and frame start"
    u_egress    "egress slot mux"
    u_bank      "bank read data"
    u_ring      "register ring"
  } {
    if {[string match ${prefix}* $end]} {
      return $name
    }
  }
  return "other"
}

proc register_base {pin_name} {
  set instance [file dirname $pin_name]
  regsub -all {\[[0-9]+\]} $instance {[]} instance
  regsub {\$.*$} $instance {} instance
  return $instance
}

proc location_of {block pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] == 0} {
    set term [$block findBTerm [get_full_name $pin]]
    if {$term eq "NULL"} {
      return ""
    }
    set box [$term getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set inst [$block findInst [get_full_name $cells]]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst getLocation]
}

# ----------------------------------------------------------------------
# Worst slack by clock
# ----------------------------------------------------------------------
set lines {}
lappend lines [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
foreach group {in_clk out_clk ring_clk scan_clk} {
  set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0}]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  if {[llength $ends] == 0} {
    set one [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    set worst [expr {[llength $one] ? [get_property [lindex $one 0] slack] : "none"}]
  }
  lappend lines [format "%-10s %10s %12.1f %8d" $group \
    [expr {[string is double -strict $worst] ? [format %.1f $worst] : $worst}] $total [llength $ends]]
}

# ----------------------------------------------------------------------
# Endpoints near failing, by class
# ----------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]
set classes [dict create]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start [get_full_name $start_pin]
  set finish [get_full_name $end_pin]
  set start_cell [get_cells -quiet -of_objects $start_pin]
  set end_cell [get_cells -quiet -of_objects $end_pin]
  set start_ref [expr {[llength $start_cell] ? [get_property $start_cell ref_name] : ""}]
  set end_ref [expr {[llength $end_cell] ? [get_property $end_cell ref_name] : ""}]
  set class [path_class $start $finish $start_ref $end_ref]

  set depth 0
  set cell_ps 0.0
  set wire_ps 0.0
  set slvt 0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        incr depth
        set cell_ps [expr {$cell_ps + $step}]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [string match *_SL [get_property $cell ref_name]]} {
          incr slvt
        }
      } else {
        set wire_ps [expr {$wire_ps + $step}]
      }
    }
    set previous $arrival
  }

  set from [location_of $block $start_pin]
  set to [location_of $block $end_pin]
  set distance ""
  if {$from ne "" && $to ne ""} {
    set units [$block getDbUnitsPerMicron]
    set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($units)}]
  }

  set slack [get_property $end slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 failing 0 tns 0.0 worst "" registers [dict create]]
  }
  dict with classes $class {
    incr count
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$worst eq ""} {
      set worst [list $slack $start $finish $depth $cell_ps $wire_ps $distance $slvt \
        [get_name [get_property $end endpoint_clock]]]
    }
    dict incr registers [register_base $finish]
  }
}

lappend lines "" "endpoints within $window ps of failing: [llength $ends]"
lappend lines [format "%-36s %6s %7s %10s %9s %6s %8s %8s %8s %5s" \
  class ends failing tns_ps worst_ps depth cell_ps wire_ps dist_um slvt]
dict for {class figures} $classes {
  dict with figures {
    lassign $worst slack start finish depth cell_ps wire_ps distance slvt clock
    lappend lines [format "%-36s %6d %7d %10.1f %9.1f %6d %8.1f %8.1f %8s %5d" \
      $class $count $failing $tns $slack $depth $cell_ps $wire_ps \
      [expr {$distance eq "" ? "-" : [format %.1f $distance]}] $slvt]
  }
}

lappend lines "" "worst path and most frequent endpoint registers of each class"
dict for {class figures} $classes {
  dict with figures {
    lassign $worst slack start finish depth cell_ps wire_ps distance slvt clock
    lappend lines "$class ($clock): $start -> $finish"
    set counted {}
    dict for {name number} $registers {
      lappend counted [list $name $number]
    }
    foreach entry [lrange [lsort -integer -decreasing -index 1 $counted] 0 4] {
      lappend lines [format "    %5d  %s" [lindex $entry 1] [lindex $entry 0]]
    }
  }
}

# ----------------------------------------------------------------------
# Worst slack of the classes that lie outside the window
# ----------------------------------------------------------------------
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set sram_outputs [get_pins -quiet -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input && name !~ *clk"]
set gate_enables [get_pins -quiet -of_objects $gates -filter "name == ENA"]
lappend lines "" [format "%-36s %9s  %s" class worst_ps path]
foreach {class side pins} [list \
    "SRAM read stage"   -through $sram_outputs \
    "SRAM write stage"  -to      $sram_inputs \
    "gate enables"      -to      $gate_enables \
    "ingress ports"     -from    [all_inputs -no_clocks] \
    "egress ports"      -to      [all_outputs]] {
  if {[llength $pins] == 0} {
    lappend lines [format "%-36s %9s  %s" $class - "no pins"]
    continue
  }
  set found [find_timing_paths $side $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    lappend lines [format "%-36s %9s  %s" $class - "no timed path"]
    continue
  }
  set end [lindex $found 0]
  lappend lines [format "%-36s %9.1f  %s -> %s (%s)" $class [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [get_name [get_property $end endpoint_clock]]]
}

set handle [open $report_path w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
