# =============================================================================
# clock_report.tcl      Insertion delay and skew of a routed level
# =============================================================================

set level  $::env(CLOCK_LEVEL)
set corner $::env(TIMING_CORNER)
set design [dict get {slice sgl_slice top sgl_walker} $level]

# -----------------------------------------------------------------------------
# Targets of the specification's clock tree table
# -----------------------------------------------------------------------------

# Rows of the table in section 9, as {tree sinks skew}, from the column
# bounds of its rule lines
proc read_clock_targets {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set start [lsearch -regexp $lines {^9\. Clock trees}]
  set end   [lsearch -start [expr {$start + 1}] -regexp $lines {^10\. }]
  if {$start < 0 || $end < 0} {
    error "no section 9 in $path"
  }
  set header [lsearch -start $start -regexp $lines {^Tree\s+Sinks\s+Insertion\s+Skew}]
  if {$header < 0 || $header > $end} {
    error "no clock target table in section 9 of $path"
  }

  set columns {}
  set at 0
  while {[regexp -start $at -indices {=+} [lindex $lines $header-1] span]} {
    lappend columns $span
    set at [expr {[lindex $span 1] + 1}]
  }
  if {[llength $columns] != 4} {
    error "the clock target table has [llength $columns] columns"
  }

  set rows {}
  for {set index [expr {$header + 2}]} {$index < $end} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^=+} $line]} {
      break
    }
    set cells [lmap span $columns {string trim [string range $line {*}$span]}]
    if {[lindex $cells 0] ne ""} {
      lappend rows [list [lindex $cells 0] [lindex $cells 1] [lindex $cells 3]]
    } elseif {[llength $rows]} {
      set row [lindex $rows end]
      lset row 2 [string trim "[lindex $row 2] [lindex $cells 3]"]
      lset rows end $row
    }
  }

  set targets {}
  foreach row $rows {
    lassign $row tree sinks skew
    if {![regexp {(\d+(?:\.\d+)?) ps} $skew -> value]} {
      error "no skew in ps for '$tree' '$sinks'"
    }
    dict set targets "$tree: $sinks" $value
  }
  return $targets
}

set targets [read_clock_targets $::env(SPEC_FILE)]

# The groups that this level measures, and the table row that binds each
set groups [dict get {
  slice {
    {registers  clk      {slice clk: registers, then the macro}}
  }
  top {
    {registers  clk      {top clk: top registers}}
    {slice_pins clk      {top clk: slice clock pins}}
    {registers  ring_clk {ring_clk: ring node}}
  }
} $level]

foreach group $groups {
  if {![dict exists $targets [lindex $group 2]]} {
    error "the clock target table has no row '[lindex $group 2]'; rows: [dict keys $targets]"
  }
}

# -----------------------------------------------------------------------------
# Design, parasitics and func constraints
# -----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Arrivals are searched only once a slack is asked for
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Arrival of the clock at a pin
# -----------------------------------------------------------------------------

source scripts/clock_latency.tcl

# -----------------------------------------------------------------------------
# Registers and port registers
# -----------------------------------------------------------------------------

proc is_repeater {cell} {
  regexp {^(BUF|INV|HB)} [get_property $cell ref_name]
}

proc pin_name {pin} {
  lindex [split [get_full_name $pin] /] end
}

# Flops on the rising edge of a clock; macros, clock gates and hardened
# blocks are not sinks of the register tree
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(fakeregfile|sgl_slice|ICG)} $ref]} {
      continue
    }
    dict set pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  return $pins
}

# Flops whose D an input port reaches, and flops whose output reaches an
# output port, through buffers and inverters
proc port_registers {registers} {
  set found {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_name $port] in {clk ring_clk}} {
      continue
    }
    set nets [get_nets -quiet [get_name $port]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[is_repeater $cell]} {
          foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend nets {*}[get_nets -quiet -of_objects $out]
          }
        } elseif {[pin_name $load] eq "D" && [dict exists $registers [get_full_name $cell]]} {
          dict set found [get_full_name $cell] 1
        }
      }
    }
  }
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set net [get_nets -quiet [get_name $port]]
    while {$net ne ""} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set net ""
      foreach driver $drivers {
        set cell [get_cells -of_objects $driver]
        if {[is_repeater $cell]} {
          set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        } elseif {[dict exists $registers [get_full_name $cell]]} {
          dict set found [get_full_name $cell] 1
        }
      }
    }
  }
  dict keys $found
}

# -----------------------------------------------------------------------------
# Measure
# -----------------------------------------------------------------------------

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $mean $high [expr {$high - $low}]
}

set faults {}
puts ""
puts [format "%-6s %-6s %-22s %-9s %6s %8s %8s %8s %7s %7s" \
        Level Corner Sinks Clock Count Min Mean Max Skew Target]

foreach group $groups {
  lassign $group kind clock row
  set target [dict get $targets $row]

  if {$kind eq "slice_pins"} {
    set pins {}
    foreach pin [get_pins -quiet u_slice_*/clk] {
      dict set pins [get_full_name $pin] $pin
    }
    if {[dict size $pins] != 8} {
      error "found [dict size $pins] slice clock pins, not 8"
    }
  } else {
    set pins [clock_registers $clock]
  }

  set latencies {}
  dict for {name pin} $pins {
    set latency [clock_latency $pin $clock]
    if {$latency eq ""} {
      lappend faults "$name sees no propagated $clock"
      continue
    }
    dict set latencies $name $latency
  }
  if {![dict size $latencies]} {
    error "no $kind of $clock with a clock arrival"
  }

  lassign [spread [dict values $latencies]] low mean high skew
  set verdict [expr {$skew > $target ? "OVER" : "ok"}]
  puts [format "%-6s %-6s %-22s %-9s %6d %8.1f %8.1f %8.1f %7.1f %7.1f %s" \
          $level $corner $kind $clock [dict size $latencies] $low $mean $high $skew $target $verdict]
  if {$skew > $target} {
    lappend faults [format "%s of %s: skew %.1f ps over the target of %.1f ps" $kind $clock $skew $target]
  }

  if {$kind eq "registers"} {
    set ported [port_registers $pins]
    set port_latencies [lmap name $ported {
      if {![dict exists $latencies $name]} continue
      dict get $latencies $name
    }]
    if {[llength $port_latencies]} {
      lassign [spread $port_latencies] port_low port_mean port_high port_skew
      puts [format "%-6s %-6s %-22s %-9s %6d %8.1f %8.1f %8.1f %7.1f" \
              $level $corner "port registers" $clock [llength $port_latencies] \
              $port_low $port_mean $port_high $port_skew]
    }

    # Earliest and latest registers, to show where the spread comes from
    set ranked [lsort -real -stride 2 -index 1 $latencies]
    foreach {name latency} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
      puts [format "    %8.1f ps  %s%s" $latency $name [expr {$name in $ported ? "  (port register)" : ""}]]
    }
  } else {
    foreach {name latency} [lsort -real -stride 2 -index 1 $latencies] {
      puts [format "    %8.1f ps  %s" $latency $name]
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach fault $faults {
  puts "FAIL  $fault"
}
puts "CLOCK $level $corner faults [llength $faults]"
