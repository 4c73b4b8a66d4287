# ----------------------------------------------------------------------
# ir_drop.tcl
# Static drop of each rail on the final block
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# In func mode each controller's gate enable is held high. Activity is
# propagated without case analysis, so the enable is set high here, or
# each fast tree would run at the guessed probability of its enable (0.65
# on release 1.0, 0.54 once ECO 1 changed the enable's logic).
set_power_activity -pins [get_pins {u_in_clock.u_gate.u_icg/ENA u_out_clock.u_gate.u_icg/ENA}] \
  -activity 0 -duty 1

# The macro view carries no power, so each SRAM gets the specification's
# 2.5 mW on top of the cells' own at the default activity.
foreach inst [get_cells -filter "ref_name == fakeregfile_128x64"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 2.5e-3
}

# ----------------------------------------------------------------------
# Rails, fed at the M7 straps that form the block's supply pins
# ----------------------------------------------------------------------
set supply 0.7
set report [open $::env(IR_DROP_REPORT) w]
puts $report [format "%-6s %10s %8s" rail drop_mv drop_pct]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/6_ir_$net.csv
  set worst 0.0
  set file [open $::env(REPORTS_DIR)/6_ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $file
  puts $report [format "%-6s %10.2f %8.3f" $net [expr {1000.0 * $worst}] [expr {100.0 * $worst / $supply}]]
}
close $report
