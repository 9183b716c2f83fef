# =============================================================================
# route.tcl             Slice detailed route
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/checks.tcl
propagate_clocks

set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides [file rootname $stage_in].guide

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/7_route_drc.rpt \
               -bottom_routing_layer [lindex [split $signal_layers -] 0] \
               -top_routing_layer $top_routing_layer \
               -droute_end_iter $route_iterations

check_supplies

write_db  $build_dir/7_droute.odb
write_def $build_dir/7_droute.def
