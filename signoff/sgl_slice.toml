# ==============================================================================
# sgl_slice.toml        Sign-off configuration of the walker slice
# ==============================================================================

include = "signoff/sgl_slice.limits.toml"
design  = "designs/sgl_slice.json"

[files]
synth = "build/sgl_slice/synth.v"
def   = "build/sgl_slice/final.def"
gds   = "build/sgl_slice/final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sgl_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sgl_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Southbound buses and their credits meet the row buffers beside the slice.
# Every other port reaches the port registers at the foot of the spine.

[[timing.port]]
name      = "drd_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "xlt_req_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "dma_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"
