# ----------------------------------------------------------------------
# capture.sdc
# At-speed capture mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------
# Capture holds test_mode high and scan_en low. Each controller passes its
# own gated fast clock, and the reset pins bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low outside shift. Synthesis builds each clock mux with
# a consensus term (scan_clk or the fast clock) that the select alone
# can't cut, so the low level stops scan_clk at the muxes
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] euanthe_xbar.sdc]

# ----------------------------------------------------------------------
# Reset bypass
# ----------------------------------------------------------------------
# In test mode each reset pin reaches every register of its domain past
# the synchronizer. The tester holds the resets steady around each shift
# and capture, so half a scan period bounds them
set_max_delay 5000 -ignore_clock_latency -from [get_ports {in_rst_n out_rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Scan ports outside shift
# ----------------------------------------------------------------------
# The chains shift only in shift mode. Outside it the tester holds
# scan_in and ignores scan_out, so half a scan period bounds both
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 5000 -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold                     -from [get_ports scan_in*]
set_false_path -hold                     -to   [get_ports scan_out*]

# ----------------------------------------------------------------------
# Ingress ports
# ----------------------------------------------------------------------
set ingress_inputs [get_ports {in_data* in_valid* in_frame_start* in_emb_start*}]
set ingress        [at_mean_arrival in_clk]

set_input_delay {*}$ingress -max 267 $ingress_inputs
set_input_delay {*}$ingress -min  25 $ingress_inputs

# ----------------------------------------------------------------------
# Egress ports
# ----------------------------------------------------------------------
set egress_outputs [get_ports {out_data* out_valid* out_frame_start*}]
set egress         [at_mean_arrival out_clk]

set_output_delay {*}$egress -max 288 $egress_outputs
set_output_delay {*}$egress -min -20 $egress_outputs

# ----------------------------------------------------------------------
# in_clk and out_clk
# ----------------------------------------------------------------------
set write_pointer      [get_pins u_ingress.wr_ptr_gray*/CLK]
set write_pointer_seen [get_pins u_scheduler.u_write_pointer.g_bit*.u_sync.meta*/D]
set read_pointer       [get_pins u_scheduler.rd_ptr_gray*/CLK]
set read_pointer_seen  [get_pins u_ingress.g_converter*.u_read_pointer_sync.g_bit*.u_sync.meta*/D]

# Gray pointers change one bit per cycle of the sending clock, so each bus
# stays coherent if its skew is held under the shorter fast period
set_max_delay $fast_crossing_bound -ignore_clock_latency -from $write_pointer -to $write_pointer_seen
set_false_path -hold                    -from $write_pointer -to $write_pointer_seen
set_max_delay $fast_crossing_bound -ignore_clock_latency -from $read_pointer  -to $read_pointer_seen
set_false_path -hold                    -from $read_pointer  -to $read_pointer_seen

set flush_request      [get_pins u_ingress.in_flush_req*/CLK]
set flush_request_seen [get_pins u_scheduler.g_converter_sync*.u_flush.meta*/D]
set flush_need         [get_pins u_scheduler.flush_need*/CLK]
set flush_need_seen    [get_pins u_ingress.g_converter*.u_need_sync.meta*/D]
set flush_ack          [get_pins u_scheduler.flush_ack*/CLK]
set flush_ack_seen     [get_pins u_ingress.g_converter*.u_ack_sync.meta*/D]

# Flush handshake bits are levels from registers that each pass a two-flop
# synchronizer, so the shorter fast period bounds them
set_max_delay $fast_crossing_bound -ignore_clock_latency -from $flush_request -to $flush_request_seen
set_false_path -hold                    -from $flush_request -to $flush_request_seen
set_max_delay $fast_crossing_bound -ignore_clock_latency -from $flush_need    -to $flush_need_seen
set_false_path -hold                    -from $flush_need    -to $flush_need_seen
set_max_delay $fast_crossing_bound -ignore_clock_latency -from $flush_ack     -to $flush_ack_seen
set_false_path -hold                    -from $flush_ack     -to $flush_ack_seen
