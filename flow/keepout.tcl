# ----------------------------------------------------------------------
# keepout.tcl
# M6 keep-out and port register strips after the grid
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Keep-out on M6
# ----------------------------------------------------------------------
lassign $::env(FLOORPLAN_KEEPOUT) keep_x0 keep_y0 keep_x1 keep_y1
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [ord::microns_to_dbu $keep_x0] [ord::microns_to_dbu $keep_y0] \
  [ord::microns_to_dbu $keep_x1] [ord::microns_to_dbu $keep_y1]

# ----------------------------------------------------------------------
# Port register strips
# ----------------------------------------------------------------------
# The registers that take the ingress ports and drive the egress ports
# are fenced into a strip along their own edge, because the placer pulls
# them up to 150 um inwards towards their logic. They are found here,
# after the scan swap, which makes the flops anew.
proc is_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

set ingress_flops {}
set egress_flops  {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net  [$term getNet]
  if { $net eq "NULL" } {
    continue
  }
  if { [regexp {^in_(data|frame_start|emb_start)\[} $name] } {
    foreach iterm [$net getITerms] {
      if { [is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D" } {
        lappend ingress_flops [$iterm getInst]
      }
    }
  } elseif { [regexp {^out_(data|valid|frame_start)\[} $name] } {
    # Back from the pin through the inverter or buffer that drives it
    for { set depth 0 } { $depth < 3 && $net ne "NULL" } { incr depth } {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "NULL" } {
        break
      }
      if { [is_flop $driver] } {
        lappend egress_flops $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}

# Each strip is as wide as its flops need at half density, and spans its
# pins: the west edge, and the east edge below the keep-out.
set core          [$block getCoreArea]
set core_x0       [ord::dbu_to_microns [$core xMin]]
set core_y0       [ord::dbu_to_microns [$core yMin]]
set core_x1       [ord::dbu_to_microns [$core xMax]]
set core_y1       [ord::dbu_to_microns [$core yMax]]
set strip_density 0.5
set site_width    0.054

foreach side {ingress egress} {
  set flops [lsort -unique [set ${side}_flops]]
  if { [llength $flops] == 0 } {
    utl::error FLW 811 "no $side port register found for its strip"
  }
  set area 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] \
                              * [ord::dbu_to_microns [$master getHeight]] }]
  }
  set y0 $core_y0
  set y1 [expr { $side eq "ingress" ? $core_y1 : $keep_y0 }]
  set width [expr { ceil($area / ($y1 - $y0) / $strip_density / $site_width) * $site_width }]
  set width [expr { max($width, 2.0) }]
  if { $side eq "ingress" } {
    set x0 $core_x0
    set x1 [expr { $core_x0 + $width }]
  } else {
    set x0 [expr { $core_x1 - $width }]
    set x1 $core_x1
  }

  set region [odb::dbRegion_create $block "${side}_ports"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region "${side}_ports"]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "Port strip %-8s %4d flops  %6.1f um2  x %.3f..%.3f  y %.3f..%.3f" \
    $side [llength $flops] $area $x0 $x1 $y0 $y1]
}
