# =============================================================================
# pdn.tcl               Top power grid from the bumps down to the slices
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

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

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
               -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing \
               -pitch $mesh_pitch -offset [expr {$mesh_strap_spacing / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
               -pitch $mesh_pitch -offset [expr {$mesh_strap_spacing / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# Over the slices the M7 straps stand twice as dense as over the spine, with a
# pair on each slice's centre line, and land on the slices' M6 supply pins.
# With the top's straps every 10.8 um, sign-off's solver read the slices' pins
# 16 to 18 mV down while the top's own cells beside them read 1 to 2 mV.
set slice_width [expr {[[[ord::get_db] findMaster $slice_cell] getWidth] / double($dbu)}]
set slice_m7_offset [expr {fmod($slice_width / 2 - $m7_strap_width / 2, $slice_m7_pitch)}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_cell -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
               -pitch $slice_m7_pitch -offset $slice_m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------

# Bump (i, j) sits at the middle of its 50 um cell and carries VDD where
# i + j is even, VSS elsewhere. A bump counts where its pad lies wholly on
# the die, also in a last cell cut short. It feeds every M9 strap of its net
# that lies wholly under its pad, at points bump_point_step apart.
proc bump_count {length} {
  global bump_pitch bump_size
  expr {int(floor(($length - $bump_size / 2) / $bump_pitch - 0.5)) + 1}
}

proc strap_centres {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  lsort -real -unique $centres
}

set columns [bump_count [expr {[$die dx] / double($dbu)}]]
set rows    [bump_count [expr {[$die dy] / double($dbu)}]]
set straps  [dict create VDD [strap_centres VDD M9] VSS [strap_centres VSS M9]]
set reach   [expr {($bump_size - $mesh_strap_width) / 2}]
set along   [expr {int(floor($bump_size / 2 / $bump_point_step))}]

set channel [open $build_dir/bumps.tsv w]
puts $channel "bump\tnet\tlayer\tx_um\ty_um"
set points 0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$bump_pitch * ($i + 0.5)}]
    set bump_y [expr {$bump_pitch * ($j + 0.5)}]
    set fed 0
    foreach x [dict get $straps $net] {
      if {abs($x - $bump_x) > $reach} {
        continue
      }
      for {set k -$along} {$k <= $along} {incr k} {
        puts $channel [format "%d_%d\t%s\tM9\t%.3f\t%.3f" $i $j $net $x [expr {$bump_y + $k * $bump_point_step}]]
        incr points
      }
      incr fed
    }
    if {!$fed} {
      error "bump $i $j has no $net strap under its pad"
    }
  }
}
close $channel
puts "Bumps: $columns columns by $rows rows at $bump_pitch um, $points feed points"

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/checks.tcl
check_supplies

write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
