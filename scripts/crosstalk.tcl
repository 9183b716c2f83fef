# =============================================================================
# crosstalk.tcl         Slack with coupling capacitance at its Miller bounds
# =============================================================================

set level  $::env(CROSSTALK_LEVEL)
set mode   $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)
set factor $::env(COUPLING_FACTOR)
set design [dict get {slice sgl_slice top sgl_walker} $level]
set check  [dict get {SS setup FF hold} $corner]
set side   [dict get {setup max hold min} $check]

set inputs [list {*}$::env(LIB_FILES) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $::env(SDC_FILE)]
if {$level eq "top"} {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)

if {$level eq "top"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $design

if {$level eq "top"} {
  set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sgl_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    error "found [llength $slices] slice instances, not 8"
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Each coupling capacitance counts at the given factor: twice its value when
# the neighbour switches against the net, none when with it. The timer applies
# the factor only to kept coupling capacitances. Where it grounds them as it
# reads, any factor above zero counts them once.
set coupling [list -keep_capacitive_coupling -coupling_reduction_factor $factor]
if {$level eq "top"} {
  read_spef {*}$coupling $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef {*}$coupling -path $slice $::env(SLICE_SPEF)
  }
} else {
  read_spef {*}$coupling $::env(SLICE_SPEF)
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The top's constraints lack the slice's derate of the register files,
# which have a typical view only
if {$level eq "top"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# A driver without parasitics is allowed only where its net has no load
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {$net in {"" NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated names partial]} {
  error "unreadable annotation report"
}
if {[llength $names] != $unannotated} {
  error "annotation report lists [llength $names] of $unannotated unannotated drivers"
}
set loaded $partial
foreach name $names {
  if {[load_count $name]} {
    puts "Unannotated driver with loads: $name"
    incr loaded
  }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set worst    [worst_slack -$side]
set total    [total_negative_slack -$side]
set violated [sta::endpoint_violation_count $side]
if {$worst > 1e6} {
  error "no constrained $check path"
}

puts "\nWorst $check endpoints, coupling at $factor times"
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Nets and loads of the worst paths, for a look at their wires and neighbours
puts "\nWorst $check paths"
report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -digits 1 \
              -fields {slew cap fanout net} -format full_clock_expanded

# -----------------------------------------------------------------------------
# Summary, read by the make target
# -----------------------------------------------------------------------------

puts [format "CROSSTALK %s %s %s factor %s %s_wns %.1f %s_tns %.1f violated %d unannotated %d loaded %d" \
        $level $mode $corner $factor $check $worst $check $total $violated $unannotated $loaded]
