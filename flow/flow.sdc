# ----------------------------------------------------------------------
# flow.sdc
# Layout constraints over the functional constraints
# ----------------------------------------------------------------------

# The layout closes at the grade of its setting SPEED_GRADE (2, the
# faster, by default in flow/flow.mk), and sign-off then judges the same
# layout at each grade.
if {![info exists ::env(SPEED_GRADE)]} {
  error "flow.sdc: SPEED_GRADE is not set"
}
set ::speed_grade $::env(SPEED_GRADE)

# The functional mode brings the port budgets and the crossing bounds
# between the fast clocks, which the common file leaves to the modes.
source [file join [file dirname [info script]] .. constraints func.sdc]

# Test inputs
# The flow leaves them free, so that shift paths on scan_clk get their
# hold repair too.
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]

# Mux clocks
# With the test inputs free, each controller's mux passes both its fast
# clock and scan_clk into one tree. Only one of them runs at a time, so
# paths between them are cut here. Sign-off's mode files pick one clock
# by case analysis and need no such line.
set_clock_groups -logically_exclusive -group scan_clk -group {in_clk out_clk}
