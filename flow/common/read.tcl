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

source $flow_dir/common/steps.tcl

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
proc strict_queries {on} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {!$on} {
      rename $query {}
      rename ::strict_$query $query
      continue
    }
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint query 'QUERY $args' matches nothing"
      }
      return $found
    }]
  }
}

# Stages that repair hold time every mode of hold_modes beside the flow's
# own, since shift mode has scan and reset paths of its own to repair
set timing_modes [list $flow_mode]
if {[info exists ::env(FAST_LIB_FILES)]} {
  foreach mode $hold_modes {
    if {$mode ni $timing_modes} {
      lappend timing_modes $mode
    }
  }
}

proc read_constraints {} {
  strict_queries 1
  foreach mode $::timing_modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  strict_queries 0
  set_mode $::flow_mode
}

proc propagate_clocks {} {
  foreach mode $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode $::flow_mode
}

read_constraints

# Each further mode is timed at both corners
foreach mode [lrange $timing_modes 1 end] {
  define_scene ${mode}_slow -mode $mode -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode $flow_mode

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
router_settings
