# ----------------------------------------------------------------------
# handoff_readback.tcl
# Port timing of the hand-off views, block or model
# ----------------------------------------------------------------------
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set side    [setting READBACK_SIDE block]
set views   [setting READBACK_VIEWS build/layout/final]
set corner  [setting READBACK_CORNER slow]
set mode    [setting READBACK_MODE func]
set out_dir [setting READBACK_OUT build/layout/handoff/readback]
set top     [setting READBACK_TOP euanthe_xbar]
set grade   [setting READBACK_GRADE 1]
set kit     $::env(FLOW_HOME)/platforms/asap7

# Grade 1 keeps the names of release 2.0, and the model, abstract and
# parasitics serve every grade
set tag [expr {$grade == 1 ? "" : "grade${grade}_"}]
file mkdir $out_dir
set stem $out_dir/${tag}${corner}_${mode}

# ----------------------------------------------------------------------
# Kit libraries of the corner
# ----------------------------------------------------------------------
# The same files as the layout flow reads. The SRAM has one typical
# view, which serves every corner.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach flavor {R L SL} {
  foreach name [list AO_${flavor}VT_${process}_nldm_211120.lib.gz \
                     INVBUF_${flavor}VT_${process}_nldm_220122.lib.gz \
                     OA_${flavor}VT_${process}_nldm_211120.lib.gz \
                     SIMPLE_${flavor}VT_${process}_nldm_211120.lib.gz \
                     SEQ_${flavor}VT_${process}_nldm_220123.lib] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------
# Port delays of the mode's constraints
# ----------------------------------------------------------------------
# Each entry: direction clock min_max value reference_pin ports line
proc port_delays {path} {
  set entries {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> direction value rest]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} {
      error "port delay without a clock: $line"
    }
    if {[regexp {\-clock_fall|\-rise|\-fall} $rest]} {
      error "port delay on one edge only, which the read-back does not fold: $line"
    }
    if {[regexp {\-min} $rest]} {
      set min_max min
    } elseif {[regexp {\-max} $rest]} {
      set min_max max
    } else {
      error "port delay for both min and max in one line: $line"
    }
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> reference
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $rest -> ports]} {
      error "port delay on something other than ports: $line"
    }
    lappend entries [list $direction $clock $min_max $value $reference $ports $line]
  }
  close $handle
  return $entries
}

# Ports of each direction and clock, in one group each
proc port_groups {entries} {
  set groups [dict create]
  foreach entry $entries {
    lassign $entry direction clock min_max value reference ports
    set key "${direction}s_$clock"
    foreach port $ports {
      if {![dict exists $groups $key] || [lsearch -exact [dict get $groups $key] $port] < 0} {
        dict lappend groups $key $port
      }
    }
  }
  return $groups
}

# ----------------------------------------------------------------------
# Worst slack of each group
# ----------------------------------------------------------------------
proc group_slack {direction ports min_max} {
  set objects [get_ports $ports]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $objects -path_delay $min_max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $objects -path_delay $min_max -group_path_count 1]
  }
  set worst ""
  set sram no
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set sram no
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [string match fakeregfile* [get_property $cell ref_name]]} {
          set sram yes
        }
      }
    }
  }
  return [list $worst $sram]
}

proc write_figures {handle form groups} {
  global side corner mode
  dict for {key ports} $groups {
    regexp {^(input|output)s_(.*)$} $key -> direction clock
    foreach {check min_max} {setup max hold min} {
      lassign [group_slack $direction $ports $min_max] slack sram
      if {$slack eq ""} {
        error "no $check path through the ${direction}s on $clock"
      }
      puts $handle [format "%-6s %-7s %-8s %-8s %-16s %-6s %10.2f %-3s %4d" \
        $side $form $corner $mode $key $check $slack $sram [llength $ports]]
    }
  }
}

# Periods of the fast clocks as timed, so that figures filed under the
# wrong grade fail the comparison
proc write_periods {handle} {
  foreach clock {in_clk out_clk} {
    puts $handle [format "clock %s %.2f" $clock [get_property [get_clocks $clock] period]]
  }
}

set sdc_path $views/${top}_$tag$mode.sdc
set entries  [port_delays $sdc_path]
set groups   [port_groups $entries]

# ----------------------------------------------------------------------
# Routed block with its parasitics
# ----------------------------------------------------------------------
# Port budgets count from a register's clock pin, which a model does not
# have. Each delay is therefore folded into one from the clock port, by
# that pin's early or late arrival as the timer takes it, and the block
# is timed under both forms.
if {$side eq "block"} {
  foreach flavor {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeregfile_128x64.lef
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef
  read_sdc $sdc_path

  set handle [open $stem.block.txt w]
  write_periods $handle
  write_figures $handle budget $groups

  set folded {}
  foreach entry $entries {
    lassign $entry direction clock min_max value reference ports line
    if {$reference ne ""} {
      set pin [get_pins $reference]
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $reference"
      }
      switch $direction/$min_max {
        input/max  { set value [expr {$value + $late}] }
        input/min  { set value [expr {$value + $early}] }
        output/max { set value [expr {$value - $early}] }
        output/min { set value [expr {$value - $late}] }
      }
    }
    lappend folded [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
      $direction $value $clock $min_max $ports]
  }

  # Constraints of the model top: clocks, drivers, loads, case analysis
  # and the folded delays on ports. The model's setup and hold tables
  # hold the block's derates but its delay arcs do not, so the top takes
  # the block's derates as well.
  set ports_sdc [open $stem.ports.sdc w]
  set source [open $sdc_path]
  while {[gets $source line] >= 0} {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load|set_case_analysis|set_timing_derate) } $line]
        && ![regexp {get_pins|get_cells} $line]} {
      puts $ports_sdc $line
    }
  }
  close $source
  puts $ports_sdc [join $folded "\n"]
  close $ports_sdc

  foreach entry $entries {
    lassign $entry direction clock min_max value reference ports
    unset_${direction}_delay -clock [get_clocks $clock] -$min_max [get_ports $ports]
  }
  foreach line $folded {
    eval $line
  }
  write_figures $handle port $groups
  close $handle
}

# ----------------------------------------------------------------------
# Liberty model in a top of its own
# ----------------------------------------------------------------------
if {$side eq "model"} {
  read_liberty $views/${top}_$corner.lib
  read_lef $views/$top.lef

  # Ports as the netlist declares them
  set names {}
  set declarations {}
  set connections {}
  set handle [open $views/$top.v]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
  }
  close $handle
  if {[llength $connections] == 0} {
    error "no port declaration found in $views/$top.v"
  }
  set wrapper $stem.model_top.v
  set handle [open $wrapper w]
  puts $handle "module ${top}_readback ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $top u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  link_design ${top}_readback
  read_sdc $stem.ports.sdc

  set handle [open $stem.model.txt w]
  write_periods $handle
  write_figures $handle port $groups
  close $handle
}

puts "read-back grade $grade $side $corner $mode: written"
