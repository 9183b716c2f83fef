=====================================
Release 1.1 run, commit 0925947
=====================================

Release 1.1 of the SGL walker is the design and flow of commit 0925947,
whose record (``runs/signoff.csv``) the clean ordinary ``make signoff`` of
commit c3cade2 wrote (``make_signoff_3.rst``); between the two commits only
run records, the README, the integration notes, the pending list and the
mutant proofs' scripts and invariants changed, none of which the build
reads. ``make signoff SIGNOFF_RUN_FLAGS=--release``
rebuilt both levels from RTL to GDS in a fresh clone of commit 0925947,
whose ``build/`` was a link to an empty folder, and judged each level with
the sign-off command's release bars (``signoff run --release``): every check
of an ordinary run, with the figures compared with the record. The machine
had 15 cores and 47 GB, and the run started at 16:25 on 22 December 2026.

1. Steps
========

The steps and their results are listed below, as the run's summary printed
them.

==================  ========  ========  ==================================================
Step                Result    Time      Note
==================  ========  ========  ==================================================
build-slice         pass      260 s     slice to GDS, ECO stage and views: slice run 16
signoff-slice       pass      2,958 s   ``SIGNOFF PASS sgl_slice`` (release), beside the
                                        top's build
build-top           pass      2,269 s   top to GDS, ECO stage and views: route-27
bump-sources        pass      7 s       the feed points match the grid stage's bumps
signoff-top         pass      5,444 s   ``SIGNOFF PASS sgl_walker`` (release)
floorplan-slice     pass      3 s       checks of the slice's floorplan
scan-top            pass      7 s       the top's chain order
checks              pass      86 s      scan shift, unknown outputs, BIST
floorplan-top       pass      66 s      checks of the top's floorplan
flat-timing         pass      1,974 s   both levels flat, both modes, SS and FF
clock-report        pass      86 s      insertion and skew of both levels
ir-report           pass      1,499 s   static drop at 1.25 times the load
crosstalk           pass      2,246 s   the coupling bounds on the check's own timer
==================  ========  ========  ==================================================

The run ended at 20:27 with the line below, the first release run of the
project in which every step passed.

::

    make signoff (--release): PASS, 13 of 13 steps passed in 242 min

2. Layouts
==========

The layouts are those of the clean ordinary run of commit c3cade2
(``make_signoff_3.rst``) and of the run of commit ccf8282
(``make_signoff_2.rst``): slice run 16 and top route-27. The digests of the
main files, by SHA-256 prefix, are below.

=====================================  ================  ================
File                                   This run          Commit c3cade2
=====================================  ================  ================
``build/sgl_slice/final.def``          31a3bb47880aec00  31a3bb47880aec00
``build/sgl_walker/7_route.def``       6632ac009608e246  6632ac009608e246
``build/sgl_slice/final.gds``          2accba5ee10e71d5  not kept
``build/sgl_walker/8_final.gds``       297cfffa6040f791  not kept
=====================================  ================  ================

The GDS files of the clean run were not kept; the stream writer stamps
the time of writing into the slice's GDS (``release_1_0.rst``, section 2),
so its digest changes from run to run in any case.

3. Sign-off
===========

Both release runs passed. Their check lists are in
``excerpts/sgl_slice_release_1_1.txt`` and
``excerpts/sgl_walker_release_1_1.txt``. The slice's run took 2,958 s on six
jobs beside the top's build, and the top's 5,444 s on twelve, whose drc
check ended last, at 5,428 s. Every
figure that the record holds matched it (``record``: 18 of 18 items at the
slice, 20 of 20 at the top), each equal to the recorded value to the
printed digit but the cell areas (6,007.3 against 6,007.2 um2 at the slice,
7,515.0 against 7,514.9 um2 at the top, the rounding of the printed figure).
The main figures are below, beside release 1.0's (``release_1_0.rst``).

======================  ============  ============  ============  ============
Figure                  Slice 1.0     Slice 1.1     Top 1.0       Top 1.1
======================  ============  ============  ============  ============
setup slack, SS         +60.0 ps      +60.0 ps      +21.8 ps      +97.0 ps
hold slack              +10.0 ps      +11.0 ps      +7.5 ps       +9.2 ps
static drop, VDD        0.48%         0.48%         1.45%         1.45%
static drop, VSS        0.47%         0.47%         0.98%         1.13%
power on the workload   42.9 mW       42.93 mW      352.2 mW      353.84 mW
cell area               5,967 um2     6,007 um2     6,464 um2     7,515 um2
synthesized cells       36,886        36,886        24,721        24,715
routed cells            41,138        41,598        38,696        46,183
SLVT share of cells     4.8%          4.8%          8.6%          29.0%
drc markers judged      0             0             0             0
mutants, all            29 of 30      29 of 30      30 of 30      30 of 30
mutants, control        19 of 20      19 of 20      19 of 20      19 of 20
coverage, lines         99.8%         99.8%         99.9%         99.9%
coverage, branches      99.7%         99.7%         99.6%         99.6%
======================  ============  ============  ============  ============

