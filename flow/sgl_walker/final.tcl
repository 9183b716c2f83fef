# =============================================================================
# final.tcl             Top GDS with the eight slice instances
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl

# The slices come in as references to their own cell, the east column
# mirrored as placed. Until the slice's GDS exists that cell stays empty.
set slice_gds    [file join [file dirname $build_dir] sgl_slice final.gds]
set cell_layouts [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds]
if {[file exists $slice_gds]} {
  lappend cell_layouts $slice_gds
}
write_layout_gds $build_dir/8_final.gds $cell_layouts $gds_allow_empty
