# =============================================================================
# check_floorplan_top.tcl  Routed top against its floorplan targets
# =============================================================================

source $::env(FLOW_DIR)/sgl_walker/setup.tcl
source $::env(FLOW_DIR)/sgl_walker/pin_order.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL  $text"
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set slice_count         8
set widest_channel      10.0
set highest_signal      M7
set supply_only_layers  {M8 M9}
set top_pin_layers      {M3 M5 M7}
set most_slvt_share     0.35

# The specification gives the spine no utilization. Above this bound the
# repeaters and hold buffers that routed repair adds find no room.
set most_spine_utilization 0.70

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

if {[layer_level [lindex [split $signal_layers -] end]] > [layer_level $highest_signal]} {
  fault "setting signal_layers $signal_layers reaches above $highest_signal"
}
if {[layer_level $top_routing_layer] > [layer_level $highest_signal]} {
  fault "setting top_routing_layer $top_routing_layer is above $highest_signal"
}
if {$slice_channel > $widest_channel} {
  fault "setting slice_channel $slice_channel is over $widest_channel um"
}

# -----------------------------------------------------------------------------
# Slice columns and channels
# -----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    if {![regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
      fault "slice instance [$inst getName] has no number"
      continue
    }
    dict set slices $index $inst
  }
}
if {[dict size $slices] != $slice_count} {
  fault "[dict size $slices] slice instances, not $slice_count"
}

set columns {west {} east {}}
dict for {index inst} $slices {
  set side [expr {$index % 2 ? "east" : "west"}]
  set want [expr {$index % 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    fault "u_slice_$index in the $side column is [$inst getOrient], not $want"
  }
  dict lappend columns $side $inst
}

# Rows from the south; slice k stands in row k/2 + 1
dict for {side insts} $columns {
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
  set row 0
  foreach inst $insts {
    incr row
    regexp {(\d+)$} [$inst getName] -> index
    if {$index / 2 + 1 != $row} {
      fault "[$inst getName] stands in row $row of the $side column, not [expr {$index / 2 + 1}]"
    }
  }
  set gaps {}
  set below [$die yMin]
  foreach inst $insts {
    lappend gaps [list "below [$inst getName]" [microns [expr {[[$inst getBBox] yMin] - $below}]]]
    set below [[$inst getBBox] yMax]
  }
  lappend gaps [list "above [[lindex $insts end] getName]" [microns [expr {[$die yMax] - $below}]]]
  foreach inst $insts {
    set box [$inst getBBox]
    if {$side eq "west"} {
      lappend gaps [list "west of [$inst getName]" [microns [expr {[$box xMin] - [$die xMin]}]]]
    } else {
      lappend gaps [list "east of [$inst getName]" [microns [expr {[$die xMax] - [$box xMax]}]]]
    }
  }
  foreach gap $gaps {
    lassign $gap where width
    if {$width > $widest_channel} {
      fault [format "channel %s is %.2f um wide" $where $width]
    }
  }
  puts [format "Channels of the %s column: %.2f to %.2f um" $side \
          [tcl::mathfunc::min {*}[lmap gap $gaps {lindex $gap 1}]] \
          [tcl::mathfunc::max {*}[lmap gap $gaps {lindex $gap 1}]]]
}

# -----------------------------------------------------------------------------
# Slice pins on the top's tracks
# -----------------------------------------------------------------------------

proc track_positions {layer axis} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  set positions {}
  foreach position [$grid getGrid$axis] {
    dict set positions $position 1
  }
  return $positions
}

