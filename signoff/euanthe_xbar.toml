# ----------------------------------------------------------------------
# euanthe_xbar.toml
# Sign-off configuration of the flat block at speed grade 1
# ----------------------------------------------------------------------
# Grade 1 runs the requirements' clocks (in_clk 666 ps, out_clk 640 ps).
# The settings that both grades share stand in euanthe_xbar_shared.toml.

include = ["signoff/euanthe_xbar.limits.toml", "signoff/euanthe_xbar_shared.toml"]

# ----------------------------------------------------------------------
# Power of revision 2
# ----------------------------------------------------------------------
# 25 % below release 1.1's 240.7 mW on the same workload, corner and
# activity rules (specification, section "Power")
[[goal]]
figure = "power_mw"
max    = 180.0

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grade1/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade1/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/grade1/capture.sdc"]

# ----------------------------------------------------------------------
# Planted faults of the own checks
# ----------------------------------------------------------------------
# Each build damages the copy that the faults check makes, through
# relative paths. The needs keep the damaged files and the databases
# behind their make targets in a copy of a full build.
[[fault]]
name    = "cut_scan_link"
build   = "python3 tests/faults/damage.py cut-scan-link"
command = "make check-scan"
says    = "scan_out follows no shift of scan_in"
needs   = ["build/layout/final/euanthe_xbar.v", "build/layout/chains.txt"]

[[fault]]
name    = "tie_pulse_count"
build   = "python3 tests/faults/damage.py tie-pulse-count"
command = "make check-capture"
says    = "capture: FAIL"
needs   = ["build/layout/final/euanthe_xbar.v"]

[[fault]]
patch   = "tests/faults/unreset_out_valid.patch"
command = "make check-xcheck"
says    = "UNKNOWN out_valid"

[[fault]]
name    = "slow_clock_leaf"
build   = "python3 tests/faults/damage.py slow-clock-leaf"
command = "make check-clock"
says    = "in_clk: skew"
needs   = ["build/layout/final/euanthe_xbar.def", "build/layout/chains.txt",
           "build/layout/final/euanthe_xbar_slow.spef", "build/layout/final/euanthe_xbar_typical.spef",
           "build/layout/final/euanthe_xbar_fast.spef"]

[[fault]]
name    = "turn_sram"
build   = "python3 tests/faults/damage.py turn-sram"
command = "make floorplan-check"
says    = "is not MY or R0"
needs   = ["build/layout/euanthe_xbar.floorplan.def", "build/layout/euanthe_xbar.placed.def",
           "build/layout/chains.txt",
           "build/layout/results/asap7/euanthe_xbar/base/1_synth.odb",
           "build/layout/results/asap7/euanthe_xbar/base/2_floorplan.odb",
           "build/layout/results/asap7/euanthe_xbar/base/3_place.odb"]

[[fault]]
name    = "swap_to_slvt"
build   = "python3 tests/faults/damage.py swap-to-slvt"
command = "make vt-share-placed"
says    = "FAIL: SLVT"
needs   = ["build/layout/euanthe_xbar.placed.def",
           "build/layout/results/asap7/euanthe_xbar/base/1_synth.odb",
           "build/layout/results/asap7/euanthe_xbar/base/2_floorplan.odb",
           "build/layout/results/asap7/euanthe_xbar/base/3_place.odb"]

# The final database and every database that make finds behind it
[[fault]]
name    = "cut_straps"
build   = "make -f Makefile -f tests/faults/faults.mk cut-straps LAYOUT_THREADS=2"
command = "make ir-drop LAYOUT_THREADS=2"
says    = "FAIL: limit 3 %"
needs   = ["build/layout/results/asap7/euanthe_xbar/base/1_synth.odb",
           "build/layout/results/asap7/euanthe_xbar/base/2_floorplan.odb",
           "build/layout/results/asap7/euanthe_xbar/base/3_place.odb",
           "build/layout/results/asap7/euanthe_xbar/base/4_1_cts.odb",
           "build/layout/results/asap7/euanthe_xbar/base/4_2_shift_hold.odb",
           "build/layout/results/asap7/euanthe_xbar/base/4_cts.odb",
           "build/layout/results/asap7/euanthe_xbar/base/5_1_grt.odb",
           "build/layout/results/asap7/euanthe_xbar/base/5_2_1_droute.odb",
           "build/layout/results/asap7/euanthe_xbar/base/5_2_2_eco_hold.odb",
           "build/layout/results/asap7/euanthe_xbar/base/5_2_route.odb",
           "build/layout/results/asap7/euanthe_xbar/base/5_route.odb",
           "build/layout/results/asap7/euanthe_xbar/base/6_final.odb",
           "build/layout/results/asap7/euanthe_xbar/base/6_final.sdc",
           "build/layout/results/asap7/euanthe_xbar/base/6_final.spef"]

[[fault]]
patch   = "tests/faults/late_bank_read.patch"
fails   = "bench"

# Capture controllers without their reset: the power-up capture check
# sees unknown pulse counts when test_mode rises
[[fault]]
name    = "drop_controller_reset"
build   = "python3 tests/faults/damage.py drop-controller-reset"
command = "make check-power-up-rtl"
says    = "LEVEL u_in_clock.pulse_count xx when test_mode rose"

# SRAM clock gates: a gate held open, a gate a cycle late, and a gate
# that scan_en opens during the chain shift
[[fault]]
patch   = "tests/faults/ungated_write_clock.patch"
command = "make check-sram-edges-rtl"
says    = "the clock is not gated"

[[fault]]
patch   = "tests/faults/late_write_gate.patch"
fails   = "bench"

[[fault]]
name    = "scan_enable_sram_gate"
build   = "python3 tests/faults/damage.py scan-enable-sram-gate"
command = "make check-sram-edges-final"
says    = "edges without wen_in"
needs   = ["build/layout/final/euanthe_xbar.v", "build/layout/chains.txt"]

