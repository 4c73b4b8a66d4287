# ----------------------------------------------------------------------
# synth.tcl
# Slow-corner synthesis of euanthe_xbar
# ----------------------------------------------------------------------
# Words from tools.mk
lassign $argv out_dir sdc_file threads keep_units
set rtl_files [lrange $argv 4 end]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macro last, because the first library sets the units
read_liberty $lib_dir/fakeregfile_128x64.lib

# Cells the layout can't take: the platform's barred sizes, scan flops
# (swapped in by the layout) and flops with no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set_thread_count $threads

read_rtl -top euanthe_xbar {*}$rtl_files

# Each map bank keeps its own read-back tree, so that the layout can place
# the bank beside the crossbar that reads it
set_keep_hierarchy map_bank

# Units kept apart only for the count by unit
if {$keep_units} {
  set_keep_hierarchy {ring_node ingress_xbar bank_pair frame_scheduler egress_xbar clock_controller reset_sync}
}

# The grade's mode file reads the shared mode files one folder up. The
# map rows' bound is set below under the kept banks' names
set ::map_banks_kept 1
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file dirname [file dirname $sdc_file]]] $sdc_file

# Inside a kept module a pin is named after a slash until the netlist is
# written flat, so the map rows' bound of the constraints stands here
# under their synthesis names
set map_rows [get_pins u_ring.u_*_maps/g_map*.row_value*/CLK]
set_max_delay 10000 -ignore_clock_latency -from $map_rows -to [get_clocks {in_clk out_clk scan_clk}]
set_false_path -hold                      -from $map_rows -to [get_clocks {in_clk out_clk scan_clk}]

# The crossing exceptions name flat paths and match nothing inside kept
# modules, so the count build cuts the clocks apart in their place
if {$keep_units} {
  set_clock_groups -asynchronous -group in_clk -group out_clk -group ring_clk -group scan_clk
}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt

write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/euanthe_xbar.v
