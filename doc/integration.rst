=====================================
SGL Walker Integration Notes
=====================================

1. Design
=========

The SGL walker is a hardened block of the controller's core. It takes NVMe
commands from the transaction layer, reads their scatter-gather lists from host
memory through the transaction layer, asks the translation unit for every
page, and gives the DMA engine one segment request for each translated piece in
byte-offset order. It is built in ASAP7 at 1.0 GHz as a top ``sgl_walker`` with
eight copies of the hardened slice ``sgl_slice``. These notes give what the
chip team needs to place it beside its neighbours. The ports and registers are
specified in the SGL Walker Interface, and the sizes, grid and clocks in the SGL
Walker Specification, sections 7 to 11.

Every layout figure below names the run that made it. The layouts of release
1.1 (commit 0925947) are slice run 16 and top route-27, both from the RTL of
commit a2833c8. Both levels were rebuilt from a clean checkout of commit
c3cade2 by ``make signoff``, which passed all 13 steps with a whole sign-off
run of each (``runs/make_signoff_3.rst``), and again from a clean checkout
of commit 0925947, whose release runs passed with the same layouts, file for
file, and every step with them (``runs/release_1_1.rst``).

The layouts of release 1.0 (commit a25a0ce) were slice run 14 and top
route-23 (``runs/release_1_0.rst``). Route-23 is the ECO stage's clock
levelling on route-21's detailed route, so the two share their floorplan,
grid, pins and scan chains. Route-27 was synthesized again on slice run
16's views and laid out by the flow of release 1.1, with the same outline,
slice channels and pin order by ``make check-floorplan-top``. Sections
3.1, 3.2 and 4.1, and in section 7 the scan inputs' pads and the chains'
parity, give figures measured on route-23, which were not measured again on
route-27; the insertion delays of section 5.2 are route-23's too. Sections
4.2 and 6, the spreads of section 5.2 and the chain lengths of section 7
give route-27's.

2. Hand-off views
=================

``make handoff`` builds both levels and copies the views of each level into a
folder of its own, ``build/handoff/sgl_slice`` and ``build/handoff/sgl_walker``.
The hand-off of release 1.1 was written this way after the release run of
commit 0925947; its manifests are in ``runs/excerpts/handoff_manifests_1_1.txt``
(release 1.0's in ``runs/excerpts/handoff_manifests_1_0.txt``).
Each folder holds the files below, where LEVEL is ``sgl_slice`` or
``sgl_walker``.

==========================  ===================================================  ===========================
File                        Content                                              Source
==========================  ===================================================  ===========================
``LEVEL.gds``               layout                                               ``gds-slice``, ``gds-top``
``LEVEL.lef``               abstract                                             ``views-slice``,
                                                                                 ``views-top``
``LEVEL_ss.lib``,           timing models at SS (0.63 V, 100 C), TT and FF       ``views-slice``,
``LEVEL_tt.lib``,                                                                ``views-top``
``LEVEL_ff.lib``
``LEVEL.v``                 final netlist with scan chains and memory BIST       sign-off run,
                                                                                 ``layout/final.v``
``LEVEL_ss.spef``,          parasitics of the final layout at SS, TT and FF      sign-off run,
``LEVEL_tt.spef``,                                                               ``parasitics/SS.spef``,
``LEVEL_ff.spef``                                                                ``TT.spef``, ``FF.spef``
``LEVEL.MODE_CORNER.sdc``   stand-alone constraints for ``func`` and ``shift``   ``scripts/write_sdc.tcl``
                            at ``ss``, ``tt`` and ``ff``, such as
                            ``sgl_walker.func_ss.sdc``
``LEVEL.limits.toml``       the level's targets                                  copied from ``signoff/``
``LEVEL.pins.tsv``          pin order of the level                               copied from
                                                                                 ``constraints/``
``LEVEL.pin_table.tsv``     pin table of the final DEF                           ``scripts/pin_table.py``
``ir_report.txt``,          static IR drop report of both levels at 1.25 times   ``make ir-report``
``ir_slice.log`` or         the full-load power, with the level's solver log
``ir_top.log``
``MANIFEST.tsv``            size, SHA-256, commit, stage and source of every     ``make handoff``
                            file
==========================  ===================================================  ===========================

The routed netlist holds the scan chains and the memory BIST logic, which is
part of the RTL. The register file of the kit has no layout, so each slice GDS
holds it as an empty cell of its own name. The top's GDS refers to the slice's
cell.

The netlist and the three SPEF files of each level are sign-off's own, taken
from the level's sign-off run (``build/signoff/sgl_slice`` and
``build/signoff/sgl_walker``). Sign-off extracts with one set of RC rules
for every corner, so the three SPEF files of a level are equal. The copy stops unless that run's
``report.json`` names the level's routed DEF by its SHA-256, so the netlist
and parasitics always belong to the layout that is handed off. 

