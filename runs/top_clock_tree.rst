==============
Top clock tree
==============

The top's clock tree must bring the eight slice clock pins within 10 ps of
each other and the top's registers within 30 ps, both after routing. The
clock report (``make clock-report``) on route-14 missed both: the slice pins
spread 25.9 ps at SS and 18.0 ps at FF, the registers 34.1 ps at SS and
33.5 ps at FF.

Cause
=====

In route-14 each row tap drove its two slice pins together with the tree of
that row's registers, and the tree builder saw the slices as sinks with the
insertion delay of their view. It balanced them against the registers tap by
tap, so the slices of rows 1 and 2 came behind a leaf buffer of their own
while those of rows 3 and 4 hung on the tap itself. The balancing loop then
evened the two structures out by sizing the branch and tap cells on
placement estimates (10.3 ps at the clock tree stage), which the routed
wires undid. The pins traced through route-14's extracted netlist at SS
(late arrival) read as below.

==========  ==================  =========  ===============  =========
Slices      Branch cell, out    Tap, out   Leaf buffer      Pin
==========  ==================  =========  ===============  =========
0 to 3      BUFx12f, 330.3 ps   381.1 ps   BUFx12f, 412 ps  413 ps
4 and 5     BUFx8, 335.9 ps     387.5 ps   none             389 ps
6 and 7     BUFx8, 335.9 ps     384.4 ps   none             386 ps
==========  ==================  =========  ===============  =========

The register skew had the same origin. Within each tap the registers spread
12 to 14 ps, but the trees of rows 1 and 2 arrived about 20 ps after that of
row 3, since the builder had balanced each tap's registers against that
tap's own slice pins.

Change
======

The clock tree stage now builds two networks below the trunk. The slice
network is fixed: the split drives a branch buffer for rows 1 and 2 and one
for rows 3 and 4, and each branch drives one leaf buffer per row, placed on
the spine's centre line midway between the row's two pins (24.07 um to
either side). A leaf drives only its two slice pins. The top's registers
hang on one root per row, all at the split, and the builder grows a tree of
its own below each root, without useful skew. Row 4 holds one register,
which joins row 3. Each row's mean arrival is then set to 172 ps after the
slice pins' mean (the offset of route-16's tree) by pad buffers ahead of its
root and steps in the root's size, on placement estimates. The slice network
and the register roots are held from later repair. The trunk below the split
now runs on M5, and the split and branch nets on M7.

Runs
====

Every clock run started from one placement (``make place-top`` in a scratch
folder, flow of the working tree with the scan stitching then in change) and
was routed through the ECO stage. The runs differ as below.

=========  ==================================================================
Run        Tree
=========  ==================================================================
route-14   row taps, slices and register trees sharing each tap
clock-1    slice network, one register tree at the split, trunk on M7
clock-2    slice network, one register tree per row at the split, trunk on M5
clock-3    clock-2 with the register roots on the branches, a rule of double
           width and spacing on the slice network and matched wire lengths
=========  ==================================================================

The clock report gave the figures below on each routed run.

=========  ==========  ==========  =============  =============
Run        Slice pins  Slice pins  Registers      Registers
           SS (ps)     FF (ps)     SS (ps)        FF (ps)
=========  ==========  ==========  =============  =============
route-14   25.9        18.0        34.1           33.5
clock-1    19.4        13.1        39.6           25.7
clock-2    15.0        10.3        30.9           25.5
clock-3    29.6        20.1        48.8           40.4
=========  ==========  ==========  =============  =============

Each slice pin at SS, midway between early and late, is listed below.

=========  ========  ========  ========  ========  ========  ========  ========  ========
Run        0         1         2         3         4         5         6         7
=========  ========  ========  ========  ========  ========  ========  ========  ========
route-14   388.6     388.5     387.9     387.8     365.7     365.8     363.0     362.7
clock-2    354.5     354.5     354.3     354.1     346.2     346.2     339.6     339.5
=========  ========  ========  ========  ========  ========  ========  ========  ========

