# ----------------------------------------------------------------------
# euanthe_xbar_grade2.limits.toml
# Sign-off limits of the specification for speed grade 2
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000                  # twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "in_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 0.625                  # 6.4 GS/s / 4
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "out_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 0.600                  # 26.667 Gb/s lane payload / 16
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name           = "scan_clk"
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.200]

# ----------------------------------------------------------------------
# Ingress ports
# ----------------------------------------------------------------------
[[timing.port]]
name     = "in_data*"
modes    = ["func", "capture"]
input_ns = [0.025, 0.267]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "in_valid*"
modes    = ["func", "capture"]
input_ns = [0.025, 0.267]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "in_frame_start*"
modes    = ["func", "capture"]
input_ns = [0.025, 0.267]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "in_emb_start*"
modes    = ["func", "capture"]
input_ns = [0.025, 0.267]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# ----------------------------------------------------------------------
# Egress ports
# ----------------------------------------------------------------------
[[timing.port]]
name      = "out_data*"
modes     = ["func", "capture"]
output_ns = [-0.020, 0.288]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_valid*"
modes     = ["func", "capture"]
output_ns = [-0.020, 0.288]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "out_frame_start*"
modes     = ["func", "capture"]
output_ns = [-0.020, 0.288]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------
# Register ring ports
# ----------------------------------------------------------------------
[[timing.port]]
name     = "ring_in_*"
modes    = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "shift", "capture"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 5.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 5.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------
[[goal]]
figure = "bench_samples_per_cycle_per_channel"
min    = 4.0

# ----------------------------------------------------------------------
# Outline fixed at RTL freeze
# ----------------------------------------------------------------------
# Die of 208.548 x 174.420 um, from 56 % starting utilization
[[goal]]
figure = "die_area_um2"
max    = 36375.0
