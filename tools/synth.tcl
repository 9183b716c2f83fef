# =============================================================================
# synth.tcl             Synthesis of one level with gatesyn
# =============================================================================

set design    $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
file mkdir $out_dir

proc env_list {name} {
  if {[info exists ::env($name)]} { return [regexp -all -inline {\S+} $::env($name)] }
  return {}
}

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells first for the ps unit, macros last
foreach lib [env_list LIB_FILES] {
  read_liberty $lib
}
foreach lib [env_list MACRO_LIB_FILES] {
  read_liberty $lib
}
set_dont_use -quiet [env_list DONT_USE]

# -----------------------------------------------------------------------------
# Design rules and registers
# -----------------------------------------------------------------------------

# Registers pair with the RTL by name and polarity, so the RTL checks of
# sign-off and the equivalence check can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart, for their cell counts and for placement by unit. Units
# that the sources do not declare yet are passed over.
set declared {}
foreach file [env_list RTL_FILES] {
  set channel [open $file]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]] {
    lappend declared $name
  }
  close $channel
}
set keep_modules [lmap unit [env_list KEEP_MODULES] {
  if {$unit ni $declared} continue
  set unit
}]
if {[llength $keep_modules]} {
  set_keep_hierarchy -in_place {*}$keep_modules
}

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

# A hardened level below is read as its timing view, whose cell stands in
# for the module of the same name
read_rtl -top $design {*}[env_list RTL_FILES]
link_design

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# Only the clock gates that the RTL places, each with test_mode on its SE pin.
# An inferred gate would tie SE low and stop the clock in shift mode.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results              > $out_dir/synth_results.txt
report_cell_usage           > $out_dir/synth_cells_by_module.txt
report_cell_usage -flat     > $out_dir/synth_cells.txt
report_estimate             > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# Threshold mix, against the specification's SLVT share of at most 35%
set counts {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [expr [join [dict values $counts] +]]
set channel [open $out_dir/synth_vt_mix.txt w]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  puts $channel [format "%-5s %7d %6.1f%%" $name [dict get $counts $flavour] \
                   [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
}
close $channel

write_netlist -flat -paths $out_dir/synth.v
