# =============================================================================
# eco.tcl               Top timing ECO on the routed database, and fill
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/sgl_walker/budgets.tcl
source $::env(FLOW_DIR)/sgl_walker/clock_rows.tcl
source $::env(FLOW_DIR)/sgl_walker/clock_level.tcl
source $::env(FLOW_DIR)/common/coupling.tcl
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
# beside the foot's buses, and the register trees differ once routed. Each
# round tries a step in size of every branch and slice leaf on the extracted
# wires, and keeps the move that narrows the slice pins' spread most. The
# register rows and leaf groups are levelled after them; the changed cells
# are then placed and their nets routed before the repair.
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
  tcl::mathfunc::max {*}[dict values [scene_spreads [get_pins u_slice_*/clk]]]
}

# Repeaters on the scan links from each slice to the next, up to
# scan_link_drive. The links have two cycles in func
# mode and ten nanoseconds in shift mode, so no repair sizes them, and a pair
# of INVx1 over 100 um was the crosstalk check's worst end. Shift mode's hold
# repair below then times the faster links.
proc scan_link_repeaters {} {
  set found {}
  foreach pin [get_pins u_slice_*/scan_in*] {
    if {[string match $::port_link_pins [get_full_name $pin]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    while 1 {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(INV|BUF)x} [get_property $cell ref_name]]} {
        break
      }
      dict set found [get_full_name $cell] [get_property $cell ref_name]
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return $found
}

proc size_scan_links {drive} {
  set sized 0
  set repeaters [scan_link_repeaters]
  dict for {inst cell} $repeaters {
    if {[regexp {^(INV|BUF)x(\d+)f?_(ASAP7_75t_\w+)$} $cell -> kind size flavour] && $size < $drive} {
      replace_cell $inst ${kind}x${drive}_$flavour
      incr sized
    }
  }
  puts "Scan link repeaters: [dict size $repeaters], $sized sized up to x$drive"
}

# Input ports whose first cell the repairs moved far from the pin. On
# route-40 cmd_valid's lay 78 um up the spine, so the port's driver saw
# 33 fF of wire alone and the crosstalk check missed setup by 8.5 ps.
proc pad_far_inputs {distance cell offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set far 0
    foreach pin $loads {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock]} {
        set far 0
        break
      }
      lassign [$inst getLocation] load_x load_y
      if {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu) > $distance} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set pad port_pad_[incr padded]
    insert_buffer -buffer_cell $cell -load_pins $loads \
                  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $offset}]] \
                  -buffer_name $pad -net_name ${pad}_net
    set_dont_touch [get_cells $pad]
    puts "Port $name: buffer $pad beside the pin"
  }
  return $padded
}

set slice_cells    [lmap cell [get_cells {clk_branch_* clk_slice_*}] {get_full_name $cell}]
set register_roots [lsort [lmap cell [get_cells {clk_registers_?}] {get_full_name $cell}]]
time_signoff_wires before
report_scene_spreads "Register clock spread before the ECO" [register_pins $register_roots]
edits_begin
unset_dont_touch [get_cells $slice_cells]
even_by_sizing "Slice clock pins' spread" $slice_cells $clock_even_cells slice_pin_spread $clock_even_rounds
set_dont_touch [get_cells $slice_cells]

level_register_clock $register_roots
size_scan_links $scan_link_drive
puts "Clock edits placed and routed: [edits_route [list -droute_time_limit $route_time_limit]]"
report_clock_latency -clocks clk -digits 1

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
edits_begin
puts "Input ports padded: [pad_far_inputs $port_pad_distance $port_pad_cell $port_pad_offset]"
puts "Port pads placed and routed: [edits_route [list -droute_time_limit $route_time_limit]]"
read_constraints
propagate_clocks

# -----------------------------------------------------------------------------
# Repair at the coupling bounds
# -----------------------------------------------------------------------------

# The repair above meets sign-off's count of the coupling capacitance; the
# crosstalk check's bounds are met here (coupling.tcl), and one more round
# of that repair then times the routes as sign-off counts them again.
repair_at_coupling_bounds $coupling_rounds $::env(PLATFORM_DIR)/rcx_patterns.rules \
                          [list $coupling_setup_factor $coupling_hold_factor] \
                          [list $coupling_setup_margin $coupling_hold_margin] \
                          [list -droute_time_limit $route_time_limit]
time_extracted_wires
repair_on_routes 1 $routed_setup_margin $routed_hold_margin $slew_margin \
                 [list -droute_time_limit $route_time_limit]
read_constraints
propagate_clocks

# -----------------------------------------------------------------------------
# Register clock arrivals levelled again
# -----------------------------------------------------------------------------

# The repairs resize and move cells beside the register trees and reroute
# their nets, which undid part of the levelling above (route-26: 35.1 ps
# at FF). The rows and leaf groups are levelled again at both corners, and
# a last round of repair mends what the moved arrivals changed.
time_signoff_wires after_repair
report_scene_spreads "Register clock spread after the repairs" [register_pins $register_roots]
edits_begin
level_register_clock $register_roots
puts "Clock edits placed and routed: [edits_route [list -droute_time_limit $route_time_limit]]"
repair_on_routes 1 $routed_setup_margin $routed_hold_margin $slew_margin \
                 [list -droute_time_limit $route_time_limit]
read_constraints
propagate_clocks
time_signoff_wires end
report_scene_spreads "Register clock spread at the end" [register_pins $register_roots]
report_scene_spreads "Slice clock pins' spread at the end" [get_pins u_slice_*/clk]
time_extracted_wires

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
