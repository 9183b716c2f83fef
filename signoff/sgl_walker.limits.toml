# ==============================================================================
# sgl_walker.limits.toml    SGL walker top-level targets
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling at twice the top-level estimate of 14,000 cells
cells = 28000

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------
# The specification allows 3% per rail at 1.25 times the sustained full-load
# power, shared 2.0% to the top and 1.0% to the slice. Sign-off reads the drop
# at 1.0 times that power, so the top share is 2.0 / 1.25 = 1.6%.

[limits]
ir_drop_pct = 1.6

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Signal to M7, M8 and M9 for power only

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks (SS 0.63 V 100 C, 5% OCV)
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "drd_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "xlt_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# The DMA engine sits far off
[[timing.port]]
name      = "dma_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Throughput and latency, from the testbench
# ------------------------------------------------------------------------------
# dma_seg_per_kcycle: DMA requests per 1,000 cycles, all eight slices streaming
# slice_seg_per_kcycle: DMA requests per 1,000 cycles, all traffic to one slice
# cpl_beat_per_kcycle: completion beats taken per 1,000 cycles, all traffic to one
#   slice, with reads answered promptly and lists of at least two descriptors a
#   piece, so that neither the host nor DMA sets the rate
# xlt_dma_latency_max: translation response to DMA request, without contention

[[goal]]
figure = "bench_dma_seg_per_kcycle"
min    = 950

[[goal]]
figure = "bench_slice_seg_per_kcycle"
min    = 950

[[goal]]
figure = "bench_cpl_beat_per_kcycle"
min    = 990

[[goal]]
figure = "bench_xlt_dma_latency_max"
max    = 9

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Two columns of four slices of 145.26 x 111.78 um either side of the spine,
# with channels of at most 10 um, gave a frozen die of 352.62 x 482.22 um
# (170,040 um2). The bound leaves about 1% for a wider spine.

[[goal]]
figure = "die_area_um2"
max    = 172000
