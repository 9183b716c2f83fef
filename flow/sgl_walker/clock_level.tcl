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

# Wires extracted as sign-off extracts them: the routed design is written
# out and extracted by the project's own parasitics script in the open
# timer's session, whose SPEF is read back for both corners. The flow's own
# extraction reads the leaf clock nets about 14% heavier, which on route-23
# showed the top registers' spread at FF 6 ps narrower than sign-off's
# parasitics did, and the slice clock pins' spread 5 ps narrower.
proc time_signoff_wires {label} {
  set dir [file join $::build_dir signoff_wires]
  file mkdir $dir
  write_def $dir/routed.def
  exec env TOP_DEF=$dir/routed.def OUT_DIR=$dir {*}[linsert $::signoff_extraction 1 -threads $::env(THREADS)] \
    > $dir/$label.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/sgl_walker.spef
  }
}

# Registers' clock pins grouped by the cell that drives them
proc register_groups {roots} {
  register_rows $roots driver
}

proc register_pins {roots} {
  concat {*}[dict values [register_groups $roots]]
}

# Late arrival of the rising clock at each pin, in ps, in every scene of
# level_scenes, as a list for each scene in the order of the pins. The
# scenes differ in their spread, since the corners scale cells and wires
# unequally, so each is levelled.
proc scene_arrivals {pins} {
  set found {}
  foreach scene $::level_scenes {
    dict set found $scene {}
  }
  foreach pin $pins {
    set at {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock] && $clock eq $::level_clock} {
        dict set at $scene [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    foreach scene $::level_scenes {
      if {![dict exists $at $scene]} {
        error "no arrival of $::level_clock at [get_full_name $pin] in scene $scene"
      }
      dict lappend found $scene [dict get $at $scene]
    }
  }
  return $found
}

# Each pin's distance from its scene's median arrival, every scene's in turn
proc scene_offsets {pins} {
  set offsets {}
  dict for {scene values} [scene_arrivals $pins] {
    set sorted [lsort -real $values]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    lappend offsets [lmap value $values {expr {$value - $median}}]
  }
  return $offsets
}

proc scene_spreads {pins} {
  set spreads {}
  dict for {scene values} [scene_arrivals $pins] {
    dict set spreads $scene [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  return $spreads
}

proc report_scene_spreads {label pins} {
  puts "$label: [join [dict values [dict map {scene spread} [scene_spreads $pins] {format "%s %.1f ps" $scene $spread}]] {, }]"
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

# The register rows and then their leaf groups. The roots, the pads ahead of
# them, the net that feeds them and the trees below them are held again
# afterwards.
proc level_register_clock {roots} {
  set feeds [get_nets -of_objects [get_pins [lmap root $roots {format %s/A [lindex [row_chain $root] end]}]]]
  unset_dont_touch [get_cells clk_registers_*]
  unset_dont_touch $feeds
  hold_register_tree $roots unset_dont_touch
  level_rows $roots $::clock_even_rounds
  level_register_groups $roots $::level_half $::level_rounds
  set_dont_touch [get_cells clk_registers_*]
  set_dont_touch $feeds
  hold_register_tree $roots set_dont_touch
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

# The rows' distance from their common mean in every scene, so that a move
# on any one row counts even where two rows share the extreme. Every
# level_row_sample-th register of a row stands for it, since each trial
# times the routed design again.
proc register_row_spread {} {
  global row_pins
  set pins {}
  set sizes {}
  dict for {root values} $row_pins {
    lappend sizes [llength $values]
    lappend pins {*}$values
  }
  set total 0.0
  foreach offsets [scene_offsets $pins] {
    set means {}
    set at 0
    foreach size $sizes {
      lappend means [mean [lrange $offsets $at [expr {$at + $size - 1}]]]
      incr at $size
    }
    set centre [mean $means]
    set total [expr {$total + [tcl::mathop::+ {*}[lmap value $means {expr {abs($value - $centre)}}]]}]
  }
  return $total
}

proc sample_rows {rows} {
  dict map {root pins} $rows {
    set kept {}
    for {set i 0} {$i < [llength $pins]} {incr i $::level_row_sample} {
      lappend kept [lindex $pins $i]
    }
    set kept
  }
}

# Each round tries a size step of every root and of every pad ahead of it,
# and a new pad ahead of each chain, and keeps the move that brings the rows'
# means nearest each other
proc level_rows {roots rounds} {
  global row_pins
  set row_pins [sample_rows [register_rows $roots]]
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
    set row_pins [sample_rows [register_rows $roots]]
    puts [format "Register rows, round %d: %s, %.1f ps" $round $move $value]
  }
}

# -----------------------------------------------------------------------------
# Leaf groups
# -----------------------------------------------------------------------------

# Each group's registers' distances from their scene's median, every
# scene's in turn
proc group_arrivals {groups} {
  set offsets [scene_offsets [concat {*}[dict values $groups]]]
  set found {}
  set at 0
  dict for {driver pins} $groups {
    set last [expr {$at + [llength $pins] - 1}]
    dict set found $driver [concat {*}[lmap values $offsets {lrange $values $at $last}]]
    set at [expr {$last + 1}]
  }
  return $found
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