The same pins at FF are listed below.

=========  ========  ========  ========  ========  ========  ========  ========  ========
Run        0         1         2         3         4         5         6         7
=========  ========  ========  ========  ========  ========  ========  ========  ========
route-14   231.7     231.7     231.6     231.5     215.8     215.9     213.9     213.6
clock-2    217.9     217.9     218.2     217.9     213.2     213.1     208.0     207.9
=========  ========  ========  ========  ========  ========  ========  ========  ========

At the clock tree stage every run had its slice pins within 1.3 ps, so the
remaining spread comes from the routes. In clock-2 the extracted branch net
of rows 1 and 2 carries 28.5 fF against 21.5 fF on that of rows 3 and 4,
mostly coupling to the foot's buses in the lower half of the spine, and the
low branch's pins arrive 8 to 15 ps later. A single register tree spread
28.7 ps at the clock tree stage and 39.6 ps once routed. With a tree per row
and the roots at the split, each row came within 4 ps of its aim at the
clock tree stage, and the registers spread 30.9 ps at SS after routing. In
clock-3 the low branch reached 29.5 fF against 17.2 fF and both figures
worsened, so its changes were taken out again.

The flow's own setup slack at each stage, WNS over TNS in ps, is listed
below. Where the two are equal, the only miss is one path, from
``scan_in[0]`` into the scan input of
``u_ring_node.u_ring_reset_sync.stage_1``, which the scan stitching then in
change had made. At global route clock-2 also missed by 45.6 ps from the
ring node's ``ring_clk`` registers into its ``clk`` registers, which the
repairs after routing recovered.

=========  ===============  ================  ===============  ==========
Run        Clock tree       Global route      ECO              Hold, ECO
=========  ===============  ================  ===============  ==========
route-16   0.0 / 0.0        -1.2 / -1.8       0.0 / 0.0        +8.6
clock-1    -60.8 / -60.8    -120.5 / -153.0   -108.5 / -108.5  +8.5
clock-2    -62.7 / -62.7    -140.7 / -5,063   -98.8 / -98.8    +8.2
clock-3    -26.4 / -26.4    -100.8 / -133.9   -115.8 / -115.8  +8.2
=========  ===============  ================  ===============  ==========

Clock-2 was built a second time from the same placement with the flow as
it stands, and repeated every figure above.

Routed balance
==============

