# =============================================================================
# sgl_walker.sdc        Top-level constraints, func and shift modes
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
# Clocks
# -----------------------------------------------------------------------------

set core_period [dict get {func 1000 shift 10000} $mode]
set ring_period [dict get {func 5000 shift 10000} $mode]

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8   [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift runs with every clock gate open, scan muxes selected and the reset
# synchronizers bypassed, func with none of these
set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

if {[info exists ::env(SDC_NO_CLOCK_DRIVER)] && $::env(SDC_NO_CLOCK_DRIVER)} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Interfaces on clk
# -----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set budgets {
  {cmd_valid cmd_data*}                      {cmd_ready}                        450
  {cpl_valid cpl_data* cpl_tag*}             {cpl_ready}                        450
  {drd_ready}                                {drd_valid drd_data*}              500
  {xlt_req_ready xlt_rsp_valid xlt_rsp_data*} {xlt_req_valid xlt_req_data* xlt_rsp_ready} 400
  {dma_credit}                               {dma_valid dma_data*}              550
  {scan_in*}                                 {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} 500
}
foreach {inputs outputs budget} $budgets {
  set_input_delay  {*}$core -max $budget [get_ports $inputs]
  set_input_delay  {*}$core -min 0       [get_ports $inputs]
  set_output_delay {*}$core -max $budget [get_ports $outputs]
  set_output_delay {*}$core -min 0       [get_ports $outputs]
}

if {$mode eq "func"} {
  # The tester reads scan_out only while shifting, so in func mode the last
  # flop of each chain owes the port nothing.
  set_false_path -to [get_ports scan_out*]

  # Scan links into the slices, from scan_in to slice 0 and from scan_out of
  # slice k to scan_in of slice k + 1, carry no data in func mode. The case
  # analysis above holds scan_en at 0, so every SDFH flop that a slice's
  # scan_in reaches selects its D input. The equivalence check proves the
  # layout netlist, with scan_en at 0, equal to the RTL, which ties the
  # slices' scan outputs low and has no scan path. Two cycles keep the links
  # timed, where a false path would leave the slices' scan inputs
  # unconstrained; shift mode times them in one cycle. The port's 500 ps
  # alone is more than slice 0 leaves its scan inputs in one cycle.
  # Only these links reach a slice's scan inputs, so the pair names the
  # inputs alone, with one -through: they end the path where the slice is a
  # hardened macro, and are hierarchical pins ahead of the first flop of
  # each chain where its netlist is read flat, which -to would not bind. A
  # second -through at the previous slice's scan output bound only the links
  # with a repeater between the two pins in the check's flat timer.
  set_multicycle_path -setup 2 -through [get_pins u_slice_*/scan_in*]
  set_multicycle_path -hold 1  -through [get_pins u_slice_*/scan_in*]
}

# -----------------------------------------------------------------------------
# Register ring on ring_clk
# -----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data*}]

# Chain 0 ends with the ring_clk flops, so its output counts from ring_clk
set_output_delay {*}$ring -max 500  [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[0]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Both resets are asynchronous and enter through two-flop synchronizers.
  # The bypass for shift merges into the reset logic of every register, so
  # each path from the pin is bounded from the pin itself and has no hold
  # requirement.
  # The bound counts from the pin itself, so these delays take no reference
  # pin, whose clock latency would otherwise come off the bound.
  set_input_delay -clock clk      0 [get_ports rst_n]
  set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} else {
  set_input_delay {*}$core -max 500 [get_ports rst_n]
  set_input_delay {*}$core -min 0   [get_ports rst_n]
  set_input_delay {*}$ring -max 500 [get_ports ring_rst_n]
  set_input_delay {*}$ring -min 0   [get_ports ring_rst_n]
}

# -----------------------------------------------------------------------------
# Crossing between clk and ring_clk
# -----------------------------------------------------------------------------

# In shift mode both clocks come from the tester at one period and in phase,
# so the paths from clk to ring_clk are timed for setup and hold as between
# related clocks. That holds the scan link from chain 0's last clk flop
# through the lockup latch into the first ring_clk flop.
if {$mode eq "func"} {
  # The ring node crosses by a four-phase handshake through two-flop
  # synchronizers with held data, so each crossing wire is bounded to well
  # under a core period instead of being timed between unrelated edges.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

  # The handshake holds its data until the far side has seen the request, so
  # no hold check applies across the crossing.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# No scan link runs from ring_clk to clk in either mode, since the ring_clk
# flops end chain 0 (make check-scan-top traces it), so that way keeps its
# bound and no hold check in shift mode too. Timed as related while
# shifting, the hold repair against the later clk tree had left the func
# bound on those wires 7.3 ps (route-18, against about 150 ps on route-16).
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
