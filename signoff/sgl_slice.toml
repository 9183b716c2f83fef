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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Any write clears a slice counter, so the write data is not read. The command's
# reserved descriptor bits and its queue identifier, which only routes the
# command to its slice, are not read either.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata",
          "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]",
          "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]",
          "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]",
          "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]",
          "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]",
          "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[136]",
          "cmd_data[137]", "cmd_data[138]", "cmd_data[139]", "cmd_data[140]",
          "cmd_data[141]", "cmd_data[142]", "cmd_data[143]", "cmd_data[144]",
          "cmd_data[145]", "cmd_data[146]", "cmd_data[147]", "cmd_data[148]",
          "cmd_data[149]", "cmd_data[150]", "cmd_data[151]"]
reason = "register writes carry no data; reserved descriptor bits and the queue identifier are not used in the slice"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sgl_slice"
text   = ["default:       read_value = '0;"]
reason = "the ring node at the top loads cfg_addr only from addresses whose register index is below 5, so the slice never sees indexes 5 to 7"
