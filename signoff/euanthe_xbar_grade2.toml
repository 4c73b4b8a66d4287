# ----------------------------------------------------------------------
# euanthe_xbar_grade2.toml
# Sign-off configuration of the flat block at speed grade 2
# ----------------------------------------------------------------------
# Grade 2 runs in_clk at 625 ps and out_clk at 600 ps. It judges the same
# synthesized netlist, final netlist, DEF, GDS and parasitics as grade 1
# (euanthe_xbar.toml), reads the same design.json, whose clock periods
# are the bench's (grade 1), and reads grade 2's own mode files. The
# settings that both grades share stand in euanthe_xbar_shared.toml.
#
# The power check runs the workload with ring_clk, the clock with the
# most registers, at its SDC period, and the fast clocks at the bench's
# grade 1 periods, slower than grade 2's. Its figure is therefore grade
# 1's activity on this layout, and this configuration sets no power goal;
# the specification gives the power at grade 2's clocks as an estimate.

include = ["signoff/euanthe_xbar_grade2.limits.toml", "signoff/euanthe_xbar_shared.toml"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grade2/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade2/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/grade2/capture.sdc"]

# ----------------------------------------------------------------------
# Planted faults of the checks that read the period
# ----------------------------------------------------------------------
# The faults of the checks that do not read the period stand once, in
# the grade 1 configuration.
#
# A crossing bound left at grade 1's 640 ps in the shared mode files:
# the clock report's list of crossing bounds at grade 2 finds it longer
# than out_clk's 600 ps.
[[fault]]
patch   = "tests/faults/literal_read_pointer_bound.patch"
command = "make check-clock"
says    = "read pointer: bound 640.0 ps over"
needs   = ["build/layout/final/euanthe_xbar.def", "build/layout/chains.txt",
           "build/layout/final/euanthe_xbar_slow.spef", "build/layout/final/euanthe_xbar_typical.spef",
           "build/layout/final/euanthe_xbar_fast.spef"]
