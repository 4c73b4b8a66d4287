# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew per mode and corner
# ----------------------------------------------------------------------
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design      [setting CLOCK_REPORT_DESIGN build/layout/final/euanthe_xbar.def]
set top         [setting CLOCK_REPORT_TOP euanthe_xbar]
set grade       [setting CLOCK_REPORT_GRADE ""]
set sdc_dir     [setting CLOCK_REPORT_SDC_DIR constraints/grade1]
set modes       [setting CLOCK_REPORT_MODES "func shift capture"]
set out_dir     [setting CLOCK_REPORT_OUT build/checks/clock]
set skew_limit  [setting SKEW_LIMIT_PS 60]
set insert_limit [setting INSERTION_LIMIT_PS 380]
set slew_limit  [setting GATED_SLEW_LIMIT_PS 60]
set gate_count  [setting SRAM_GATE_COUNT 32]
set corners     {slow typical fast}
set fast_clocks {in_clk out_clk}
set controllers {u_in_clock u_out_clock}
set pair_kinds  {reg_reg reg_sram sram_reg port_reg reg_port}

# Clocks held to the insertion limit in each mode
set insertion_clocks(func)    {in_clk out_clk}
set insertion_clocks(capture) {in_clk out_clk}
set insertion_clocks(shift)   {scan_clk}

# ----------------------------------------------------------------------
# Crossing bounds
# ----------------------------------------------------------------------
# Crossing, clock, share of its period, modes that must bound it, sources
# and sinks. The clock "fast" is the shorter of in_clk and out_clk. An
# empty source or sink list stands for a bound with no -from or -to. A
# bracket in a name is escaped inside its own braces, so that the match
# takes it literally.
set crossing_rules {
  {in reset}          in_clk   1.0 {func shift capture} {in_rst_n}   {u_in_reset.stage_*/RESETN}
  {out reset}         out_clk  1.0 {func shift capture} {out_rst_n}  {u_out_reset.stage_*/RESETN}
  {ring reset}        ring_clk 1.0 {func shift capture} {ring_rst_n} {u_ring_reset.stage_*/RESETN}
  {ring reset in}     in_clk   1.0 {func shift capture} {ring_rst_n} {u_in_ring_reset.stage_*/RESETN}
  {in pulse count}    in_clk   1.0 {func shift capture} {{test_pulses\[0\]}} {u_in_clock.pulse_count*/D}
  {out pulse count}   out_clk  1.0 {func shift capture} {{test_pulses\[1\]}} {u_out_clock.pulse_count*/D}
  {ingress enables}   in_clk   1.0 {func shift capture}
    {u_ring.in_port_enable*/CLK u_ring.out_port_enable*/CLK u_ring.conv_enable*/CLK}
    {u_ingress.*.meta*/D}
  {egress enables}    out_clk  1.0 {func shift capture}
    {u_ring.in_port_enable*/CLK u_ring.out_port_enable*/CLK u_ring.conv_enable*/CLK}
    {u_scheduler.*.meta*/D}
  {held maps}         ring_clk 1.0 {func shift capture}
    {u_ring.u_*_maps.g_map*.row_value*/CLK} {in_clk out_clk scan_clk}
  {held fields in}    in_clk   1.0 {func shift capture}
    {u_ring.in_frame_len*/CLK u_ring.out_frame_len*/CLK u_ring.out_release*/CLK
     u_ring.conv_in_port*/CLK u_ring.conv_out_port*/CLK} {in_clk}
  {held fields out}   out_clk  1.0 {func shift capture}
    {u_ring.in_frame_len*/CLK u_ring.out_frame_len*/CLK u_ring.out_release*/CLK
     u_ring.conv_in_port*/CLK u_ring.conv_out_port*/CLK} {out_clk}
  {held fields scan}  ring_clk 1.0 {func shift capture}
    {u_ring.in_frame_len*/CLK u_ring.out_frame_len*/CLK u_ring.out_release*/CLK
     u_ring.conv_in_port*/CLK u_ring.conv_out_port*/CLK} {scan_clk}
  {overflow requests} in_clk   1.0 {func shift capture} {u_ingress.overflow_request*/CLK} {u_ring.*.meta*/D}
  {overflow acks}     in_clk   1.0 {func shift capture} {u_ring.overflow_ack*/CLK}      {u_ingress.*.meta*/D}
  {map errors}        out_clk  1.0 {func shift capture} {u_scheduler.map_illegal*/CLK}   {u_ring.*.meta*/D}
  {write pointer}     fast     1.0 {func capture}       {u_ingress.wr_ptr_gray*/CLK}     {u_scheduler.*.meta*/D}
  {read pointer}      fast     1.0 {func capture}       {u_scheduler.rd_ptr_gray*/CLK}   {u_ingress.*.meta*/D}
  {flush request}     fast     1.0 {func capture}       {u_ingress.in_flush_req*/CLK}    {u_scheduler.*.meta*/D}
  {flush need}        fast     1.0 {func capture}       {u_scheduler.flush_need*/CLK}    {u_ingress.*.meta*/D}
  {flush ack}         fast     1.0 {func capture}       {u_scheduler.flush_ack*/CLK}     {u_ingress.*.meta*/D}
  {scan inputs}       scan_clk 0.5 {func capture}       {scan_in*}                       {}
  {scan outputs}      scan_clk 0.5 {func capture}       {}                               {scan_out*}
  {reset bypass}      scan_clk 0.5 {shift capture}      {in_rst_n out_rst_n ring_rst_n}  {}
}

