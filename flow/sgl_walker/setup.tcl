# =============================================================================
# setup.tcl             Top-level settings by stage of the flow
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set flow_mode             func

# Modes whose hold the repair stages fix, at both corners
set hold_modes            {func shift}

set clock_period          1000
set clock_uncertainty     30

# Slice port budgets in ps, counted from the clock at the slice's registers.
# An input must arrive within its budget; an output leaves the top that much
# of the cycle from the slice's pin to the capturing register.
set slice_port_budgets {
  {drd_credit xlt_req_credit dma_credit}                     400 input
  {drd_valid drd_data xlt_req_valid xlt_req_data dma_valid dma_data} 400 output
  {cmd_* cpl_* xlt_rsp_* cfg_* bist_* rst_n scan_*}         600 input
  {cmd_credit cfg_r* bist_fail rst_done idle scan_out}       600 output
}

# Until the slice has its clock tree, its clock pin is taken to load the top
# like a tree's first buffer and to reach its registers after the insertion
# delay that the slice aims at
set slice_insertion_estimate  250
set slice_clock_load_estimate 5.0

# The slice's view gives its insertion delay against the slew at its clock
# pin, and the top's tree reaches the pins at about this slew
set slice_clock_slew          40

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set row_height            0.270
set site_width            0.054
set core_margin           0.54

# Two columns of four slices either side of the spine. Slice k stands in row
# k/2 + 1 from the south, even slices west and odd ones east; the east column
# is mirrored about the y axis so that every slice has its pins on the spine.
# The spine just holds the pin band, and the channels are cut to 5.94 um so
# that the die stays under its area bound of 172,000 um2 with slices of
# 147.42 x 113.94 um.
set slice_cell            sgl_slice
set slice_match           "u_slice_*"
set slice_rows            4
set spine_width           46.5
set slice_channel         5.94
set slice_halo            1.0

# Wide pins on the south edge at the foot of the spine, in the order of the
# pin file, on the vertical layers. They stand within the spine's width:
# a band that reaches under the slices sends its wires sideways through the
# 7 um channel below them, which the first global route overflowed.
set pin_layers            {M3 M5 M7}
set pin_band_width        46.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Bumps at 50 um in a VDD and VSS checkerboard. M8 and M9 carry the grid
# alone, as a mesh of VDD and VSS straps in turn, 6.2 um a pair, and M7
# straps reach down to the slices' M6 pins and to the spine's rails. With one
# strap of each net under every bump row and column, the top dropped 7.4% on
# VDD and 10.7% on VSS at the stated load, against its share of 2.0%; with
# straps of 1.6 um, 5.4 um a pair, VSS still dropped 1.86% in the north strip
# beyond the last bump row.
set bump_pitch            50.0
set bump_size             16.0
set rail_width            0.018
set rail_pitch            0.540
set m7_strap_width        0.544
set m7_strap_spacing      0.544
set m7_strap_pitch        10.8
set slice_m7_pitch        5.4
set mesh_strap_width      2.0
set mesh_strap_spacing    1.1
set mesh_pitch            6.2
set m6_m7_cut_pitch       {0.078 0.078}
set m8_m9_cut_pitch       {0.114 0.114}

# Each bump feeds the grid at points on the M9 straps of its net under its
# pad, this far apart along each strap
set bump_point_step       5.4

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set signal_layers         M2-M7
set clock_layers          M4-M7
set top_routing_layer     M7

# Global routing keeps a quarter of every layer's tracks free for what the
# detailed router needs around pins and vias. Without it the first global
# route closed while detailed routing met 156,000 violations in the spine.
set routing_adjustment    0.25

# M7, the thick top layer, has no cell pins and global routing keeps less of
# it free. At 0.25 the spine's vertical wires at its foot, between the first
# row of slices, needed one track more than it left on about 1,000 gcell
# edges once a new slice view changed the top's netlist.
set routing_layer_adjustments {M7 0.10}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density         0.55
set tap_distance          25
set tap_cell              TAPCELL_ASAP7_75t_R

# Ports held constant in every mode, repaired at placement as switching nets,
# with part of each slew limit kept in hand for the routes. The scan enable's
# tree read 377 ps against 320 at sign-off while the flow saw ideal slews.
set test_ports            {scan_en test_mode}
set slew_margin           15

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Trunk, branches and slice leaves of strong buffers on the spine's centre
# line, no more than trunk_step apart; the register trees from the list.
# Clock wires are estimated on M5, not at the platform's default.
set trunk_cell            BUFx12f_ASAP7_75t_R
set trunk_step            100.0

