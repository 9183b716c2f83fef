=====================================
Release 1.0 run, commit a25a0ce
=====================================

Release 1.0 of the SGL walker is the design and flow of commit a25a0ce.
``make signoff SIGNOFF_RUN_FLAGS=--release`` rebuilt both levels from RTL to
GDS in a fresh clone of that commit, whose ``build/`` was a link to an empty
folder, and judged each level with the sign-off command's release bars
(``signoff run --release``): every check of an ordinary run, with the
figures compared with the record of the last ordinary runs
(``runs/signoff.csv``, written by the clean run of commit 8cc8f2a). The
machine had 15 cores and 47 GB, and the run started at 19:34.

A first start of the same command, at 19:22 in a clone of commit c0bdf06,
ended the slice's sign-off step at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
since the step passed ``--record`` too. It was stopped, commit a25a0ce passes ``--record`` to an
ordinary run alone, and the run below started again from a fresh clone.

1. Steps
========

The steps and their results are listed below, as the run's summary printed
them.

==================  ========  ========  ==================================================
Step                Result    Time      Note
==================  ========  ========  ==================================================
build-slice         pass      313 s     slice to GDS, ECO stage and views
signoff-slice       pass      3,066 s   ``SIGNOFF PASS sgl_slice`` (release), beside the
                                        top's build
build-top           pass      868 s     top to GDS, ECO stage and views: route-23
bump-sources        pass      9 s       the feed points match the grid stage's bumps
signoff-top         pass      6,019 s   ``SIGNOFF PASS sgl_walker`` (release)
floorplan-slice     pass      3 s       checks of the slice's floorplan
scan-top            pass      10 s      the top's chain order
checks              pass      120 s     scan shift, unknown outputs, BIST
floorplan-top       pass      89 s      checks of the top's floorplan
flat-timing         pass      2,230 s   both levels flat, both modes, SS and FF
clock-report        pass      116 s     insertion and skew of both levels
ir-report           pass      1,292 s   static drop at 1.25 times the load
crosstalk           FAIL      3,088 s   the coupling bounds, a listed miss (section 4)
==================  ========  ========  ==================================================

The run ended at 00:04 with the line below. Every step passed but the
crosstalk bound, which is listed in ``signoff/pending``.

::

    make signoff (--release): FAIL, 12 of 13 steps passed in 270 min; failed: crosstalk; not run: 0

2. Layouts
==========

The layouts are those of the clean run of commit 8cc8f2a
(``make_signoff_1.rst``): slice run 14 and top route-23. Between the two
commits only records, documents, the testbench's new phases and the
``make signoff`` harness changed. The digests of the main files are below.

=====================================  ================  ================
File                                   This run          Commit 8cc8f2a
=====================================  ================  ================
``build/sgl_slice/final.def``          6a6a79abcc09c7f1  6a6a79abcc09c7f1
``build/sgl_slice/final.gds``          1fe47417fa8aebd0  f1589f15d1286312
``build/sgl_walker/7_route.def``       d68884294c40b8c0  d68884294c40b8c0
``build/sgl_walker/8_final.gds``       e39d76bb4c47dbd8  e39d76bb4c47dbd8
=====================================  ================  ================

The two slice GDS files are the same length and differ in 1,470 bytes, every
one of them inside the date fields of the library's and the 244 cells'
header records (BGNLIB and BGNSTR), which the stream writer stamps with the
time of writing. That was found by reading both files record by record.

3. Sign-off
===========

Both release runs passed. Their check lists are in
``excerpts/sgl_slice_release_1_0.txt`` and
``excerpts/sgl_walker_release_1_0.txt``. The slice's run took 3,066 s on six
jobs beside the top's build, and the top's 6,019 s on twelve, of which its drc
check took 6,003 s. Every figure that the record holds matched it (``record``:
18 of 18 items at the slice, 20 of 20 at the top), so the layouts time, draw
and load as those of commit 8cc8f2a. The main figures are below.

======================  ============  ============
Figure                  Slice         Top
======================  ============  ============
setup slack, SS         +60.0 ps      +21.8 ps
hold slack              +10.0 ps      +7.5 ps
static drop, VDD        0.48%         1.45%
static drop, VSS        0.47%         0.98%
power on the workload   42.9 mW       352.2 mW
drc markers judged      0             0
mutants, all            29 of 30      30 of 30
mutants, control        19 of 20      19 of 20
coverage, lines         99.8%         99.9%
coverage, branches      99.7%         99.6%
======================  ============  ============

The drc check ran the deck on 353 of the top's 1,764 windows and on 36 of
the slice's 180, which it draws by its seed, and found no marker in the rules
that it judges; 588,612 markers at the top and 16,541 in the slice lie in
rules that stock blocks break too, which it does not judge. The mutant figures are those of the testbench of
commit badf847, whose new phases catch nine of the twelve survivors of the
8cc8f2a run (``mutant_survivors.rst``). The survivors are slice 21 and 96
and top 103.

4. Own checks
=============

The project's own checks of the same run gave the results below, the same
figures as on the layouts of commit 8cc8f2a (``make_signoff_1.rst``).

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
                           clock pins 9.3 ps and 9.7 ps, slice registers
                           13.5 ps (SS)
ir-report          pass    at 1.25 times the load, top 1.79% (VDD) and 1.20%
                           (VSS), slice 0.65% and 0.63%, sums 2.43% and 1.83%
                           against 2.0%, 1.0% and 3.0%
crosstalk          FAIL    coupling twice at SS: top -193.5 ps in both modes
                           (the ring node's crossing), -135.3 ps on ``clk``;
                           none at FF: top -4.0 ps and -3.2 ps of hold, slice
                           -1.3 ps
=================  ======  =====================================================

The crosstalk step fails with the figures of the clean run of commit 8cc8f2a,
session for session (``crosstalk.rst``, section 6), and stays in
``signoff/pending`` as the one known miss of release 1.0. The repair added
after the release is recorded in ``crosstalk.rst``, section 7.

5. Hand-off
===========

``make handoff`` in the same checkout, after the top's sign-off step, wrote
20 files for each level, each named in its manifest with commit a25a0ce
(``excerpts/handoff_manifests_1_0.txt``). Each written SDC, timed on sign-off's netlist
and parasitics, matched both the project's constraints timed the same way
and sign-off's slack of this run within 1 ps, in 24 checks (12 a level:
setup and hold of both modes at SS, TT and FF). Against the hand-off of commit 8cc8f2a
(``excerpts/handoff_manifests.txt``) only the slice's GDS, whose date fields
differ (section 2), and sign-off's parasitics, whose ``*DATE`` line
differs, have other digests.

6. Beside the run
=================

Beside the run, at a lower priority, the ECO trials and rebuilds of the
crosstalk work ran on copies of the layouts in another folder
(``crosstalk.rst``, section 7), and after the top's sign-off step ``make
handoff`` ran in the same checkout, and during the crosstalk step a CI
trial of commit 7bbe1b1 ran in another clone. They shared the cores with the
run, and changed no file that it read.
