# ----------------------------------------------------------------------
# euanthe_xbar.sdc
# Constraints common to every mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# Periods of the grade that the reading file names
source [file join [file dirname [info script]] speed_grades.sdc]

create_clock -name in_clk   -period $in_clk_period   [get_ports in_clk]
create_clock -name out_clk  -period $out_clk_period  [get_ports out_clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]

set_clock_uncertainty -setup  20 [get_clocks {in_clk out_clk}]
set_clock_uncertainty -setup 200 [get_clocks {ring_clk scan_clk}]
set_clock_uncertainty -hold    8 [all_clocks]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Register ring ports
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set ring         [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 5000 $ring_inputs
set_input_delay  {*}$ring -min    0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min    0 $ring_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
set reset_ports [get_ports {in_rst_n out_rst_n ring_rst_n}]

# Reset assertion is asynchronous and release is synchronized in
# reset_sync, so the pin only needs to reach the pair within one period
# of the pair's clock. The ring reset has a second pair in in_clk, which
# clears the overflow requests (specification, section 3.2).
set_max_delay $in_clk_period   -ignore_clock_latency -from [get_ports in_rst_n]   -to [get_pins u_in_reset.stage_*/RESETN]
set_max_delay $out_clk_period  -ignore_clock_latency -from [get_ports out_rst_n]  -to [get_pins u_out_reset.stage_*/RESETN]
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.stage_*/RESETN]
set_max_delay $in_clk_period   -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_in_ring_reset.stage_*/RESETN]
set_false_path -hold                      -from $reset_ports

# ----------------------------------------------------------------------
# Capture pulse count
# ----------------------------------------------------------------------
# The tester sets test_pulses before scan_en falls and holds it through
# capture, so one period of the controller clock bounds the static input
set_max_delay $in_clk_period  -ignore_clock_latency -from [get_ports {test_pulses[0]}] -to [get_pins u_in_clock.pulse_count*/D]
set_max_delay $out_clk_period -ignore_clock_latency -from [get_ports {test_pulses[1]}] -to [get_pins u_out_clock.pulse_count*/D]
set_false_path -hold                    -from [get_ports test_pulses*]

# ----------------------------------------------------------------------
# Register ring to fast domains
# ----------------------------------------------------------------------
set ingress_enables_seen [get_pins {u_ingress.g_port_enable*.u_*_enable_sync.meta*/D u_ingress.g_converter*.u_enable_sync.meta*/D}]
set egress_enables_seen  [get_pins {u_scheduler.g_port_sync*.u_*_enable.meta*/D u_scheduler.g_converter_sync*.u_enable.meta*/D}]
set enables              [get_pins {u_ring.in_port_enable*/CLK u_ring.out_port_enable*/CLK u_ring.conv_enable*/CLK}]

# Port and converter enables enter each fast domain through two-flop
# synchronizers, so one period of the receiving clock bounds them
set_max_delay $in_clk_period  -ignore_clock_latency -from $enables -to $ingress_enables_seen
set_max_delay $out_clk_period -ignore_clock_latency -from $enables -to $egress_enables_seen
set_false_path -hold                    -from $enables -to [concat $ingress_enables_seen $egress_enables_seen]

set overflow_acks      [get_pins u_ring.overflow_ack*/CLK]
set overflow_acks_seen [get_pins u_ingress.g_converter*.u_overflow_ack_sync.meta*/D]

# Overflow acknowledges enter in_clk through two-flop synchronizers like
# the enables, so one period of the receiving clock bounds them
set_max_delay $in_clk_period  -ignore_clock_latency -from $overflow_acks -to $overflow_acks_seen
set_false_path -hold                    -from $overflow_acks -to $overflow_acks_seen

# The maps are held data. Software changes them only while the covering
# enable is clear, and writes the enable at least one packet (two ring_clk
# cycles) after the last map write, so one ring_clk period lets the rows
# settle before a fast domain reads them. Synthesis keeps the map banks as
# modules, whose pins these names miss, and sets the bound itself
if {![info exists ::map_banks_kept]} {
  set held_maps [get_pins u_ring.u_*_maps.g_map*.row_value*/CLK]
  set_max_delay $ring_clk_period -ignore_clock_latency -from $held_maps -to [get_clocks {in_clk out_clk scan_clk}]
  set_false_path -hold                      -from $held_maps -to [get_clocks {in_clk out_clk scan_clk}]
}

set held_fields [get_pins {u_ring.in_frame_len*/CLK u_ring.out_frame_len*/CLK u_ring.out_release*/CLK
                           u_ring.conv_in_port*/CLK u_ring.conv_out_port*/CLK}]

# Frame lengths, release depths and converter ports reach each fast domain
# as copies that load only while the covering synchronized enable is
# clear, so a ring reset, which clears a field with its enable on one
# edge, leaves them alone until the enable has crossed. A field may be
# written in the same packet as its enable, so it must reach the copies
# within one period of their clock, like the enable, before they hold
set_max_delay $in_clk_period   -ignore_clock_latency -from $held_fields -to [get_clocks in_clk]
set_max_delay $out_clk_period  -ignore_clock_latency -from $held_fields -to [get_clocks out_clk]
set_max_delay $ring_clk_period -ignore_clock_latency -from $held_fields -to [get_clocks scan_clk]
set_false_path -hold                      -from $held_fields -to [get_clocks {in_clk out_clk scan_clk}]

# ----------------------------------------------------------------------
# Fast domains to register ring
# ----------------------------------------------------------------------
set overflow_requests [get_pins u_ingress.overflow_request*/CLK]
set overflow_seen     [get_pins u_ring.g_overflow_sync*.u_sync.meta*/D]
set map_errors        [get_pins u_scheduler.map_illegal*/CLK]
set map_errors_seen   [get_pins u_ring.g_illegal_sync*.u_sync.meta*/D]

# Overflow requests and map error flags pass two-flop synchronizers on
# ring_clk, so one period of the sending clock bounds them
set_max_delay $in_clk_period  -ignore_clock_latency -from $overflow_requests -to $overflow_seen
set_false_path -hold                    -from $overflow_requests -to $overflow_seen
set_max_delay $out_clk_period -ignore_clock_latency -from $map_errors       -to $map_errors_seen
set_false_path -hold                    -from $map_errors       -to $map_errors_seen
