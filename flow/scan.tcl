# ----------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains 16

# The same script runs twice: before any scan flop exists it swaps the
# flops (after the floorplan), afterwards it stitches the chains (after
# the first global placement).
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}

proc net_of { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------
# SDFH has only QN. DFFHQN keeps its polarity as is; a DFFHQx4 gets an
# inverter behind QN to give back its Q.
if { [llength $scan_flops] == 0 } {
  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFH(QN?)x(\d)_ASAP7_75t_(\w+)$} $master -> output drive vt] } {
      continue
    }
    set name [$inst getName]
    if { [string match u_in_clock.* $name] || [string match u_out_clock.* $name] } {
      incr skipped
      continue
    }
    set data  [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set out   [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$twin findITerm D]   connect $data
    [$twin findITerm CLK] connect $clock
    [$twin findITerm SE]  connect $scan_enable
    if { $output eq "QN" } {
      if { $out ne "NULL" } {
        [$twin findITerm QN] connect $out
      }
    } elseif { $out ne "NULL" } {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
      [$inverter findITerm A] connect [net_of $twin QN]
      [$inverter findITerm Y] connect $out
    }
    incr swapped
  }
  puts "Scan swap: $swapped flops, $skipped controller flops left as they are"
  return
}

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------
# Trace each clock pin back through buffers, gates and the controller's
# mux to the functional clock port. scan_clk is the other mux input.
proc clock_ports { net depth } {
  global clock_cache
  if { [info exists clock_cache($net)] } {
    return $clock_cache($net)
  }
  set ports {}
  foreach term [$net getBTerms] {
    lappend ports [$term getName]
  }
  if { $depth < 40 } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] } {
        continue
      }
      foreach input [$driver getITerms] {
        if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
          continue
        }
        if { [string match ICG* $master] && [[$input getMTerm] getName] ne "CLK" } {
          continue
        }
        lappend ports {*}[clock_ports [$input getNet] [expr { $depth + 1 }]]
      }
    }
  }
  set clock_cache($net) [lsort -unique $ports]
  return $clock_cache($net)
}

proc clock_of { inst } {
  set ports [clock_ports [[$inst findITerm CLK] getNet] 0]
  foreach clock {in_clk out_clk ring_clk} {
    if { [lsearch -exact $ports $clock] >= 0 } {
      return $clock
    }
  }
  return none
}

array unset clock_cache
set domain_flops [dict create in_clk {} out_clk {} ring_clk {}]
foreach inst $scan_flops {
  set clock [clock_of $inst]
  if { $clock eq "none" } {
    utl::error FLW 811 "no functional clock reaches [$inst getName]"
  }
  dict lappend domain_flops $clock $inst
}

# A synchronizer's first stage takes its D from a flop of another clock.
set first_stage {}
foreach inst $scan_flops {
  set net [[$inst findITerm D] getNet]
  for { set hop 0 } { $hop < 4 && $net ne "NULL" } { incr hop } {
    set source ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { $source eq "" } {
      break
    }
    set master [[$source getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      foreach input [$source getITerms] {
        if { [$input isInputSignal] } {
          set net [$input getNet]
        }
      }
      continue
    }
    if { [regexp {^(DFF|SDF|ASYNC)} $master] && [clock_of $source] ne [clock_of $inst] } {
      dict set first_stage [$inst getName] 1
    }
    break
  }
}
puts "Synchronizer first stages: [dict size $first_stage]"

# ----------------------------------------------------------------------
# Chain counts
# ----------------------------------------------------------------------
# Chains are shared out in proportion to each clock's flops, by largest
# remainder, with at least one chain for every clock.
set total [llength $scan_flops]
set counts {}
set remainders {}
foreach clock {in_clk out_clk ring_clk} {
  set share [expr { double($chains) * [llength [dict get $domain_flops $clock]] / $total }]
  dict set counts $clock [expr { max(1, int($share)) }]
  lappend remainders [list $clock [expr { $share - int($share) }]]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
  set sum [tcl::mathop::+ {*}[dict values $counts]]
  if { $sum >= $chains } {
    break
  }
  dict incr counts [lindex $pair 0]
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------
# Each clock's flops are cut into vertical strips of equal count. A
# chain runs north up the west half of its strip and back south down
# the east half, so both ends lie near the scan ports on the south edge.
set order {}
foreach clock {in_clk out_clk ring_clk} {
  set located {}
  foreach inst [dict get $domain_flops $clock] {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set count   [dict get $counts $clock]
  set size    [expr { ([llength $located] + $count - 1) / $count }]
  for { set strip 0 } { $strip < $count } { incr strip } {
    set members [lrange $located [expr { $strip * $size }] [expr { ($strip + 1) * $size - 1 }]]
    set half    [expr { [llength $members] / 2 }]
    set north   [lsort -integer -index 2 [lrange $members 0 [expr { $half - 1 }]]]
    set south   [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set chain   {}
    foreach item [concat $north $south] {
      lappend chain [lindex $item 0]
    }

    # Never end on a first stage: move the nearest later-safe flop last.
    for { set last [expr { [llength $chain] - 1 }] } { $last > 0 } { incr last -1 } {
      if { ![dict exists $first_stage [[lindex $chain $last] getName]] } {
        break
      }
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set center [lindex [lindex $members $half] 1]
    lappend order [list $clock $center $chain]
  }
}
set order [lsort -integer -index 1 $order]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------
set vt [regsub {.*_ASAP7_75t_} [[[lindex $scan_flops 0] getMaster] getName] {}]
set chains_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chains_file "# Scan chains of euanthe_xbar, written by flow/scan.tcl"
puts $chains_file "# Every stage is an SDFH, whose QN drives the next SI, so each stage inverts."
puts $chains_file "# chain <index> <clock> <length>, then one flop per line from scan_in to scan_out"
set index 0
foreach entry $order {
  lassign $entry clock center chain
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  if { $scan_in eq "NULL" } {
    set scan_in [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $scan_in
  }
  set previous $scan_in
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }

  # scan_out is tied low in the RTL: free the port of its tie first.
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out

  puts $chains_file "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $chains_file "  [$inst getName]"
  }
  puts [format "Scan chain %2d  %-8s %5d flops" $index $clock [llength $chain]]
  incr index
}
close $chains_file
