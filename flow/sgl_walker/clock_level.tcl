# =============================================================================
# clock_level.tcl       Register clock arrivals levelled on extracted wires
# =============================================================================

# The register trees are built and balanced on placement estimates. Once
# routed, a path of many stages (a clock gate and the tree behind it) comes
# later than one of few, by up to 50 ps within a row, and the rows' means
# drift apart. The ECO stage levels both on the extracted wires: first the
# rows, by the size of each root and of the pads ahead of it, or a new pad;
# then the leaf groups, each the registers that one cell clocks, by a size
# step of that cell or a pad ahead of it.

# Registers' clock pins grouped by the cell that drives them
proc register_groups {roots} {
  register_rows $roots driver
}

# The next size of a clock buffer or gate, one step up or down its list
proc level_size_step {inst step} {
  set cell [get_property [get_cells $inst] ref_name]
  if {![regexp {^(.*)_(ASAP7_75t_\w+)$} $cell -> base flavour]} {
    return ""
  }
  set sizes [expr {[string match $::clock_gate_cell $cell] ? $::level_gate_sizes : $::level_buffer_sizes}]
  set at [lsearch -exact $sizes $base]
  if {$at < 0 || $at + $step < 0 || $at + $step >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes [expr {$at + $step}]]_$flavour
}

# The slice network, the rows' roots and the pads ahead of them are moved
# by the slice pins' evening and level_rows alone
proc level_held {inst} {
  foreach pattern {clk_root clk_trunk_* clk_branch_* clk_slice_* clk_registers_*} {
    if {[string match $pattern $inst]} {
      return 1
    }
  }
  return 0
}

proc level_apply {move name} {
  clock_move $move $name
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

# A root and the pads ahead of it, root first
proc row_chain {root} {
  set chain [list $root]
  set inst $root
  while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $inst/A]] -filter "direction == output"]
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![string match ${root}_* $cell]} {
      break
    }
    lappend chain $cell
    set inst $cell
  }
  return $chain
}

# The rows' distance from their common mean, so that a move on any one row
# counts even where two rows share the extreme
proc register_row_spread {} {
  global row_pins
  set means [dict values [row_means $row_pins]]
  set centre [mean $means]
  tcl::mathop::+ {*}[lmap value $means {expr {abs($value - $centre)}}]
}

