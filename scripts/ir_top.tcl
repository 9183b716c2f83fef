# =============================================================================
# ir_top.tcl            Static IR drop of the top at the stated load
# =============================================================================

source [file dirname [info script]]/ir_common.tcl

set load         $::env(IR_LOAD)
set budget       [read_ir_budget $::env(SPEC_FILE) top $load]
set limit        [dict get $budget share_pct]
set own_w        [expr {[dict get $budget load_mw] / 1000.0}]
set slice_budget [read_ir_budget $::env(SPEC_FILE) slice $load]
set slice_w      [expr {[dict get $slice_budget load_mw] / 1000.0}]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_layout $::env(TOP_DEF)
set_supply_resistance $::env(PLATFORM_DIR) [liberty_ohms [lindex $::env(LIB_FILES) 0]]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgl_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  error "the top holds no sgl_slice"
}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# Feed points of the grid stage, several a bump, as {net layer x y} in um
set channel [open $::env(BUMPS)]
set header  [gets $channel]
if {$header ne "bump\tnet\tlayer\tx_um\ty_um"} {
  error "$::env(BUMPS) starts with '$header'"
}
set points      {}
set bump_points [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  lassign $fields bump net layer x y
  if {[llength $fields] != 5 || $net ni {VDD VSS} || $layer ne "M9"
      || ![string is double -strict $x] || ![string is double -strict $y]} {
    error "$::env(BUMPS) has the line '$line'"
  }
  if {[dict exists $bump_points $bump] && [lindex [dict get $bump_points $bump] 0 0] ne $net} {
    error "bump $bump of $::env(BUMPS) has points on both supply nets"
  }
  set point [list $net $layer [expr {double($x)}] [expr {double($y)}]]
  lappend points $point
  dict lappend bump_points $bump $point
}
close $channel
if {[llength $points] == 0} {
  error "$::env(BUMPS) lists no feed point"
}

# The sign-off configuration must take its sources from the generated file
# alone, since sign-off feeds the top there and nowhere else
set channel [open $::env(SIGNOFF_CONFIG)]
set config  [read $channel]
close $channel
if {![regexp -line {^include\s*=\s*(.*)$} $config -> includes]
    || [lsearch -exact [regexp -all -inline {[^\s",\[\]]+} $includes] $::env(SOURCES_TOML)] < 0} {
  error "$::env(SIGNOFF_CONFIG) does not include $::env(SOURCES_TOML)"
}
if {[regexp -line {^\s*(\[power\.sources\]|sources\s*[.=]|power\.sources)} $config]} {
  error "$::env(SIGNOFF_CONFIG) gives supply sources of its own"
}

# Its points, in the same form. Every line of the table must parse, so that
# no point is passed over unseen.
set channel [open $::env(SOURCES_TOML)]
set lines   [split [read $channel] \n]
close $channel
set sources {}
set table   {}
set net     {}
foreach line $lines {
  set line [string trim [regsub {#.*$} $line {}]]
  if {[regexp {^\[([^\]]*)\]$} $line -> table]} {
    continue
  }
  if {$table ne "power.sources" || $line eq ""} {
    continue
  }
  if {[regexp {^(\w+)\s*=\s*\[(.*)$} $line -> net line] && $net ni {VDD VSS}} {
    error "$::env(SOURCES_TOML) gives sources of $net"
  }
  if {$net eq ""} {
    error "$::env(SOURCES_TOML) has the line '$line' outside a net"
  }
  set pattern {\["(\w+)",\s*([-0-9.eE+]+),\s*([-0-9.eE+]+)\]}
  foreach {-> layer x y} [regexp -all -inline $pattern $line] {
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      error "$::env(SOURCES_TOML) has the line '$line'"
    }
    lappend sources [list $net $layer [expr {double($x)}] [expr {double($y)}]]
  }
  if {[string trim [regsub -all $pattern $line {}] " ,"] ni {"" "\]"}} {
    error "$::env(SOURCES_TOML) has the line '$line'"
  }
}
if {[lsort $points] ne [lsort $sources]} {
  set missing [lmap point $points {if {$point in $sources} continue; set point}]
  set extra   [lmap point $sources {if {$point in $points} continue; set point}]
  error "the [llength $points] points of $::env(BUMPS) differ from the [llength $sources] sources of\
         $::env(SOURCES_TOML) (first only in the bumps: [lindex $missing 0], first only in the sources:\
         [lindex $extra 0]); run make bump-sources"
}

# Each point must lie on an M9 strap of its net. The strap's width is the
# side of the square that the point feeds, as sign-off takes it.
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set fed_points {}
foreach point $points {
  lassign $point net layer x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set width {}
  foreach box [dict get $straps $net] {
    lassign $box x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      set width [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
      break
    }
  }
  if {$width eq {}} {
    error "the $net point at ($x, $y) lies on no M9 strap of $net"
  }
  lappend fed_points [list $net $x $y $width]
}

# The pad of each bump stands in the middle of its cell of the bump array,
# from the top's floorplan settings, and must cover all its points
set settings [interp create]
$settings eval [list source $::env(TOP_SETUP)]
set pad_um   [$settings eval {set bump_size}]
set pitch_um [$settings eval {set bump_pitch}]
interp delete $settings
set pads {}
dict for {bump bump_list} $bump_points {
  set count [llength $bump_list]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $bump_list {lindex $point 2}]] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $bump_list {lindex $point 3}]] / $count}]
  set centre_x [expr {$pitch_um * (floor($mean_x / $pitch_um) + 0.5)}]
  set centre_y [expr {$pitch_um * (floor($mean_y / $pitch_um) + 0.5)}]
  foreach point $bump_list {
    lassign $point net layer x y
    if {abs($x - $centre_x) > $pad_um / 2 || abs($y - $centre_y) > $pad_um / 2} {
      error "the point ($x, $y) of bump $bump lies outside its pad at ($centre_x, $centre_y)"
    }
  }
  lappend pads [list $net $centre_x $centre_y $pad_um]
}

