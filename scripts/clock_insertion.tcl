# =============================================================================
# clock_insertion.tcl   Top clock insertion and skew at one corner
# =============================================================================

set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "?"}]

proc fail {message} {
  puts "FAIL  $::corner: $message"
  exit 1
}

foreach name {TIMING_CORNER LIB_FILES NETLIST SPEF SDC_FILE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach path [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE)] {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$path is missing"
  }
}
foreach lib $::env(LIB_FILES) {
  if {[regexp -nocase {_(SS|TT|FF)[_.]} [file tail $lib] -> lib_corner] && [string toupper $lib_corner] ne $corner} {
    fail "$lib is not of corner $corner"
  }
}

# -----------------------------------------------------------------------------
# Design, parasitics and func constraints
# -----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sgl_walker
read_spef $::env(SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# A driver without parasitics passes only where its net has no load, as
# sign-off counts unannotated nets among the loaded ones alone
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated names partial]} {
  fail "unreadable annotation report"
}
if {[llength $names] != $unannotated} {
  fail "annotation report lists [llength $names] of $unannotated unannotated drivers"
}

set bare {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend bare $name
  }
}
puts "Annotation: $unannotated unannotated drivers, [llength $bare] of them loaded, $partial partially annotated"
foreach name $bare {
  puts "    unannotated loaded driver $name"
}
if {[llength $bare] || $partial} {
  fail "loaded drivers without parasitics [llength $bare], partially annotated $partial"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Arrivals are searched only once a slack is asked for. The port budgets
# here count from another register than sign-off's, because the timer alone
# can't tell the slices from registers and counts their clock pins among the
# sinks of clk, so the setup slack of a port path can differ from sign-off's.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Worst slack: setup %.1f ps, hold %.1f ps" $setup $hold]

# -----------------------------------------------------------------------------
# Clock arrival at a pin
# -----------------------------------------------------------------------------

source scripts/clock_latency.tcl

# Mean, earliest, latest and spread of the pins' arrivals
proc measure {pins clock} {
  set times {}
  foreach pin $pins {
    set time [clock_latency $pin $clock]
    if {$time eq ""} {
      fail "[get_full_name $pin] sees no propagated $clock"
    }
    lappend times $time
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  list [llength $times] $mean $low $high [expr {$high - $low}]
}

# -----------------------------------------------------------------------------
# Measure
# -----------------------------------------------------------------------------

# Flops on the rising edge; the register file, the slices and the clock
# gates are no sinks of the register tree
proc top_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(fakeregfile|sgl_slice|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slice_pins [get_pins -quiet u_slice_*/clk]
if {[llength $slice_pins] != 8} {
  fail "found [llength $slice_pins] slice clock pins, not 8"
}

puts ""
puts [format "%-9s %-6s %-8s %5s %7s %7s %7s %6s %5s %7s %7s %6s" \
        "#" Corner Clock Regs Mean Min Max Skew Slice Min Max Spread]
foreach clock {clk ring_clk} {
  set registers [top_registers $clock]
  if {![llength $registers]} {
    fail "no top registers on $clock"
  }
  lassign [measure $registers $clock] count mean low high skew
  set line [format "INSERTION %-6s %-8s %5d %7.1f %7.1f %7.1f %6.1f" $corner $clock $count $mean $low $high $skew]

  if {$clock eq "clk"} {
    lassign [measure $slice_pins $clock] slices - slice_low slice_high spread
    append line [format " %5d %7.1f %7.1f %6.1f" $slices $slice_low $slice_high $spread]
  } else {
    append line [format " %5s %7s %7s %6s" - - - -]
  }
  puts $line
}
