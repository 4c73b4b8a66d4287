# ----------------------------------------------------------------------
# scan_enable_report.tcl
# Scan enable at the capture and shift edges
# ----------------------------------------------------------------------
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design       [setting SCAN_ENABLE_DESIGN build/layout/final/euanthe_xbar.def]
set top          [setting SCAN_ENABLE_TOP euanthe_xbar]
set grade        [setting SCAN_ENABLE_GRADE ""]
set sdc          [setting SCAN_ENABLE_SDC constraints/grade1/capture.sdc]
set corners      [setting SCAN_ENABLE_CORNERS "slow fast"]
set out_dir      [setting SCAN_ENABLE_OUT build/checks/scan_enable]
set margin_limit [setting SCAN_ENABLE_MARGIN_PS 0]
set parasitics   [dict create \
  slow [setting SCAN_ENABLE_SPEF_SLOW build/layout/final/euanthe_xbar_slow.spef] \
  fast [setting SCAN_ENABLE_SPEF_FAST build/layout/final/euanthe_xbar_fast.spef]]
set fast_clocks  {in_clk out_clk}
set ring_clock   ring_clk
set enable_port  scan_en

# The tester lets each scan_en edge settle for half a period of scan_clk
# and ring_clk before the next edge that shifts or captures on them. This
# is the 5.0 ns budget that the port timing gives the scan ports.
set settle_limit [setting SCAN_ENABLE_SETTLE_PS 5000]

# Fast edges from the fall at the first synchronizer flop to the first
# capture edge. The fall is taken at edge 0, leaves the synchronizer at
# edge 1, loads the capture enable at edge 2, and the gate latch passes
# edge 3.
set capture_cycles 3

file mkdir $out_dir

# ----------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------
proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Arrival at the endpoint, counted from the port
proc port_to_end {path_end} {
  set points [get_property $path_end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# Checks that one edge of scan_en reaches, by clock and kind
proc time_edge {edge port loads} {
  set items {}
  set ends [find_timing_paths -${edge}_from $port -to $loads -path_delay max -endpoint_path_count 1 \
    -group_path_count [llength $loads] -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set clock [get_name [get_property $end endpoint_clock]]
    set clock_pin [get_full_name [get_property $end endpoint_clock_pin]]
    set role [$end check_role]
    set port_name [get_name [get_property $pin liberty_port]]
    set arrival [port_to_end $end]
    set setup [picoseconds [$end margin]]
    set uncertainty [picoseconds [expr {[$end target_clk_arrival] - [$end margin] + [$end check_crpr]
                                       - [$end data_required_time]}]]
    set uncertainty [expr {round($uncertainty * 10) / 10.0}]
    if {$role eq "setup" && $port_name eq "SE"} {
      set kind flop
    } elseif {$role eq "setup"} {
      set kind sync
    } elseif {$role eq "clock gating setup"} {
      set kind select
    } else {
      set kind other
    }
    lappend items [list $clock $kind [get_full_name $pin] $arrival $setup $clock_pin $uncertainty [$end end_transition]]
  }
  return $items
}

# Latest settling, SE or select arrival plus setup, over one edge's items
proc settling {items} {
  set worst ""
  set latest ""
  foreach item $items {
    lassign $item clock kind pin arrival setup
    set need [expr {$arrival + $setup}]
    if {$worst eq "" || $need > [dict get $worst need]} {
      set worst [dict create pin $pin arrival $arrival setup $setup need $need]
    }
    if {$latest eq "" || $arrival > [dict get $latest arrival]} {
      set latest [dict create pin $pin arrival $arrival]
    }
  }
  return [dict create worst $worst latest $latest]
}

proc write_path {handle title path_end} {
  puts $handle "$title\n"
  puts $handle [format "%10s %10s  %s" increment arrival pin]
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] arrival]
  set previous $start
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell port
    if {![get_property $pin is_port]} {
      set cell [get_property [get_property $pin instance] ref_name]
    }
    puts $handle [format "%10.1f %10.1f  %s (%s)" [expr {$arrival - $previous}] [expr {$arrival - $start}] \
      [get_full_name $pin] $cell]
    set previous $arrival
  }
  puts $handle ""
}

