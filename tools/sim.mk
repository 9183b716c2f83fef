# =============================================================================
# sim.mk                Simulator commands of the project's own checks
# =============================================================================

# -----------------------------------------------------------------------------
# Simulation: poppy 2026-12-14, four-state
# -----------------------------------------------------------------------------

SIM             := poppy
SIM_VERSION     := $(shell $(SIM) --version 2>/dev/null)
SIM_THREADS     ?= 4
SIM_RUN          = $(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_TOP         := --top

# Kit cell models run in zero delay, without their timing checks
SIM_GATE_FLAGS  := -nospecify

# -----------------------------------------------------------------------------
# Netlists out of a layout database: laypnr 0.25.0
# -----------------------------------------------------------------------------

NETLIST_RUN      = laypnr -exit
