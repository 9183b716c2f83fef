# =============================================================================
# eco.tcl               Top timing ECO on the routed database, and fill
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/sgl_walker/budgets.tcl
propagate_clocks

set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Extracted timing before the ECO
# -----------------------------------------------------------------------------

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
time_extracted_wires

report_hold_by_scene "Before the ECO"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Setup and hold in every mode and corner, with the slew limits, on wires that
# are extracted, rerouted and extracted again each round. The test ports'
# trees take part as switching nets: kept as placement built them, one of
# their nets reached 329 ps against 320 on the routes.
release_test_trees $test_ports
repair_on_routes $routed_repair_rounds $routed_setup_margin $routed_hold_margin $slew_margin \
                 [list -droute_time_limit $route_time_limit]
read_constraints
propagate_clocks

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

extract_for_timing
detailed_route -check_only -output_drc $report_dir/7_route_drc_final.rpt
report_hold_by_scene "After the ECO"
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