proc measure {corner} {
  global design top sdc out_dir fast_clocks ring_clock enable_port capture_cycles parasitics
  set kit $::env(FLOW_HOME)/platforms/asap7
  set libraries $kit/lib/NLDM

  # Libraries of the corner
  set process [dict get {slow SS fast FF} $corner]
  foreach flavor {RVT LVT SLVT} {
    foreach name [list AO_${flavor}_${process}_nldm_211120.lib.gz INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
                       OA_${flavor}_${process}_nldm_211120.lib.gz SEQ_${flavor}_${process}_nldm_220123.lib \
                       SIMPLE_${flavor}_${process}_nldm_211120.lib.gz] {
      read_liberty $libraries/asap7sc7p5t_$name
    }
  }

  # The macro has one typical view, used at both corners
  read_liberty $libraries/fakeregfile_128x64.lib

  # Design
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeregfile_128x64.lef
  switch -glob $design {
    *.def {
      read_def $design
    }
    *.v {
      read_verilog $design
      link_design $top
    }
    default {
      error "design $design is neither .def nor .v"
    }
  }

  # Parasitics before the constraints, because the port budgets count
  # from the built tree
  set spef [dict get $parasitics $corner]
  if {$spef ne "none"} {
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # ----------------------------------------------------------------------
  # Clock arrivals in capture mode
  # ----------------------------------------------------------------------
  # The clocks are taken with scan_en held low, as it is at the capture
  # edge. Released, scan_en reaches the clock mux selects, and the mux
  # arcs then give other clock latencies. The fanout is traced with it
  # released, because the constant stops the trace.
  set port [get_ports $enable_port]
  unset_case_analysis $port
  set loads [get_fanout -from $port -flat -endpoints_only]
  set_case_analysis 0 $port
  if {[llength $loads] == 0} {
    error "$enable_port reaches no endpoint"
  }
  set early [dict create]
  set late [dict create]
  foreach load $loads {
    foreach pin [get_pins -of_objects [get_property $load instance] -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $early $name] || [llength [get_property $pin clocks]] == 0} {
        continue
      }
      dict set early $name [get_property $pin arrival_min_rise]
      dict set late $name [get_property $pin arrival_max_rise]
    }
  }

  # ----------------------------------------------------------------------
  # scan_en released
  # ----------------------------------------------------------------------
  # The fall leaves the port on a virtual clock, so every arrival counts
  # from the port. The checks against the fast clocks have no common
  # period with it, and only their arrivals and setup times are used.
  unset_case_analysis $port
  create_clock -name scan_en_fall -period 10000
  set_input_delay 0 -clock scan_en_fall $port
  suppress_message STA 1010

  array set found {}
  set problems {}
  set timed [dict create]
  set falls [time_edge fall $port $loads]
  foreach item $falls {
    lassign $item clock kind pin_name
    dict set timed $pin_name 1
    lappend found($clock,$kind) [lrange $item 2 end]
  }
  foreach load $loads {
    if {![dict exists $timed [get_full_name $load]]} {
      lappend problems "$corner: $enable_port reaches [get_full_name $load] with no timed check"
    }
  }

  # ----------------------------------------------------------------------
  # Figures of each fast domain
  # ----------------------------------------------------------------------
  set record [dict create]
  foreach clock $fast_clocks {
    foreach kind {flop sync select other} {
      if {![info exists found($clock,$kind)]} {
        set found($clock,$kind) {}
      }
    }
    foreach item $found($clock,other) {
      lappend problems "$corner $clock: $enable_port reaches [lindex $item 0], which is no scan enable, synchronizer or mux select"
    }
    if {[llength $found($clock,sync)] != 1} {
      lappend problems "$corner $clock: $enable_port reaches [llength $found($clock,sync)] register data pins, where one synchronizer is expected"
      continue
    }
    if {[llength $found($clock,flop)] == 0 || [llength $found($clock,select)] == 0} {
      lappend problems "$corner $clock: $enable_port reaches [llength $found($clock,flop)] scan enables and [llength $found($clock,select)] mux selects"
      continue
    }

    # Synchronizer, early fall and late clock
    lassign [lindex $found($clock,sync) 0] sync_pin sync_late sync_setup sync_clock_pin
    set sync_end [lindex [find_timing_paths -fall_from $port -to [get_pins $sync_pin] -path_delay min] 0]
    set sync_early [port_to_end $sync_end]
    set sync_hold [picoseconds [$sync_end margin]]
    set sync_clock [dict get $late $sync_clock_pin]
    set period [get_property [get_clocks $clock] period]

    # Scan flops, each against its own capture edge
    set worst ""
    set latest ""
    set clock_values {}
    foreach item $found($clock,flop) {
      lassign $item pin arrival setup clock_pin uncertainty transition
      if {$transition ne "v"} {
        lappend problems "$corner $clock: $pin rises when $enable_port falls"
      }
      set flop_clock [dict get $early $clock_pin]
      lappend clock_values $flop_clock

      # Fall at the synchronizer D to the capture edge at this flop
      set shortest [expr {$capture_cycles * $period - $uncertainty + $flop_clock - $sync_clock + $sync_setup}]
      set margin [expr {$shortest - ($arrival - $sync_early) - $setup}]
      if {$worst eq "" || $margin < [dict get $worst margin]} {
        set worst [dict create pin $pin arrival $arrival setup $setup clock $flop_clock \
          uncertainty $uncertainty shortest $shortest margin $margin]
      }
      if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $pin $arrival]
      }
    }
    set clock_values [lsort -real $clock_values]

    # Clock mux selects, against the gated clock at the mux
    set select_worst ""
    foreach item $found($clock,select) {
      lassign $item pin arrival setup clock_pin uncertainty
      set mux_clock [dict get $early $clock_pin]
      set margin [expr {$capture_cycles * $period - $uncertainty + $mux_clock - $sync_clock + $sync_setup
                        - ($arrival - $sync_early) - $setup}]
      if {$select_worst eq "" || $margin < [dict get $select_worst margin]} {
        set select_worst [dict create pin $pin arrival $arrival clock $mux_clock margin $margin]
      }
    }

    dict set record $clock [dict create \
      flops [llength $found($clock,flop)] \
      latest_pin [lindex $latest 0] latest [lindex $latest 1] \
      sync_pin $sync_pin sync_early $sync_early sync_late $sync_late sync_setup $sync_setup \
      sync_hold $sync_hold sync_clock $sync_clock \
      clock_min [lindex $clock_values 0] clock_max [lindex $clock_values end] \
      period $period cycles $capture_cycles worst $worst select $select_worst]
  }

  # ----------------------------------------------------------------------
  # Settling before the ring_clk capture edge
  # ----------------------------------------------------------------------
  # The ring domain has no controller, so the tester times its capture
  # edge and must let the fall settle at every SE pin of the domain.
  set ring_items {}
  foreach item $falls {
    lassign $item clock kind pin arrival setup clock_pin uncertainty transition
    if {$clock ne $ring_clock} {
      continue
    }
    if {$kind ne "flop"} {
      lappend problems "$corner $clock: $enable_port reaches $pin, which is no scan enable"
      continue
    }
    if {$transition ne "v"} {
      lappend problems "$corner $clock: $pin rises when $enable_port falls"
    }
    lappend ring_items $item
  }
  set settle [dict create]
  if {[llength $ring_items] == 0} {
    lappend problems "$corner $ring_clock: $enable_port reaches no scan enable"
  } else {
    dict set settle "$ring_clock fall" [dict merge [settling $ring_items] \
      [dict create pins [llength $ring_items] selects 0]]
  }

  # ----------------------------------------------------------------------
  # Settling before the first shift edge
  # ----------------------------------------------------------------------
  # The rise must settle at every SE pin of the three domains, and at the
  # clock mux selects, before scan_clk and ring_clk shift. Its setup times
  # are read against the capture clocks, on the same trees, and a pin
  # timed against two clocks keeps its later settling.
  set rise_items [dict create]
  foreach item [time_edge rise $port $loads] {
    lassign $item clock kind pin arrival setup clock_pin uncertainty transition
    if {$kind ne "flop" && $kind ne "select"} {
      continue
    }
    if {$kind eq "flop" && $transition ne "^"} {
      lappend problems "$corner $clock: $pin falls when $enable_port rises"
    }
    if {![dict exists $rise_items $pin]
        || $arrival + $setup > [lindex [dict get $rise_items $pin] 3] + [lindex [dict get $rise_items $pin] 4]} {
      dict set rise_items $pin $item
    }
  }
  set shift_items [dict values $rise_items]

  set fall_pins [dict create]
  foreach key [array names found *,flop] {
    foreach item $found($key) {
      dict set fall_pins [lindex $item 0] 1
    }
  }
  set rise_pins [lsearch -all -inline -index 1 $shift_items flop]
  if {[llength $rise_pins] != [dict size $fall_pins]} {
    lappend problems "$corner: the rise of $enable_port reaches [llength $rise_pins] SE pins, the fall [dict size $fall_pins]"
  }
  if {[llength $rise_pins] == 0} {
    lappend problems "$corner: the rise of $enable_port reaches no scan enable"
  } else {
    set selects [expr {[llength $shift_items] - [llength $rise_pins]}]
    dict set settle "rise" [dict merge [settling $shift_items] \
      [dict create pins [llength $rise_pins] selects $selects]]
  }

  set handle [open $out_dir/$corner.dict w]
  set speed_grade [expr {[info exists ::speed_grade] ? $::speed_grade : ""}]
  puts $handle [list corner $corner domains $record settle $settle problems $problems speed_grade $speed_grade]
  close $handle

  # Worst paths for the record
  set handle [open $out_dir/${corner}_paths.txt w]
  dict for {clock figures} $record {
    set pin [get_pins [dict get $figures worst pin]]
    write_path $handle "$corner $clock: worst scan flop, late" \
      [lindex [find_timing_paths -fall_from $port -to $pin -path_delay max] 0]
    set pin [get_pins [dict get $figures sync_pin]]
    write_path $handle "$corner $clock: synchronizer, early" \
      [lindex [find_timing_paths -fall_from $port -to $pin -path_delay min] 0]
    set pin [get_pins [dict get $figures select pin]]
    write_path $handle "$corner $clock: clock mux select, late" \
      [lindex [find_timing_paths -fall_from $port -to $pin -path_delay max] 0]
  }
  dict for {name figures} $settle {
    set edge [expr {$name eq "rise" ? "rise" : "fall"}]
    set pin [get_pins [dict get $figures worst pin]]
    write_path $handle "$corner $name: settling, late" \
      [lindex [find_timing_paths -${edge}_from $port -to $pin -path_delay max] 0]
  }
  close $handle
}