set counts {}
foreach net {VDD VSS} {
  set net_bumps  [llength [lsearch -all -index 0 $pads $net]]
  set net_points [llength [lsearch -all -index 0 $points $net]]
  lappend counts "$net $net_bumps with $net_points"
}
puts "Bumps: [dict size $bump_points] with [llength $points] points ([join $counts {, }]),\
      equal to the sources of $::env(SOURCES_TOML), each point on an M9 strap of its net"

# Sources of NET, each a square of side SIDE about X and Y
proc write_sources {path squares net volts} {
  set channel [open $path w]
  foreach square $squares {
    lassign $square square_net x y side
    if {$square_net eq $net} {
      puts $channel [format "%.4f, %.4f, %.4f, %s" $x $y $side $volts]
    }
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Feed points of the slices
# -----------------------------------------------------------------------------

# The vias from the top's M7 straps down to each slice's M6 supply pins, in
# the slice's own coordinates, with the larger side of each via as the side
# of its square. The slice report is fed at these points.
set feed_dir $::env(FEED_DIR)
file mkdir $feed_dir
foreach path [glob -nocomplain $feed_dir/*.vsrc $feed_dir/*.tsv] {
  file delete $path
}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vias [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
        dict lappend vias [expr {([$shape xMin] + [$shape xMax]) / 2}] \
          [list [expr {([$shape yMin] + [$shape yMax]) / 2}] [expr {max([$shape getDX], [$shape getDY])}]]
      }
    }
  }

  foreach inst $slices {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq [[$block findNet $net] getSigType]} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
              lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
    }
    set transform [$inst getTransform]
    $transform invert
    set bounds [$inst getBBox]
    set channel [open $feed_dir/[$inst getName].$net.vsrc w]
    set count 0
    dict for {x column} $vias {
      if {$x < [$bounds xMin] || $x > [$bounds xMax]} {
        continue
      }
      foreach via $column {
        lassign $via y side
        set point [odb::Point]
        $point setX $x
        $point setY $y
        $transform apply $point
        set local_x [$point getX]
        set local_y [$point getY]
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {$local_x >= $x0 && $local_x <= $x1 && $local_y >= $y0 && $local_y <= $y1} {
            puts $channel [format "%.4f, %.4f, %.4f, %s" [expr {$local_x / double($dbu)}] \
                             [expr {$local_y / double($dbu)}] [expr {$side / double($dbu)}] $volts]
            incr count
            break
          }
        }
      }
    }
    close $channel
    if {$count == 0} {
      error "no M7 strap of $net lands on the supply pins of [$inst getName]"
    }
    puts "Feed of [$inst getName] ([$inst getOrient]) $net: $count vias on its M6 pins"
  }
}

# -----------------------------------------------------------------------------
# Load at the stated multiple of the full-load power
# -----------------------------------------------------------------------------

# Each slice draws the slice's stated load. The solver takes it all at the
# centres of the slice's 21 M6 pin strips of each net, on its vertical centre
# line, as sign-off does, so it flows along the strips from the M7 straps.
# The top's own cells share their load by area.
foreach inst $slices {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_w
}
set cells [logic_cells $block]
set area  [spread_by_area $cells $own_w]
set load_w [expr {[llength $slices] * $slice_w + $own_w}]
puts [format "Load at %s x: %.1f mW, %d slices at %.1f mW, %.1f mW over %d own cells of %.0f um2 by area" \
        $load [expr {$load_w * 1000}] [llength $slices] [expr {$slice_w * 1000}] [expr {$own_w * 1000}] \
        [expr {[llength $cells] / 2}] $area]

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Drop at each slice, written beside the feeds for the sum with the slice's
# own
proc report_slices {case net} {
  global out_dir slices supply_volts feed_dir
  set rail_volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set channel [open $out_dir/$case.$net.csv]
  set names [lmap inst $slices {$inst getName}]
  set drops [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 0] in $names} {
      dict set drops [lindex $fields 0] [expr {1000 * abs([lindex $fields 5] - $rail_volts)}]
    }
  }
  close $channel

  set channel [open $feed_dir/drops.$net.tsv w]
  set figures {}
  foreach name [lsort -dictionary $names] {
    puts $channel [format "%s\t%.4f" $name [dict get $drops $name]]
    lappend figures [format "%s %.2f" $name [dict get $drops $name]]
  }
  close $channel
  puts "IR top   $net $case at the slices (mV): [join $figures {, }]"
}

# -----------------------------------------------------------------------------
# Feed at the bumps
# -----------------------------------------------------------------------------

# Judged at the points as given, each a square as wide as its strap, as
# sign-off's sources give them. Each bump's whole pad, which feeds every
# node of its straps beneath it, is shown beside them.
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  write_sources $out_dir/bump-points.$net.vsrc $fed_points $net $volts
  write_sources $out_dir/bump-pads.$net.vsrc $pads $net $volts
  solve_net top $net bump-points $load_w $limit 1 -vsrc $out_dir/bump-points.$net.vsrc
  report_slices bump-points $net
  solve_net top $net bump-pads $load_w $limit 0 -vsrc $out_dir/bump-pads.$net.vsrc
}

# -----------------------------------------------------------------------------
# Own cells at the timer's power
# -----------------------------------------------------------------------------

# The stated load was estimated for far fewer cells, so the own cells are
# also solved at the power that the timer gave each of them in a session of
# its own (ir_power.tcl). Not judged.
set path    $::env(TIMER_POWER)
set channel [open $path]
set header  [gets $channel]
if {![regexp {^instance\tpower_w\t# input activity (\S+), duty 0\.5$} $header -> activity]} {
  error "$path starts with '$header'"
}
set timer_powers [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name power
  if {[llength [split $line \t]] != 2 || ![string is double -strict $power] || $power < 0} {
    error "$path has the line '$line'"
  }
  dict set timer_powers $name $power
}
close $channel

set timer_w 0.0
foreach {inst cell_area} $cells {
  set name [$inst getName]
  if {![dict exists $timer_powers $name]} {
    error "$path gives no power of $name"
  }
  set power [dict get $timer_powers $name]
  set_pdnsim_inst_power -inst $name -power $power
  set timer_w [expr {$timer_w + $power}]
}
if {[dict size $timer_powers] != [llength $cells] / 2} {
  error "$path gives [dict size $timer_powers] cells, and the top holds [expr {[llength $cells] / 2}]"
}
puts [format "Own cells at input activity %s and duty 0.5: %.1f mW" $activity [expr {$timer_w * 1000}]]
set timer_load_w [expr {[llength $slices] * $slice_w + $timer_w}]
foreach net {VDD VSS} {
  solve_net top $net timer-power $timer_load_w $limit 0 -vsrc $out_dir/bump-points.$net.vsrc
}

finish_level top
