# =============================================================================
# eco.tcl               Top timing ECO on the routed database, and fill
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/sgl_walker/budgets.tcl
source $::env(FLOW_DIR)/sgl_walker/clock_rows.tcl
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
# Clock network evened out on the extracted wires
# -----------------------------------------------------------------------------

# The routes load the two slice branches unequally, since the low one runs
# beside the foot's buses, and the register roots' trees differ once
# routed. Each round tries a step in size of every branch and slice leaf, or
# of every register root, on the extracted wires, and keeps the move that
# narrows the spread most. The repair below reroutes the cells it changed.
proc even_by_sizing {label cells sizes measure rounds} {
  set value [$measure]
  puts [format "%s: %.1f ps before" $label $value]
  for {set round 0} {$round < $rounds} {incr round} {
    set best {}
    foreach inst $cells {
      set at [lsearch -exact $sizes [get_property [get_cells $inst] ref_name]]
      foreach step {-1 1} {
        set next [lindex $sizes [expr {$at + $step}]]
        if {$at < 0 || $next eq ""} {
          continue
        }
        trial_begin
        replace_cell $inst $next
        set trial [$measure]
        trial_undo
        if {$trial < $value - $::clock_even_step && (![llength $best] || $trial < [lindex $best 2])} {
          set best [list $inst $next $trial]
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best inst next value
    replace_cell $inst $next
    puts [format "%s, round %d: %s to %s, %.1f ps" $label $round $inst $next $value]
  }
}

proc slice_pin_spread {} {
  spread [slice_pin_arrivals]
}

# The rows' distance from their common mean, so that a move on any one row
# counts even where two rows share the extreme
proc register_row_spread {} {
  global row_pins
  set means [dict values [row_means $row_pins]]
  set centre [mean $means]
  tcl::mathop::+ {*}[lmap value $means {expr {abs($value - $centre)}}]
}

set slice_cells    [lmap cell [get_cells {clk_branch_* clk_slice_*}] {get_full_name $cell}]
set register_roots [lsort [lmap cell [get_cells {clk_registers_?}] {get_full_name $cell}]]
set row_pins       [register_rows $register_roots]
unset_dont_touch [get_cells [concat $slice_cells $register_roots]]
even_by_sizing "Slice clock pins' spread" $slice_cells $clock_even_cells slice_pin_spread $clock_even_rounds
even_by_sizing "Register rows' summed distance from their mean" $register_roots $register_root_cells register_row_spread $clock_even_rounds
set_dont_touch [get_cells [concat $slice_cells $register_roots]]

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
