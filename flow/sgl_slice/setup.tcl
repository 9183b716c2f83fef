# =============================================================================
# setup.tcl             Slice settings by stage of the flow
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set flow_mode             func

# Modes whose hold the repair stages fix, at both corners
set hold_modes            {func shift}

# Corner of the timing view that the top reads
set view_corner           ss

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core outline is fixed, since the top's rows, spine and channels are
# laid around it and both levels' die areas are bound. It is the outline
# that 53% of utilization at 1.3:1 gave slice run 18. The cells after scan
# and the register files may fill at most the share below of it. Slice run
# 24 filled 54.9% after synthesis and routed at 57.1% after placement.
set core_outline          {146.34 112.86}
set core_utilization_max  0.57
set row_height            0.270
set site_width            0.054

# Rails stop short of the die edge, so only the M6 straps become supply pins
set core_margin           0.54

# Register file stack: five columns of two, never turned by 90 degrees.
# The banks that share a write lane (0 and 2 take descriptor lane 0, 1 and 3
# lane 1) face one logic channel from either side, so each channel holds one
# lane's write data and read select and only those cross the macros. Paired
# as 0 with 1 and 2 with 3, both lanes crossed to the first channel and the
# router left 36 faults at its pins; paired by lane it routed clean.
# The segment store faces the release logic.
set register_file         fakeregfile_128x64
set segment_store_match   "*u_release*"
set bank_columns          {0 2 1 3}
set macro_halo            1.0
set logic_channel         16.2
set macro_pair_gap        2.0
set macro_pin_layer       M4
set macro_via_layer       M5
set least_logic_width     40.0
set least_strip_height    10.0

# Pins on the spine edge, in bands by interface
set pin_file              constraints/sgl_slice.pins.tsv
set pin_layers            {M4 M6}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set grid_pin_layer        M6
set rail_width            0.018
set rail_pitch            0.540
set strap_pitch           5.4
set m5_strap_width        0.12
set m5_strap_spacing      0.072
set m5_strap_offset       0.300
set m5_offset_step        0.048
set m6_strap_width        0.288
set m6_strap_spacing      0.096
set m6_strap_offset       0.513
set macro_strap_pitch     2.16
set macro_strap_offset    1.0

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# M1 holds the cells' own pins and the rails, so signals start at M2
set signal_layers         M2-M6
set clock_layers          M4-M6
set top_routing_layer     M6

# Wires over a register file may take 60% of its M6 tracks
set macro_m6_share        0.60

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density         0.62

# Ports held constant in every mode, repaired at placement as switching nets
set test_ports            {scan_en test_mode}

# Scan chains, stitched by place after global placement
set scan_chains           8
set scan_strip_height     4.32

# Each chain ends on a flag register (a valid, pending, written, busy or
# empty bit, or a translation entry's last bit), which the reset sets or
# clears and only control logic changes, so that scan_out is known in
# functional mode. Not every band holds a valid flag, and the southern band
# of the slice after the park register holds only translation entries. Chain
# 4 of slice run 21 ended on a bit of the descriptor store's pair register,
# which takes the macro's unwritten words after reset, and its scan_out was
# unknown for 20 cycles in the four-state check.
set scan_tail_registers   {*valid* *_pending* *_written* *_busy* *_empty* *entry_last*}
set tap_distance          25
set tap_cell              TAPCELL_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Tree wires are estimated on M5, where its upper levels run; the platform's
# default is several times the resistance
set clock_wire_layer      M5
set clock_buffers         {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer     BUFx24_ASAP7_75t_L
set clock_max_skew        30
set macro_clock_pin_names {wclk rclk}
set macro_clock_gate      ICGx2_ASAP7_75t_R
set macro_clock_buffer    BUFx16f_ASAP7_75t_L
set macro_tap_buffer      BUFx12f_ASAP7_75t_L
set macro_clock_offset    0

# -----------------------------------------------------------------------------
# Timing repair (ps)
# -----------------------------------------------------------------------------

# Hold inside the slice reads a few ps worse in flat timing with the top
set setup_margin          10
set hold_margin           10
set hold_buffer_percent   20

# Percent of each slew limit kept in hand, since extraction read 13 pins of
# repair buffers 10 ps over the slow corner's 320 ps that the estimates met
set slew_margin           10


# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------

set route_iterations      64

# Timing ECO on the routed database: rounds of repair on extracted wires
set routed_repair_rounds  2
set routed_setup_margin   5
set routed_hold_margin    5

# Repair at the coupling bounds of the crosstalk check: setup with every
# coupling capacitance counted twice, hold with none
set coupling_rounds        2
set coupling_setup_factor  2
set coupling_hold_factor   0
set coupling_setup_margin  5
set coupling_hold_margin   8

set fill_cells            {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
set extraction_rules      rcx_patterns.rules

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The session of this corner also writes the LEF
set lef_corner            ss
