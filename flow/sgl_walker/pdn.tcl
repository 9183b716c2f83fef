# =============================================================================
# pdn.tcl               Top power grid from the bumps down to the slices
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------

# Bump (i, j) sits at the middle of its 50 um cell and carries VDD where
# i + j is even, VSS elsewhere. Each bump column gets a VDD and a VSS strap
# on M9 beside its centre line, each bump row the same on M8. A bump counts
# where its pad lies wholly on the die, also in a last cell cut short.
proc bump_count {length} {
  global bump_pitch bump_size
  expr {int(floor(($length - $bump_size / 2) / $bump_pitch - 0.5)) + 1}
}
set columns [bump_count [expr {[$die dx] / double($dbu)}]]
set rows    [bump_count [expr {[$die dy] / double($dbu)}]]
set pair_half [expr {($bump_strap_spacing + $m9_strap_width) / 2}]
set first_column [expr {$bump_pitch / 2 - [$core xMin] / double($dbu) - $pair_half - $m9_strap_width / 2}]
set first_row    [expr {$bump_pitch / 2 - [$core yMin] / double($dbu) - $pair_half - $m8_strap_width / 2}]

set channel [open $build_dir/bumps.tsv w]
puts $channel "net\tlayer\tx_um\ty_um"
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_pitch * ($i + 0.5) + ($net eq "VDD" ? $pair_half : -$pair_half)}]
    set y [expr {$bump_pitch * ($j + 0.5)}]
    puts $channel [format "%s\tM9\t%.3f\t%.3f" $net $x $y]
  }
}
close $channel
puts "Bumps: $columns columns by $rows rows at $bump_pitch um"

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
               -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $bump_strap_spacing \
               -pitch $bump_pitch -offset $first_row
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $bump_strap_spacing \
               -pitch $bump_pitch -offset $first_column
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# The M7 straps land on the slices' M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_cell -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/checks.tcl
check_supplies

write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
