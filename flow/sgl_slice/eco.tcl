# =============================================================================
# eco.tcl               Slice timing ECO on the routed database
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/coupling.tcl
propagate_clocks

set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Extracted timing before the ECO
# -----------------------------------------------------------------------------

set_extraction_rules_file $::env(PLATFORM_DIR)/$extraction_rules
time_extracted_wires

report_hold_by_scene "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Setup and hold in every mode and corner, with the slew limits, on wires that
# are extracted, rerouted and extracted again each round. The test ports'
# trees take part as switching nets: held constant, scan_en's tree read ideal
# slews here, and sign-off found 345 ps against 320 on one of its nets.
release_test_trees $test_ports
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
                    -top_routing_layer $top_routing_layer \
                    -droute_end_iter $route_iterations]
repair_on_routes $routed_repair_rounds $routed_setup_margin $routed_hold_margin $slew_margin $route_args

# The crosstalk check's bounds (coupling.tcl), then one more round of the
# repair above on the routes as sign-off counts them
read_constraints
propagate_clocks
repair_at_coupling_bounds $coupling_rounds $::env(PLATFORM_DIR)/$extraction_rules \
                          [list $coupling_setup_factor $coupling_hold_factor] \
                          [list $coupling_setup_margin $coupling_hold_margin] $route_args
time_extracted_wires
repair_on_routes 1 $routed_setup_margin $routed_hold_margin $slew_margin $route_args

check_supplies

report_hold_by_scene "After the ECO"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def