if {[info exists ::env(SCAN_ENABLE_CORNER)]} {
  if {[catch {measure $::env(SCAN_ENABLE_CORNER)}]} {
    puts $::errorInfo
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------
# Each corner in a session of its own
# ----------------------------------------------------------------------
set started [clock seconds]
set failures {}
foreach name [list $design $sdc] {
  if {![file isfile $name]} {
    lappend failures "missing input $name"
  }
}
foreach corner $corners {
  set spef [dict get $parasitics $corner]
  if {$spef ne "none" && ![file isfile $spef]} {
    lappend failures "missing input $spef"
  }
}

set results {}
if {[llength $failures] == 0} {
  foreach corner $corners {
    set ::env(SCAN_ENABLE_CORNER) $corner
    set log $out_dir/$corner.log
    file delete -force $out_dir/$corner.dict
    if {[catch {exec [info nameofexecutable] -threads 2 -no_init -exit [info script] >& $log}]
        || ![file exists $out_dir/$corner.dict]} {
      lappend failures "$corner: the session failed, see $log"
      continue
    }
    set handle [open $out_dir/$corner.dict]
    lappend results [read $handle]
    close $handle
  }
  unset ::env(SCAN_ENABLE_CORNER)
}

# ----------------------------------------------------------------------
# Table and limit
# ----------------------------------------------------------------------
set rows {
  flops       "scan flops (SE pins)"                 %.0f
  latest      "latest SE arrival"                    %.1f
  sync_early  "synchronizer D arrival, early"        %.1f
  sync_late   "synchronizer D arrival, late"         %.1f
  sync_setup  "synchronizer setup"                   %.1f
  sync_hold   "synchronizer hold"                    %.1f
  sync_clock  "synchronizer clock, late"             %.1f
  clock_min   "scan flop clock, early, lowest"       %.1f
  clock_max   "scan flop clock, early, highest"      %.1f
  period      "period"                               %.1f
  cycles      "cycles to the first capture edge"     %.0f
  w.uncertainty "setup uncertainty"                  %.1f
  w.clock     "worst flop: clock, early"             %.1f
  w.arrival   "worst flop: SE arrival"               %.1f
  w.setup     "worst flop: SE setup"                 %.1f
  w.shortest  "worst flop: shortest delay"           %.1f
  w.margin    "worst flop: margin"                   %.1f
  s.arrival   "mux select: latest arrival"           %.1f
  s.clock     "mux select: gated clock, early"       %.1f
  s.margin    "mux select: margin"                   %.1f
}

set settle_rows {
  pins        "SE pins"                              %.0f
  selects     "clock mux selects"                    %.0f
  l.arrival   "latest arrival"                       %.1f
  w.arrival   "settling pin: arrival"                %.1f
  w.setup     "settling pin: setup"                  %.1f
  w.need      "settling needed"                      %.1f
  settle      "tester settling time"                 %.1f
  margin      "settling margin"                      %.1f
}

set columns {}
set settle_columns {}
foreach result $results {
  set corner [dict get $result corner]
  lappend failures {*}[dict get $result problems]
  dict for {name figures} [dict get $result settle] {
    set margin [expr {$settle_limit - [dict get $figures worst need]}]
    dict set figures settle $settle_limit
    dict set figures margin $margin
    lappend settle_columns [list "$corner $name" $figures]
    if {$margin < 0} {
      lappend failures [format "%s %s: settling needed %.1f ps over the tester's %s ps at %s" \
        $corner $name [dict get $figures worst need] $settle_limit [dict get $figures worst pin]]
    }
  }
  dict for {clock figures} [dict get $result domains] {
    lappend columns [list "$corner $clock" $figures]
    foreach {kind label} {worst "SE margin" select "mux select margin"} {
      set margin [dict get $figures $kind margin]
      if {$margin < $margin_limit} {
        lappend failures [format "%s %s: %s %.1f ps under the limit of %s ps at %s" \
          $corner $clock $label $margin $margin_limit [dict get $figures $kind pin]]
      }
    }
  }
}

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
    lappend failures "$sdc sets no speed grade, where grade $grade is asked for"
  } else {
    lappend failures "$sdc sets speed grade $read_grade, where grade $grade is asked for"
  }
}

