# ----------------------------------------------------------------------
# vt_swap.tcl
# Threshold swap on the routed block for leakage
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_2_eco_hold.odb 5_1_grt.sdc

# ----------------------------------------------------------------------
# Parasitics of the routed block
# ----------------------------------------------------------------------
# As in the hold ECO, each corner reads the file by name. The mode scenes
# take it by its read name.
set vt_spef $::env(RESULTS_DIR)/5_2_vt_swap.spef
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $vt_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_spef
}
read_spef -name routed $vt_spef

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
# The first named mode drops what the unnamed one held, so the flow's
# constraints are read again under a name. Its scenes stay slow and fast.
read_sdc -mode flow    $::env(RESULTS_DIR)/5_1_grt.sdc
read_sdc -mode capture $::env(RESULTS_DIR)/5_2_capture.sdc
read_sdc -mode shift   $::env(RESULTS_DIR)/5_2_eco.sdc

# Gate arcs cut in shift, as in the hold ECO
set_mode shift
set_disable_timing -from CLK -to GCLK [get_cells {u_in_clock.u_gate.u_icg u_out_clock.u_gate.u_icg}]

define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene shift_slow   -mode shift   -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene shift_fast   -mode shift   -liberty $::env(FAST_LIB_FILES) -spef routed
set_scene slow

set setup_scenes {slow capture_slow shift_slow}
set hold_scenes  {fast shift_fast}
set margin       $::env(VT_SWAP_SETUP_MARGIN)

proc worst_slack { scene delay } {
  set path [lindex [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack] 0]
  return [get_property $path slack]
}

proc report_slack { label } {
  global setup_scenes hold_scenes
  foreach scene $setup_scenes {
    puts [format "VT: %s, worst setup %-13s %8.2f ps" $label $scene [worst_slack $scene max]]
  }
  foreach scene $hold_scenes {
    puts [format "VT: %s, worst hold  %-13s %8.2f ps" $label $scene [worst_slack $scene min]]
  }
}

proc report_flavors { label } {
  set count [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr count $flavor
    }
  }
  puts "VT: $label, cells SLVT [dict get $count SL], LVT [dict get $count L], RVT [dict get $count R]"
}

# Setup paths under the margin in any mode, by scene and endpoint
proc setup_failures { margin } {
  global setup_scenes
  set failures [dict create]
  foreach scene $setup_scenes {
    foreach path [find_timing_paths -path_delay max -scene $scene -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set key "$scene [get_full_name [get_property $path endpoint]]"
      dict set failures $key [list [get_property $path slack] $path]
    }
  }
  return $failures
}

# ----------------------------------------------------------------------
# State before the swap
# ----------------------------------------------------------------------
report_flavors before
report_slack before
set worst_before [dict create]
foreach scene [concat $setup_scenes $hold_scenes] {
  dict set worst_before $scene [worst_slack $scene [expr {$scene in $setup_scenes ? "max" : "min"}]]
}
puts "VT: power at the slow corner before the swap"
report_power -scene slow

# ----------------------------------------------------------------------
# Cells kept as they are
# ----------------------------------------------------------------------
# Every cell with a pin on a clock network in any mode keeps its flavor,
# and so does every driver of a clock pin, also where no clock reaches
# it, so that no clock arrival moves and hold can only gain. The clock
# pin property tells only a library clock pin, not the network.
set block [ord::get_db_block]
set clock_cells [dict create]
set clock_pins  {}
foreach mode {flow capture shift} {
  set_mode $mode
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set clock_cells [get_full_name [get_property $pin instance]] 1
    }
    if {$mode eq "flow" && [get_property $pin is_clock]} {
      lappend clock_pins [list [get_full_name [get_property $pin instance]] [get_property $pin name]]
    }
  }
}
set_mode flow
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set clock_cells [$inst getName] 1
  }
}
foreach clock_pin $clock_pins {
  lassign $clock_pin name port
  set net [[[$block findInst $name] findITerm $port] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      dict set clock_cells [[$driver getInst] getName] 1
    }
  }
}
puts "VT: [dict size $clock_cells] cells on clock paths kept"

# Output pins of each cell, for its worst setup slack
set output_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output"} {
    dict lappend output_pins [get_full_name [get_property $pin instance]] $pin
  }
}

# ----------------------------------------------------------------------
# Swap in batches
# ----------------------------------------------------------------------
# Candidates go most slack first. After each batch, swapped cells on the
# paths that fell under the margin go back, and if the paths stay under,
# the whole batch does.
proc swap_master { name master } {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

set db [ord::get_db]
foreach {from to} {SL L L R} {
  set candidates {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {![regsub "_ASAP7_75t_${from}\$" [$master getName] "_ASAP7_75t_${to}" target]
        || [dict exists $clock_cells $name] || ![dict exists $output_pins $name]} {
      continue
    }
    set new [$db findMaster $target]
    if {$new eq "NULL" || [$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
      continue
    }
    set slack 1e30
    foreach pin [dict get $output_pins $name] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack >= $margin} {
      lappend candidates [list $name $target [$master getName] $slack]
    }
  }
  set candidates [lsort -real -decreasing -index 3 [lsort -index 0 $candidates]]
  set batch_size [expr {max(500, [llength $candidates] / 20)}]
  puts "VT: $from to $to, [llength $candidates] candidates in batches of $batch_size"

  set kept_total     0
  set reverted_total 0
  for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    set batch  [lrange $candidates $first [expr {$first + $batch_size - 1}]]
    set before [setup_failures $margin]
    set swapped [dict create]
    foreach candidate $batch {
      lassign $candidate name target old
      swap_master $name $target
      dict set swapped $name $old
    }

    for {set pass 1} {[dict size $swapped] > 0} {incr pass} {
      set fallen {}
      dict for {key entry} [setup_failures $margin] {
        if {![dict exists $before $key]
            || [lindex $entry 0] < [lindex [dict get $before $key] 0] - 0.01} {
          lappend fallen [lindex $entry 1]
        }
      }
      if {[llength $fallen] == 0} {
        break
      }
      set culprits [dict create]
      foreach path $fallen {
        foreach point [get_property $path points] {
          set name [get_full_name [get_property [get_property $point pin] instance]]
          if {[dict exists $swapped $name]} {
            dict set culprits $name [dict get $swapped $name]
          }
        }
      }
      if {[dict size $culprits] == 0 || $pass > 3} {
        set culprits $swapped
      }
      dict for {name old} $culprits {
        swap_master $name $old
        dict unset swapped $name
        incr reverted_total
      }
    }
    incr kept_total [dict size $swapped]
  }
  puts "VT: $from to $to, $kept_total cells swapped, $reverted_total swapped back"
}

# ----------------------------------------------------------------------
# State after the swap
# ----------------------------------------------------------------------
report_flavors after
report_slack after
puts "VT: power at the slow corner after the swap"
report_power -scene slow

# A scene already under its margin before the swap may not lose more.
# Hold is checked too, though only clock paths could lower it.
set failed {}
foreach scene $setup_scenes {
  set floor [expr {min($margin, [dict get $worst_before $scene])}]
  if {[worst_slack $scene max] < $floor - 0.01} {
    lappend failed "setup $scene"
  }
}
foreach scene $hold_scenes {
  if {[worst_slack $scene min] < [dict get $worst_before $scene] - 0.01} {
    lappend failed "hold $scene"
  }
}
if {[llength $failed] > 0} {
  error "VT: slack fell in [join $failed {, }]"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