Clock-2's remaining spread comes from the routes, so the top's ECO stage
now evens the network on the extracted wires before its repair: each round
tries a step in size of every branch and slice leaf, and then of every
register root, keeps the move that narrows the spread most, and leaves the
changed cells to the repair's reroute. Route-17 is the flow of commit
afac6c7 (clock-2's tree with the new scan order), and route-18 adds the
step (commit ce881e0). In route-18's ECO stage the step moved the cells
below, on the flow's extracted wires.

=================  ==========================  =========  =========
Spread             Moves                       Before     After
=================  ==========================  =========  =========
slice clock pins   ``clk_branch_high`` to      18.4 ps    2.3 ps
                   BUFx10, ``clk_slice_4`` to
                   BUFx16f
register rows'     ``clk_registers_3`` and     12.2 ps    4.8 ps
means              ``_2`` to BUFx10
=================  ==========================  =========  =========

The clock report gave the figures below on both routed tops.

=========  ==========  ==========  =============  =============
Run        Slice pins  Slice pins  Registers      Registers
           SS (ps)     FF (ps)     SS (ps)        FF (ps)
=========  ==========  ==========  =============  =============
route-17   22.3        14.7        36.0           33.1
route-18   5.8         6.2         28.3           30.3
=========  ==========  ==========  =============  =============

Route-18's slice pins, midway between early and late, are listed below.

=========  ======  ======  ======  ======  ======  ======  ======  ======
Corner     0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
SS         350.6   350.5   349.2   349.0   345.7   345.6   344.8   344.7
FF         215.1   215.0   214.2   214.0   209.6   209.6   208.9   208.9
=========  ======  ======  ======  ======  ======  ======  ======  ======

Route-18 meets both figures at SS and the slice pins' at FF. Its registers
spread 30.3 ps at FF, 0.3 ps over the specification's 30 ps, since the
step judges the rows at the slow corner alone. The flow's slack after the
ECO is 0.0 ps of setup and +8.0 ps of hold.

Levelling on the extracted wires
================================

Route-21 (flow of commit 675b2bd, whose ECO stage sized the register roots
only) met the slice pins' figure but not the registers': 50.0 ps at SS and
34.6 ps at FF in the clock report. Its routed database, timed at SS on the
flow's own extraction, read as below, each row's registers by the root that
clocks them.

===================  =========  ===========  ========  ========  ========
Root                 Cell       Registers    Min (ps)  Mean      Max
===================  =========  ===========  ========  ========  ========
``clk_registers_1``  BUFx24     2,723        545.4     561.9     569.3
``clk_registers_2``  BUFx12f    3,162        557.4     582.1     593.7
``clk_registers_3``  BUFx12f    4,165        546.3     585.1     600.2
===================  =========  ===========  ========  ========  ========

Two causes show. Row 1's mean came 20 to 23 ps ahead of the other rows
once routed, although the clock tree stage had set all three within 5 ps
on placement estimates; sizing its root up to the largest buffer, as the
ECO stage then did, moved it the wrong way. Within each row, a register
behind a clock gate and three buffers came up to 54 ps after one behind a
single leaf: at the clock tree stage every tree was within about 1 ps, so
the routed wires add more to a path the more stages it has. In row 3, 367
registers sat at 545 to 560 ps and about 3,800 at 575 to 600 ps.

The ECO stage now levels the register clock before its repair
(``flow/sgl_walker/clock_level.tcl``, commit 698235e):

* Rows: each round tries a size step of every root and of every pad ahead
  of it, and a new pad ahead of each, on the extracted wires, and keeps the
  move that brings the rows' means nearest each other.
* Leaf groups: the registers that one cell clocks form a group (914 of
  them). Each round takes a band of +-9 ps around the registers' median
  arrival, prices a size step of every group's cell outside it in one trial
  and a pad ahead of every early group's cell in another, gives each group
  the move that brings it nearest the band, and keeps the round if the
  registers' summed distance outside the band falls; else it tries the half
  of the moves that gain most. A trial of one pad took about 4 s on
  the routed design, too slow for 914 groups; both kinds priced together take
  seconds a round.
* The changed cells are then placed and their nets routed, and the repair
  follows as before.

Route-23 is the ECO stage of commit 698235e run on route-21's detailed
route (built twice, before and after the procedures were shared with the
clock tree stage, to the same DEF). The stage logged the following at SS.

======================  ====================================  =============
Step                    Moves                                 Result
======================  ====================================  =============
rows                    a BUFx2 pad ahead of row 1's chain;   summed
                        row 3's last pad to BUFx3             distance 34.7
                                                              to 0.3 ps
groups, round 0         59 moves, 48 of them pads             spread 53.9 to
                                                              30.8 ps
groups, round 1         11 pads                               26.5 ps
groups, round 2         4 size steps                          26.5 ps
======================  ====================================  =============

The edits placed and routed with no router marker; after the repair the
flow read setup met and hold at +8.2 ps. The clock report gave the figures
below.

=========  ==========  ==========  =============  =============
Run        Slice pins  Slice pins  Registers      Registers
           SS (ps)     FF (ps)     SS (ps)        FF (ps)
=========  ==========  ==========  =============  =============
route-21   9.3         9.7         50.0           34.6
route-23   9.3         9.7         24.4           28.7
=========  ==========  ==========  =============  =============

The registers at the ends of each spread, as the report lists them:

========  ======  =========================================================
Run       Corner  Earliest and latest registers
========  ======  =========================================================
route-21  SS      498.2 ps ``u_dma_merge.u_spine.prefer_east[3]``;
                  548.2 ps ``u_dma_merge.g_row[5].u_buffer.g_entry[0]``
route-21  FF      275.8 ps ``u_dma_merge.u_spine.prefer_east[3]``;
                  310.4 ps ``u_xlt_arb.port_data[34]``
route-23  SS      521.5 ps ``u_drd_arb.u_spine.prefer_east[3]``;
                  545.9 ps ``u_cpl_router.slice_cpl_data[191]``
route-23  FF      290.0 ps ``u_xlt_arb.u_spine.north_data[20]``;
                  318.7 ps ``u_xlt_arb.port_data[34]``
========  ======  =========================================================

The stage judges the slow corner alone, since the timer's arrivals on a
pin follow its first scene; at FF the registers keep 1.3 ps of the 30 ps.
The latest of them at FF are the translation arbiter's port registers at
the foot, which are not the latest at SS: their leaf drives a longer wire
than most, which weighs more at the fast corner. The slice pins are
unchanged.

The clean ``make signoff`` run of commit 8cc8f2a built route-23 again with
the same DEF, and its clock-report step read the same four figures
(``make_signoff_1.rst``).

Both corners on sign-off's parasitics
=====================================

With sign-off's parasitics (``make clock-insertion``) route-23's registers
spread 32.5 ps at FF, over the 30 ps, where the project's clock report read
28.7 ps. On route-26, whose ECO stage adds the repair at the coupling
bounds after the levelling, the clock report read 35.1 ps at FF and
28.7 ps at SS. Three causes were found.

* The top's SPEF for the project's checks had no via resistance. The DEF
  drops what the flow set, and neither the extraction rules nor the
  technology LEF give any. Capacitance and coupling were equal to sign-off's
  net by net, and only resistance differed (542 against 1,141 kOhm summed
  over the register tree's 1,275 nets), which made every register's clock
  arrive 12.5 to 18.6 ps earlier at FF, the latest ones most. With the
  platform's via resistance set on each cut layer,
  ``scripts/top_parasitics.tcl`` writes a SPEF equal to sign-off's apart
  from its date line, and the clock report reads 32.5 ps on route-23, as
  sign-off's parasitics do. A run of the script with no via value in the
  platform's file stopped with an error.
* The ECO stage levelled on the router's own extraction, which weighs the
  leaf clock nets about 14% more than sign-off's and read route-23's spread
  at FF 6 ps narrower (26.5 against 32.4 ps), and the slice pins' 5 ps
  narrower. It levelled the slow corner alone.
* The repairs after the levelling resize and move cells beside the trees
  and reroute their nets.

The ECO stage now writes the routed design out and extracts it with the same
script, reads that SPEF for both corners, and levels the slice pins, the
register rows and the leaf groups with each corner's arrivals measured
from its own median, in a band of 9 ps either side. After the repairs it
extracts and levels the rows and groups again, and one more round of
repair follows. Route-27's ECO log shows the spreads of the late arrivals
on that extraction.

===========================  ========  ========
Point in the ECO stage       SS        FF
===========================  ========  ========
before the ECO               55.7 ps   37.3 ps
after the repairs            26.2 ps   27.8 ps
at the end                   25.9 ps   27.8 ps
===========================  ========  ========

The second levelling moved 12 leaf groups. The clock report on route-27,
which now reads the same parasitics as sign-off, gave the figures below.

=========  ==========  ==========  =============  =============
Run        Slice pins  Slice pins  Registers SS   Registers FF
           SS (ps)     FF (ps)     (ps)           (ps)
=========  ==========  ==========  =============  =============
route-23   9.3         9.7         24.4           28.7
route-27   1.6         6.9         21.1           26.3
=========  ==========  ==========  =============  =============

Route-23's row reads the SPEF without via resistance. Its figures with
sign-off's parasitics were 26.0 and 32.5 ps.