The stand-alone SDC files are written from ``constraints/sgl_slice.sdc`` and
``constraints/sgl_walker.sdc`` in a timing session of sign-off's netlist and
the parasitics of the corner, with the libraries that sign-off timed with. The
port delays count from the register nearest the mean clock arrival, which is a
different register at each corner, so each mode and corner gets its own file.
Each file is then read alone in a new session, which must give the worst setup
and hold slack of the original constraints and of sign-off's reports for that
mode and corner, each within 1 ps.

A source that is missing stops the copy and leaves the folder without its
manifest. The manifest marks the commit with ``-dirty`` when the checkout held
uncommitted changes.

3. Outline and pins
===================

3.1 Outline
-----------

The top die is 353.70 x 485.46 um (171,707 um2) and the slice 147.42 x
113.94 um. The eight slices stand in two columns of four either side of a
north-south spine, which is 46.98 um wide and spans x = 153.36 to 200.34 um.
The west column uses the slice as drawn (R0) and the east column uses it
mirrored about the y axis (MY), so every slice has its pins on the spine edge
(SGL Walker Specification, section 7.5).

The slices stand at the positions below in the routed top DEF of route-30. The
origin is the lower left corner of the placed outline, and DEF's ``N`` and
``FN`` are given as R0 and MY.

=============  ===  ======  ==========  ==========  ===========
Instance       Row  Column  x (um)      y (um)      Orientation
=============  ===  ======  ==========  ==========  ===========
``u_slice_0``  1    west    5.940       5.952       R0
``u_slice_1``  1    east    200.340     5.952       MY
``u_slice_2``  2    west    5.940       125.952     R0
``u_slice_3``  2    east    200.340     125.952     MY
``u_slice_4``  3    west    5.940       245.760     R0
``u_slice_5``  3    east    200.340     245.760     MY
``u_slice_6``  4    west    5.940       365.568     R0
``u_slice_7``  4    east    200.340     365.568     MY
=============  ===  ======  ==========  ==========  ===========

The channels are 5.94 um at the west and east die edges and 5.87 to 6.06 um
between rows and at the south and north edges. The top's own cells stand in
the spine and the channels, and the foot of the spine holds the port
registers, the ring node and the BIST controller.

3.2 Pins
--------

Every signal port of the walker (950 pins) lies on its south edge, at the foot
of the spine, in one run of 46.0 um on M3, M5 and M7 by turns. The transaction
layer's pins are on the west part of the run and the DMA engine's on the east
part, with ``clk`` between them. The resets, the ring and the test ports follow
the DMA engine's pins at the east end of the run. In route-23 the run spans
x = 153.33 to 199.31 um, inside the spine, and ``clk`` stands at
x = 186.35 um, 33.0 um from the west end of the run and 13.0 um from its east
end. The neighbours' wires reach the pins from the south, because the walker
has no signal pins on its other edges. The supply pins are the top's M9 straps
(section 4.1).

The pin order is kept in ``constraints/sgl_walker.pins.tsv``, one line a port
with its interface, field, edge and place counted from the west end of the run.
Within each interface the pins follow the field layout of the SGL Walker
Specification, section 2, from bit 0 upward, with the handshake pins first. The
floorplan stops if the list does not hold every port exactly once in that
order. ``make check-floorplan-top`` on route-23 finds all 950 signal pins on
the south edge and in this file. A change of the neighbours' pin order is
therefore a change of this file and a new layout of the top. The slices keep
their pins on the spine edge, in the bands of
``constraints/sgl_slice.pins.tsv``. The slice's pins meet only the top, so
the chip needs no pin order of its own for them.

4. Bumps and supply
===================

4.1 Bumps and grid
------------------

The walker has one supply, VDD and VSS, with no power switch or second domain.
It expects package bumps on a 50 um array over the whole block, VDD and VSS in
a checkerboard. Bump (i, j), counted from the block's lower left corner, has
its centre at ((i + 0.5) x 50, (j + 0.5) x 50) um and carries VDD where i + j is
even. A bump counts where its 16 um pad lies wholly on the die, so the die of
route-30 holds 7 columns by 10 rows, 35 VDD and 35 VSS bumps. The chip's package must
keep this array and its phase over the block.

Each bump feeds every M9 strap of its net that lies wholly under its pad, at
points 5.4 um apart along the strap. The power grid stage lists these points
in ``bumps.tsv`` (bump, net, layer, x and y in um), 480 for route-30 (210 VDD
and 270 VSS). Sign-off takes them as the top's supply sources from
``signoff/sgl_walker_sources.toml``, which ``make bump-sources`` writes from
that list. ``make check-bump-sources`` writes it again from the grid stage's
list and compares the two. On route-23 they match point for point.

The top grid has the layers below. M8 and M9 carry only the grid, because top
signals stop at M7.

