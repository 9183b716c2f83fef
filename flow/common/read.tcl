# =============================================================================
# read.tcl              Libraries, design and constraints of a stage
# =============================================================================

set block_name $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set flow_dir   $::env(FLOW_DIR)
set stage_in   $::env(STAGE_IN)

set globals_before_setup [info globals]
source $flow_dir/$block_name/setup.tcl

# Settings that the stage reads, listed for its content stamp
proc record_setting {name args} {
  set channel [open $::env(STAGE_SETTINGS) a]
  puts $channel $name
  close $channel
  trace remove variable ::$name read [list record_setting $name]
}
if {[info exists ::env(STAGE_SETTINGS)]} {
  close [open $::env(STAGE_SETTINGS) w]
  foreach name [info globals] {
    if {$name ni $globals_before_setup && $name ne "globals_before_setup"} {
      trace add variable ::$name read [list record_setting $name]
    }
  }
}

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

# Stages that repair hold time the fast corner beside the slow one
set slow_corner {}
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  set slow_corner {-corner slow}
}

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty {*}$slow_corner $lib
}

if {[info exists ::env(FAST_LIB_FILES)]} {
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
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
