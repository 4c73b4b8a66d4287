# ----------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------
# Shift holds both test inputs high. Both fast trees carry scan_clk
# through the controller muxes, and the reset pins bypass their
# synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] euanthe_xbar.sdc]

# The mux select is high, but the consensus term that synthesis adds to
# each clock mux still passes the gated fast clock. Nothing else reads the
# gate outputs, so both fast clocks stop there
set_sense -type clock -stop_propagation -clocks [get_clocks in_clk]  [get_pins u_in_clock.u_gate.u_icg/GCLK]
set_sense -type clock -stop_propagation -clocks [get_clocks out_clk] [get_pins u_out_clock.u_gate.u_icg/GCLK]

# ----------------------------------------------------------------------
# Reset bypass
# ----------------------------------------------------------------------
# In test mode each reset pin reaches every register of its domain past
# the synchronizer. The tester holds the resets steady around each shift
# and capture, so half a scan period bounds them
set_max_delay 5000 -ignore_clock_latency -from [get_ports {in_rst_n out_rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------
set scan_inputs  [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set scan         [at_mean_arrival scan_clk]

set_input_delay  {*}$scan -max 5000 $scan_inputs
set_input_delay  {*}$scan -min    0 $scan_inputs
set_output_delay {*}$scan -max 5000 $scan_outputs
set_output_delay {*}$scan -min    0 $scan_outputs

# ----------------------------------------------------------------------
# Functional ports during shift
# ----------------------------------------------------------------------
# The tester holds the ingress and egress ports while it shifts, and they
# reach only registers on scan_clk, so they get the scan ports' budgets
set held_inputs  [get_ports {in_data* in_valid* in_frame_start* in_emb_start*}]
set held_outputs [get_ports {out_data* out_valid* out_frame_start*}]

set_input_delay  {*}$scan -max 5000 $held_inputs
set_input_delay  {*}$scan -min    0 $held_inputs
set_output_delay {*}$scan -max 5000 $held_outputs
set_output_delay {*}$scan -min    0 $held_outputs