=====  ==========  =================================================================
Layer  Width       Use
=====  ==========  =================================================================
M9     2.0 um      vertical VDD and VSS straps in turn, 6.2 um a pair, which are
                   the supply pins and carry the bumps
M8     2.0 um      horizontal VDD and VSS straps in turn, 6.2 um a pair, with vias
                   to M9 at a cut pitch of 0.114 um
M7     0.544 um    straps in pairs every 10.8 um over the spine and channels, and
                   every 5.4 um over the slices with a pair on each slice's centre
                   line, landing on the slices' M6 supply pins
M1,    0.018 um    rails of the top's own rows at a pitch of 0.54 um, joined to M7
M2                 at a cut pitch of 0.078 um
=====  ==========  =================================================================

The slice's supply pins are its M6 straps of 0.288 um every 5.4 um, with M5
straps, M2 followpins and M1 rails below them (SGL Walker Specification,
section 8.2).

4.2 Static IR drop
------------------

The specification allows a static drop of 3% per rail at 1.25 times the power
of the sustained full-load workload, with all eight slices streaming. Because
the drops of the two levels add, the limit is shared 1.0% to the slice and
2.0% to the top (SGL Walker Specification, section 8.3). Sign-off reads the
drop at 1.0 times the power, which holds the slice to 0.8% and the top to
1.6%. The drop in the package and above the bumps is outside this budget.

The measured drops are listed below. The sum is the drop of the top at the
worst slice plus that slice's own drop, against the total of 3%.

=====  ======  ======  ======  ======  ============================================
Level  Load    VDD     VSS     Limit   Run
=====  ======  ======  ======  ======  ============================================
slice  1.0 x   0.48%   0.47%   0.8%    slice run 16, whole sign-off run
top    1.0 x   1.45%   1.13%   1.6%    route-27, whole sign-off run
top    1.25 x  1.79%   1.20%   2.0%    ``make ir-report`` on route-27
slice  1.25 x  0.65%   0.63%   1.0%    ``make ir-report`` on slice run 16 in
                                       route-27
sum    1.25 x  2.43%   1.83%   3.0%    ``make ir-report`` on route-27, worst
                                       placement
=====  ======  ======  ======  ======  ============================================

These figures come from the release run of commit 0925947
(``runs/release_1_1.rst``). Release 1.0's route-23 gave the same but for the
drop on VSS at 1.0 times the power, 0.98% (``runs/release_1_0.rst``); the
larger cells of route-27's repair at the coupling bounds draw the
difference.

The project's own report at 1.25 times the load, and how it compares with
sign-off's solver, are recorded in ``runs/ir_reconcile.rst``. The earlier
sign-off figures come from ``runs/slice_signoff_2.rst`` and
``runs/top_signoff_1.rst``, and the design of the top grid and its earlier
drops from ``runs/top_power_grid.rst``. The project's own report takes the
bumps as ideal feeds without bump or package resistance, and no dynamic drop
or current density was judged, since ASAP7 gives no current limits.

5. Clocks and resets
====================

5.1 Clocks
----------

The neighbours share the clocks below with the walker.

============  ==========  ==========  ===============================================
Clock         ``func``    ``shift``   Shared with
============  ==========  ==========  ===============================================
``clk``       1.0 GHz     100 MHz     transaction layer, translation unit, DMA
                                      engine
``ring_clk``  200 MHz     100 MHz     the register ring's other nodes
============  ==========  ==========  ===============================================

The two clocks are asynchronous to each other in ``func``, and the walker
crosses between them only inside its ring node. In ``shift`` both clocks come
from their own pins at one period, and the paths from ``clk`` to ``ring_clk``
are timed as between related clocks. The paths from ``ring_clk`` to ``clk``
keep their 1.0 ns bound without a hold check in both modes, because no scan
link runs that way (section 6). The port budgets of the walker count from the
mean arrival of ``clk`` at the walker's own registers, which lie one clock
tree below its ``clk`` pin. The chip's clock tree must therefore reach the
walker's ``clk`` pin earlier than the neighbours' registers by the insertion
delay of section 5.2, so that registers on both sides of the boundary see the
same edge.

5.2 Clock tree, insertion delay and skew
----------------------------------------

``clk`` enters at the foot of the spine. A root buffer at the pin and three
trunk buffers climb the spine's centre line on M5 to the split, midway between
the four rows, where two networks start. The slice network is fixed. The
split drives one branch buffer for rows 1 and 2 and one for rows 3 and 4 on
M7, and each branch drives one leaf buffer per row on the centre line, level
with that row's two slice clock pins, which lie 24.07 um to either side. A
leaf drives only its two pins. The top's registers hang on one root per row,
all at the split, and each root has a tree of its own below it, built without
useful skew. In route-21 the one register of row 4 joins row 3, so three roots
serve 590, 550 and 437 sinks, and the 91 clock gates have trees of their own
below them.

