# =============================================================================
# views.tcl             Slice hand-off views, one corner a session
# =============================================================================

# Each corner's timing model comes from a session that holds that corner
# alone, since with several loaded every model took the slow clock-to-output.
# The clock port has no driving cell here, which the model would otherwise
# count into every arc.
set ::clock_tree_built 1
set ::env(SDC_NO_CLOCK_DRIVER) 1
source $::env(FLOW_DIR)/common/read.tcl
propagate_clocks

set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_spef [file rootname $stage_in].spef
report_clock_latency -digits 1

write_timing_model -library_name sgl_slice_$corner -cell_name sgl_slice $view_dir/sgl_slice_$corner.lib

if {$corner eq $lef_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sgl_slice.lef
}