# Crossings that the design has, by name and comma-separated, or all
set crossings   [setting CLOCK_REPORT_CROSSINGS ""]

file mkdir $out_dir

# ----------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list $count [lindex $sorted 0] [expr {$total / $count}] [lindex $sorted end]]
}

proc group_of {pin_name} {
  set instance [file dirname $pin_name]
  regsub {^\\} $instance {} instance
  return [lindex [split $instance "./"] 0]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc clock_pin_of {pin} {
  set instance [get_cells -of_objects $pin]
  foreach name {CLK wclk rclk} {
    set found [get_pins -quiet [get_full_name $instance]/$name]
    if {[llength $found] == 1} {
      return $found
    }
  }
  return ""
}

proc clock_name {object} {
  if {$object eq "" || [catch {get_name $object} name]} {
    return ""
  }
  return $name
}

proc path_figures {end} {
  sta::redirect_string_begin
  set failed [catch {sta::report_path_end $end} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }

  # Launch clock lines come before the data arrival, capture lines after it
  set side launch
  set latency(launch) 0.0
  set latency(capture) 0.0
  set network(launch) 0
  set network(capture) 0
  set crpr 0.0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock (source latency|network delay)} $line -> value part]} {
      set latency($side) [expr {$latency($side) + $value}]
      if {$part eq "network delay"} {
        incr network($side)
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set crpr $value
    }
  }
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  foreach side {launch capture} {
    if {$network($side) != 1} {
      error "the path from $from to $to has $network($side) $side clock network delays, not one"
    }
  }

  # Skew is counted with the reconvergence credit, as the check sees it
  return [dict create launch_ps $latency(launch) capture_ps $latency(capture) crpr_ps $crpr \
    skew_ps [expr {$latency(capture) + $crpr - $latency(launch)}] \
    slack_ps [get_property $end slack] from $from to $to]
}

proc worst_path {clock from to delay} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return {}
  }
  set limit 100
  set ends [find_timing_paths -from $from -to $to -path_delay $delay \
    -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]

  # Maximum delays and recovery checks ignore the launch and capture
  # latencies, and a path group full of other clocks' checks can hide the
  # worst one, which is then an error.
  set others [dict create]
  foreach end $ends {
    if {[$end is_path_delay] || [$end check_role] ni {setup hold "output setup" "output hold"}} {
      continue
    }
    if {[clock_name [get_property $end startpoint_clock]] eq $clock
        && [clock_name [get_property $end endpoint_clock]] eq $clock} {
      return [path_figures $end]
    }
    dict incr others [$end path_group_name]
  }
  dict for {group count} $others {
    if {$count >= $limit} {
      error "the worst $limit $delay paths of group $group are none of them timed on $clock alone"
    }
  }
  return {}
}

proc path_json {figures} {
  if {[dict size $figures] == 0} {
    return null
  }
  dict with figures {
    return [format {{"launch_ps": %.1f, "capture_ps": %.1f, "crpr_ps": %.1f, "skew_ps": %.1f, "slack_ps": %.1f, "from": %s, "to": %s}} \
      $launch_ps $capture_ps $crpr_ps $skew_ps $slack_ps [json_string $from] [json_string $to]]
  }
}

# Names of the objects in one option value, or its words as written
proc object_names {value} {
  set names {}
  foreach item $value {
    switch [sta::object_type $item] {
      Clock {
        lappend names [get_name $item]
      }
      Pin -
      Port -
      Instance -
      Net {
        lappend names [string trimleft [get_full_name $item] \\]
      }
      default {
        lappend names $item
      }
    }
  }
  return $names
}