At the clock tree stage each row's mean arrival is set 214 ps after the mean
of the slice clock pins (at SS, midway between early and late) by pad buffers
ahead of its root and steps in the root's size, so that routed the top's
registers come level with the slices' own (216 ps after the pin in the
slice's SS view). The ECO stage then evens the network on the extracted
wires of the routed top, sizing the branches, the leaves and the register
roots. The slice network, the register roots and the register trees with
their clock gates are held from the other repairs, and every cell of the
register trees is RVT, since the tree builder is barred from the other
flavours. Route-35's gates and the leaves behind them were SLVT and its other
trees RVT, so its registers spread 31.0 ps at FF against 24.1 ps at SS;
route-41's spread 19.8 ps at FF and 17.4 ps at SS on parasitics equal to
sign-off's. In route-21 the ECO stage took the slice pins from 16.5 ps to
3.1 ps apart (``clk_branch_high`` to BUFx10) and the rows'
means from 27.4 ps to 23.7 ps apart (``clk_registers_1`` to BUFx24), on the
flow's own extraction. Route-23 adds a levelling of the register network on
the extracted wires of the routed top: pad buffers and size steps at the
row roots, and then at the leaf groups, which took the rows' summed distance
from 34.7 ps to 0.3 ps and the leaf groups' spread from 53.9 ps to 26.5 ps.
``ring_clk`` has a tree of its own from its pin. The design of the tree and
its earlier runs are recorded in ``runs/top_clock_tree.rst``.

The insertion delays below were measured on route-23 by ``make
clock-insertion`` with the netlist, parasitics and ``func`` constraints of
its sign-off run, in one timing session per corner with the kit's Liberty of
that corner and the slice's views. Each figure is the mean of the early and
late arrival of the rising edge at a clock pin, with the 5% OCV derates, and
a range gives the earliest and the latest pin. These sessions measure the
clock alone. Their worst slacks are not sign-off's, whose port budgets count
from a mean arrival that takes in the slices' clock pins as well (on
route-21, +11.9 ps of setup at SS against sign-off's +10.5 ps).

============  ======  ===============================  ==========  ===================================
Clock         Corner  Insertion to top registers       Skew at     Slice clock pins
                                                       top
                                                       registers
============  ======  ===============================  ==========  ===================================
``clk``       SS      548.9 ps (534.5 to 560.5)        26.0 ps     341.2 to 350.6 ps, spread 9.3 ps
``clk``       TT      401.5 ps (389.1 to 417.8)        28.7 ps     259.8 to 269.1 ps, spread 9.3 ps
``clk``       FF      316.6 ps (303.8 to 336.3)        32.5 ps     210.3 to 219.8 ps, spread 9.5 ps
``ring_clk``  SS      189.1 ps (180.0 to 192.3)        12.3 ps
``ring_clk``  TT      131.9 ps (130.1 to 133.1)        3.0 ps
``ring_clk``  FF      99.8 ps (97.8 to 102.1)          4.3 ps
============  ======  ===============================  ==========  ===================================

``make clock-report`` times the routed top with the same measure, on
parasitics equal to sign-off's. On route-27 in the release run of commit
0925947 it gives the spreads below against the specification's targets of
30 ps at the top's registers and 10 ps between the slice clock pins (SGL
Walker Specification, section 9.2).

============  ======  ======================================  ==================
Clock         Corner  Top registers                           Slice clock pins
============  ======  ======================================  ==================
``clk``       SS      21.1 ps, met (mean 553.6 ps)            1.6 ps, met
``clk``       FF      26.3 ps, met (mean 316.5 ps)            6.9 ps, met
``ring_clk``  SS      3.8 ps, met
``ring_clk``  FF      7.5 ps, met
============  ======  ======================================  ==================

Route-27's ECO stage levels the register tree at SS and FF on sign-off's
extraction, and again after its repairs (``runs/top_clock_tree.rst``). On
release 1.0's route-23 the project's own extraction, which lacked the via
resistance, gave 24.4 ps at SS and 28.7 ps at FF, and sign-off's parasitics
26.0 ps and 32.5 ps, over the 30 ps at FF.

Inside each slice the registers lie 197.8 ps (SS) and 123.7 ps (FF) behind the
slice clock pin on average (``make clock-report`` on slice run 14, and the
same on slice run 16). By the sessions above, the mean arrival at the
slices' registers on route-23 was therefore about 544 ps at SS and 339 ps
at FF, against 549 ps and 317 ps at the top's registers. On route-27 the
slice clock pins lie at a mean of 365.4 ps (SS) and 224.9 ps (FF), which
puts the slices' registers at about 563 ps and 349 ps, against 553.6 ps and
316.5 ps at the top's registers (``make clock-report``).

