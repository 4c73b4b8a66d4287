# ----------------------------------------------------------------------
# long_bound/func.sdc
# Check case in func mode, two bounds too long
# ----------------------------------------------------------------------
set in_clk_period   666
set out_clk_period  640
set ring_clk_period 10000
set scan_clk_period 10000

create_clock -name in_clk   -period $in_clk_period   [get_ports in_clk]
create_clock -name out_clk  -period $out_clk_period  [get_ports out_clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
set_clock_groups -asynchronous -group in_clk -group out_clk -group ring_clk -group scan_clk

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Crossing bounds
# ----------------------------------------------------------------------
set_max_delay $in_clk_period   -ignore_clock_latency -from [get_ports in_rst_n]   -to [get_pins u_in_reset.stage_*/RESETN]
# out_rst_n keeps the in_clk period as a literal, over the out_clk period
set_max_delay 666              -ignore_clock_latency -from [get_ports out_rst_n]  -to [get_pins u_out_reset.stage_*/RESETN]
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.stage_*/RESETN]
set_max_delay $in_clk_period   -ignore_clock_latency -from [get_ports {test_pulses[0]}] -to [get_pins u_in_clock.pulse_count*/D]
set_max_delay $out_clk_period  -ignore_clock_latency -from [get_ports {test_pulses[1]}] -to [get_pins u_out_clock.pulse_count*/D]
# scan_in keeps a whole scan period, over the half that the tester allows
set_max_delay $scan_clk_period -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay [expr {$scan_clk_period / 2}] -ignore_clock_latency -to   [get_ports scan_out*]
