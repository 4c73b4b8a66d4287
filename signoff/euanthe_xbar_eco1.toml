# ----------------------------------------------------------------------
# euanthe_xbar_eco1.toml
# Sign-off configuration of ECO 1 on release 1.0
# ----------------------------------------------------------------------

include = "signoff/euanthe_xbar_eco1.limits.toml"
design  = "build/eco/design.json"
patience = 3

# The design is the patched copy of the RTL, synthesized again
[files]
synth = "build/eco/synth/euanthe_xbar.v"
def   = "build/eco/layout/final/euanthe_xbar.def"
gds   = "build/eco/layout/final/euanthe_xbar.gds"

# ----------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------
# The ECO adds 13 cells (eco1_cell_*) and a slew buffer, which placement
# doesn't list. The
# cells below are the old next-state logic of the six changed registers
# and its repair buffers and inverters: the registers' D pins moved to the
# new cones, so these drive nothing and are taken out.
[frozen]
start  = "build/layout/final/euanthe_xbar.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_079661_", "_079807_", "_079822_", "_079823_", "_079824_", "_079825_", "_079826_",
          "_079827_", "_079828_",
          "rebuffer19145", "rebuffer19170", "rebuffer19171", "rebuffer19172", "rebuffer19173",
          "rebuffer19174", "rebuffer19175", "rebuffer19179", "rebuffer19190", "rebuffer19191"]
reason = "old next-state cones of the six capture controller registers, left without loads by the ECO and removed"

# ----------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------
# Bounds from the patch: the new cones hold 13 cells and the old ones 19
# that drive nothing else. One buffer more drives the port net that the
# ingress cone reads over 100 um, where the slew limit called for it. No
# cell of the block moves or changes size. 25 nets change pins, two more
# for the buffer, and the router may rip up about as many neighbours
# again.
[[goal]]
figure = "cells_added"
max    = 14

[[goal]]
figure = "cells_removed"
max    = 19

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 50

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
# Planted faults of the own checks on the ECO's views
# ----------------------------------------------------------------------
# The ECO without its reset: the power-up capture run on the patched RTL
# must then fail.
[[fault]]
name    = "eco_without_reset"
build   = "python3 tests/faults/damage.py drop-controller-reset"
command = "make check-power-up-rtl"
says    = "LEVEL u_in_clock.pulse_count xx when test_mode rose"
needs   = ["build/eco/design.json", "build/eco/rtl/clock_controller.sv"]

[[fault]]
name    = "cut_scan_link"
build   = "python3 tests/faults/damage.py cut-scan-link --netlist build/eco/layout/final/euanthe_xbar.v --chains build/eco/layout/chains.txt"
command = "make eco1-check-scan"
says    = "scan_out follows no shift of scan_in"
needs   = ["build/eco/layout/final/euanthe_xbar.v", "build/eco/layout/chains.txt"]

[[fault]]
name    = "tie_pulse_count"
build   = "python3 tests/faults/damage.py tie-pulse-count --netlist build/eco/layout/final/euanthe_xbar.v"
command = "make eco1-check-capture"
says    = "capture: FAIL"
needs   = ["build/eco/layout/final/euanthe_xbar.v"]

[[fault]]
patch   = "tests/faults/unreset_out_valid.patch"
command = "make eco1-check-xcheck"
says    = "UNKNOWN out_valid"

[[fault]]
name    = "slow_clock_leaf"
build   = "python3 tests/faults/damage.py slow-clock-leaf --design build/eco/layout/final/euanthe_xbar.def --chains build/eco/layout/chains.txt"
command = "make eco1-check-clock"
says    = "in_clk: skew"
needs   = ["build/eco/layout/final/euanthe_xbar.def", "build/eco/layout/chains.txt",
           "build/eco/layout/final/euanthe_xbar_slow.spef", "build/eco/layout/final/euanthe_xbar_fast.spef"]

[[fault]]
name    = "turn_sram"
build   = "python3 tests/faults/damage.py turn-sram --design build/eco/layout/euanthe_xbar.placed.def"
command = "make eco1-floorplan-check"
says    = "is not MY or R0"
needs   = ["build/eco/layout/euanthe_xbar.floorplan.def", "build/eco/layout/euanthe_xbar.placed.def",
           "build/eco/layout/chains.txt", "build/eco/layout/floorplan.mk"]

[[fault]]
name    = "swap_to_slvt"
build   = "python3 tests/faults/damage.py swap-to-slvt --design build/eco/layout/euanthe_xbar.placed.def"
command = "make eco1-vt-share-placed"
says    = "FAIL: SLVT"
needs   = ["build/eco/layout/euanthe_xbar.placed.def"]

# The ECO's final database and the ones make finds beside it
[[fault]]
name    = "cut_straps"
build   = "make -f Makefile -f tests/faults/faults.mk cut-straps LAYOUT_DIR=build/eco/layout LAYOUT_THREADS=2"
command = "make eco1-ir-drop LAYOUT_THREADS=2"
says    = "FAIL: limit 3 %"
needs   = ["build/eco/layout/results/asap7/euanthe_xbar/base/5_route.odb",
           "build/eco/layout/results/asap7/euanthe_xbar/base/5_route.sdc",
           "build/eco/layout/results/asap7/euanthe_xbar/base/6_1_fill.odb",
           "build/eco/layout/results/asap7/euanthe_xbar/base/6_1_fill.sdc",
           "build/eco/layout/results/asap7/euanthe_xbar/base/6_final.odb",
           "build/eco/layout/results/asap7/euanthe_xbar/base/6_final.sdc",
           "build/eco/layout/results/asap7/euanthe_xbar/base/6_final.spef"]

# The patched copy is made again from the damaged RTL
[[fault]]
patch   = "tests/faults/late_bank_read.patch"
build   = "make eco1-source"
fails   = "bench"