# Each round tries a size step of every root and of every pad ahead of it,
# and a new pad ahead of each chain, and keeps the move that brings the rows'
# means nearest each other
proc level_rows {roots rounds} {
  global row_pins
  set row_pins [register_rows $roots]
  set value [register_row_spread]
  puts [format "Register rows' summed distance from their mean: %.1f ps before" $value]
  for {set round 0} {$round < $rounds} {incr round} {
    set best {}
    foreach root $roots {
      set chain [row_chain $root]
      set moves {}
      foreach inst $chain {
        foreach step {-1 1} {
          set next [level_size_step $inst $step]
          if {$next ne ""} {
            lappend moves [list size $inst $next]
          }
        }
      }
      lappend moves [list pad [lindex $chain end] $::level_pad_cell]
      foreach move $moves {
        trial_begin
        level_apply $move level_trial
        set trial [register_row_spread]
        trial_undo
        if {$trial < $value - $::clock_even_step && (![llength $best] || $trial < [lindex $best 1])} {
          set best [list $move $trial]
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best move value
    level_apply $move [lindex $move 1]_eco_$round
    set row_pins [register_rows $roots]
    puts [format "Register rows, round %d: %s, %.1f ps" $round $move $value]
  }
}

# -----------------------------------------------------------------------------
# Leaf groups
# -----------------------------------------------------------------------------

proc group_arrivals {groups} {
  dict map {driver pins} $groups {
    lmap pin $pins {get_property $pin arrival_max_rise}
  }
}

# A band of the given half width around the registers' median arrival
proc level_band {arrivals half} {
  set all [lsort -real [concat {*}[dict values $arrivals]]]
  set centre [lindex $all [expr {[llength $all] / 2}]]
  list [expr {$centre - $half}] [expr {$centre + $half}] [expr {[lindex $all end] - [lindex $all 0]}]
}

# Summed distance outside the band, of arrivals moved by shift
proc level_excess {arrivals low high {shift 0.0}} {
  set excess 0.0
  foreach arrival $arrivals {
    set arrival [expr {$arrival + $shift}]
    if {$arrival > $high} {
      set excess [expr {$excess + $arrival - $high}]
    } elseif {$arrival < $low} {
      set excess [expr {$excess + $low - $arrival}]
    }
  }
  return $excess
}

proc level_total {arrivals low high} {
  set excess 0.0
  dict for {driver values} $arrivals {
    set excess [expr {$excess + [level_excess $values $low $high]}]
  }
  return $excess
}

# Each round prices the moves on the groups that they serve: every size step
# in one trial, every pad in another, since one trial a move is too slow on
# the routed design. Each group outside the band then takes the move that
# brings it nearest, and the round stands if the registers' summed distance
# outside the band falls; else the half of the moves that gain most is tried.
proc level_register_groups {roots half rounds} {
  set groups   [register_groups $roots]
  set arrivals [group_arrivals $groups]
  lassign [level_band $arrivals $half] low high spread
  set cost [level_total $arrivals $low $high]
  puts [format "Register groups: %d, band %.1f to %.1f ps, excess %.0f ps, spread %.1f ps" \
          [dict size $groups] $low $high $cost $spread]
  for {set round 0} {$round < $rounds} {incr round} {
    set sizes {}
    set pads  {}
    dict for {driver values} $arrivals {
      if {[level_held $driver]} {
        continue
      }
      if {[tcl::mathfunc::max {*}$values] > $high + $::level_least} {
        set next [level_size_step $driver 1]
        if {$next ne ""} {
          dict set sizes $driver [list size $driver $next]
        }
      } elseif {[tcl::mathfunc::min {*}$values] < $low - $::level_least} {
        set next [level_size_step $driver -1]
        if {$next ne "" && ![string match $::clock_gate_cell $next]} {
          dict set sizes $driver [list size $driver $next]
        }
        dict set pads $driver [list pad $driver $::level_pad_cell]
      }
    }
    set shifts {}
    foreach {kind moves} [list size $sizes pad $pads] {
      if {![dict size $moves]} {
        continue
      }
      trial_begin
      set count 0
      dict for {driver move} $moves {
        level_apply $move level_trial_[incr count]
      }
      set trial [group_arrivals $groups]
      trial_undo
      dict for {driver move} $moves {
        dict set shifts $driver $kind [expr {[mean [dict get $trial $driver]] - [mean [dict get $arrivals $driver]]}]
      }
    }
    set chosen {}
    dict for {driver options} $shifts {
      set values [dict get $arrivals $driver]
      set own [level_excess $values $low $high]
      set best {}
      dict for {kind shift} $options {
        set excess [level_excess $values $low $high $shift]
        if {$excess < $own - 0.5 && (![llength $best] || $excess < [lindex $best 1])} {
          set move [dict get [expr {$kind eq "size" ? $sizes : $pads}] $driver]
          set best [list $move $excess [expr {$own - $excess}]]
        }
      }
      if {[llength $best]} {
        lappend chosen $best
      }
    }
    set chosen [lsort -real -decreasing -index 2 $chosen]
    set kept {}
    while {[llength $chosen]} {
      trial_begin
      set count 0
      foreach pick $chosen {
        level_apply [lindex $pick 0] level_${round}_[incr count]
      }
      set trial [level_total [group_arrivals [register_groups $roots]] $low $high]
      if {$trial < $cost} {
        trial_keep
        set kept $chosen
        break
      }
      trial_undo
      puts [format "Register groups, round %d: %d moves give an excess of %.0f ps, taken back" $round [llength $chosen] $trial]
      set chosen [lrange $chosen 0 [expr {[llength $chosen] / 2 - 1}]]
    }
    if {![llength $kept]} {
      break
    }
    set groups   [register_groups $roots]
    set arrivals [group_arrivals $groups]
    lassign [level_band $arrivals $half] low high spread
    set cost [level_total $arrivals $low $high]
    set padded [llength [lsearch -all -index 0 [lmap pick $kept {lindex $pick 0}] pad]]
    puts [format "Register groups, round %d: %d moves (%d pads), band %.1f to %.1f ps, excess %.0f ps, spread %.1f ps" \
            $round [llength $kept] $padded $low $high $cost $spread]
  }
}
