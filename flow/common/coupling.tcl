# =============================================================================
# coupling.tcl          Repair at the coupling bounds of the crosstalk check
# =============================================================================

# Sign-off counts each coupling capacitance once, as if every neighbour were
# quiet. The project's crosstalk check bounds the effect: it counts every
# coupling capacitance twice for setup at SS, for a neighbour that switches
# the other way, and not at all for hold at FF, for one that switches with
# the net, for clock and data alike. These procedures time the routed
# database at those bounds, the slow corner at the one and the fast corner at
# the other, and repair it there.

source $::env(FLOW_DIR)/common/sizing.tcl

proc read_at_coupling_bounds {rules spef setup_factor hold_factor} {
  extract_for_spef $rules
  write_spef $spef
  read_spef -corner slow -keep_capacitive_coupling -coupling_reduction_factor $setup_factor $spef
  read_spef -corner fast -keep_capacitive_coupling -coupling_reduction_factor $hold_factor $spef
}

proc report_coupling_bounds {label} {
  puts "Coupling bounds, $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

# Each round sizes up cells along the worst setup paths, since the timer's
# repair leaves a path that its moves cannot mend and then takes every step
# back; repairs setup and hold; and places and routes the changed cells.
# The caller times the routes as sign-off counts them afterwards.
proc repair_at_coupling_bounds {rounds rules factors margins route_args} {
  lassign $factors setup_factor hold_factor
  lassign $margins setup_margin hold_margin
  set spef [file join $::build_dir coupling_bounds.spef]
  for {set round 0} {$round < $rounds} {incr round} {
    read_at_coupling_bounds $rules $spef $setup_factor $hold_factor
    report_coupling_bounds "round $round, before the repair"
    edits_begin
    puts "Coupling bounds, round $round: [size_worst_paths 400 4 $setup_margin] cells sized up"
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    puts "Coupling bounds, round $round: [edits_route $route_args]"
  }
  read_at_coupling_bounds $rules $spef $setup_factor $hold_factor
  report_coupling_bounds "after the repair"
  file delete $spef
}
