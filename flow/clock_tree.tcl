# ----------------------------------------------------------------------
# clock_tree.tcl
# Clock trees from the controllers, SRAM clock pins
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------
# Each fast tree starts at its controller's clock mux, the one load of
# the controller's clock gate.
proc controller_output { controller } {
  set gate_net [get_nets -of_objects [get_pins $controller.u_gate.u_icg/GCLK]]
  set loads [get_pins -of_objects $gate_net -filter direction==input]
  set muxes [lsort -unique [lmap pin $loads {get_full_name [get_cells -of_objects $pin]}]]
  if { [llength $muxes] != 1 } {
    error "$controller: clock gate drives [llength $muxes] cells, not one mux"
  }
  return [get_nets -of_objects [get_pins -of_objects [get_cells $muxes] -filter direction==output]]
}

set in_tree  [controller_output u_in_clock]
set out_tree [controller_output u_out_clock]

# The map rows of the register ring sit behind clock gates, and a net
# behind a gate gets a tree only when it is listed.
set ring_gates {}
foreach pin [get_pins -of_objects [get_nets ring_clk] -filter direction==input] {
  set cell [get_cells -of_objects $pin]
  if { [string match ICG* [get_property $cell ref_name]] } {
    lappend ring_gates [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
  }
}

set tree_nets [concat [get_nets {in_clk out_clk scan_clk ring_clk}] $in_tree $out_tree $ring_gates]
puts "Clock tree roots: [get_full_name $in_tree] (in_clk), [get_full_name $out_tree] (out_clk),\
  ring_clk with [llength $ring_gates] row gates"

# ----------------------------------------------------------------------
# Controllers to the middle of their trees
# ----------------------------------------------------------------------
# Placement leaves both controllers beside the scan_clk pin on the south
# edge, so each fast tree would climb the whole die from there. Each
# controller moves to the median of its registers, which shortens the
# tree and puts the long wire on the port's side, where it is buffered
# as one trunk. Legalizing below finds them free sites.
proc median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

foreach {controller tree} [list u_in_clock $in_tree u_out_clock $out_tree] {
  set xs {}
  set ys {}
  foreach iterm [[$block findNet [get_full_name $tree]] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  set x [median $xs]
  set y [median $ys]
  set members [get_cells $controller.*]
  lappend members [get_cells -of_objects [get_pins -of_objects $tree -filter direction==output]]
  foreach cell $members {
    [$block findInst [get_full_name $cell]] setLocation $x $y
  }
  puts [format "Controller %s moved to (%.1f, %.1f) um" $controller \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement

# ----------------------------------------------------------------------
# SRAM clock gates off the trees
# ----------------------------------------------------------------------
# Each macro clock pin is driven by its access gate (u_wclk_gate or
# u_rclk_gate of its bank_ram), and the gate's clock pin is hung on the
# register tree after the build, so that the gate stands where a leaf
# buffer would and the macro pin sees the same number of stages as the
# registers that drive its inputs.
set sram_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach pin {wclk rclk} {
    set gated_net [[$inst findITerm $pin] getNet]
    set gate [[$gated_net getFirstOutput] getInst]
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      error "[$inst getName]/$pin is driven by [$gate getName], not by a clock gate"
    }
    if { [llength [$gated_net getITerms]] != 2 } {
      error "[$gated_net getName] reaches more than its macro pin"
    }
    set clock_iterm [$gate findITerm CLK]
    lappend sram_gates [list $inst $pin $gate [$clock_iterm getNet]]
    $clock_iterm disconnect
  }
}
puts "[llength $sram_gates] SRAM clock gates taken off the trees"

# ----------------------------------------------------------------------
# Wire model and routing rule
# ----------------------------------------------------------------------
# Clock wires are estimated on M5, not on the platform's mean over all
# layers.
set_wire_rc -clock -layer M5
create_ndr -name clock_double -width *2 -spacing *2

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
# SLVT buffers keep the insertion delay within its limit at the slow
# corner with extracted wires. They are a few hundred cells, so the SLVT
# share hardly moves.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                   BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers

clock_tree_synthesis \
  -clk_nets       [lmap net $tree_nets {get_full_name $net}] \
  -buf_list       $clock_buffers \
  -root_buf       BUFx16f_ASAP7_75t_SL \
  -max_skew       $::env(CLOCK_MAX_SKEW) \
  -max_slew       $::env(CLOCK_MAX_SLEW) \
  -apply_ndr      none \
  -no_inverters \
  -no_gate_clones

set_dont_use $clock_buffers

# ----------------------------------------------------------------------
# Root buffers beside the clock muxes
# ----------------------------------------------------------------------
# The tree builder puts the root buffer of each fast tree at the middle
# of the tree, and the clock mux, a small OA222, then drives the wire to
# it. At 10 fF that cost 26 ps of insertion on out_clk. The root buffer
# is moved beside the mux, so that it drives the trunk in its place.
foreach tree [list $in_tree $out_tree] {
  set mux_net [$block findNet [get_full_name $tree]]
  set mux [[$mux_net getFirstOutput] getInst]
  lassign [$mux getLocation] mux_x mux_y
  foreach iterm [$mux_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      $inst setLocation $mux_x $mux_y
      puts [format "Root buffer %s moved beside %s" [$inst getName] [$mux getName]]
    }
  }
}

# ----------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------
# A walk down from every root through the tree buffers splits the nets
# into trunks, which drive tree buffers alone, and leaves.
proc is_tree_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc walk_tree { root } {
  set trunks {}
  set leaves {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_buffer $inst] } {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        set leaf 1
      }
    }
    if { $leaf } {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $trunks $leaves]
}

