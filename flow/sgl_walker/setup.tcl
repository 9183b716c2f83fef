# =============================================================================
# setup.tcl             Top-level settings by stage of the flow
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set flow_mode             func

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set row_height            0.270
set site_width            0.054
set core_margin           0.54

# Two columns of four slices either side of the spine. Slice k stands in row
# k/2 + 1 from the south, even slices west and odd ones east; the east column
# is mirrored about the y axis so that every slice has its pins on the spine.
set slice_cell            sgl_slice
set slice_match           "u_slice_*"
set slice_rows            4
set spine_width           48.0
set slice_channel         7.02
set slice_halo            1.0

# Wide pins on the south edge at the foot of the spine, in the order of
# pin_order.tcl, on the vertical layers
set pin_layers            {M5 M7}
set pin_band_width        150.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Bumps at 50 um in a VDD and VSS checkerboard. M9 straps run under every
# bump column and M8 straps under every row, one of each net, and M7 straps
# reach down to the slices' M6 pins and to the spine's rails.
set bump_pitch            50.0
set bump_size             16.0
set rail_width            0.018
set rail_pitch            0.540
set m7_strap_width        0.544
set m7_strap_spacing      0.544
set m7_strap_pitch        10.8
set m8_strap_width        1.6
set m9_strap_width        1.6
set bump_strap_spacing    2.0
set m6_m7_cut_pitch       {0.078 0.078}
set m8_m9_cut_pitch       {0.114 0.114}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set signal_layers         M2-M7
set clock_layers          M4-M7
set top_routing_layer     M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density         0.55
set tap_distance          25
set tap_cell              TAPCELL_ASAP7_75t_R

# Scan: the top's own segment of each chain comes ahead of the slices' chains
set scan_chains           8
set scan_strip_height     4.32
