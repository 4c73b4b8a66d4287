# ----------------------------------------------------------------------
# euanthe_xbar_grade2_func.sdc
# Read-back case constraints of grade 2, resolved
# ----------------------------------------------------------------------
create_clock -name in_clk -period 625.0000 [get_ports {in_clk}]
create_clock -name out_clk -period 600.0000 [get_ports {out_clk}]
set_propagated_clock [get_clocks {in_clk}]
set_input_delay 267.0000 -clock [get_clocks {in_clk}] -max -add_delay -reference_pin [get_pins {u_in.data[0]$_DFF_P_/CLK}] [get_ports {in_data[0]}]
set_output_delay 288.0000 -clock [get_clocks {out_clk}] -max -add_delay -reference_pin [get_pins {u_out.data[0]$_DFF_P_/CLK}] [get_ports {out_data[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {in_data[0]}]
set_load -pin_load 5.0000 [get_ports {out_data[0]}]
set_timing_derate -late 1.0500
