# =============================================================================
# views.tcl             Top hand-off views, one corner a session
# =============================================================================

# Each corner's timing model comes from a session that holds that corner
# alone, with the slices' own views of that corner. The clock ports have no
# driving cell here, which the model would otherwise count into every arc.
set ::clock_tree_built 1
set ::env(SDC_NO_CLOCK_DRIVER) 1
source $::env(FLOW_DIR)/common/read.tcl
propagate_clocks

set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing
report_clock_latency -digits 1

write_timing_model -library_name sgl_walker_$corner -cell_name sgl_walker $view_dir/sgl_walker_$corner.lib

# The slow corner's session also writes the abstract, netlist and parasitics
if {$corner eq $lef_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sgl_walker.lef
  write_verilog $view_dir/sgl_walker.v
  extract_parasitics
  write_spef $view_dir/sgl_walker.spef
}
