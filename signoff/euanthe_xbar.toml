# ----------------------------------------------------------------------
# euanthe_xbar.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = "signoff/euanthe_xbar.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/euanthe_xbar.v"
def   = "build/layout/final/euanthe_xbar.def"
gds   = "build/layout/final/euanthe_xbar.gds"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Ports that the specification's limits leave out
# ----------------------------------------------------------------------
# Clock, reset and pulse-count ports carry the same driver as every other
# input. In shift the tester holds the ingress and egress ports, which
# then reach only registers on scan_clk, so they take the scan ports'
# budgets.
[[timing.port]]
name   = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "test_pulses*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 5.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Outside shift the scan ports are held by the tester and bounded by a
# maximum delay alone, with the scan ports' driver and load.
[[timing.port]]
name   = "scan_in*"
modes  = ["func", "capture"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "scan_out*"
modes   = ["func", "capture"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------
# Test modes bypass the reset synchronizers, so this entry comes first there
[[crossing]]
scheme = "other"
from   = ["in_rst_n", "out_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode each reset pin drives its domain past reset_sync; the tester holds it steady through shift and capture"

[[crossing]]
scheme = "reset"
from   = ["in_rst_n", "out_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-flop reset_sync of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.wr_ptr_gray*", "u_scheduler.rd_ptr_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes per cycle of the sending clock; gray_sync re-times each bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.in_flush_req*", "u_scheduler.flush_need*", "u_scheduler.flush_ack*"]
reason = "flush handshake levels from registers, each through its own sync_cell"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.in_port_enable*", "u_ring.out_port_enable*", "u_ring.conv_enable*"]
reason = "port and converter enables, synchronized bit by bit in each fast domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.overflow_toggle*", "u_scheduler.map_illegal*"]
reason = "overflow toggles and map error levels into ring_clk through sync_cell"

# The fast domains copy parts of the held configuration into registers
# every cycle, with no enable, so the scheme is static and rests on the
# reason; the bench's reconfiguration run exercises it.
[[crossing]]
scheme = "static"
from   = ["u_ring.u_*_maps.g_map*.row_value*", "u_ring.in_frame_len*", "u_ring.out_frame_len*", "u_ring.out_release*",
          "u_ring.conv_in_port*", "u_ring.conv_out_port*"]
reason = "held configuration: software changes it only while the covering enable is clear, and a fast domain uses it only after that enable has passed its synchronizer"

[[crossing]]
scheme = "static"
from   = ["test_pulses"]
reason = "capture pulse count, set by the tester before scan_en falls and held through capture"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout; the RTL leaves scan_in open and ties scan_out low"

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