5.3 Core reset
--------------

``rst_n`` is the core reset and ``ring_rst_n`` the ring reset. Both are
asynchronous, active low, and must be held low for at least 8 cycles of their
own clock. Each passes a two-flop synchronizer at the foot of the spine, in its
own domain.

The core reset is the reset of the controller's whole core clock domain. The
transaction layer, the translation unit and the DMA engine must be reset by the
same reset, and must drop every outstanding request from the walker in it. No
completion, translation response or DMA credit of an earlier life may reach the
walker after the reset, because the walker reissues its tags and restarts its
DMA credit count at 32. The DMA engine restarts its own count at 32 in the same
reset.

The synchronized reset passes the same number of registers to every slice and
to the top's logic, so the whole core leaves reset on one edge. The events
after ``rst_n`` rises are listed below. Edge 0 is the first rising edge of
``clk`` at which the synchronizer samples ``rst_n`` high, and an event at edge n
is seen just after that edge (SGL Walker Interface, section 4.1).

=====  ==========================================================================
Edge   Event
=====  ==========================================================================
2      the reset at the slices' pins goes high
3      the slices' logic and the top's logic leave reset together
5      every slice raises ``rst_done``
6      ``cmd_ready``, ``cpl_ready`` and ``xlt_rsp_ready`` rise, so the first
       transfer is taken at edge 7
9      the first command credits leave the slices, one a cycle for each of the
       12 contexts, until edge 20
11     the first credit is in the top's counters, a command waiting in the port
       register is sent to its slice, and ``cmd_ready`` rises again, so a second
       command is taken at edge 12
=====  ==========================================================================

When ``rst_n`` falls, every register of the top and of the slices takes its
reset value at edge 4, counted from the edge at which the synchronizer samples
``rst_n`` low, and the ports show their reset values from then on.

5.4 Ring reset
--------------

``ring_rst_n`` resets only the ring side of the ring node. Counting as edge 0
the ``ring_clk`` edge at which its synchronizer samples ``ring_rst_n`` low, the
ring side takes its reset values at edge 2, and ``ring_out_valid`` is low until
the ring side leaves reset. After ``ring_rst_n`` rises, packets that arrive in
the two ``ring_clk`` cycles that the synchronizer takes are neither forwarded
nor answered. The ring side then waits until it has seen the core's acknowledge
low for three cycles before it sends its first request into the core. A request
taken meanwhile is held and then served, so the first read after a ring reset
is answered in 12 ``ring_clk`` cycles (SGL Walker Interface, sections 4.3 and
4.4).

5.5 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other running. The outcomes are listed below.

==========================  ======================================  ======================================
Item                        Core reset alone                        Ring reset alone
==========================  ======================================  ======================================
ports on ``clk``            reset values from edge 4 after the      run on
                            fall (5.3) until the ports open again
packets for other nodes     forwarded unchanged one ``ring_clk``    lost, since nothing is forwarded
                            cycle later
request for ``RING_NODE``   answered with error set and data        lost, and never answered
                            zero, in its own slot one cycle later
                            while the ring side sees the
                            core-reset level
access already open         answered with error set and data zero   abandoned without a response. A write
                                                                    that has reached the core side takes
                                                                    effect, and the core side ends its
                                                                    handshake alone.
memory BIST                 a running test stops, and               runs on, and its result is read after
                            ``BIST_CTRL`` and the fail bits read    the ring reset
                            zero
slice counters, ``STATUS``  cleared                                 kept
neighbours on ``clk``       reset together with the walker          no action
==========================  ======================================  ======================================

An access open at any time from 4 ``ring_clk`` cycles after ``rst_n`` falls
until the core-reset level clears is answered with error set and data zero. The
level clears only after the ring side has acknowledged it, after the core has
left reset, so requests are still refused with an error for at most 10
``ring_clk`` cycles after edge 3 of section 5.3. Software that finds an error
after a core reset reads ``ID`` (0x0000) again until it answers without error
(SGL Walker Interface, section 4.2). Packets of other nodes that pass the
walker during its ring reset are lost too, so a ring reset of the walker alone
disturbs the whole ring.

In ``shift`` and capture (``test_mode`` high) both reset synchronizers pass
their reset pins straight through, so the tester controls the resets directly.

6. Boundary timing
==================

Every port of the walker is timed with a BUFx2 of the RVT library as its
driver and a load of 10 fF, a neighbour's input pin and about 50 um of wire.
Each interface's budget is the time outside the walker, counted from the mean
clock arrival at the walker's registers (SGL Walker Specification,
section 11.3). For an input it holds the neighbour's clock-to-output and the
wire to the walker's pin, and for an output the wire from the walker's pin and
the neighbour's setup. The budgets are set in ``constraints/sgl_walker.sdc``
and sign-off holds that file to the ``[[timing.port]]`` entries of
``signoff/sgl_walker.limits.toml`` (``func``) and ``signoff/sgl_walker.toml``
(``shift`` and the test ports). ``shift`` keeps the budgets of ``func`` as
absolute times. The walker keeps the rest of the period, less the setup
uncertainty, for its own side. The budgets are listed below, with what is left
inside the walker in ``func``.