No figure is worse than release 1.0's but the top's drop on VSS, 1.13%
against 0.98% and within its 1.6%, and the top's power, 0.5% higher. Three
figures of the top moved by more than 2%: setup slack (+75 ps), cell area
(+16%, with 19% more routed cells) and the SLVT share (8.6% to 29.0%, below
the specification's 35%), with the drop on VSS beside them. All four follow
from the repair at the coupling bounds that the top's ECO stage makes
since release 1.0, which sized 1,771 cells up, mostly into SLVT, for a
90 ps setup margin with every coupling capacitance counted twice
(``make_signoff_2.rst``, section 3, and ``crosstalk.rst``, section 7). The
slice's hold slack rose by 1.0 ps (10%) and its cell area by 0.7%
between slice run 14 and slice run 16, whose ECO stage repairs at the
coupling bounds as well.

The drc check ran the deck on 353 of the top's 1,764 windows and on 36 of
the slice's 180, which it draws by its seed, and found no marker in the
rules that it judges; 603,938 markers at the top and 16,541 in the slice lie
in rules that stock blocks break too, which it does not judge (588,612 and
16,541 in release 1.0).

4. Own checks
=============

The project's own checks of the same run gave the results below, the same
figures as the clean run of commit c3cade2 (``make_signoff_3.rst``).

=================  ======  =====================================================
Step               Result  Figures
=================  ======  =====================================================
floorplan-slice    pass    outline 144.18 x 110.70 um (core), aspect 1.30,
                           utilization 55.0%; 892 pins in 10 bands; 7,964
                           scan flops on eight chains of 995 and 996
scan-top           pass    eight chains in the specified order, 10,202 top
                           flops
checks             pass    scan shift of every chain through both routed
                           netlists; no unknown output after reset; BIST on
                           both final netlists
floorplan-top      pass    channels 6.88 to 7.10 um; 950 of 950 pins on the
                           south edge in the committed order; 7,136 slice
                           pins on the top's tracks; SLVT 29.0% of 46,183 top
                           cells and 4.8% of 41,598 slice cells
flat-timing        pass    worst setup +49.7 ps (func, SS), worst hold +9.2 ps
                           (FF, both modes); each multicycle path binds 64
                           endpoints flat and 64 with the slices as macros
clock-report       pass    top registers 21.1 ps (SS) and 26.3 ps (FF), slice
                           clock pins 1.6 ps and 6.9 ps, slice registers
                           13.5 ps and 12.6 ps, ``ring_clk`` registers 3.8 ps
                           and 7.5 ps
ir-report          pass    at 1.25 times the load, top 1.79% (VDD) and 1.20%
                           (VSS), slice 0.65% and 0.63%, sums 2.43% and 1.83%
                           against 2.0%, 1.0% and 3.0%
crosstalk          pass    coupling twice at SS: top +10.4 ps (func) and
                           +153.1 ps (shift), slice +26.0 ps (func); none at
                           FF: top hold +5.5 ps and slice hold +10.3 ps in
                           both modes, on the check's own timer
=================  ======  =====================================================

5. Hand-off
===========

``make handoff`` in the same checkout, started after the top's sign-off
step and run beside the project's own checks, wrote 20 files for each level,
each named in its manifest with commit 0925947
(``excerpts/handoff_manifests_1_1.txt``). Each written SDC, timed on
sign-off's netlist and parasitics, matched both the project's constraints
timed the same way and sign-off's slack of this run within 1 ps, in 24
checks (12 a level: setup and hold of both modes at SS, TT and FF). Against
release 1.0's hand-off (``excerpts/handoff_manifests_1_0.txt``) every file
but the LEF, limits, pin order and pin table of each level has another
digest, since the layouts are slice run 16 and route-27.

6. Beside the run
=================

Beside the run, at a lower priority and in another checkout, the mutant
proofs ran on three and then four cores (``mutant_survivors.rst``, section
"Lemmas checked by Glucose"): they proved slice mutant 21 equal to the RTL,
the last of the three survivors, and then ran ``make -j 3 mutant-proofs``
from an empty folder on commit d1f6876. Two trials of a picture of
route-27 read its DEF and GDS and made none that shows the cells. They
shared the cores with the run, and changed no file that it read. The release 1.0 run had the ECO
trials of its own day beside it; this run's top sign-off took 5,444 s
against 6,019 s then, and its slice sign-off 2,958 s against 3,066 s.