proc bound_record {arguments} {
  set fields {-from from -rise_from from -fall_from from -to to -rise_to to -fall_to to
              -through "" -rise_through "" -fall_through "" -comment ""}
  set record [dict create delay "" from {} to {}]
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {[dict exists $fields $word]} {
      set arguments [lassign $arguments value]
      set field [dict get $fields $word]
      if {$field ne ""} {
        dict lappend record $field {*}[object_names $value]
      }
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      dict set record delay $word
    }
  }
  return $record
}

proc measure {mode corner} {
  global design top sdc_dir out_dir controllers pair_kinds insertion_clocks
  set kit $::env(FLOW_HOME)/platforms/asap7
  set libraries $kit/lib/NLDM

  # Libraries of the corner
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavor {RVT LVT SLVT} {
    foreach pattern [list asap7sc7p5t_*_${flavor}_${process}_nldm_*.lib* \
                          asap7sc7p5t_SEQ_${flavor}_${process}_nldm_*.lib] {
      foreach path [glob -nocomplain $libraries/$pattern] {
        if {![string match *FAKE* $path]} {
          read_liberty $path
        }
      }
    }
  }

  # The macro has one typical view, used at every corner
  read_liberty $libraries/fakeregfile_128x64.lib

  # Design
  switch -glob $design {
    *.odb {
      read_db $design
    }
    *.def -
    *.v {
      read_lef $kit/lef/asap7_tech_1x_201209.lef
      foreach flavor {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
      }
      read_lef $kit/lef/fakeregfile_128x64.lef
      if {[string match *.def $design]} {
        read_def $design
      } else {
        read_verilog $design
        link_design $top
      }
    }
    default {
      error "design $design is neither .odb, .def nor .v"
    }
  }

  # A DEF is timed with its corner's extracted parasitics, which the
  # hand-off writes beside it. They come before the constraints, because
  # the port budgets count from the mean arrival of the built tree.
  set spef ""
  if {[string match *.def $design]} {
    set spef [file rootname $design]_$corner.spef
  }
  set spef [setting CLOCK_REPORT_SPEF_[string toupper $corner] $spef]
  if {$spef ne ""} {
    read_spef $spef
  }
  set ::clock_tree_built 1

  # Crossing bounds do not depend on the corner, so the slow session alone
  # records them. The SDC command is wrapped to see each bound after the
  # constraints have evaluated their period variables.
  set ::bounds {}
  if {$corner eq "slow"} {
    rename ::set_max_delay ::sdc_set_max_delay
    proc ::set_max_delay {args} {
      lappend ::bounds [bound_record $args]
      uplevel 1 [list ::sdc_set_max_delay {*}$args]
    }
  }
  read_sdc $sdc_dir/$mode.sdc

  set periods [dict create]
  foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
  }
  set speed_grade [expr {[info exists ::speed_grade] ? $::speed_grade : ""}]
  set_propagated_clock [all_clocks]

  # Sinks of each clock
  set sram_cells [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
  set sram_pins {}
  foreach cell $sram_cells {
    foreach name {wclk rclk} {
      lappend sram_pins [get_pins [get_full_name $cell]/$name]
    }
  }
  set sinks [concat [all_registers -clock_pins] $sram_pins]

  # Launch and capture pins of each pair kind
  set register_clock [dict create]
  set register_data [dict create]
  set sram_clock [dict create]
  foreach clock [all_clocks] {
    dict set register_clock [get_name $clock] {}
    dict set register_data [get_name $clock] {}
    dict set sram_clock [get_name $clock] {}
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
      continue
    }
    set data [lsearch -all -inline -exact -not [get_pins -of_objects $cell -filter "direction == input"] $pin]
    foreach clock [get_property $pin clocks] {
      dict lappend register_clock [get_name $clock] $pin
      dict lappend register_data [get_name $clock] {*}$data
    }
  }
  set sram_inputs {}
  foreach cell $sram_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lsearch -exact $sram_pins $pin] < 0} {
        lappend sram_inputs $pin
      }
    }
  }
  foreach pin $sram_pins {
    foreach clock [get_property $pin clocks] {
      dict lappend sram_clock [get_name $clock] $pin
    }
  }

  # Worst setup and hold path of each pair kind
  set worst [dict create]
  set measured {}
  if {[info exists insertion_clocks($mode)]} {
    set measured $insertion_clocks($mode)
  }
  foreach clock_name $measured {
    set registers [dict get $register_clock $clock_name]
    set data [dict get $register_data $clock_name]
    set macros [dict get $sram_clock $clock_name]
    set kinds [dict create \
      reg_reg  [list $registers $data] \
      reg_sram [list $registers $sram_inputs] \
      sram_reg [list $macros $data] \
      port_reg [list [all_inputs -no_clocks] $data] \
      reg_port [list $registers [all_outputs]]]
    foreach kind $pair_kinds {
      lassign [dict get $kinds $kind] from to
      foreach {check delay} {setup max hold min} {
        dict set worst $clock_name $kind $check [worst_path $clock_name $from $to $delay]
      }
    }
  }

  # SRAM clock gates
  # Each gate's clock pin leads its macro pin by the gate's delay. The
  # enable register and the gate's clock pin form a launch-capture pair
  # with the skew of the gate's clock pin against the register's.
  set gates {}
  foreach macro_pin $sram_pins {
    set net [get_nets -of_objects $macro_pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set gate [get_cells -of_objects $driver]
    if {![string match ICG* [get_property $gate ref_name]]} {
      continue
    }
    set gate_name [get_full_name $gate]
    set gate_clock [get_pins $gate_name/CLK]
    set enable [get_pins $gate_name/ENA]
    set gate_arrival [arrival $gate_clock]
    set macro_arrival [arrival $macro_pin]
    set slew [get_property $macro_pin slew_max]
    set registers [get_fanin -to $enable -flat -startpoints_only]
    set enable_skew {}
    set enable_register ""
    foreach register $registers {
      set register_clock [clock_pin_of $register]
      if {$register_clock eq "" || $gate_arrival eq ""} {
        continue
      }
      set launch [arrival $register_clock]
      if {$launch eq ""} {
        continue
      }
      lappend enable_skew [expr {$gate_arrival - $launch}]
      set enable_register [get_full_name [get_cells -of_objects $register_clock]]
    }
    set setup [get_property $enable slack_max]
    if {![string is double -strict $setup] || abs($setup) > 1e9} {
      set setup ""
    }
    lappend gates [dict create gate $gate_name macro_pin [get_full_name $macro_pin] \
      register $enable_register registers [llength $enable_skew] \
      gate_ps $gate_arrival macro_ps $macro_arrival slew_ps $slew \
      pair_skew_ps [expr {[llength $enable_skew] ? [lindex [lsort -real $enable_skew] end] : ""}] \
      pair_skew_min_ps [expr {[llength $enable_skew] ? [lindex [lsort -real $enable_skew] 0] : ""}] \
      setup_ps $setup]
  }

  set entries {}
  set record [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set tree {}
    set controller {}
    set sram {}
    set shared 0
    set groups [dict create]
    foreach pin $sinks {
      set names [lmap item [get_property $pin clocks] {get_name $item}]
      if {[lsearch -exact $names $clock_name] < 0} {
        continue
      }
      set value [arrival $pin]
      if {$value eq ""} {
        continue
      }
      if {[llength $names] > 1} {
        incr shared
      }
      set group [group_of [get_full_name $pin]]
      dict lappend groups $group $value
      if {[lsearch -exact $controllers $group] >= 0} {
        lappend controller $value
      } else {
        lappend tree $value
        set arrivals([get_full_name $pin]) $value
      }
      if {[lsearch -exact $sram_pins $pin] >= 0} {
        lappend sram $value
      }
    }
    if {[llength $tree] == 0 && [llength $controller] == 0} {
      continue
    }
    lassign [statistics $tree] count minimum mean maximum
    lassign [statistics $sram] sram_count sram_min sram_mean sram_max
    lassign [statistics $controller] controller_count controller_min controller_mean controller_max

    # SRAM clock pins against the registers around them
    set pairs [dict create]
    foreach cell $sram_cells {
      foreach {clock_pin kind direction inputs} {
        wclk write_launch in {wen_in waddr_in wdata_in wmask_in}
        rclk read_launch in {ren_in raddr_in}
        rclk read_capture out {rdata_out}
      } {
        set macro_pin [get_full_name [get_pins [get_full_name $cell]/$clock_pin]]
        if {![info exists arrivals($macro_pin)]} {
          continue
        }
        set pins [get_pins -quiet [get_full_name $cell]/[lindex $inputs 0]*]
        foreach name [lrange $inputs 1 end] {
          set pins [concat $pins [get_pins -quiet [get_full_name $cell]/$name*]]
        }
        if {[llength $pins] == 0} {
          continue
        }
        if {$direction eq "in"} {
          set others [get_fanin -to $pins -flat -startpoints_only]
        } else {
          set others {}
          foreach endpoint [get_fanout -from $pins -flat -endpoints_only] {
            set found [clock_pin_of $endpoint]
            if {$found ne ""} {
              lappend others $found
            }
          }
        }
        foreach other $others {
          set other_name [get_full_name $other]
          if {![info exists arrivals($other_name)]} {
            continue
          }
          # skew = capture latency - launch latency
          if {$direction eq "in"} {
            set skew [expr {$arrivals($macro_pin) - $arrivals($other_name)}]
          } else {
            set skew [expr {$arrivals($other_name) - $arrivals($macro_pin)}]
          }
          dict lappend pairs $kind $skew
        }
      }
    }
    set pair_entries {}
    dict for {kind values} $pairs {
      lassign [statistics $values] pair_count pair_min pair_mean pair_max
      lappend pair_entries [format {"%s": {"pairs": %d, "min_ps": %.1f, "max_ps": %.1f}} \
        $kind $pair_count $pair_min $pair_max]
    }
    set group_list {}
    dict for {group values} $groups {
      lassign [statistics $values] group_count group_min group_mean group_max
      lappend group_list [format {%s: {"sinks": %d, "min_ps": %.1f, "mean_ps": %.1f, "max_ps": %.1f}} \
        [json_string $group] $group_count $group_min $group_mean $group_max]
    }
    set pair_figures [dict create]
    dict for {kind values} $pairs {
      dict set pair_figures $kind max_ps [lindex [statistics $values] 3]
    }
    dict set record $clock_name [dict create sinks $count min_ps $minimum mean_ps $mean \
      max_ps $maximum skew_ps [expr {$maximum - $minimum}] sram_min_ps $sram_min \
      sram_max_ps $sram_max shared_sinks $shared \
      insertion_ps [expr {max($maximum, $controller_max)}] sram_pairs $pair_figures]
    lappend entries [format {"%s": {"sinks": %d, "min_ps": %.1f, "mean_ps": %.1f, "max_ps": %.1f, "skew_ps": %.1f, "sram_pins": %d, "sram_min_ps": %.1f, "sram_max_ps": %.1f, "controller_sinks": %d, "controller_max_ps": %.1f, "shared_sinks": %d, "insertion_ps": %.1f, "sram_pairs": {%s}, "groups": {%s}}} \
      $clock_name $count $minimum $mean $maximum [expr {$maximum - $minimum}] \
      $sram_count $sram_min $sram_max $controller_count $controller_max $shared \
      [expr {max($maximum, $controller_max)}] [join $pair_entries ", "] [join $group_list ", "]]
    array unset arrivals
  }

  set path_entries {}
  dict for {clock_name kinds} $worst {
    set kind_entries {}
    dict for {kind checks} $kinds {
      lappend kind_entries [format {"%s": {"setup": %s, "hold": %s}} $kind \
        [path_json [dict get $checks setup]] [path_json [dict get $checks hold]]]
    }
    lappend path_entries "\"$clock_name\": {[join $kind_entries ", "]}"
  }

  set handle [open $out_dir/${mode}_${corner}.json w]
  set parasitics [expr {$spef eq "" ? "none" : $spef}]
  puts $handle "{\"mode\": \"$mode\", \"corner\": \"$corner\", \"parasitics\": [json_string $parasitics], \"clocks\": {[join $entries ", "]}, \"worst_paths\": {[join $path_entries ", "]}}"
  close $handle
  set handle [open $out_dir/${mode}_${corner}.dict w]
  puts $handle [list mode $mode corner $corner parasitics $parasitics clocks $record worst_paths $worst \
    gates $gates speed_grade $speed_grade periods $periods bounds $::bounds]
  close $handle

  # Path-based skew for the record
  sta::redirect_file_begin $out_dir/${mode}_${corner}_skew.txt
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  sta::redirect_file_end
}