=======================  ===================================  ============  ===========  ===========  ==========
Interface                Ports                                Clock         ``func``     ``shift``    Inside,
                                                                                                      ``func``
=======================  ===================================  ============  ===========  ===========  ==========
command in               ``cmd_valid``, ``cmd_data``,         ``clk``       450 ps       450 ps       520 ps
                         ``cmd_ready``
completion in            ``cpl_valid``, ``cpl_data``,         ``clk``       450 ps       450 ps       520 ps
                         ``cpl_tag``, ``cpl_ready``
descriptor read out      ``drd_valid``, ``drd_data``,         ``clk``       500 ps       500 ps       470 ps
                         ``drd_ready``
translation, both ways   ``xlt_req_*``, ``xlt_rsp_*``         ``clk``       400 ps       400 ps       570 ps
DMA request out          ``dma_valid``, ``dma_data``,         ``clk``       550 ps       550 ps       420 ps
                         ``dma_credit``
register ring            ``ring_in_*``, ``ring_out_*``        ``ring_clk``  2.0 ns       2.0 ns       2.97 ns
scan in                  ``scan_in[7:0]``                     ``clk``       500 ps       500 ps
scan out                 ``scan_out[7:1]``                    ``clk``       not timed    500 ps
scan out, chain 0        ``scan_out[0]``                      ``ring_clk``  not timed    500 ps
core reset               ``rst_n``                            ``clk``       1.0 ns from  500 ps
                                                                            the pin
ring reset               ``ring_rst_n``                       ``ring_clk``  1.0 ns from  500 ps
                                                                            the pin
=======================  ===================================  ============  ===========  ===========  ==========

The setup uncertainty is 30 ps and the hold uncertainty 8 ps in every mode.
The walker's views are signed off at SS (0.63 V, 100 C) for setup and at SS and
FF for hold, with 5% OCV. In ``func`` the resets are asynchronous, and each
path from a reset pin is bounded to 1.0 ns from the pin without a hold check.
In ``func`` the links from ``scan_in`` into slice 0 and from each slice's
``scan_out`` to the next slice's ``scan_in`` carry no data and are timed over
two cycles. ``scan_en`` and ``test_mode`` are held constant in each timed mode,
so a change of either is not timed.

Inside the ring node the paths from ``clk`` to ``ring_clk`` are bounded to
1.0 ns without a hold check in ``func``, and are timed as between related
clocks in ``shift``, which covers chain 0's link through its lockup latch into
the first ``ring_clk`` flop. The paths from ``ring_clk`` to ``clk`` keep their
1.0 ns bound without a hold check in both modes, because no scan link runs
that way. These exceptions are set in ``constraints/sgl_walker.sdc``.

Sign-off's worst slacks on route-27, from its release run in the release
run of commit 0925947 (``runs/release_1_1.rst``), are listed below beside
route-23's, release 1.0's.

=========  ======  ==========  ==========  ==========  ==========
Mode       Corner  Setup       Hold        Setup       Hold
                   route-27    route-27    route-23    route-23
=========  ======  ==========  ==========  ==========  ==========
``func``   SS      +97.0 ps    +21.9 ps    +21.8 ps    +20.8 ps
``func``   TT      +189.5 ps   +14.5 ps    +158.4 ps   +11.9 ps
``func``   FF      +240.1 ps   +9.2 ps     +228.7 ps   +7.5 ps
``shift``  SS      +307.8 ps   +21.9 ps    +124.1 ps   +20.8 ps
``shift``  TT      +519.1 ps   +14.5 ps    +423.5 ps   +11.9 ps
``shift``  FF      +630.1 ps   +9.2 ps     +587.2 ps   +7.5 ps
=========  ======  ==========  ==========  ==========  ==========

Route-27's ECO stage repairs with every coupling capacitance counted twice
for setup at SS and none for hold at FF (section 10.2), which leaves the
margins above at sign-off's single count. On route-23 the worst setup path
was a boundary path, from ``dma_credit`` into
``u_dma_merge.credit_return`` behind five hold buffers, and the worst hold
path, +7.5 ps at FF in both modes, a scan link of the top's own segment,
from a register of the DMA merge buffers of row 4 to the scan input of a
spine register of the descriptor read arbiter. Route-27's worst paths have
not been read for these notes.

7. Scan
=======