set tracks {}
set off_track 0
set pins_checked 0
dict for {index inst} $slices {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpins [$mterm getMPins]
    if {![llength $mpins]} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
    set key "[$layer getName] $axis"
    if {![dict exists $tracks $key]} {
      dict set tracks $key [track_positions $layer $axis]
    }
    set box [$iterm getBBox]
    set centre [expr {$axis eq "Y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    incr pins_checked
    if {![dict exists [dict get $tracks $key] $centre]} {
      incr off_track
      if {$off_track <= 10} {
        fault [format "u_slice_%s/%s on %s lies off the top's tracks at %s = %.3f um" \
                 $index [$mterm getName] [$layer getName] [string tolower $axis] [microns $centre]]
      }
    }
  }
}
if {$off_track > 10} {
  fault "[expr {$off_track - 10}] more slice pins lie off the top's tracks"
}
puts "Slice pins: $pins_checked checked against the top's tracks, $off_track off track"

# -----------------------------------------------------------------------------
# Top pins
# -----------------------------------------------------------------------------

set south {}
set pin_total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_total
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fault "pin $name is not placed"
    continue
  }
  set shape [lindex $boxes 0]
  set layer [[$shape getTechLayer] getName]
  if {$layer ni $top_pin_layers} {
    fault "pin $name on $layer"
  }
  if {[$shape yMin] != [$die yMin]} {
    fault "pin $name is not on the south edge"
    continue
  }
  lappend south [list [expr {([$shape xMin] + [$shape xMax]) / 2}] $name]
}
set order [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
if {$order ne $pin_order} {
  set at 0
  while {[lindex $order $at] eq [lindex $pin_order $at]} {
    incr at
  }
  fault "south pins leave the order of $pin_file at place $at: [lindex $order $at] where [lindex $pin_order $at] belongs"
}
puts "Pins: [llength $south] of $pin_total signal pins on the south edge, [llength $pin_order] in $pin_file"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# The wires are read from the DEF itself, where every routed segment names
# its layer
set highest_level [layer_level $highest_signal]
set signal_layers_used {}
set supply_layers_used {}
set section ""
set supply 0
set channel [open $::env(TOP_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net [$block findNet $name]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)} $line] {
    if {$supply} {
      dict incr supply_layers_used $layer
    } else {
      dict incr signal_layers_used $layer
    }
  }
}
close $channel

foreach layer [dict keys $signal_layers_used] {
  if {[layer_level $layer] > $highest_level} {
    fault "[dict get $signal_layers_used $layer] signal segments on $layer"
  }
}
foreach layer $supply_only_layers {
  if {![dict exists $supply_layers_used $layer]} {
    fault "no supply strap on $layer"
  }
}
puts "Signal segments by layer: [lsort -stride 2 $signal_layers_used]"
puts "Supply segments by layer: [lsort -stride 2 $supply_layers_used]"

# -----------------------------------------------------------------------------
# Spine utilization and the top's Vt mix
# -----------------------------------------------------------------------------

proc physical_only {master} {
  regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]
}

proc flavour {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return ""
}

set west_edge [tcl::mathfunc::max {*}[lmap inst [dict get $columns west] {[$inst getBBox] xMax}]]
set east_edge [tcl::mathfunc::min {*}[lmap inst [dict get $columns east] {[$inst getBBox] xMin}]]
set spine_area [expr {($east_edge - $west_edge) * double([$core dy])}]

set spine_used 0.0
set top_mix {RVT 0 LVT 0 SLVT 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set kind [flavour [$master getName]]
  if {$kind ne ""} {
    dict incr top_mix $kind
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$middle > $west_edge && $middle < $east_edge} {
    set spine_used [expr {$spine_used + [$master getWidth] * double([$master getHeight])}]
  }
}
set spine_utilization [expr {$spine_used / $spine_area}]
puts [format "Spine: x = %.2f to %.2f um, %.0f um2 of cells in %.0f um2, utilization %.1f%%" \
        [microns $west_edge] [microns $east_edge] [expr {$spine_used / $dbu / $dbu}] \
        [expr {$spine_area / $dbu / $dbu}] [expr {100 * $spine_utilization}]]
if {$spine_utilization > $most_spine_utilization} {
  fault [format "spine utilization %.1f%% is over %.0f%%" [expr {100 * $spine_utilization}] \
           [expr {100 * $most_spine_utilization}]]
}

# -----------------------------------------------------------------------------
# The slice's Vt mix, from its routed netlist
# -----------------------------------------------------------------------------

set slice_mix {RVT 0 LVT 0 SLVT 0}
set channel [open $::env(SLICE_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> cell] && ![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    set kind [flavour $cell]
    if {$kind ne ""} {
      dict incr slice_mix $kind
    }
  }
}
close $channel

foreach {level mix} [list sgl_walker $top_mix sgl_slice $slice_mix] {
  set total [tcl::mathop::+ {*}[dict values $mix]]
  if {!$total} {
    fault "$level has no standard cells"
    continue
  }
  set share [expr {[dict get $mix SLVT] / double($total)}]
  puts [format "Vt mix of %-10s %6d cells: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $level $total \
          [expr {100.0 * [dict get $mix RVT] / $total}] [expr {100.0 * [dict get $mix LVT] / $total}] \
          [expr {100 * $share}]]
  if {$share > $most_slvt_share} {
    fault [format "%s has %.1f%% SLVT cells, over %.0f%%" $level [expr {100 * $share}] [expr {100 * $most_slvt_share}]]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $faults]} {
  puts "TOP FLOORPLAN CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
