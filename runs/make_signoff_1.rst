==========================================
Clean ``make signoff`` run, commit 8cc8f2a
==========================================

``make signoff`` rebuilt both levels from RTL to GDS and judged them, in a
fresh clone of commit 8cc8f2a whose ``build/`` was a link to an empty folder.
The machine had 15 cores and 47 GB, and the run started at 13:40. Beside it
ran the slice's release run, which passed
(``excerpts/sgl_slice_release.txt``), and, for its first
25 minutes of the top's sign-off, a release run of the top that was then
stopped to leave the cores to the sign-off run.

1. Steps
========

The steps and their results are listed below, as the run's summary printed
them.

==================  ========  ========  ==================================================
Step                Result    Time      Note
==================  ========  ========  ==================================================
build-slice         pass      338 s     slice to GDS, ECO stage and views
signoff-slice       pass      3,265 s   ``SIGNOFF PASS sgl_slice``, beside the top's build
build-top           pass      1,308 s   top to GDS, ECO stage and views: route-23
bump-sources        FAIL      9 s       the regenerated file's header named another file
signoff-top         pass      7,361 s   ``SIGNOFF PASS sgl_walker``
floorplan-slice     pass      2 s       checks of the slice's floorplan
scan-top            pass      9 s       the top's chain order
checks              pass      84 s      scan shift, unknown outputs, BIST
floorplan-top       pass      73 s      checks of the top's floorplan
flat-timing         pass      2,542 s   both levels flat, both modes, SS and FF
clock-report        pass      130 s     insertion and skew of both levels
ir-report           pass      1,553 s   static drop at 1.25 times the load
crosstalk           FAIL      3,609 s   the coupling bounds (section 5)
==================  ========  ========  ==================================================

The run ended at 18:55 with the line below. Of its two failed steps the
feed point check failed on its own file name (section 3), and the crosstalk
bound is a listed miss (section 5).

::

    make signoff: FAIL, 11 of 13 steps passed in 314 min; failed: crosstalk bump-sources; not run: 0

2. Layouts
==========

The slice came out as slice run 14, whose sign-off figures it repeats
exactly, and the top as route-23: its routed DEF has the SHA-256 prefix
d68884294c40b8c0, the same as route-23 built twice in the working checkout
from route-21's detailed route. The digests of this run's main files are
below.

=====================================  ================
File                                   SHA-256 prefix
=====================================  ================
``build/sgl_slice/final.def``          6a6a79abcc09c7f1
``build/sgl_slice/final.gds``          f1589f15d1286312
``build/sgl_walker/7_route.def``       d68884294c40b8c0
``build/sgl_walker/8_final.gds``       e39d76bb4c47dbd8
=====================================  ================

3. Feed point check
===================

``check-bump-sources`` regenerates the sign-off feed points from the grid
stage's bump list and compares them with ``signoff/sgl_walker_sources.toml``.
It failed on the second line alone, the file's banner, which carries the
name of the file written, since the step wrote it as ``sources.toml``::

    2c2
    < # sources.toml          Bump feed points of the top, generated
    ---
    > # sgl_walker_sources.toml Bump feed points of the top, generated

The 192 VDD and 240 VSS points are equal. Commit eb25a59 writes the file
under the committed name. ``make check-bump-sources`` of that commit then
passes on this run's grid, and fails on a copy of the committed file with
one point moved by 0.1 um.

4. Sign-off
===========

Both whole runs passed. Their check lists are in
``excerpts/sgl_slice_signoff_3.txt`` and ``excerpts/sgl_walker_signoff_3.txt``,
and their main figures are below beside the earlier runs of the same levels.

======================  ============  ============  ============  ============
Figure                  Slice run 14  Slice, this   Route-21      Route-23,
                        (whole run)   run           (whole run,   this run
                                                    drc not
                                                    ended)
