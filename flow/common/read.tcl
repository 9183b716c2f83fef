# =============================================================================
# read.tcl              Libraries, design and constraints of a stage
# =============================================================================

set block_name $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set flow_dir   $::env(FLOW_DIR)
set stage_in   $::env(STAGE_IN)

source $flow_dir/$block_name/setup.tcl

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------

if {[file extension $stage_in] eq ".odb"} {
  read_db $stage_in
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

if {[file extension $stage_in] ne ".odb"} {
  read_verilog $stage_in
  link_design $block_name
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A query that matches nothing stops the stage, so no constraint is lost to a
# renamed port or register.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $strict_queries {
  rename $query ::strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::strict_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "constraint query 'QUERY $args' matches nothing"
    }
    return $found
  }]
}

set ::env(SIGNOFF_MODE) $flow_mode
read_sdc $::env(SDC_FILE)

foreach query $strict_queries {
  rename $query {}
  rename ::strict_$query $query
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
