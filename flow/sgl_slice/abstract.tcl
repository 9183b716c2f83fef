# =============================================================================
# abstract.tcl          Slice views for the top: LEF and timing model
# =============================================================================

# The clock port's driving cell would be counted into every arc of the model
set ::env(SDC_NO_CLOCK_DRIVER) 1
source $::env(FLOW_DIR)/common/read.tcl

estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/sgl_slice.lef
write_timing_model -library_name sgl_slice_$view_corner -cell_name sgl_slice \
                   $build_dir/sgl_slice_$view_corner.lib
