# ----------------------------------------------------------------------
# floorplan.tcl
# Keep-out, SRAM block, taps and pin sides
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------
# The transmit PLL sits here: no cells, signal wires or supply straps.
lassign $::env(FLOORPLAN_KEEPOUT) keep_x0 keep_y0 keep_x1 keep_y1
set keepout [create_blockage -region [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]]
# M6 is closed by flow/keepout.tcl once the grid is built, because
# pdngen's channel repair fails with that layer closed.
foreach layer {M1 M2 M3 M4 M5 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $keep_x0] [ord::microns_to_dbu $keep_y0] \
    [ord::microns_to_dbu $keep_x1] [ord::microns_to_dbu $keep_y1]
}

# Cells that abut the keep-out lose most of their pin access to its
# obstructions, and the router gave up at its southwest corner. Global
# placement keeps out of a strip of 1.5 um along its west and south
# edges. The strip is soft because the row end caps stand in it.
set keep_margin 1.5
create_blockage -soft -region [list [expr { $keep_x0 - $keep_margin }] [expr { $keep_y0 - $keep_margin }] \
  $keep_x0 $keep_y1]
create_blockage -soft -region [list $keep_x0 [expr { $keep_y0 - $keep_margin }] $keep_x1 $keep_y0]

# Rows reaching into the keep-out end at its west edge.
set keep_left   [ord::microns_to_dbu $keep_x0]
set keep_bottom [ord::microns_to_dbu $keep_y0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keep_bottom || [$box xMax] <= $keep_left } {
    continue
  }
  lassign [$row getOrigin] x y
  set name      [$row getName]
  set site      [$row getSite]
  set orient    [$row getOrient]
  set direction [$row getDirection]
  set spacing   [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient $direction \
    [expr { ($keep_left - $x) / $spacing }] $spacing
}

# ----------------------------------------------------------------------
# SRAM block
# ----------------------------------------------------------------------
# Converter c has its bank 0 west and its bank 1 east of its channel,
# in row c mod 4. Bank 0 is mirrored so that both face the channel.
set columns $::env(FLOORPLAN_COLUMNS)
set rows    $::env(FLOORPLAN_ROWS)
set placed  {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_bank([01])\.u_ram$} $name -> converter bank] } {
    utl::error FLW 801 "SRAM $name is not a bank of a converter"
  }
  set column [expr { 2 * ($converter / 4) + $bank }]
  set x      [lindex $columns $column]
  set y      [lindex $rows [expr { $converter % 4 }]]
  set orient [expr { $bank == 0 ? "MY" : "R0" }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed "$column,[expr { $converter % 4 }]"
  puts [format "SRAM %-36s column %d  %8.3f %8.3f  %s" $name [expr { $column + 1 }] \
    [ord::dbu_to_microns [[$inst getBBox] xMin]] \
    [ord::dbu_to_microns [[$inst getBBox] yMin]] $orient]
}
if { [llength [lsort -unique $placed]] != 16 } {
  utl::error FLW 802 "SRAM block holds [llength [lsort -unique $placed]] of 16 macros"
}

