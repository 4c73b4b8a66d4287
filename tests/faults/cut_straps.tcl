# ----------------------------------------------------------------------
# cut_straps.tcl
# Deliberate test bug: three in four strap vias cut
# ----------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Vias up to the M7 straps, by net and strap
# ----------------------------------------------------------------------
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] eq "M7"} {
        lappend straps($net_name,[expr {([$box xMin] + [$box xMax]) / 2}]) [list [$box yMin] $box]
      }
    }
  }
}

# ----------------------------------------------------------------------
# Every fourth via kept, from the south end of each strap
# ----------------------------------------------------------------------
set kept 0
set removed 0
foreach strap [array names straps] {
  set position 0
  foreach entry [lsort -integer -index 0 $straps($strap)] {
    if {[incr position] % 4 == 1} {
      incr kept
      continue
    }
    odb::dbSBox_destroy [lindex $entry 1]
    incr removed
  }
}
puts "[array size straps] M7 straps: $kept vias to M6 kept, $removed removed"
write_db $::env(RESULTS_DIR)/6_final.odb
