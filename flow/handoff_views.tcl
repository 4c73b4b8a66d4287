# ----------------------------------------------------------------------
# handoff_views.tcl
# Resolved constraints of one mode, and the abstract
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode  $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set out   $::env(HANDOFF_DIR)

# Every corner is loaded, so that each port budget's reference pin is
# the register nearest the mean clock arrival at all of them.
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc  $::env(HANDOFF_SDC)

# Written flat, with every value resolved, so the file needs nothing of
# the project or of the sign-off install. Grade 1 keeps the names of
# release 2.0.
set tag  [expr {$grade == 1 ? "" : "grade${grade}_"}]
set path $out/euanthe_xbar_${tag}${mode}.sdc
write_sdc $path

# With several corners loaded, the writer names the first corner's
# library in each port driver, which no other corner can read, and
# repeats the SRAM derate once a corner. The library name and the
# repeats are taken out.
set handle [open $path]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set kept {}
set seen [dict create]
foreach line $lines {
  if { [string match "set_driving_cell *" $line] } {
    regsub { -library \S+} $line {} line
  }
  if { [string match "set_timing_derate *" $line] } {
    if { [dict exists $seen $line] } {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
set handle [open $path w]
puts $handle [join $kept "\n"]
close $handle

# Pins on their edges, and every layer up to M7 closed over the whole
# outline, keep-out and SRAM block included. The one abstract serves
# every grade.
if { $mode eq "func" && $grade == 1 } {
  write_abstract_lef -bloat_occupied_layers $out/euanthe_xbar.lef
}
