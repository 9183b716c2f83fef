# =============================================================================
# place.tcl             Top placement at the slow corner
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/sgl_walker/scan.tcl
source $::env(FLOW_DIR)/sgl_walker/budgets.tcl

check_macros
check_supplies

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# The northbound buses and the returns to the foot cross four slice rows.
# Repeaters inserted on these nets later keep the same layers.
set spine_nets {}
foreach pattern $spine_pins {
  foreach net [get_nets -quiet -of_objects [get_pins -quiet u_slice_*/$pattern]] {
    dict set spine_nets [get_full_name $net] 1
  }
}
route_nets_on_layers [get_nets [dict keys $spine_nets]] $spine_layers
puts "Spine nets on $spine_layers: [dict size $spine_nets]"

# With ideal clocks the top's registers launch at the edge, while after the
# tree they launch about the slice's insertion delay later. Until the tree
# is built the slices' clock pins take that delay back, so that placement
# repairs the northbound buses against their budgets. The timer also counts
# the view's early clock tree path at the pins here, about 140 ps, so
# placement aims that much under the budgets and the tree stage gives it back.
set_clock_latency -[slice_view_insertion] [get_pins u_slice_*/clk]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The slice's place stage writes the lengths of its chains, which the top's
# segments even out
set channel [open $::env(SLICE_SCAN_LENGTHS)]
set scan_slice_lengths [read -nonewline $channel]
close $channel
if {[llength $scan_slice_lengths] != $scan_chains} {
  error "$::env(SLICE_SCAN_LENGTHS) gives [llength $scan_slice_lengths] chains, not $scan_chains"
}
stitch_top_scan_chains $scan_chains $scan_strip_height $scan_slice_lengths $scan_tail_clock $scan_lockup_cell \
  $scan_lockup_clock
check_endpoints

write_db  $build_dir/4_global_place.odb

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Sign-off wants a cell of its own at every port that switches. The test
# ports are held constant in every mode, so the timer gives their nets ideal
# slews; they are buffered and repaired as switching nets until the
# constraints come back.
unset_case_analysis [get_ports $test_ports]
buffer_ports -inputs -outputs

# -----------------------------------------------------------------------------
# Repair and legal placement
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
keep_test_trees $test_ports
read_constraints
set_clock_latency -[slice_view_insertion] [get_pins u_slice_*/clk]
detailed_placement

# The slice's view in this flow holds its pins to their budgets, so setup
# repair also keeps every slice port within its share of the cycle
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/4_place_setup.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $report_dir/4_place_endpoints.rpt
report_design_area > $report_dir/4_place_area.rpt
report_vt_mix $report_dir/4_place_vt_mix.rpt
report_slice_budgets $report_dir/4_place_budgets.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def
