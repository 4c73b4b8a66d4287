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
