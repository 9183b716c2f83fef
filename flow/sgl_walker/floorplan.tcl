# =============================================================================
# floorplan.tcl         Top outline, slice columns and south-edge pins
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/sgl_walker/pin_order.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set slices [get_macros $slice_cell]
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set die_width  [expr {2 * $slice_width + $spine_width + 2 * $slice_channel}]
set die_height [expr {$slice_rows * $slice_height + ($slice_rows + 1) * $slice_channel}]
set die_width  [expr {10 * $site_width * ceil($die_width / (10 * $site_width))}]
set die_height [expr {2 * $row_height * ceil($die_height / (2 * $row_height))}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list $core_margin $core_margin \
                                      [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
                     -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set spine_west [expr {$slice_channel + $slice_width}]
set spine_east [expr {$die_width - $slice_channel - $slice_width}]
puts [format "Outline %.2f x %.2f um, spine %.2f um wide, channels %.2f um" \
        $die_width $die_height [expr {$spine_east - $spine_west}] $slice_channel]

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

foreach slice $slices {
  set name [$slice getName]
  if {![regexp {(\d+)} [lindex [split $name .] 0] -> index]} {
    error "slice $name has no number"
  }
  set row [expr {$index / 2}]
  set y [snap [expr {$slice_channel + $row * ($slice_height + $slice_channel)}] $row_height]
  # place_macro moves each slice by up to half a track so that its pins
  # meet the top's M4 and M6 tracks, which the router needs to reach them
  if {$index % 2} {
    place_macro -macro_name $name -location [list [snap $spine_east $site_width] $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [snap $slice_channel $site_width] $y] -orientation R0
  }
  $slice setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance \
        -tapcell_master $tap_cell \
        -endcap_master $tap_cell \
        -halo_width_x $slice_halo \
        -halo_width_y $slice_halo

# -----------------------------------------------------------------------------
# Pins at the foot of the spine
# -----------------------------------------------------------------------------

# Pins stand in one run along the south edge, on M3, M5 and M7 by turns,
# centred on the spine. The clock falls where the order puts it, east of the
# middle, since the transaction layer's pins outnumber the rest.
set pin_step [expr {$pin_band_width / [llength $pin_order]}]
set spine_middle [expr {($spine_west + $spine_east) / 2}]
set first_x [expr {$spine_middle - ([llength $pin_order] - 1) * $pin_step / 2}]
set index 0
foreach pin $pin_order {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set x [expr {$first_x + $index * $pin_step}]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}
if {$index != [llength [$block getBTerms]]} {
  error "pin order holds $index of [llength [$block getBTerms]] ports"
}
set last_x [expr {$first_x + ($index - 1) * $pin_step}]
if {$first_x < $spine_west || $last_x > $spine_east} {
  error [format "pin run %.2f to %.2f um leaves the spine, %.2f to %.2f um" $first_x $last_x $spine_west $spine_east]
}
puts [format "Pins from %.2f to %.2f um, spine %.2f to %.2f um" $first_x $last_x $spine_west $spine_east]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

swap_scan_flops [$block findNet scan_en]

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