Every flop of the walker is a scan flop, and the walker has eight chains. Chain
i starts at ``scan_in[i]``, passes chain i of slices 0 to 7 and then the top's
own segment i, and ends at ``scan_out[i]``. Chain 0 ends with the ``clk``
flops, a lockup latch on ``clk`` and then the ``ring_clk`` flops. The chains
are loaded in ``shift`` with ``scan_en`` and ``test_mode`` high and both clocks
at 100 MHz from their own pins. Each chain holds 9,239 or 9,240 flops, so a
load takes about 92 us (SGL Walker Specification, section 10.2).

``scan_in`` and ``scan_out[7:1]`` are timed to ``clk`` and ``scan_out[0]`` to
``ring_clk``. In ``shift`` the tester must drive the two clocks at one period.
The shift simulation of ``make checks`` passes on route-23's routed netlist
with ``ring_clk`` in phase with ``clk`` and 2 ns before or after it at the
pins. Larger offsets were not simulated.

Each ``scan_in`` port feeds slice 0's scan input directly from the foot, so the
hold of that link rests on the slice network's late arrival alone. The global
route stage (``flow/sgl_walker/grt.tcl``) therefore pads each link with BUFx2
buffers beside the slice pin until its hold slack reaches 50 ps, with at most
four. In route-23 ``scan_in[0]`` to ``scan_in[6]`` carry two pads each and
``scan_in[7]`` one.

The test ports are driven as below in each phase of a test.

=============  ============  ===============  ===========================================
Phase          ``scan_en``   ``test_mode``    Clocks
=============  ============  ===============  ===========================================
``func``       0             0                1.0 GHz and 200 MHz, asynchronous
shift          1             1                both 100 MHz from their own pins, at one
                                              period
capture        0             1                from the tester, as in shift
=============  ============  ===============  ===========================================

``test_mode`` opens every clock gate and passes both resets straight from their
pins, and ``scan_en`` selects the scan input of every flop. In capture the
clock gates stay open and the flops take their functional inputs. Only
``func`` and ``shift`` are timed modes, and ``scan_out`` is not timed in
``func``. A capture is therefore timed neither at speed nor between ``clk``
and ``ring_clk``, and the tester must mask captures on paths between the two
clocks.

The chains of route-23 hold the flops below (SGL Walker Specification,
section 10.2). The top segments are those that ``make check-scan-top`` traces
on route-23, and the slice chains those of slice run 14. The shift simulation
traced the same full chains through route-23's routed netlist. On route-27
in the release run of commit 0925947, ``make check-scan-top`` traced top
segments of the same lengths, with the lockup latch on ``clk`` in chain 0,
and the slice chains of slice run 16 have the same lengths.

=====  ===============  ========================================  ==========
Chain  Slice chains     Top segment                               Full chain
=====  ===============  ========================================  ==========
0      8 x 995          1,280 (1,127 ``clk``, 153 ``ring_clk``)   9,240
1      8 x 996          1,272                                     9,240
2      8 x 995          1,279                                     9,239
3      8 x 996          1,271                                     9,239
4      8 x 995          1,279                                     9,239
5      8 x 996          1,271                                     9,239
6      8 x 995          1,279                                     9,239
7      8 x 996          1,271                                     9,239
=====  ===============  ========================================  ==========

Every link runs from a flop's inverted output to the next scan input, so each
chain inverts the data once per flop, and the tester takes each chain's parity
from the netlist. In route-23 chains 0 and 1 give their data out as it went
in, and chains 2 to 7 give it out inverted. Each scan port has 500 ps in
``shift``, counted from the mean arrival of its clock at the walker's
registers (section 6).

8. Memory BIST
==============

Memory BIST tests all 80 register files at once with March C-. It is run over
the register ring in ``func`` with the steps below. The packets are the 56-bit
ring packets of the SGL Walker Specification, section 2.9, for the default
``RING_NODE`` of 0x10.

=====  ==============================================  ====================  ===============================
Step   Access                                          Request packet        Response packet
=====  ==============================================  ====================  ===============================
1      write 0x00000001 to ``BIST_CTRL`` (0x0004)      0x50000400000001      0xD0000400000000
2      read ``BIST_CTRL`` until bit 9 (done) is set    0x10000400000000      0x90000400000200 when every
                                                                             macro passed, 0x90000400000600
                                                                             when one failed
3      read ``BIST_FAIL0`` to ``BIST_FAIL2``           0x10000800000000,
       (0x0008 to 0x0010) when bit 10 (fail) is set    0x10000C00000000,
                                                       0x10001000000000
=====  ==============================================  ====================  ===============================

``BIST_CTRL`` holds start in bit 0, busy in bit 8, done in bit 9 and fail in
bit 10. Busy rises in the cycle after the start reaches the controller, and a
start clears done and fail. ``BIST_FAIL0`` to ``BIST_FAIL2`` hold one bit for
each macro, bit 10 k + m for macro m of slice k. Macros 0 to 7 of a slice are
its descriptor banks (bank b has its low lane at 2 b and its high lane at
2 b + 1), and macros 8 and 9 its segment store. The fail bits hold until the
next test ends or the core is reset (SGL Walker Interface, section 5).

