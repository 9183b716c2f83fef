# =============================================================================
# steps.tcl             Plain OpenROAD forms of the router's own steps
# =============================================================================
# The tool hook named by ROUTER_HOOKS replaces these with the installed
# router's own commands.

proc router_settings {} {
}

proc route_nets_on_layers {nets layers} {
  puts "WARNING: no layer range for [llength $nets] nets without the router's hook"
}

proc even_clock_trees {} {
  puts "WARNING: clock trees are not evened out on routes without the router's hook"
}

proc trial_begin {} {
  error "trials need the router's hook"
}

proc trial_undo {} {
  error "trials need the router's hook"
}

proc trial_keep {} {
  error "trials need the router's hook"
}

# Edits of a routed design: the changed cells legalised, the changed nets
# routed again and the wires extracted
proc edits_begin {} {
  global_route -start_incremental
}

proc edits_route {route_args} {
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args
  extract_for_timing
}

proc extract_for_timing {} {
  set spef [file join $::build_dir timing.spef]
  extract_parasitics
  write_spef $spef
  read_spef $spef
}

proc extract_for_spef {rules} {
  extract_parasitics -ext_model_file $rules
}

# One round: repair on the global routes, then detailed route again
proc repair_on_routes {rounds setup_margin hold_margin slew_margin route_args} {
  for {set round 0} {$round < $rounds} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
    extract_for_timing
  }
}

proc write_layout_gds {out cell_layouts allow_empty} {
  error "GDS needs the router's hook, or a stream of the DEF by KLayout"
}

if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
  source $::env(ROUTER_HOOKS)
}