# Strips beside the block
# Wires between the bands cross the strips south and north of the block
# on M2 and M4, which the macros close. The placer filled the south strip
# with map rows, and global routing overflowed there, so global
# placement keeps out of both strips. The blockages are soft, because
# taps and row end caps stand in them.
set macro       [[ord::get_db] findMaster fakeregfile_128x64]
set macro_w     [ord::dbu_to_microns [$macro getWidth]]
set macro_h     [ord::dbu_to_microns [$macro getHeight]]
set block_x0    [lindex $columns 0]
set block_x1    [expr { [lindex $columns end] + $macro_w }]
set block_y0    [lindex $rows 0]
set block_y1    [expr { [lindex $rows end] + $macro_h }]
set core_box    [$block getCoreArea]
set strip_south [list $block_x0 [ord::dbu_to_microns [$core_box yMin]] $block_x1 $block_y0]
set strip_north [list $block_x0 $block_y1 $block_x1 [ord::dbu_to_microns [$core_box yMax]]]
foreach strip [list $strip_south $strip_north] {
  create_blockage -soft -region $strip
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
set tap_master   [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_distance 25
set halo         2
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

# Rows in the channels are narrower than the stock tap step, so they
# get no tap from tapcell. Put one at the west end of each such row.
set taps_at {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    dict lappend taps_at [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set taps 0
  if { [dict exists $taps_at [$box yMin]] } {
    foreach x [dict get $taps_at [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        incr taps
      }
    }
  }
  if { $taps > 0 } {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIXED
  dict lappend taps_at [$box yMin] [$box xMin]
  incr added
}
puts "Taps added in short rows: $added"

# Tap check: every point of every row within 30 um of a tap in its own
# row or a row that shares a well with it.
set limit [ord::microns_to_dbu 30]
set row_height [[$tap_master getSite] getHeight]
set uncovered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  foreach neighbour [list [expr { $y - $row_height }] [expr { $y + $row_height }]] {
    set nearby {}
    foreach level [list $y $neighbour] {
      if { [dict exists $taps_at $level] } {
        lappend nearby {*}[dict get $taps_at $level]
      }
    }
    for { set x [$box xMin] } { $x <= [$box xMax] } { incr x [ord::microns_to_dbu 2] } {
      set best $limit
      foreach tap_x $nearby {
        set best [expr { min($best, abs($tap_x - $x)) }]
      }
      if { $best >= $limit } {
        incr uncovered
        break
      }
    }
  }
}
if { $uncovered > 0 } {
  utl::error FLW 803 "$uncovered row sides lie over 30 um from a tap"
}
puts "Tap check: every row within 30 um of a tap"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Ingress on the west edge, egress on the east edge below the keep-out,
# ring and test ports on the south edge. The three clocks are fixed.
set core      [$block getCoreArea]
set core_y0   [ord::dbu_to_microns [$core yMin]]
set core_y1   [ord::dbu_to_microns [$core yMax]]
set below     [expr { $keep_y0 - 1.0 }]
place_pin -pin_name in_clk   -layer M4 -location [list 0 [expr { $die_y / 2 }]] -force_to_die_boundary
place_pin -pin_name out_clk  -layer M4 -location [list $die_x $below] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr { $die_x / 2 }] 0] -force_to_die_boundary

# Data pins in slot order, port p in quarter p + 1 of its edge from the
# south, so that each slot's registers and mux sit beside their pins.
# They are fixed here, because the pin placer gathers them where the
# placer first put their registers.
proc place_port_pins { names x y0 y1 } {
  set pitch [expr { ($y1 - $y0) / [llength $names] }]
  set y [expr { $y0 + $pitch / 2 }]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr { $y + $pitch }]
  }
}

set ingress_order {}
set egress_order  {}
for { set port 0 } { $port < 4 } { incr port } {
  lappend ingress_order "in_frame_start\[$port\]" "in_emb_start\[$port\]" "in_valid\[$port\]"
  lappend egress_order "out_frame_start\[$port\]"
  for { set slot 0 } { $slot < 8 } { incr slot } {
    lappend egress_order "out_valid\[[expr { 8 * $port + $slot }]\]"
    for { set bit 0 } { $bit < 16 } { incr bit } {
      set index [expr { 128 * $port + 16 * $slot + $bit }]
      lappend ingress_order "in_data\[$index\]"
      lappend egress_order  "out_data\[$index\]"
    }
  }
}
place_port_pins $ingress_order 0 $core_y0 $core_y1
place_port_pins $egress_order $die_x $core_y0 [expr { $below - 1.0 }]

# Resets, ring and test ports at release 1.1's places
# Revision 2 replaces release 1.1 in the bridge, so the pins that the pin
# placer spread there are fixed at the places of its final DEF, from the
# committed list of its die and pins. The plan above gives the data and
# clock pins the same places, which the floorplan check compares too.
set pin_list [open $::env(FLOORPLAN_PINS)]
set pin_text [read $pin_list]
close $pin_list
if { ![regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $pin_text -> pin_section] } {
  error "$::env(FLOORPLAN_PINS) has no PINS section"
}
set dbu [$block getDbUnitsPerMicron]
set fixed 0
foreach statement [split $pin_section ";"] {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if { $statement eq "" } {
    continue
  }
  set shape {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$}
  if { [string match "*USE POWER*" $statement] || [string match "*USE GROUND*" $statement] } {
    continue
  }
  if { ![regexp $shape $statement -> name layer x0 y0 x1 y1 x y] } {
    error "pin list: cannot read '$statement'"
  }
  if { [string match in_* $name] || [string match out_* $name] || $name eq "scan_clk" } {
    if { ![string match *_rst_n $name] } {
      continue
    }
  }
  set center_x [expr { ($x + ($x0 + $x1) / 2.0) / $dbu }]
  set center_y [expr { ($y + ($y0 + $y1) / 2.0) / $dbu }]
  place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] \
    -pin_size [list [expr { double($x1 - $x0) / $dbu }] [expr { double($y1 - $y0) / $dbu }]] \
    -force_to_die_boundary
  incr fixed
}
puts "Pins fixed from the list of release 1.1: $fixed"
