# =============================================================================
# router.tcl            Layout steps on laypnr's own commands
# =============================================================================
# Sourced by flow/common/read.tcl after the plain OpenROAD forms of these
# procedures, which it replaces.

# Settings kept in the database
proc router_settings {} {
  # Buffering against crosstalk over hardened blocks took 10,000 buffers at
  # the top, and no limit asks for it
  set_signoff_parts -noise_cures 0
}

proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

proc even_clock_trees {} {
  repair_clock_tree
}

proc trial_begin {} {
  begin_trial
}

proc trial_undo {} {
  end_trial -undo
}

proc trial_keep {} {
  end_trial -keep
}

# Edits of a routed design: the session opens before them, and afterwards
# the changed cells are placed, their nets routed and the wires extracted
proc edits_begin {} {
  follow_edits
}

proc edits_route {route_args} {
  follow_edits -detailed -route_args $route_args
}

proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# Shorts that the router left would stop the extraction; they are judged at
# sign-off, so the extraction goes on past them
proc extract_for_spef {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

proc repair_on_routes {rounds setup_margin hold_margin slew_margin route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
                       -design_args [list -slew_margin $slew_margin] -route_args $route_args
}

proc write_layout_gds {out cell_layouts allow_empty} {
  write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $cell_layouts -allow_empty $allow_empty $out
}
