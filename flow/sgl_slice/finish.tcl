# =============================================================================
# finish.tcl            Slice fill, extraction and final results
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/checks.tcl
propagate_clocks

set report_dir $build_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement
check_supplies

# Extraction drops the router's patches, so the layout is written first
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# -----------------------------------------------------------------------------
# Checks of the routed layout
# -----------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/8_final_drc.rpt
set channel [open $report_dir/8_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Router rule markers: $markers"

# -----------------------------------------------------------------------------
# Extracted timing at both corners
# -----------------------------------------------------------------------------

extract_for_spef $::env(PLATFORM_DIR)/$extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_checks -path_delay max -corner slow -group_path_count 30 -fields {slew cap fanout} -digits 1 \
  > $report_dir/8_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -fields {slew cap fanout} -digits 1 \
  > $report_dir/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_final_electrical.rpt
report_vt_mix $report_dir/8_final_vt_mix.rpt
foreach corner {slow fast} {
  puts "Corner $corner"
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
