# =============================================================================
# sizing.tcl            Upsizing along the worst setup paths
# =============================================================================

# The larger drive strengths of a cell, by the kit's names (INVx1 to INVx2,
# INVx3 and on, in the same threshold voltage), without the flow's dont-use
# cells
proc larger_sizes {ref} {
  if {![regexp {^(.*?)x(\d+)(f?)_(ASAP7_75t_\w+)$} $ref -> base drive suffix lib]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${base}x*_$lib] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\\d+)(f?)_${lib}\$" $name -> other]} {
      continue
    }
    set skip 0
    foreach pattern $::env(PNR_DONT_USE) {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip && $other > $drive} {
      lappend sizes [list $other $name]
    }
  }
  return [lmap size [lsort -integer -index 0 -unique $sizes] {lindex $size 1}]
}

proc dont_touch_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst eq "NULL" || [$inst isDoNotTouch]}]
}

# Each round takes the worst setup path of up to max_paths ends under the
# margin, and along it tries each driving cell at each larger size, keeping
# the one change that gains most at the path's end. Registers, blocks and
# dont-touch cells stay as they are. Returns the number of cells changed.
proc size_worst_paths {max_paths rounds margin} {
  set changed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} {
      break
    }
    set gained 0
    foreach path $paths {
      set end [get_property $path endpoint]
      set before [get_property $end slack_max]
      if {$before >= $margin} {
        continue
      }
      set best {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_sequential] || [get_property $inst is_macro] || [get_property $inst is_hierarchical]} {
          continue
        }
        set name [get_full_name $inst]
        set ref [get_property $inst ref_name]
        if {[dont_touch_cell $name]} {
          continue
        }
        foreach size [larger_sizes $ref] {
          replace_cell $name $size
          set slack [get_property $end slack_max]
          replace_cell $name $ref
          if {$slack > $before + 0.5 && (![llength $best] || $slack > [lindex $best 2])} {
            set best [list $name $size $slack]
          }
        }
      }
      if {[llength $best]} {
        lassign $best name size slack
        replace_cell $name $size
        incr changed
        incr gained
      }
    }
    puts "Sizing round $round: [llength $paths] ends, $gained cells sized up"
    if {!$gained} {
      break
    }
  }
  return $changed
}
