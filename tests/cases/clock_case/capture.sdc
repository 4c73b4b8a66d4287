# ----------------------------------------------------------------------
# capture.sdc
# Constraints of the check case in capture mode
# ----------------------------------------------------------------------
create_clock -name in_clk   -period 666   [get_ports in_clk]
create_clock -name out_clk  -period 640   [get_ports out_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -asynchronous -group in_clk -group out_clk -group ring_clk -group scan_clk

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