set trunks {}
foreach net $tree_nets {
  lassign [walk_tree [$block findNet [get_full_name $net]]] tree_trunks tree_leaves
  set trunks [concat $trunks $tree_trunks]
  set leaves([get_full_name $net]) $tree_leaves
}

# ----------------------------------------------------------------------
# SRAM clock gates onto the register trees
# ----------------------------------------------------------------------
# Each gate takes the place of a sibling of its enable register's leaf
# buffer: it is fed from the net above that leaf buffer, so that its
# clock pin leads the enable register by about one buffer and the macro
# pin, one gate later, lands among the registers. The gates that share
# such a net get a buffer of their own beside them, fed from one net
# higher in parallel with the net's own driver. Hung straight on the
# net, eight gates and their wires slowed one in_clk net to a 204 ps
# slew, and its leaves and macro pins to 96 ps of skew. Fed from the
# nearest leaf instead of the enable register's, gates led their enable
# registers by up to 63 ps.
proc upstream { net } {
  set driver [[$net getFirstOutput] getInst]
  if { ![is_tree_buffer $driver] } {
    return $net
  }
  return [[$driver findITerm A] getNet]
}

proc enable_register { gate } {
  set net [[$gate findITerm ENA] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match {DFF*} $master] || [string match {SDF*} $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "[$gate getName]: no register found behind its enable"
}

set groups [dict create]
foreach entry $sram_gates {
  lassign $entry inst pin gate root
  set register [enable_register $gate]
  set leaf [[$register findITerm CLK] getNet]
  set feed [upstream $leaf]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict lappend groups [$feed getName] [list $gate $inst $pin [$register getName]]
}

# The gates take the SLVT flavor, as the tree buffers do, which cuts
# their delay into the macro pin by about a third at SS.
set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
foreach entry $sram_gates {
  [lindex $entry 2] swapMaster $gate_master
}

# Each buffer is sized to its gates, about 2.5 drive units a gate, so that
# a buffer of two gates does not run ahead of one of eleven. At 1.5 units
# a gate, grade 2's placement gave out_clk a deeper tree and a BUFx8 fed
# five gates spread over three SRAM columns from its second level: its
# gates' clock pins came last among the domain's sinks, and the macro
# pins one gate later set out_clk's skew at SS to 61.4 ps (run clock-02).
set index 0
dict for {feed_name members} $groups {
  set feed [$block findNet $feed_name]
  set gate_buffer ""
  foreach name $::env(SRAM_GATE_BUFFERS) {
    regexp {BUFx([0-9]+)} $name -> drive
    set gate_buffer $name
    if { $drive >= 2.5 * [llength $members] } {
      break
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer] sram_gate_buffer_$index]
  set net [odb::dbNet_create $block sram_gate_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [upstream $feed]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member gate inst pin register
    [$gate findITerm CLK] connect $net
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
    puts [format "SRAM %-40s %s gate %-50s buffer %d, enable %s" \
      [$inst getName] $pin [$gate getName] $index $register]
  }
  $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
  $buffer setPlacementStatus PLACED
  puts [format "Gate buffer %d: %s, %d gates, fed from %s beside %s" $index $gate_buffer \
    [llength $members] [[upstream $feed] getName] $feed_name]
  incr index
}
global_connect

# ----------------------------------------------------------------------
# Routing rule on the trunks
# ----------------------------------------------------------------------
# Nets that reach register or macro pins keep the default rule, so that
# pin access in the rows stays as placed.
set ruled 0
foreach net $trunks {
  if { [$net getBTerms] eq "" } {
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
  }
}
puts "Double-width rule on $ruled tree nets"

# ----------------------------------------------------------------------
# Legalize and repair
# ----------------------------------------------------------------------
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

source_step_tcl POST CTS

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
