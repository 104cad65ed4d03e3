# ==============================================================================
# nsu.toml
# Sign-off configuration of the nsu block
# ==============================================================================

include  = "signoff/nsu.limits.toml"
design   = "design.json"
patience = 3

# The flow's build folder; -D flow=FOLDER judges another layout of the same
# synthesis
[vars]
flow = "build/flow"

[files]
synth = "build/flow/synth/1_2_yosys.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's register-file model has other ports, so both have own models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# A beat carries four columns from res_col on, and the specification's
# section 2.1 (Result stream beats) ignores res_col[1:0]
[[allow]]
what   = "unread_input"
names  = ["res_col[0]", "res_col[1]"]
reason = "the specification ignores res_col[1:0]; a beat always starts at a column that is a multiple of four"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, clock-gate test enables and the chains are added after synthesis"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Full-load window of the sustained workload, both passes streaming
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
