# =============================================================================
# check_floorplan.tcl   Placed slice against its floorplan and scan targets
# =============================================================================

set block_name $::env(DESIGN)
source $::env(FLOW_DIR)/$block_name/setup.tcl
source $::env(FLOW_DIR)/common/pin_file.tcl
read_db $::env(STAGE_IN)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL  $text"
}

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set target_utilization  0.53
set target_aspect       1.3
set least_halo          1.0
set highest_layer       M6
set pin_layers_allowed  {M4 M6}
set macro_orientations  {R0 R180 MX MY}
set most_m6_share       0.60
set chain_count         8

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

if {$macro_halo < $least_halo} {
  fault "setting macro_halo $macro_halo is under $least_halo um"
}
if {[layer_level [lindex [split $signal_layers -] end]] > [layer_level $highest_layer]} {
  fault "setting signal_layers $signal_layers reaches above $highest_layer"
}
if {[layer_level [lindex [split $clock_layers -] end]] > [layer_level $highest_layer]} {
  fault "setting clock_layers $clock_layers reaches above $highest_layer"
}
foreach layer $pin_layers {
  if {$layer ni $pin_layers_allowed} {
    fault "setting pin_layers holds $layer"
  }
}
if {$macro_m6_share > $most_m6_share} {
  fault "setting macro_m6_share $macro_m6_share is over $most_m6_share"
}
if {$scan_chains != $chain_count} {
  fault "setting scan_chains is $scan_chains"
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set aspect      [expr {$core_width / $core_height}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
puts [format "Outline %.2f x %.2f um, aspect %.2f, utilization %.1f%%" \
        $core_width $core_height $aspect [expr {100 * $utilization}]]

if {abs($aspect - $target_aspect) > 0.15} {
  fault [format "aspect %.2f is not about %.1f:1" $aspect $target_aspect]
}
if {abs($utilization - $target_utilization) > 0.08} {
  fault [format "utilization %.1f%% is far from %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# -----------------------------------------------------------------------------
# Macros and halos
# -----------------------------------------------------------------------------

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

set halo [expr {round($least_halo * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getOrient] ni $macro_orientations} {
    fault "$name is turned to [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }

  # Its pins, on the master's west edge, must face away from the die's edge
  set pins_east [expr {[$macro getOrient] in {MY R180}}]
  set pin_x     [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  if {$pin_x == [$core xMin] || $pin_x == [$core xMax]} {
    fault "$name has its pins against the core edge"
  }

  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$cell_box xMax] &&
        [$cell_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$cell_box yMax]} {
      fault "[$cell getName] lies within $least_halo um of $name"
    }
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "$name overlaps [$other getName]"
    }
  }
}
puts "Macros: [llength $macros] checked"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Each pin on the edge that the pin file names, and each band of the file
# wholly north of the next
set pin_rows [read_pin_file $pin_file]
set listed {}
foreach row $pin_rows {
  dict set listed [dict get $row pin] $row
}
set edge_sides {east xMax west xMin north yMax south yMin}
set band_spans {}
set pin_total 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply && ![dict exists $listed $name]} {
    fault "pin $name is missing from $pin_file"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        if {$layer ne $grid_pin_layer} {
          fault "supply pin $name on $layer"
        }
        continue
      }
      incr pin_total
      if {$layer ni $pin_layers_allowed} {
        fault "pin $name on $layer"
      }
      set edge [dict get $listed $name edge]
      set side [dict get $edge_sides $edge]
      if {[$shape $side] != [$die $side]} {
        fault "pin $name is not on the $edge edge"
      }
      set band [dict get $listed $name order]
      if {$band > 0} {
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[dict exists $band_spans $band]} {
          lassign [dict get $band_spans $band] low high
          dict set band_spans $band [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
        } else {
          dict set band_spans $band [list $y $y]
        }
      }
    }
  }
  dict unset listed $name
}
foreach name [dict keys $listed] {
  fault "$pin_file lists $name, which is no port"
}
set bands [lsort -integer [dict keys $band_spans]]
foreach band [lrange $bands 0 end-1] next [lrange $bands 1 end] {
  if {[lindex [dict get $band_spans $band] 0] <= [lindex [dict get $band_spans $next] 1]} {
    fault "band $band of $pin_file is not wholly north of band $next"
  }
}
puts "Pins: $pin_total signal pins checked, in [llength $bands] bands"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_level [layer_level $highest_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fault "[$net getName] has a wire on [$layer getName]"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match DFF* $master]} {
    fault "[$cell getName] is a $master without scan"
  }
  if {[$cell findITerm SI] ne "NULL"} {
    dict set flops [$cell getName] 0
  }
}

# Buffers and inverters that repair puts on scan nets are looked through
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc sinks_through_repeaters {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc source_through_repeaters {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set scan_enable [$block findBTerm scan_en]
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out  [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    fault "chain $chain has no ports"
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    set sinks [sinks_through_repeaters $net]
    if {$out in $sinks} {
      break
    }
    set next ""
    foreach sink $sinks {
      if {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
        set next [$sink getInst]
      }
    }
    if {$next eq ""} {
      fault "chain $chain ends after $length flops away from scan_out\[$chain\]"
      break
    }
    set name [$next getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      fault "chain $chain meets $name twice or outside the scan flops"
      break
    }
    dict set flops $name 1
    if {[source_through_repeaters [[$next findITerm SE] getNet]] ne $scan_enable} {
      fault "$name has its SE off scan_en"
    }
    set net [[$next findITerm QN] getNet]
    incr length
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != [dict size $flops]} {
  fault "[expr {[dict size $flops] - $chained}] of [dict size $flops] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chain lengths differ: $lengths"
}
puts "Scan: $chained flops on chains of $lengths"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