======================  ============  ============  ============  ============
setup slack, SS         +60.0 ps      +60.0 ps      +10.5 ps      +21.8 ps
hold slack              +10.0 ps      +10.0 ps      +7.6 ps       +7.5 ps
static drop, VDD        0.48%         0.48%         1.45%         1.45%
static drop, VSS        0.47%         0.47%         0.98%         0.98%
power on the workload   42.9 mW       42.9 mW       352.2 mW      352.2 mW
drc markers judged      0             0             no verdict    0
======================  ============  ============  ============  ============

The top's worst setup path is still ``dma_credit`` into
``u_dma_merge.credit_return`` (func, SS). Its worst hold path, +7.5 ps at FF
in both modes, is a scan link of the top's own segment, from a DMA merge
buffer register of row 4 into a spine register of the descriptor read
arbiter. The top's drc check ran the deck on 353 of the die's 1,764
windows, and found no marker in the rules that it judges; 588,612 markers lie
in the 15 rules that stock blocks break too. The drc check took 7,347 s of
the run's 7,361 s.

The top's mutant check caught 26 of 30 mutants over all modules and 17 of 20
in control logic, against bars of 85% and 70%, and the slice's 27 of 30 and
18 of 20. The survivors, and the testbench phases that now catch nine of
them, are recorded in ``mutant_survivors.rst``.

5. Own checks
=============

The project's own checks of the same layouts gave the results below.

=================  ======  =====================================================
Step               Result  Figures
=================  ======  =====================================================
floorplan-slice    pass    outline 144.18 x 110.70 um (core), aspect 1.30,
                           utilization 55.0%; 892 pins in 10 bands; 7,964
                           scan flops on eight chains of 995 and 996
scan-top           pass    eight chains in the specified order, 10,202 top
                           flops, the lockup latch on ``clk`` in chain 0
checks             pass    scan shift of every chain through both routed
                           netlists, with ``ring_clk`` in phase and 2 ns
                           before and after ``clk``; no unknown output after
                           reset on RTL, synthesized and routed netlists of
                           both levels; BIST on both final netlists
floorplan-top      pass    channels 6.88 to 7.10 um; 950 of 950 pins on the
                           south edge in the committed order; SLVT 8.6% of
                           38,696 top cells and 4.8% of 41,138 slice cells
flat-timing        pass    worst setup +37.4 ps (func, SS), worst hold +7.2 ps
                           (func, FF), with the eight slices as netlists
clock-report       pass    top registers 24.4 ps (SS) and 28.7 ps (FF), slice
                           clock pins 9.3 ps and 9.7 ps
ir-report          pass    at 1.25 times the load, top 1.79% (VDD) and 1.20%
                           (VSS), slice 0.65% and 0.63%, sums 2.43% and 1.83%
                           against 2.0%, 1.0% and 3.0%
crosstalk          FAIL    coupling twice at SS: top -193.5 ps in both modes
                           (the ring node's crossing), -135.3 ps on ``clk``;
                           none at FF: top -4.0 ps and -3.2 ps of hold, slice
                           -1.3 ps
=================  ======  =====================================================

The crosstalk step fails, as it did on route-16, and stays in
``signoff/pending``. Its sessions and paths are in ``crosstalk.rst``
(section 6). The top's hold at FF with no coupling is new: every miss there
is a port input into the completion router, with its 0 ps minimum input
delay.

The top's insertion delay and skew were also measured, after the run, by
``make clock-insertion`` on the top's sign-off outputs. With sign-off's
parasitics the top's registers spread 26.0 ps at SS, 28.7 ps at TT and
32.5 ps at FF, where the project's own extraction reads 24.4 ps and 28.7 ps
at SS and FF. The FF figure is over the specification's 30 ps, and the ECO
stage, which levels the tree at SS alone, does not see it.

6. Not run
==========

The top's release run was started beside the top's sign-off run and stopped
after 25 minutes, at its crossings check, to leave the cores to the sign-off
run. It was not run again: a whole run of the top took 123 minutes on twelve
cores. The slice's synthesis log (``build/sgl_slice/logs/1_synth.log``) was
overwritten by a synthesis started by mistake with another thread count and
stopped at once; its netlist was not touched, and the stage's record still
finds it up to date.
