# =============================================================================
# flat_timing.tcl       Flat timing of the top with its eight slices
# =============================================================================

set mode   $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sgl_walker

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sgl_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "found [llength $slices] slice instances, not 8"
}

read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The tree is built, so the top's constraints take their port delays from the
# register nearest the mean arrival, here over the slices' registers too
set ::clock_tree_built 1
source $::env(EXCEPTION_SCRIPT)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The slice's own derate of the register files, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

report_parasitic_annotation

# -----------------------------------------------------------------------------
# Slack over the whole design
# -----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

puts "\nWorst endpoints over the whole design"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# -----------------------------------------------------------------------------
# Paths across a slice boundary
# -----------------------------------------------------------------------------

set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] in {input output} && [get_name $pin] ne "clk"} {
      lappend boundary $pin
    }
  }
}

puts "\nWorst setup paths across a slice boundary"
report_checks -path_delay max -through $boundary -group_path_count 5 -endpoint_path_count 1 \
              -format end -digits 1
report_checks -path_delay max -through $boundary -digits 1 -fields {slew cap fanout}

puts "\nWorst hold paths across a slice boundary"
report_checks -path_delay min -through $boundary -group_path_count 5 -endpoint_path_count 1 \
              -format end -digits 1
report_checks -path_delay min -through $boundary -digits 1 -fields {slew cap fanout}

# The scan links between slices carry data only while shifting, so the
# crossings of the functional ports are shown apart
set functional [lmap pin $boundary {
  if {[string match "scan_*" [get_name $pin]]} continue
  set pin
}]
puts "\nWorst setup and hold paths across a slice boundary, scan ports left out"
report_checks -path_delay max -through $functional -group_path_count 5 -endpoint_path_count 1 \
              -format end -digits 1
report_checks -path_delay min -through $functional -group_path_count 5 -endpoint_path_count 1 \
              -format end -digits 1

# Worst slack of paths that cross, one figure each way
set crossing {}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
  if {[llength $ends]} {
    lappend crossing [get_property [lindex $ends 0] slack]
  } else {
    lappend crossing NA
  }
}

# -----------------------------------------------------------------------------
# Hold inside each slice, against the slice timed alone
# -----------------------------------------------------------------------------

set registers [get_cells [all_registers]]
set inside {}
foreach slice $slices {
  set cells {}
  foreach cell $registers {
    if {[string match "$slice/*" [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  set ends [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1]
  set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "NA"}]
  lappend inside $slice $slack
}

puts "\nWorst hold inside each slice"
foreach {slice slack} $inside {
  puts [format "%-10s %8s ps" $slice [expr {$slack eq "NA" ? $slack : [format %.1f $slack]}]]
}

# -----------------------------------------------------------------------------
# Endpoints of each multicycle path, compared with the macro view's
# -----------------------------------------------------------------------------

exception_report [get_property [get_clocks clk] period]

# -----------------------------------------------------------------------------
# Summary, read by the make target
# -----------------------------------------------------------------------------

set inside_worst [tcl::mathfunc::min {*}[lmap {slice slack} $inside {expr {$slack eq "NA" ? 1e9 : $slack}}]]
puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f cross_setup %s cross_hold %s inside_hold %.1f" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
        [format %.1f [lindex $crossing 0]] [format %.1f [lindex $crossing 1]] $inside_worst]
