# ----------------------------------------------------------------------
# euanthe_xbar_shared.toml
# Sign-off settings that both speed grades share
# ----------------------------------------------------------------------
# Each grade's configuration (euanthe_xbar.toml for grade 1,
# euanthe_xbar_grade2.toml for grade 2) includes this file beside its own
# locked limits, and judges the same built files of the one layout.

design  = "design.json"
patience = 3

[files]
synth = "build/synth/euanthe_xbar.v"
def   = "build/layout/final/euanthe_xbar.def"
gds   = "build/layout/final/euanthe_xbar.gds"

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Repair bench
# ----------------------------------------------------------------------
# The repair cases of release 3.0 run beside the locked bench for the
# coverage and mutant checks, at grade 1's clocks. Case 2 also disables
# an ingress port under a running egress port, case 4 overflows every
# converter and case 5 writes every converter's ports while it is active,
# so that the overflow handshake and the held converter ports of every
# converter are observed.
[[extra_bench]]
top      = "repair_bench"
files    = ["sim/repair_bench.sv"]
plusargs = ["+case=1", "+case=1 +fs=8 +release=976", "+case=2", "+case=3", "+case=4", "+case=5", "+case=6", "+case=7"]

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
reason = "asynchronous assertion, release through the two-flop reset_sync of each domain; ring_rst_n has a second pair in in_clk, which clears the overflow requests"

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
from   = ["u_ingress.overflow_request*", "u_scheduler.map_illegal*"]
reason = "overflow request and map error levels into ring_clk through sync_cell; the requests stand through an ingress reset and the ring reset clears them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.overflow_ack*"]
reason = "overflow acknowledge levels into in_clk through sync_cell, the return half of the four-phase request handshake"

# The fast domains read the map rows in every cycle, and copy the lengths,
# release depths and converter ports into registers that load only while
# the covering synchronized enable is clear, so the scheme is static and
# rests on the reason. The bench's reconfiguration and ring reset runs
# exercise it.
[[crossing]]
scheme = "static"
from   = ["u_ring.u_*_maps.g_map*.row_value*", "u_ring.in_frame_len*", "u_ring.out_frame_len*", "u_ring.out_release*",
          "u_ring.conv_in_port*", "u_ring.conv_out_port*"]
reason = "held configuration: software changes it only while the covering enable is clear, a ring reset clears it with the enable on one edge and the maps not at all, and each fast domain's copies load only while that enable, past its synchronizer, is clear"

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

