# =============================================================================
# sgl_slice.sdc         Walker slice constraints, func and shift modes
# =============================================================================
# Times in ps, capacitance in fF.

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set clock_period [dict get {func 1000 shift 10000} $mode]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift runs with every clock gate open and scan muxes selected, func with neither
set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set clock_ports [get_ports clk]
if {[info exists ::env(SDC_NO_CLOCK_DRIVER)] && $::env(SDC_NO_CLOCK_DRIVER)} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Interfaces on clk
# -----------------------------------------------------------------------------
# Northbound inputs come straight from the top's port registers at the foot of
# the spine, up to 470 um away at row 4. Southbound outputs and their credits
# meet the row buffers beside the slice. Status and credits to the foot travel
# the whole spine, as do the register and BIST buses.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n cmd_valid cmd_data* cpl_* xlt_rsp_* cfg_valid cfg_write cfg_addr* cfg_wdata* bist_mode bist_write bist_read bist_addr* bist_data bist_clear}]
set row_inputs   [get_ports {drd_credit xlt_req_credit dma_credit}]
set row_outputs  [get_ports {drd_valid drd_data* xlt_req_valid xlt_req_data* dma_valid dma_data*}]
set spine_outputs [get_ports {cmd_credit cfg_rvalid cfg_rdata* bist_fail* rst_done idle}]

set_input_delay  {*}$outside -max 600 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_input_delay  {*}$outside -max 400 $row_inputs
set_input_delay  {*}$outside -min 0   $row_inputs
set_output_delay {*}$outside -max 400 $row_outputs
set_output_delay {*}$outside -min 0   $row_outputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# -----------------------------------------------------------------------------
# Test ports on clk
# -----------------------------------------------------------------------------
# A chain enters from the previous slice or the top's own segment, so the
# scan ports get the spine budget in both modes.

set_input_delay  {*}$outside -max 600 [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]