The walker refuses commands (``cmd_ready`` low) from the start until the test
ends. It first waits until every command in flight has finished and every
slice has been idle for 8 cycles, and then runs the test. Done is set 1,302
``clk`` cycles after the start at the earliest. Completions and translation
responses are still taken during the test, and ring accesses are served. A
start written while a test runs is ignored. A read of ``BIST_CTRL`` is
answered 9 ``ring_clk`` cycles after its request (SGL Walker Interface,
section 4.4).

9. Parameter RING_NODE
======================

``RING_NODE`` is a 5-bit parameter of ``sgl_walker`` that gives the walker's
node number on the register ring, 5'h10 by default. The walker takes every
request whose node field equals ``RING_NODE`` and forwards every other packet
one ``ring_clk`` cycle later. The number must be unique on the ring. The top's
hand-off views are built with the default value. Another value needs the top to
be synthesized and laid out again, while the slices stay as they are.

10. Known limits
================

10.1 In operation
-----------------

The walker has the limits below, which the neighbours and the controller's
firmware must respect.

* A command describes at most 16 MiB. A range that would end past 2^24 bytes
  ends the command with an error. A zero-length final or error request of a
  command that has described exactly 16 MiB carries offset 0 (SGL Walker
  Specification, section 4.5).
* Command tags must be unique among the commands in flight in the whole walker.
  This is not checked.
* Each slice holds 12 active commands. A command for a slice whose contexts are
  all busy waits at the top and holds back the commands behind it, for every
  slice.
* A command has at most 4 descriptor reads (64 descriptors) in flight at a
  time, so a single command fetches at most 64 descriptors per round trip of
  the host read.
* Completions and translation responses are never back-pressured after reset
  done. Each read must return exactly its beats, and each translation request
  exactly one response.
* The DMA engine must return exactly one credit for each request and never
  more, since the walker's credit counter does not check for it.
* The ring node serves one access at a time and refuses a second one with an
  error. Accesses open from 4 ring cycles after ``rst_n`` falls until 10 ring
  cycles after the core leaves reset are answered with an error. Packets in the two ring cycles after ``ring_rst_n``
  rises are lost.
* Commands are refused while memory BIST runs.
* A slice holds at most 125 pieces in its 128-slot segment store. A piece is
  taken only while a slot group is free, even where its command's current
  group has room, so once every group is allocated the last one takes a
  single piece. The testbench's store-fill phase shows it, and the
  throughput targets are met with it (``runs/mutant_survivors.rst``).
* With the core clock at 40 ns, a ring reset that starts before the core
  side has raised its acknowledge of a slice register read lets that late
  acknowledge answer the first read after the reset, which then returns
  wrong data. It was seen in simulation only with the core clock far below its
  specified 1.0 GHz, where the acknowledge falls long before a ring reset of
  8 cycles ends.

10.2 Of this release
--------------------

This release has the limits below.

* Crosstalk is not analysed by sign-off, and the router's buffering against it
  is turned off. The project's own bound, ``make crosstalk``, times both levels
  with each coupling capacitance counted twice for setup at SS and not at all
  for hold at FF, and both ECO stages repair at it. In the release run of
  commit 0925947, slice run 16 and route-27 meet it on the check's own timer
  in every session, each at +5 ps or more (top ``func`` SS +10.4 ps of setup,
  hold +5.5 ps; slice +26.0 ps and +10.3 ps; ``runs/release_1_1.rst``). It is a bound on
  the delay, not a noise analysis: no glitch on a quiet net was judged.
  Release 1.0's route-23 missed it by -193.5 ps of setup at the top and
  -1.3 ps of hold in the slice (``runs/crosstalk.rst``).
* The repair at the coupling bound leaves the top with 29.0% of its cells in
  SLVT (specification: at most 35%) and 16% more cell area than release
  1.0's route-23, for 0.5% more power on the workload and a drop on VSS of
  1.13% against 0.98% (``runs/release_1_1.rst``, section 3).
* The kit's Liberty of the sequential cells gives each clock gate's clock arc
  a condition on its enable and SE. Timed with it in ``shift``, a clock gate
  whose SE is held at 1 passes no rising edge, and the registers behind it go
  untimed. Sign-off, and the hand-off's SDC checks, time with sign-off's own
  copies of these libraries, whose clock gate arcs carry no condition, so an
  integrator must time ``shift`` with the same correction.
* The register file has a typical-only timing view, which the flow derates by
  10%, so every figure of a path into or out of a register file is an
  estimate.
* Capture is not a timed mode (section 7).
* No bump or package resistance, dynamic drop or current density was judged
  (section 4.2).