if {[info exists ::env(CLOCK_REPORT_MODE)]} {
  measure $::env(CLOCK_REPORT_MODE) $::env(CLOCK_REPORT_CORNER)
  exit 0
}

# ----------------------------------------------------------------------
# Every mode and corner, each in a session of its own
# ----------------------------------------------------------------------
# A session holds one mode's constraints and one corner's libraries, so
# that no figure mixes corners or modes.
set started [clock seconds]
set results {}
set failures {}

# Sessions at once and threads in each
set jobs    [setting CLOCK_REPORT_JOBS 2]
set threads [setting CLOCK_REPORT_THREADS 2]
if {![string is integer -strict $jobs] || $jobs < 1} {
  error "CLOCK_REPORT_JOBS is $jobs, not a count of sessions"
}

proc session_output {channel log run} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  dict set ::session_failed $run [catch {close $channel}]
  close $log
  incr ::running -1
  set ::session_done $run
}

set waiting {}
foreach mode $modes {
  foreach corner $corners {
    lappend waiting [list $mode $corner]
    file delete -force $out_dir/${mode}_${corner}.json $out_dir/${mode}_${corner}.dict
  }
}
set session_failed [dict create]
set running 0
while {[llength $waiting] || $running} {
  while {[llength $waiting] && $running < $jobs} {
    set waiting [lassign $waiting run]
    lassign $run mode corner
    set ::env(CLOCK_REPORT_MODE) $mode
    set ::env(CLOCK_REPORT_CORNER) $corner
    set channel [open |[list [info nameofexecutable] -threads $threads -no_init -exit [info script] 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list session_output $channel [open $out_dir/${mode}_${corner}.log w] $run]
    incr running
  }
  vwait ::session_done
}
unset ::env(CLOCK_REPORT_MODE) ::env(CLOCK_REPORT_CORNER)

foreach mode $modes {
  foreach corner $corners {
    set log $out_dir/${mode}_${corner}.log
    if {[dict get $session_failed [list $mode $corner]] || ![file exists $out_dir/${mode}_${corner}.dict]} {
      lappend failures "$mode $corner: the session failed, see $log"
      continue
    }
    set handle [open $out_dir/${mode}_${corner}.dict]
    lappend results [read $handle]
    close $handle
  }
}

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------
# The grade files set ::speed_grade, and constraints of another grade
# than the one asked for fail
set grades_read [lsort -unique [lmap result $results {dict get $result speed_grade}]]
if {$grade eq "" && [llength $grades_read] == 1} {
  set grade [lindex $grades_read 0]
}
foreach read_grade $grades_read {
  if {$read_grade eq $grade} {
    continue
  }
  if {$read_grade eq ""} {
    lappend failures "the constraints in $sdc_dir set no speed grade, where grade $grade is asked for"
  } else {
    lappend failures "the constraints in $sdc_dir set speed grade $read_grade, where grade $grade is asked for"
  }
}
set grade_name [expr {$grade eq "" ? "none named" : $grade}]

# ----------------------------------------------------------------------
# Table and limits
# ----------------------------------------------------------------------
set table {}
lappend table "clock report, speed grade $grade_name" "design $design" "constraints $sdc_dir" ""
lappend table [format "%-8s %-5s %-9s %6s %7s %7s %7s %7s %7s %7s %7s %7s  %s" \
  mode corner clock sinks min mean max skew sram_lo sram_hi wr_skew rd_skew result]
set summary {}
foreach result $results {
  set mode [dict get $result mode]
  set corner [dict get $result corner]
  if {[dict size [dict get $result clocks]] == 0} {
    lappend failures "$mode $corner: no clock reaches a sink"
  }
  dict for {clock figures} [dict get $result clocks] {
    set verdict PASS
    set skew [dict get $figures skew_ps]
    set insertion [dict get $figures insertion_ps]
    if {[lsearch -exact $fast_clocks $clock] >= 0 && $skew > $skew_limit} {
      set verdict FAIL
      lappend failures "$mode $corner $clock: skew $skew ps over $skew_limit ps"
    }
    if {[info exists insertion_clocks($mode)] && [lsearch -exact $insertion_clocks($mode) $clock] >= 0
        && $insertion > $insert_limit} {
      set verdict FAIL
      lappend failures "$mode $corner $clock: insertion $insertion ps over $insert_limit ps"
    }
    set pairs [dict get $figures sram_pairs]
    set write_skew -
    set read_skew -
    if {[dict exists $pairs write_launch]} {
      set write_skew [format %.1f [dict get $pairs write_launch max_ps]]
    }
    if {[dict exists $pairs read_capture]} {
      set read_skew [format %.1f [dict get $pairs read_capture max_ps]]
    }
    lappend table [format "%-8s %-5s %-9s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7s %7s  %s" \
      $mode $corner $clock [dict get $figures sinks] [dict get $figures min_ps] \
      [dict get $figures mean_ps] [dict get $figures max_ps] $skew \
      [dict get $figures sram_min_ps] [dict get $figures sram_max_ps] $write_skew $read_skew $verdict]
  }
}

# Worst paths by launch and capture pair
lappend table ""
lappend table [format "%-8s %-5s %-9s %-8s  %8s %8s %7s %7s  %8s %8s %7s %7s" \
  mode corner clock pair su_launch su_capt su_skew su_slack ho_launch ho_capt ho_skew ho_slack]
foreach result $results {
  set mode [dict get $result mode]
  set corner [dict get $result corner]
  dict for {clock kinds} [dict get $result worst_paths] {
    dict for {kind checks} $kinds {
      set columns {}
      foreach check {setup hold} {
        set path [dict get $checks $check]
        if {[dict size $path] == 0} {
          lappend columns - - - -
          if {$kind eq "reg_reg"} {
            lappend failures "$mode $corner $clock: no register-to-register $check path"
          }
          continue
        }
        foreach name {launch_ps capture_ps skew_ps slack_ps} {
          lappend columns [format %.1f [dict get $path $name]]
        }
      }
      lappend table [format "%-8s %-5s %-9s %-8s  %8s %8s %7s %7s  %8s %8s %7s %7s" \
        $mode $corner $clock $kind {*}$columns]
    }
  }
}

proc extreme {values which} {
  if {[llength $values] == 0} {
    return -
  }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr {$which eq "min" ? 0 : "end"}]]]
}