# The split and branch nets run straight along the spine on M7 alone, and
# the trunk below the split on M5. Given M4 to M7, the router stepped the
# lower half of the split across layers some fifteen times. With the trunk on
# M7 too, it shared the lower half's track, and routed rows 1 and 2 saw the
# clock 17 ps after rows 3 and 4, against 8 to 15 ps with the trunk on M5.
set trunk_layer           M5
set branch_layer          M7
set clock_buffers         {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_estimate_layer  M5
set clock_max_skew        30
set clock_gate_cell       ICG*

# Clock cells of these flavours are barred while the trees are built. Left
# free, the builder sized the gates to ICGx8DC and the leaves behind them to
# BUFx12f to BUFx24 in SLVT, while the trees without gates stayed RVT.
set clock_barred_cells    {BUF*_ASAP7_75t_SL BUF*_ASAP7_75t_L INV*_ASAP7_75t_SL INV*_ASAP7_75t_L
                           ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_L}

# Each row's two slice clock pins hang alone on a leaf of this cell
set slice_leaf_cell       BUFx12f_ASAP7_75t_R

# One register tree per row, each held to half the target skew at this
# stage, since routing added about 10 ps to the trees. A row with fewer
# registers than the minimum joins its neighbour.
set register_max_skew     15
set register_row_minimum  100

# Each row's registers are set this far after the mean of the slice clock
# pins, on the constraints' measure at the clock tree stage, so that routed
# they come level with the slice's own registers (216 ps after its pin in its
# SS view). Timed flat, the ports count from the mean of all registers, the
# slices' included. With the trees held through the repairs, 172 ps routed
# to 184 ps and the crosstalk check missed setup into the completion router
# by 29.5 ps (route-38); 204 ps routed to 209 ps and missed by 0.9 ps
# (route-39). Rows are moved by pads and root sizes from these lists.
set register_clock_offset 214.0
set register_align_aim    4.0
set register_align_rounds 6
set register_root_cells   {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
                           BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                           BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set register_pad_cells    {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Sizes that the branches and slice leaves may take when the ECO evens the
# clock network on the extracted wires, and the least gain a move must bring
set clock_even_cells      {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                           BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_even_rounds     20
set clock_even_step       0.5

# Levelling of the register clock on the extracted wires (clock_level.tcl):
# the sizes a leaf buffer or clock gate may step through, the pad put ahead
# of a row's root or an early group, the band's half width around the
# registers' median arrival at each corner, the rounds, and how far outside
# the band a group must reach to move. The band is narrower than the
# specification's 30 ps, to leave room for what the later repairs move.
# Both corners are levelled, each in its own band, and every eighth register
# of a row stands for it when the rows are levelled.
set level_buffer_sizes    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set level_gate_sizes      {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
set level_pad_cell        BUFx2_ASAP7_75t_R
set level_half            9.0
set level_rounds          10
set level_least           1.0
set level_scenes          {slow fast}
set level_clock           clk
set level_row_sample      8

# Extraction that the levelling reads, as sign-off's (clock_level.tcl)
set signoff_extraction    {openroad -no_init -no_splash -exit scripts/top_parasitics.tcl}

# Sign-off read hold 4.3 ps worse than the flow on a port path into the
# completion router, which a margin of 2 ps left at -1.3 ps
set hold_margin           8

# Links from top ports straight into slice pins, their own hold margin and
# the pads that keep it, placed this far east of the pin. The flow read these
# links 29 to 36 ps more hold than sign-off did on route-18 (scan_in[1] +29.9
# against +1.1 ps, scan_in[0] about +30 against -6.3 ps), so the margin holds
# that gap and the usual 8 ps besides.
set port_link_pins        {u_slice_0/scan_in*}
set port_link_hold_margin 50
set port_link_pads        4
set port_link_pad_cell    BUFx2_ASAP7_75t_R
set port_link_pad_offset  2.0

# Least drive of the repeaters on the scan links from one slice to the next.
# The links from the scan ports into slice 0 keep their hold pads.
set scan_link_drive       3

# -----------------------------------------------------------------------------
# Scan and spine nets
# -----------------------------------------------------------------------------

# Scan: the top's own segment of each chain follows the slices' chains, and
# the ring_clk flops end chain 0 behind a lockup latch on clk
set scan_chains           8
set scan_strip_height     4.32
set scan_tail_clock       ring_clk
set scan_lockup_clock     clk
set scan_lockup_cell      DLLx1_ASAP7_75t_R

# Nets on these slice pins run the length of the spine, so they are routed
# and estimated on the thick vertical layers M5 and M7, with M4 and M6 for
# the taps into the slices' pins
set spine_pins            {cmd_* cpl_* xlt_rsp_* cfg_* bist_* rst_n scan_* cmd_credit rst_done idle}
set spine_layers          M4-M7

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

set route_time_limit      2400
set routed_repair_rounds  2
set routed_setup_margin   0
set routed_hold_margin    8

# An input port whose first cell lies further than this from its pin gets a
# buffer of this cell beside the pin, held from the repairs
set port_pad_distance     30.0
set port_pad_cell         BUFx8_ASAP7_75t_R
set port_pad_offset       2.0

# Repair at the coupling bounds of the crosstalk check: setup with every
# coupling capacitance counted twice, hold with none. The slices enter as
# their views at sign-off's count, so setup keeps a margin for their part of
# the paths through them. The check times the slices flat, which on route-30
# read a completion input into the router 1.4 ps short of hold at FF where
# the flow read it met, so hold keeps 4 ps.
set coupling_rounds        2
set coupling_setup_factor  2
set coupling_hold_factor   0
set coupling_setup_margin  90
set coupling_hold_margin   4
set fill_cells            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The register files and, until it is drawn, the slice have no layout here.
# The GDS stage takes the slice's GDS from the build folder of its own run.
set gds_allow_empty       {^(sgl_slice|fakeregfile_.*)$}

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The session of this corner also writes the LEF, netlist and parasitics
set lef_corner            ss