set lines {}
lappend lines "scan enable report, speed grade [expr {$grade eq "" ? "none named" : $grade}]" \
  "design $design" "constraints $sdc" ""
lappend lines "scan_en fall against the first capture edge"
foreach corner $corners {
  lappend lines "$corner parasitics: [dict get $parasitics $corner]"
}
lappend lines "Figures in ps, arrivals counted from the scan_en port, margin limit $margin_limit ps"
if {[llength $columns]} {
  set header [format "%-36s" figure]
  foreach column $columns {
    append header [format " %14s" [lindex $column 0]]
  }
  lappend lines "" $header
  foreach {key label form} $rows {
    set line [format "%-36s" $label]
    foreach column $columns {
      set figures [lindex $column 1]
      switch -glob $key {
        w.* {set value [dict get $figures worst [string range $key 2 end]]}
        s.* {set value [dict get $figures select [string range $key 2 end]]}
        default {set value [dict get $figures $key]}
      }
      append line [format " %14s" [format $form $value]]
    }
    lappend lines $line
  }
  lappend lines ""
}
foreach column $columns {
  set figures [lindex $column 1]
  lappend lines "[lindex $column 0]: worst flop [dict get $figures worst pin]"
  lappend lines "[lindex $column 0]: latest SE [dict get $figures latest_pin]"
  lappend lines "[lindex $column 0]: synchronizer [dict get $figures sync_pin]"
  lappend lines "[lindex $column 0]: mux select [dict get $figures select pin]"
}