# SRAM clock gates: pair skew against the enable register, gated pin
# slew (held at the typical corner) and enable setup slack (slow corner)
lappend table ""
lappend table [format "%-8s %-7s %5s %9s %9s %9s %9s %9s  %s" \
  mode corner gates pair_min pair_max slew_max setup_min gate_lead result]
foreach result $results {
  set mode [dict get $result mode]
  set corner [dict get $result corner]
  set gates [dict get $result gates]
  if {[llength $gates] != $gate_count} {
    lappend failures "$mode $corner: [llength $gates] SRAM clock gates found, not $gate_count"
  }
  set pair_values {}
  set slews {}
  set setups {}
  set leads {}
  set verdict PASS
  foreach entry $gates {
    dict with entry {
      if {$pair_skew_ps eq "" || $registers == 0} {
        set verdict FAIL
        lappend failures "$mode $corner $gate: no enable register found"
        continue
      }
      lappend pair_values $pair_skew_ps $pair_skew_min_ps
      if {abs($pair_skew_ps) > $skew_limit || abs($pair_skew_min_ps) > $skew_limit} {
        set verdict FAIL
        lappend failures "$mode $corner $gate: skew to its enable register over $skew_limit ps"
      }
      lappend slews $slew_ps
      if {$corner eq "typical" && $slew_ps > $slew_limit} {
        set verdict FAIL
        lappend failures "$mode $corner $macro_pin: slew $slew_ps ps over $slew_limit ps"
      }
      if {$setup_ps ne ""} {
        lappend setups $setup_ps
      } elseif {$mode ne "shift"} {
        set verdict FAIL
        lappend failures "$mode $corner $gate: enable not timed"
      }
      if {$corner eq "slow" && $setup_ps ne "" && $setup_ps < 0} {
        set verdict FAIL
        lappend failures "$mode $corner $gate: enable setup slack $setup_ps ps"
      }
      if {$gate_ps ne "" && $macro_ps ne ""} {
        lappend leads [expr {$macro_ps - $gate_ps}]
      }
    }
  }
  lappend table [format "%-8s %-7s %5d %9s %9s %9s %9s %9s  %s" $mode $corner [llength $gates] \
    [extreme $pair_values min] [extreme $pair_values max] [extreme $slews max] \
    [extreme $setups min] [extreme $leads max] $verdict]
}

