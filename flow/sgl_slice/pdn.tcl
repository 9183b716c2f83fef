# =============================================================================
# pdn.tcl               Slice power grid, M1 rails to M6 pins
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M5 straps take the offset that keeps them farthest from every register
# file's pin edge. With the setup's offset one pair stood 0.16 um from the
# pins of an east-facing column, in its halo, and the router left faults
# there. A pair spans from half a strap before its offset to the far edge of
# the second strap.
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set core_left  [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set pair_start [expr {-$m5_strap_width / 2}]
set pair_end   [expr {$m5_strap_width * 1.5 + $m5_strap_spacing}]
set pin_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_edges [expr {[lindex [$iterm getAvgXY] 1] / double($dbu) - $core_left}]
      break
    }
  }
}
set best_offset $m5_strap_offset
set best_clearance -1.0
for {set offset $m5_strap_offset} {$offset < $m5_strap_offset + $strap_pitch} {set offset [expr {$offset + $m5_offset_step}]} {
  set clearance $strap_pitch
  foreach edge $pin_edges {
    foreach side [list [expr {$offset + $pair_start}] [expr {$offset + $pair_end}]] {
      set gap [expr {fmod($edge - $side, $strap_pitch)}]
      if {$gap < 0} {
        set gap [expr {$gap + $strap_pitch}]
      }
      set clearance [expr {min($clearance, $gap, $strap_pitch - $gap)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset [expr {fmod($offset, $strap_pitch)}]
  }
}
set m5_strap_offset $best_offset
puts [format "M5 straps at offset %.3f um, %.2f um from the nearest register file pin edge" \
        $m5_strap_offset $best_clearance]

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
               -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
               -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

# Their supply pins are M4 bars across the whole macro, joined by M5 straps
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $register_file \
                -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
               -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/checks.tcl
check_supplies

write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
