# ----------------------------------------------------------------------
# func.sdc
# Crossing case, read pointer bound at in_clk's period
# ----------------------------------------------------------------------
set ::speed_grade  1
set in_clk_period  666
set out_clk_period 640

create_clock -name in_clk  -period $in_clk_period  [get_ports in_clk]
create_clock -name out_clk -period $out_clk_period [get_ports out_clk]
set_clock_groups -asynchronous -group in_clk -group out_clk

# The pointer is bounded by the longer period, where the shorter one holds
set_max_delay $in_clk_period -ignore_clock_latency -from [get_pins u_scheduler.rd_ptr_gray*/CLK] \
  -to [get_pins u_ingress.g_converter*.u_read_pointer_sync.g_bit*.u_sync.meta*/D]