# ----------------------------------------------------------------------
# Crossing bounds against their clocks
# ----------------------------------------------------------------------
proc names_match {names patterns} {
  if {[llength $names] == 0 || [llength $patterns] == 0} {
    return [expr {[llength $names] == [llength $patterns]}]
  }
  foreach name $names {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

proc names_brief {names} {
  if {[llength $names] == 0} {
    return "-"
  }
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  return "[lindex $names 0] and [expr {[llength $names] - 1}] more"
}

set rule_names {}
foreach {name clock share rule_modes sources sinks} $crossing_rules {
  lappend rule_names $name
}
set expected $rule_names
if {$crossings ne ""} {
  set expected [lmap name [split $crossings ,] {string trim $name}]
}
foreach name $expected {
  if {$name ni $rule_names} {
    lappend failures "CLOCK_REPORT_CROSSINGS names $name, which is no crossing rule"
  }
}

set crossing_rows {}
foreach mode $modes {
  set recorded ""
  foreach result $results {
    if {[dict get $result mode] eq $mode && [dict get $result corner] eq "slow"} {
      set recorded $result
    }
  }
  if {$recorded eq ""} {
    lappend failures "$mode: crossing bounds not read, because the slow session failed"
    continue
  }
  set periods [dict get $recorded periods]
  set found [dict create]
  foreach bound [dict get $recorded bounds] {
    set delay [dict get $bound delay]
    set from [dict get $bound from]
    set to [dict get $bound to]
    if {![string is double -strict $delay]} {
      lappend failures "$mode: set_max_delay from [names_brief $from] to [names_brief $to] has no delay"
      lappend crossing_rows [list $mode unparsed - "" "" "" FAIL]
      continue
    }

    # First rule whose sources and sinks hold every object of the bound
    set crossing ""
    foreach {name clock share rule_modes sources sinks} $crossing_rules {
      if {$mode in $rule_modes && [names_match $from $sources] && [names_match $to $sinks]} {
        set crossing $name
        break
      }
    }
    if {$crossing eq ""} {
      set ends ""
      if {[llength $from]} {
        append ends " from [names_brief $from]"
      }
      if {[llength $to]} {
        append ends " to [names_brief $to]"
      }
      lappend failures [format "%s: set_max_delay %.1f ps%s matches no crossing rule" $mode $delay $ends]
      lappend crossing_rows [list $mode unclassified - "" "" $delay FAIL]
      continue
    }
    dict incr found $crossing

    if {$clock eq "fast"} {
      set clock in_clk
      if {[dict exists $periods out_clk] && [dict exists $periods in_clk]
          && [dict get $periods out_clk] < [dict get $periods in_clk]} {
        set clock out_clk
      }
    }
    if {![dict exists $periods $clock]} {
      lappend failures "$mode $crossing: the constraints create no clock $clock"
      lappend crossing_rows [list $mode $crossing $clock "" "" $delay FAIL]
      continue
    }
    set period [dict get $periods $clock]
    set limit [expr {$share * $period}]
    set outcome PASS
    if {$delay > $limit + 1e-6} {
      set outcome FAIL
      set share_name [dict get {1.0 "" 0.5 "half "} $share]
      lappend failures [format "%s %s: bound %.1f ps over %s%s's %.1f ps" \
        $mode $crossing $delay $share_name $clock $period]
    }
    lappend crossing_rows [list $mode $crossing $clock $period $limit $delay $outcome]
  }

  foreach {name clock share rule_modes sources sinks} $crossing_rules {
    if {$mode in $rule_modes && $name in $expected && ![dict exists $found $name]} {
      lappend failures "$mode $name: no bound set"
      lappend crossing_rows [list $mode $name $clock "" "" "" FAIL]
    }
  }
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

lappend table ""
lappend table [format "%-8s %-19s %-9s %9s %9s %9s  %s" mode crossing clock period limit bound result]
foreach row $crossing_rows {
  lassign $row mode crossing clock period limit delay outcome
  lappend table [format "%-8s %-19s %-9s %9s %9s %9s  %s" $mode $crossing $clock \
    [figure $period] [figure $limit] [figure $delay] $outcome]
}

set read {}
foreach result $results {
  dict set read [dict get $result corner] [dict get $result parasitics]
}
lappend table "" "limits: skew $skew_limit ps per fast domain and per gate pair, insertion $insert_limit ps,\
  gated pin slew $slew_limit ps at typical, enable setup slack 0 ps at slow"
dict for {corner parasitics} $read {
  lappend table "parasitics $corner: $parasitics"
}

set run_time [expr {[clock seconds] - $started}]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend table "" {*}$failures "run time $run_time s, $jobs sessions at once" "clock report: $verdict"

set handle [open $out_dir/clock_report.txt w]
puts $handle [join $table "\n"]
close $handle
puts [join $table "\n"]

set pieces {}
foreach result $results {
  set mode [dict get $result mode]
  set corner [dict get $result corner]
  set handle [open $out_dir/${mode}_${corner}.json]
  lappend pieces [string trim [read $handle]]
  close $handle
}
proc json_figure {value} {
  return [expr {$value eq "" ? "null" : [format %.1f $value]}]
}

set crossing_entries {}
foreach row $crossing_rows {
  lassign $row mode crossing clock period limit delay outcome
  lappend crossing_entries [format {{"mode": %s, "crossing": %s, "clock": %s, "period_ps": %s, "limit_ps": %s, "bound_ps": %s, "result": %s}} \
    [json_string $mode] [json_string $crossing] [json_string $clock] [json_figure $period] \
    [json_figure $limit] [json_figure $delay] [json_string $outcome]]
}

set handle [open $out_dir/clock_report.json w]
puts $handle "{\"speed_grade\": [json_string $grade], \"design\": [json_string $design], \"constraints\": [json_string $sdc_dir],"
puts $handle " \"skew_limit_ps\": $skew_limit, \"insertion_limit_ps\": $insert_limit, \"result\": \"$verdict\","
puts $handle " \"run_time_s\": $run_time, \"failures\": \[[join [lmap item $failures {json_string $item}] ", "]\],"
puts $handle " \"crossings\": \[\n  [join $crossing_entries ",\n  "]\n \],"
puts $handle " \"runs\": \[\n  [join $pieces ",\n  "]\n \]}"
close $handle

exit [expr {$verdict eq "PASS" ? 0 : 1}]
