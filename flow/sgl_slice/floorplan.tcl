# =============================================================================
# floorplan.tcl         Slice outline, register file stack and pins
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/pin_file.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------

# Flops count at the size of their scan twins, which replace them below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set macros [get_macros $register_file]
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

lassign $core_outline core_width core_height

# The stack needs two macros of height with a strip of logic above and below,
# and five columns of width with the logic beside them
set stack_height [expr {2 * $macro_height + $macro_pair_gap}]
set stack_width  [expr {5 * $macro_width + 2 * $logic_channel + 2 * $macro_pair_gap + $macro_halo}]
if {$core_height < $stack_height + 2 * $least_strip_height || $core_width < $stack_width + $least_logic_width} {
  error "the core of $core_width x $core_height um does not hold the register file stack"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $core_utilization_max} {
  error [format "cells and register files fill %.1f%% of the core, over %.0f%%" \
           [expr {100 * $utilization}] [expr {100 * $core_utilization_max}]]
}

set rows        [expr {round($core_height / $row_height)}]
set sites       [expr {round($core_width / $site_width)}]
if {$rows % 2 || $sites % 10} {
  error "the core of $core_width x $core_height um is not an even number of rows of whole groups of 10 sites"
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list $core_margin $core_margin \
                                      [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
                     -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Outline %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
        $core_width $core_height $cell_area $macro_area \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# -----------------------------------------------------------------------------
# Register file stack
# -----------------------------------------------------------------------------

# Columns from the west edge: two banks face each other across the first
# channel, the other two across the second, and the segment store faces the
# release logic. A macro's pins lie on its west edge as drawn, so the columns
# that face east are mirrored about y (MY). The upper macro of each column is
# also flipped about x, so both clock pins meet in the middle.
set stores [group_macros $macros]
set segment_store [lsearch -inline -glob [dict keys $stores] $segment_store_match]
set banks [lsort -dictionary [lsearch -all -inline -not -exact [dict keys $stores] $segment_store]]
if {[llength $banks] != 4} {
  error "expected four descriptor banks, found: $banks"
}
set banks [lmap index $bank_columns {lindex $banks $index}]
if {$segment_store eq ""} {
  puts "Warning: no segment store matches $segment_store_match; its column stays empty"
}

set x0 $core_margin
set x1 [expr {$x0 + $macro_width + $logic_channel}]
set x2 [expr {$x1 + $macro_width + $macro_pair_gap}]
set x3 [expr {$x2 + $macro_width + $logic_channel}]
set x4 [expr {$x3 + $macro_width + $macro_pair_gap}]
set columns [list \
  [list [lindex $banks 0] $x0 MY] \
  [list [lindex $banks 1] $x1 R0] \
  [list [lindex $banks 2] $x2 MY] \
  [list [lindex $banks 3] $x3 R0] \
  [list $segment_store    $x4 MY]]

set y_low  [expr {$core_margin + [snap [expr {($core_height - $stack_height) / 2}] [expr {2 * $row_height}]]}]
set y_high [expr {$y_low + $macro_height + $macro_pair_gap}]
set upper_orientation {MY R180 R0 MX}

foreach column $columns {
  lassign $column store x orientation
  if {$store eq ""} {
    continue
  }
  set pair  [dict get $stores $store]
  set low   [lsearch -inline -glob $pair *_lo]
  set high  [lsearch -inline -glob $pair *_hi]
  set upper [dict get $upper_orientation $orientation]
  place_macro -macro_name $low  -location [list $x $y_low]  -orientation $orientation -exact
  place_macro -macro_name $high -location [list $x $y_high] -orientation $upper -exact
}

# The router reaches a macro pin only on a track of its layer. An upright
# macro's pins lie on the track grid when its origin does, a flipped one's
# half a pitch off, so each macro moves by the few nm that put its pins
# there. Across, each moves east until its pins sit midway between two
# tracks of the layer above: where such a track crossed the pins, the router
# dropped vias onto them whose enclosures met the macro's own supply bars
# 24 nm away, with about 880 spacing faults at each such macro and almost
# none at the others.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]] getGridPatternY 0] \
  track_origin track_count track_step
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_via_layer]] getGridPatternX 0] \
  via_origin via_count via_step
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set off_y [expr {($pin_y - $track_origin) % $track_step}]
  if {$off_y > $track_step / 2} {
    set off_y [expr {$off_y - $track_step}]
  }
  set east  [expr {($via_origin + $via_step / 2 - $pin_x) % $via_step}]
  lassign [$macro getLocation] x y
  $macro setPlacementStatus PLACED
  $macro setLocation [expr {$x + $east}] [expr {$y - $off_y}]
}

foreach macro $macros {
  $macro setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows, taps and halos
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance \
        -tapcell_master $tap_cell \
        -endcap_master $tap_cell \
        -halo_width_x $macro_halo \
        -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins on the spine edge
# -----------------------------------------------------------------------------

set pin_rows [read_pin_file $pin_file]
set pin_edges [lsort -unique [lmap row $pin_rows {dict get $row edge}]]
if {$pin_edges ne "east"} {
  error "$pin_file puts pins on $pin_edges, where the slice has them on the east edge alone"
}
set listed [lmap row $pin_rows {dict get $row pin}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    error "$pin_file has no row for port [$bterm getName]"
  }
}

# The clock enters at the middle of the edge, and the others by bands
set bands {}
foreach row $pin_rows {
  if {[dict get $row order] == 0} {
    place_pin -pin_name [dict get $row pin] -layer M4 -location [list $die_width [expr {$die_height / 2}]] \
              -force_to_die_boundary
  } else {
    dict lappend bands [dict get $row order] [dict get $row pin]
  }
}

# Each band takes a share of the edge in proportion to its pins, from north
# to south. Every band gets room for a few more pins, since the clock pin and
# the corners take places.
set pin_count 0
dict for {band names} $bands {
  incr pin_count [expr {[llength $names] + 8}]
}
set band_top $die_height
dict for {band names} $bands {
  set band_bottom [expr {max(0.0, $band_top - $die_height * ([llength $names] + 8) / double($pin_count))}]
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region [format "right:%.3f-%.3f" $band_bottom $band_top]
  set band_top $band_bottom
}
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

swap_scan_flops [$block findNet scan_en]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
