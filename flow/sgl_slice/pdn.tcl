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
