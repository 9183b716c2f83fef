# =============================================================================
# grt.tcl               Slice global route and repair on its wires
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/checks.tcl
propagate_clocks

set report_dir $build_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Routing layers and capacity
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
limit_layer_over_macros M6 $macro_m6_share

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/6_grt_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair on the routes
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion.rpt
global_connect

check_supplies
check_endpoints

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 30 -fields {slew cap fanout} -digits 1 \
  > $report_dir/6_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -fields {slew cap fanout} -digits 1 \
  > $report_dir/6_grt_hold.rpt
report_vt_mix $report_dir/6_grt_vt_mix.rpt
foreach corner {slow fast} {
  puts "Corner $corner"
  report_clock_skew -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_guides $build_dir/6_grt.guide
write_db  $build_dir/6_grt.odb
write_def $build_dir/6_grt.def
