# =============================================================================
# grt.tcl               Top global route and repair on its wires
# =============================================================================

# The tree is built, so the port budgets count from its mean arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/sgl_walker/budgets.tcl
propagate_clocks

set report_dir $build_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/6_grt_congestion.rpt \
             -guide_file $build_dir/6_grt.guide -verbose

estimate_parasitics -global_routing

# The constraints find the mean clock arrival again, now on routed wires
read_constraints
propagate_clocks
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The trees below the taps were built on estimated wires; their routes move
# the foot's port registers, which launch the northbound buses, later than
# the rest, so the trees are evened out on the routes first
even_clock_trees
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on the routes
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# The scan inputs run from their ports straight into slice 0, so their hold
# rests on the slice network's late arrival against the port budgets'
# reference register alone. Sign-off read these links about 30 ps worse than
# the flow on route-18, so each keeps a margin of its own, padded near the
# pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach pin [get_pins $port_link_pins] {
  set name [get_full_name $pin]
  regexp {^([^/]+)/(.+)$} $name -> slice port
  lassign [[[$block findInst $slice] findITerm $port] getAvgXY] found x y
  for {set pad 0} {$pad < $port_link_pads} {incr pad} {
    set slack [get_property $pin slack_min]
    if {$slack >= $port_link_hold_margin} {
      break
    }
    set pad_name [regsub -all {[^A-Za-z0-9]} port_link_${name}_$pad _]
    insert_buffer -buffer_cell $port_link_pad_cell -load_pins $pin \
                  -location [list [expr {$x / double($dbu) + $port_link_pad_offset}] [expr {$y / double($dbu)}]] \
                  -buffer_name $pad_name -net_name ${pad_name}_net
    puts [format "Port link %s: hold %.1f ps, pad %s" $name $slack $pad_name]
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion.rpt \
             -guide_file $build_dir/6_grt.guide
check_placement

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/6_grt_setup.rpt
report_checks -path_delay min -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/6_grt_hold.rpt
report_clock_skew -digits 1 > $report_dir/6_grt_clock.rpt
report_vt_mix $report_dir/6_grt_vt_mix.rpt
report_slice_budgets $report_dir/6_grt_budgets.rpt [register_clock_arrival]
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db  $build_dir/6_grt.odb
write_def $build_dir/6_grt.def