lappend lines "" "scan_en settling before the ring_clk capture edge (fall) and the first shift edge (rise)"
lappend lines "Figures in ps, from the scan_en port to the clock port, tester settling time $settle_limit ps"
if {[llength $settle_columns]} {
  set header [format "%-36s" figure]
  foreach column $settle_columns {
    append header [format " %18s" [lindex $column 0]]
  }
  lappend lines "" $header
  foreach {key label form} $settle_rows {
    set line [format "%-36s" $label]
    foreach column $settle_columns {
      set figures [lindex $column 1]
      switch -glob $key {
        w.* {set value [dict get $figures worst [string range $key 2 end]]}
        l.* {set value [dict get $figures latest [string range $key 2 end]]}
        default {set value [dict get $figures $key]}
      }
      append line [format " %18s" [format $form $value]]
    }
    lappend lines $line
  }
  lappend lines ""
}
foreach column $settle_columns {
  set figures [lindex $column 1]
  lappend lines "[lindex $column 0]: settling pin [dict get $figures worst pin]"
  lappend lines "[lindex $column 0]: latest pin [dict get $figures latest pin]"
}
if {([llength $columns] == 0 || [llength $settle_columns] == 0) && [llength $failures] == 0} {
  lappend failures "no domain was measured"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "" {*}$failures "run time [expr {[clock seconds] - $started}] s" "scan enable: $verdict"

set handle [open $out_dir/scan_enable.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

exit [expr {$verdict eq "PASS" ? 0 : 1}]
