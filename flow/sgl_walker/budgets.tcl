# =============================================================================
# budgets.tcl           Slice port budgets seen from the top
# =============================================================================

# For each group of slice pins, the worst margin against its budget: for an
# input, budget less arrival at the pin; for an output, the slack that the
# path would have if the slice drove the pin at the end of its own share.
# clock_arrival is the mean clock arrival at the registers, 0 before the tree.
proc report_slice_budgets {file {clock_arrival 0}} {
  global slice_port_budgets clock_period clock_uncertainty
  set channel [open $file w]
  set misses_all 0
  foreach {patterns budget direction} $slice_port_budgets {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet u_slice_*/$pattern] {
        if {[get_property $pin direction] eq $direction} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      continue
    }
    if {$direction eq "input"} {
      set ends [find_timing_paths -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -through $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    set worst 1e9
    set worst_pin ""
    set misses 0
    foreach end $ends {
      set arrival ""
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {[string match u_slice_*/* $name]} {
          set arrival [get_property $point arrival]
          set pin $name
          if {$direction eq "output"} {
            break
          }
        }
      }
      if {$arrival eq ""} {
        continue
      }
      if {$direction eq "input"} {
        set margin [expr {$clock_arrival + $budget - $arrival}]
      } else {
        set share [expr {$clock_period - $clock_uncertainty - $budget}]
        set margin [expr {[get_property $end slack] + $arrival - $clock_arrival - $share}]
      }
      puts $channel [format "%-6s %4d %-40s %8.1f %8.1f" $direction $budget $pin $arrival $margin]
      if {$margin < 0} {
        incr misses
      }
      if {$margin < $worst} {
        set worst $margin
        set worst_pin $pin
      }
    }
    set line [format "%-6s %4d ps %5d paths, worst %7.1f ps at %s, %d under budget" \
                $direction $budget [llength $ends] $worst $worst_pin $misses]
    puts $channel $line
    puts "Slice budget: $line"
    incr misses_all $misses
  }
  close $channel
  return $misses_all
}

# Mean clock arrival at the top's registers, at the slow corner where the
# session has several
proc register_clock_arrival {} {
  if {[llength [sta::scenes]] > 1} {
    return [mean_clock_arrival clk slow]
  }
  return [mean_clock_arrival clk]
}

# Insertion delay of the slice's tree that the budget view counts with
proc slice_view_insertion {} {
  foreach lib $::env(MACRO_LIB_FILES) {
    if {[string match *_budget.lib $lib]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      if {[regexp {/\* insertion ([0-9.]+) \*/} $text -> insertion]} {
        return $insertion
      }
    }
  }
  error "no budget view with its insertion delay among the libraries"
}
