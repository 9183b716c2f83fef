# =============================================================================
# place.tcl             Slice placement at the slow corner
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/checks.tcl

check_macros
check_supplies

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
limit_layer_over_macros M6 $macro_m6_share

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The top reads the chains' lengths to even out its own segments
set scan_lengths [stitch_scan_chains $scan_chains $scan_strip_height ports $scan_tail_registers]
set channel [open $build_dir/scan_lengths.txt w]
puts $channel $scan_lengths
close $channel
check_endpoints

write_db  $build_dir/4_global_place.odb

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Sign-off wants a cell of its own at every port that switches; the scan
# ports get theirs after the chains reach them. The test ports are held
# constant in every mode, so the timer gives their nets ideal slews; they are
# buffered and repaired as switching nets until the constraints come back.
unset_case_analysis [get_ports $test_ports]
buffer_ports -inputs -outputs

# -----------------------------------------------------------------------------
# Repair and legal placement
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
read_constraints
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/4_place_setup.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $report_dir/4_place_endpoints.rpt
report_design_area > $report_dir/4_place_area.rpt
report_vt_mix $report_dir/4_place_vt_mix.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
