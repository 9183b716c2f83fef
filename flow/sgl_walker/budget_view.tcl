# =============================================================================
# budget_view.tcl       Slice timing view held to the port budgets
# =============================================================================
# tclsh budget_view.tcl REAL.lib BUDGET.lib
#
# The slice's own view times the top against the slice as it is today, so
# the top could spend time that the slice's constraints give to the slice.
# This copy keeps every pin, load, slew and hold arc of that view and sets
# each late arc from the budgets instead: an input must arrive by its budget
# after the clock at the slice's registers, and an output leaves the slice
# its budget before the next edge. Both count from the slice's insertion
# delay, which the view states.
#
# A view of a slice without its clock tree shows every register's clock pin
# on the clk port and no insertion delay. Its clock pin then takes the
# estimate of setup.tcl, so that the top's tree is built for the slice that
# is to come.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

lassign $argv real_view budget_view

set input [open $real_view]
set lines [split [read $input] "\n"]
close $input
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

proc budget_of {pin direction} {
  global slice_port_budgets
  regsub {\[\d+\]$} $pin {} base
  foreach {patterns budget kind} $slice_port_budgets {
    if {$kind ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $budget
      }
    }
  }
  error "slice pin $pin has no budget"
}

proc shift_numbers {line amount} {
  set result ""
  set start 0
  foreach match [regexp -all -inline -indices {\-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?} $line] {
    lassign $match first last
    append result [string range $line $start [expr {$first - 1}]]
    append result [format %.2f [expr {[string range $line $first $last] + $amount}]]
    set start [expr {$last + 1}]
  }
  append result [string range $line $start end]
}

# -----------------------------------------------------------------------------
# Insertion delay of the slice's clock tree
# -----------------------------------------------------------------------------

# The tree's table runs over the slew at the slice's clock pin. Its value
# at the slew that the top's tree gives, the worse of rise and fall, is the
# insertion delay; the last entries of the table, at slews that no tree
# gives, lie some 60 ps higher.
proc table_value {index values slew} {
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
  set low_slew  [lindex $index [expr {$at - 1}]]
  set high_slew [lindex $index $at]
  set low  [lindex $values [expr {$at - 1}]]
  set high [lindex $values $at]
  expr {$low + ($high - $low) * ($slew - $low_slew) / ($high_slew - $low_slew)}
}

set pin        ""
set type       ""
set table      ""
set insertion  ""
set clock_load ""
set templates  {}
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index] && $pin eq ""} {
    dict set templates $template [split $index ,]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {$pin eq "clk" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> clock_load]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall)\((\w+)\)} $line -> arc table]} {
  } elseif {$pin eq "clk" && $type eq "max_clock_tree_path" && [regexp {values\("([0-9.,]+)"\)} $line -> values]} {
    set values [split $values ,]
    if {[dict exists $templates $table] && [llength $values] > 1} {
      set value [table_value [dict get $templates $table] $values $slice_clock_slew]
    } else {
      set value [lindex $values 0]
    }
    set insertion [expr {$insertion eq "" ? $value : max($insertion, $value)}]
  }
}
set estimated [expr {$insertion eq "" || $insertion == 0}]
if {$estimated} {
  set insertion $slice_insertion_estimate
  puts "Budget view: the slice's view has no clock tree ($clock_load fF on clk); insertion\
        $insertion ps and $slice_clock_load_estimate fF on clk are estimates"
}

# -----------------------------------------------------------------------------
# Late arcs from the budgets
# -----------------------------------------------------------------------------

set output [open $budget_view w]
set pin       ""
set direction ""
set type      ""
set early     0
set value     ""
set shift     0
set changed   0

foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set type  ""
    set early 0
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond} $line]} {
    set early 1
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
    set value ""
    if {$pin ne "clk" && $type eq "setup_rising" && $table in {rise_constraint fall_constraint}} {
      set value [expr {$clock_period - $clock_uncertainty - [budget_of $pin input] - $insertion}]
    }
    if {$type eq "rising_edge" && !$early && $table in {cell_rise cell_fall}} {
      set value [expr {$clock_period - $clock_uncertainty - [budget_of $pin output] + $insertion}]
    }
    if {$estimated && $pin eq "clk" && $type in {max_clock_tree_path min_clock_tree_path}} {
      set value $insertion
    }

    # Early arcs stay the slice's own, later by the estimated insertion
    set shift 0
    if {$estimated && $value eq "" && (($type eq "hold_rising" && $table in {rise_constraint fall_constraint}) ||
                                        ($type eq "rising_edge" && $early && $table in {cell_rise cell_fall}))} {
      set shift $insertion
    }
  } elseif {$shift && [regexp {^\s*(values\(|")} $line]} {
    set line [shift_numbers $line $shift]
  } elseif {$value ne "" && [regexp {^\s*(values\(|")} $line]} {
    regsub -all {\-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?} $line $value line
    incr changed
  } elseif {[regexp {^\s*\}} $line]} {
    set value ""
    set shift 0
  } elseif {$estimated && $pin eq "clk" && [regexp {^(\s*)(rise_|fall_)?capacitance( : |_range)} $line -> indent]} {
    if {[string match *_range* $line]} {
      regsub {\(.*\)} $line "($slice_clock_load_estimate, $slice_clock_load_estimate)" line
    } else {
      regsub {: [0-9.]+;} $line ": $slice_clock_load_estimate;" line
    }
  }
  if {[regsub {^library \((\w+)\)} $line "library ([file rootname [file tail $budget_view]])" line]} {
    puts $output $line
    puts $output "  /* insertion [format %.2f $insertion] */"
    continue
  }
  puts $output $line
}
close $output

if {!$changed} {
  error "no late arc found in $real_view"
}

puts "Budget view: $budget_view, $changed table rows from the budgets, insertion $insertion ps"
