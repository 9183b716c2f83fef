# ==============================================================================
# sgl_slice.limits.toml     Walker slice partition targets
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling at twice the slice estimate of 26,000 cells
cells = 52000

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------
# The specification allows 3% per rail at 1.25 times the sustained full-load
# power, shared 1.0% to the slice and 2.0% to the top. Sign-off reads the drop at
# 1.0 times that power, so the slice share is 1.0 / 1.25 = 0.8%.

[limits]
ir_drop_pct = 0.8

# Each register file macro counts 2.5 mW.
[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

[routing]
top_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks (SS 0.63 V 100 C, 5% OCV)
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The frozen slice holds 8,776 um2 of cells and register files (5,967 um2 of
# cells and ten macros of 280.9 um2). At the specification's 53% utilization
# that is a core of 16,560 um2, or a die of at most 16,850 um2 with its margin.

[[goal]]
figure = "die_area_um2"
max    = 16850
