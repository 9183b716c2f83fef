# ==============================================================================
# sgl_walker.toml       Sign-off configuration of the top level
# ==============================================================================

# The bumps' feed points come from the power grid stage (make bump-sources)
include = ["signoff/sgl_walker.limits.toml", "signoff/sgl_walker_sources.toml"]
design  = "designs/sgl_walker.json"

[files]
synth = "build/sgl_walker/synth.v"
def   = "build/sgl_walker/7_route.def"
gds   = "build/sgl_walker/8_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.sv"]

# The slice is hardened once and placed eight times, from its routed views
[[macro]]
name = "sgl_slice"
lef  = "build/sgl_slice/views/sgl_slice.lef"
gds  = "build/sgl_slice/final.gds"

[macro.lib]
slow    = "build/sgl_slice/views/sgl_slice_ss.lib"
typical = "build/sgl_slice/views/sgl_slice_tt.lib"
fast    = "build/sgl_slice/views/sgl_slice_ff.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sgl_walker.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sgl_walker.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ------------------------------------------------------------------------------
# Port budgets in shift mode and of the test ports
# ------------------------------------------------------------------------------
# Every interface keeps its func budget while shifting, as absolute times.

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "drd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "xlt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "dma_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# The resets pass straight to the registers while shifting
[[timing.port]]
name      = "*rst_n"
modes     = ["shift"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 0.50]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops, the lockup latch and the chains are inserted after the floorplan"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Chain 0 shifts its clk flops first and then its ring_clk flops. The latch
# on clk, open while clk is low, holds the last clk flop's bit through the
# high phase, so the first ring_clk flop takes it on its own edge.
[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch (DLLx1_ASAP7_75t_R on clk) between the clk and ring_clk flops of scan chain 0"

# The reserved bits of a DMA request and of a translation request are driven
# low, and the top bits of a translation response are not used
[[allow]]
what   = "constant_output"
names  = ["dma_data[124]", "dma_data[125]", "dma_data[126]", "dma_data[127]", "dma_data[128]", "dma_data[129]",
          "xlt_req_data[68]", "xlt_req_data[69]", "xlt_req_data[70]", "xlt_req_data[71]"]
reason = "reserved request bits, zero by the field layouts"

[[allow]]
what   = "unread_input"
names  = ["xlt_rsp_data[68]", "xlt_rsp_data[69]", "xlt_rsp_data[70]", "xlt_rsp_data[71]", "xlt_rsp_data[72]", "xlt_rsp_data[73]",
          "xlt_rsp_data[74]", "xlt_rsp_data[75]", "xlt_rsp_data[76]", "xlt_rsp_data[77]", "xlt_rsp_data[78]", "xlt_rsp_data[79]"]
reason = "bits 79:68 of a translation response are ignored by the field layout"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.ack", "u_ring_node.reset_flag", "u_ring_node.reset_ack"]
reason = "four-phase request and acknowledge of the ring node, and the core-reset level with its acknowledge"

# The reset synchronizer's bypass for test reaches the first registers behind
# it, and test_mode holds that bypass closed in func mode
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reset_tree.foot_drive_n", "u_reset_tree.slice_rst_n"]
reason = "the synchronizer's test bypass, closed in func mode"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_wdata"]
reason = "held by the ring side from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ack_data", "u_ring_node.ack_error"]
reason = "held by the core side from the acknowledge until the request falls"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sgl_mbist"
text   = ["default: begin"]
reason = "state holds five codes in three bits, is reset to IDLE and is only ever loaded with named codes, so the default arm never runs"

[[coverage.exclude]]
module = "sgl_ring_node"
text   = ["default: begin"]
reason = "ring_state (six codes in three bits) and core_state (three codes in two bits) are reset to their idle codes and only ever loaded with named codes, so neither default arm runs"

[[coverage.exclude]]
module = "sgl_slice"
text   = ["default:       read_value = '0;"]
reason = "the ring node loads cfg_addr only from addresses whose register index is below 5, so a slice never sees indexes 5 to 7"
