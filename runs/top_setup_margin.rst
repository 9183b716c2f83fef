===================
Top setup margin
===================

Sign-off's setup slack at the top fell from +44.5 ps on route-14 to +18.3 ps
on route-16, the two runs between which the grid gained its denser M7
straps over the slices and the wider via stacks in the spine. The five worst
paths of each mode at SS on route-16 are in
``excerpts/sgl_walker_route16_worst_setup.txt``.

1. What the grid took
=====================

Every endpoint's worst setup slack was timed again in OpenSTA from
sign-off's own netlist, parasitics and effective constraints of both runs
(``timing/MODE/SS/effective.sdc``, ``parasitics/SS.spef``), and the 680
endpoints of func and 693 of shift that both runs list were compared. The
median endpoint lost 1.7 ps in func and 3.2 ps in shift, so the grid took
little from the paths at large. The losses gather in two groups, listed
below.

==================================  ===========  =============  ==========================================
Endpoints                           Route-14     Route-16       Cause
==================================  ===========  =============  ==========================================
``scan_in[5..7]`` into the first    +65.1 to     +18.3 to       the port's 500 ps budget and a wire from
flops of the top's own segments     +140.8 ps    +29.6 ps       the foot to rows 3 and 4, rebuffered
                                                                anew in each run
``cpl_valid`` into the completion   +69.0 to     +41.2 to       three hold buffers on the D input where
router's ``slice_cpl_data``         +152.9 ps    +67.9 ps       route-14 had one (about 52 ps), for the
                                                                port's zero minimum delay against
                                                                registers 47 ps later than the mean
==================================  ===========  =============  ==========================================

Route-16 holds 3,332 hold buffers against 2,977 on route-14. At
``u_cpl_router.slice_cpl_data[189]`` sign-off reads +56.2 ps of hold at FF,
so two of its three buffers are more than sign-off asks. Neither group is
the grid's doing, and the straps and via stacks stay as they are.

2. Later runs
=============

The new scan order (route-17 on) takes the first group away: ``scan_in``
now feeds slice 0's scan inputs at the foot. The second group's cause, port
registers clocked later than the registers' mean, came back worse with the
new clock tree, as the table below shows. Every figure is sign-off's, at SS
for setup and FF for hold.

=========  =========  =========  ====================================================
Run        Setup      Hold       Worst setup path and its cause
=========  =========  =========  ====================================================
route-14   +44.5 ps   +4.3 ps    ``cmd_data[136]`` into ``cmd_ready``
route-16   +18.3 ps   +8.5 ps    ``scan_in[5]`` across the die (first group)
route-18   +7.1 ps    -6.3 ps    ``cpl_valid`` into ``slice_cpl_data``; the
                                 ring node's crossing at +7.3 ps against its 1.0 ns
                                 bound, after shift-mode hold repair on it
route-21   +10.5 ps   +7.6 ps    ``dma_credit`` into ``credit_return`` behind five
                                 hold buffers (186 ps)
route-23   +21.8 ps   +7.5 ps    ``dma_credit`` into ``credit_return``; rows and
                                 leaf groups levelled on the extracted wires
=========  =========  =========  ====================================================

Route-18's hold miss was on the new links from ``scan_in`` into slice 0, and
its crossing margin went to hold buffers that shift mode had asked for on
the crossing from ``ring_clk`` to ``clk``. Route-21 keeps that crossing
bounded in both modes and pads the scan links at global route, which mended
both. Its worst paths are in ``excerpts/sgl_walker_route21_worst_setup.txt``.

What is left is the port paths. The input ports have a minimum delay of 0 ps
against the registers' mean arrival, and on route-21 the registers spread
50.0 ps at SS (``make clock-report``), with row 1, which holds the foot's
port registers, about 27 ps later than the other rows before the ECO stage.
Hold repair therefore pads the port inputs, and the pads come off their
setup. Route-18, whose rows the ECO stage brought within 4.8 ps, had 28.3 ps
of spread. The margin is to be recovered at that cause, by rows aligned on
the routed wires with pads as well as root sizes, which the ECO stage does
not yet do; the grid is not the cause and stays as it is.

Route-23 adds that alignment (``top_clock_tree.rst``). The ECO stage now
levels the register rows and then the leaf groups on the extracted wires,
with pad buffers as well as size steps, and the registers' spread at SS fell
from 50.0 ps to 24.4 ps. Sign-off's setup slack rose from +10.5 ps to
+21.8 ps on the same detailed route, with the same worst path, in the clean
``make signoff`` run of commit 8cc8f2a (``make_signoff_1.rst``). Hold stays
at +7.5 ps at FF, above sign-off's limit with its 8 ps uncertainty.
