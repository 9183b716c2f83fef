==========================================
Clean ``make signoff`` run, commit ccf8282
==========================================

``make signoff`` rebuilt both levels from RTL to GDS and judged them, in a
fresh clone of commit ccf8282 whose ``build/`` was a link to an empty folder,
on the machine's 15 cores and 47 GB. The run started at 05:08. At 06:18,
during the top's sign-off step, the clone was fast-forwarded to commit
b07f428, which changes only the endpoint count of ``make flat-timing``
(``scripts/exception_count.tcl``), a make include and records; no file that
the layout or sign-off steps read changed. Beside the run, and at a lower
priority, the top was built again in the working checkout from commit
e3e6c91, whose constraints name the scan links' multicycle paths with one
``-through`` (section 4).

1. Steps
========

The steps and their results are listed below, as the run's summary printed
them.

==================  ========  ========  ==================================================
Step                Result    Time      Note
==================  ========  ========  ==================================================
build-slice         pass      425 s     slice run 16
signoff-slice       pass      3,516 s   ``SIGNOFF PASS sgl_slice``, beside the top's build
build-top           pass      2,795 s   route-27
bump-sources        pass      9 s
signoff-top         pass      6,327 s   ``SIGNOFF PASS sgl_walker``
floorplan-slice     pass      3 s
scan-top            pass      12 s
checks              pass      135 s     scan shift, unknown outputs, BIST
floorplan-top       pass      100 s
flat-timing         FAIL      2,588 s   multicycle paths 3 and 4 bind 24 ends flat, 56
                                        as macros (section 4)
clock-report        pass      108 s
ir-report           pass      1,261 s   sums 2.43% and 1.83%
crosstalk           pass      2,500 s   every session at or above +5 ps on the check's
                                        own timer (section 5)
==================  ========  ========  ==================================================

The run ended with this line::

    make signoff: FAIL, 12 of 13 steps passed in 280 min; failed: flat-timing; not run: 0

2. Layouts
==========

The slice came out as slice run 16 and the top as route-27, each the same
file as built in the working checkout (``build/sgl_slice/final.def``
31a3bb47880aec00, ``build/sgl_walker/7_route.def`` 6632ac009608e246, by
SHA-256 prefix). The top built again from commit e3e6c91 has the same
synthesized netlist, placement and routed DEF, so the constraint change of
that commit leaves the layout as it is.

3. Sign-off
===========

Both whole runs passed. Their figures are listed below beside release 1.0's
(``release_1_0.rst``).

======================  ============  ============  ============  ============
Figure                  Slice 1.0     Slice run 16  Top 1.0       Route-27
======================  ============  ============  ============  ============
setup slack, SS         +60.0 ps      +60.0 ps      +21.8 ps      +97.0 ps
hold slack              +10.0 ps      +11.0 ps      +7.5 ps       +9.2 ps
static drop, VDD        0.48%                       1.45%         1.45%
static drop, VSS        0.47%                       0.98%         1.13%
power on the workload   42.9 mW       42.9 mW       352.2 mW      353.8 mW
cell area               5,967 um2     6,007 um2     6,464 um2     7,515 um2
synthesized cells       36,886        36,886        24,721        24,715
SLVT share of cells     4.8%          4.8%          8.6%          29.0%
======================  ============  ============  ============  ============

Three figures of the top moved by more than 2%. The setup slack rose by
75 ps, since the repair at the coupling bound sizes the worst paths for a
90 ps margin with every coupling capacitance counted twice, which leaves
that much more at sign-off's single count. The cell area rose by 16% and
the SLVT share from 8.6% to 29.0% of cells for the same reason: the repair
sized 1,771 cells up, mostly into the SLVT flavour, and the share stays
below the specification's 35%. The drop on VSS rose from 0.98% to 1.13%,
within its 1.6%, with the larger cells that draw the current. Power rose by
0.5%, since the workload's power is mostly switching at TT.

4. Flat timing
==============

Flat timing failed on its new comparison of the multicycle paths. With the
constraints of commit ccf8282, which named the slice-to-slice links by
``-through`` at the scan output and again at the next slice's scan input,
the check's own flat timer bound 24 of the 56 links, those with a repeater
between the two pins; where one wire joins them, both pins lie on one
timing edge and the second ``-through`` is never reached. With the slices
as macros all 56 bound. The timing itself passed in every session (func SS
setup +49.7 ps, hold at FF +9.2 ps, hold across a slice boundary in shift
mode +29.4 ps).

Commit e3e6c91 names the 64 scan inputs alone, since only the scan links
reach them. ``make flat-timing`` on route-27 with that commit's
constraints, func session at SS and the macro session, then counted 64
endpoints flat and 64 as macros for both paths, captured at 2000 ps for
setup and 0 ps for hold, and passed (2,726 s).

5. Crosstalk
============

The crosstalk step passed on the check's own timer (``sta``) in every
session of both levels, with the constraints of commit ccf8282. Its figures
are listed below in ps, beside the last run of the check on the layouts that
came before (``crosstalk.rst``, section 8.3).

=====  =====  ======  ========  ==================  ==================
Level  Mode   Corner  Check     Route-26 or run 15  Route-27 or run 16
=====  =====  ======  ========  ==================  ==================
top    func   SS      setup x2  -0.4                +10.4
top    shift  SS      setup x2  +247.3              +153.1
top    func   FF      hold x0   +8.1                +5.5
top    shift  FF      hold x0   +8.1                +5.5
slice  func   SS      setup x2  +37.9               +26.0
slice  func   FF      hold x0   +3.9                +10.3
=====  =====  ======  ========  ==================  ==================

Every session is at or above +5 ps, the floor that the check's own timer
and the router's may differ by. The top's hold at no coupling, +5.5 ps, is
the closest to it, and reads the same on both timers on route-27. With the
constraints of commit ccf8282 the flat func session bound only 24 of the 56
scan links (section 4); those left out are links of one wire, which a
multicycle path of two cycles would only relax, and ``make flat-timing``
with commit e3e6c91 timed all 56 in two cycles.

6. What follows
===============

The record (``signoff.csv``) was written by this run with the constraints
of commit ccf8282, whose sign-off counts three multicycle paths and 570
excepted endpoints. A release run of commit e3e6c91 or later compares its
figures with that record, so the next clean ``make signoff`` runs from a
later commit and writes the record again before the release bars are run.
