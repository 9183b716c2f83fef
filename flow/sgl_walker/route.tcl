# =============================================================================
# route.tcl             Top detailed route, fill and extracted timing
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/sgl_walker/budgets.tcl
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/7_route_drc.rpt \
               -bottom_routing_layer [lindex [split $signal_layers -] 0] \
               -top_routing_layer $top_routing_layer \
               -droute_time_limit $route_time_limit -verbose 1

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

# The constraints find the mean clock arrival on the extracted wires, and the
# port loads that they set count once the wires are read again
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

repair_routed_timing -rounds $routed_repair_rounds -hold_margin $routed_hold_margin \
                     -route_args [list -droute_time_limit $route_time_limit]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def

# -----------------------------------------------------------------------------
# Extracted timing and reports
# -----------------------------------------------------------------------------

extract_parasitics -for_timing
detailed_route -check_only -output_drc $report_dir/7_route_drc_final.rpt
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/7_route_setup.rpt
report_checks -path_delay min -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/7_route_hold.rpt
report_clock_skew -digits 1 > $report_dir/7_route_clock.rpt
report_clock_latency -digits 1 >> $report_dir/7_route_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_route_electrical.rpt
report_vt_mix $report_dir/7_route_vt_mix.rpt
report_slice_budgets $report_dir/7_route_budgets.rpt [register_clock_arrival]
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
