# ----------------------------------------------------------------------
# flow.sdc
# Layout constraints over the common constraints
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. constraints euanthe_xbar.sdc]

# Mux clocks
# The flow leaves test_mode and scan_en free, so each controller's mux
# passes both its fast clock and scan_clk into one tree. Only one of
# them runs at a time, so paths between them are cut here. Sign-off's
# mode files pick one clock by case analysis and need no such line.
set_clock_groups -logically_exclusive -group scan_clk -group {in_clk out_clk}
