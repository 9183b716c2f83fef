==========================================
Clean ``make signoff`` run, commit c3cade2
==========================================

``make signoff`` rebuilt both levels from RTL to GDS and judged them, in a
fresh clone of commit c3cade2 whose ``build/`` was a link to an empty folder,
on the machine's 15 cores and 47 GB. It started at 10:34 on 22 December 2026
and ended with this line::

    make signoff: PASS, 13 of 13 steps passed in 116 min

The run took less than half the time of the run of commit ccf8282
(``make_signoff_2.rst``, 280 min) on a machine of the same size. The
layouts are the same files, so the difference lies in the machine.

1. Steps
========

The steps and their results are listed below, as the run's summary printed
them.

==================  ========  ========  ===============================================
Step                Result    Time      Note
==================  ========  ========  ===============================================
build-slice         pass      163 s     slice run 16
signoff-slice       pass      1,564 s   ``SIGNOFF PASS sgl_slice``, 28 checks passed
build-top           pass      987 s     route-27
bump-sources        pass      4 s
signoff-top         pass      2,429 s   ``SIGNOFF PASS sgl_walker``, 29 checks passed
floorplan-slice     pass      1 s
scan-top            pass      4 s
checks              pass      47 s      scan shift, unknown outputs, BIST
floorplan-top       pass      33 s
flat-timing         pass      989 s     multicycle paths bind 64 ends in both views
clock-report        pass      45 s      top registers 21.1 ps at SS, 26.3 ps at FF
ir-report           pass      605 s     sums 2.43% and 1.83%
crosstalk           pass      1,185 s   every session at or above +5 ps
==================  ========  ========  ===============================================

2. Layouts and sign-off
=======================

The slice came out as slice run 16 and the top as route-27, the same files
as in the run of commit ccf8282 (``build/sgl_slice/final.def``
31a3bb47880aec00, ``build/sgl_walker/7_route.def`` 6632ac009608e246, by
SHA-256 prefix). Sign-off's figures are those of that run, listed in
``make_signoff_2.rst`` section 3 beside release 1.0's: slice setup +60.0 ps
and hold +11.0 ps at 42.93 mW, top setup +97.0 ps and hold +9.2 ps at
353.84 mW, top drop 1.45% on VDD. The one figure of the record that changed
is the top's count of exceptions, 11 where the constraints of commit ccf8282
gave 13, since the scan links' multicycle paths now name the scan inputs
alone. The run wrote the record (``signoff.csv``).

3. Own checks
=============

Flat timing, func and shift at SS and FF, in ps:

=====  ======  ========  ========  =============  ============  ============
Mode   Corner  Setup     Hold      Setup across   Hold across   Hold inside
=====  ======  ========  ========  =============  ============  ============
func   SS      +49.7     +21.9     +262.6         +79.8         +22.7
func   FF      +215.0    +9.2      +567.2         +29.4         +11.1
shift  SS      +307.8    +22.7     +9050.8        +105.4        +22.7
shift  FF      +630.1    +9.2      +9270.2        +29.4         +11.1
=====  ======  ========  ========  =============  ============  ============

Each of the two multicycle paths (setup of two cycles and hold of one,
through the slices' scan inputs) bound 64 endpoints flat and 64 with the
slices as macros, captured at 2000 ps and 0 ps.

The crosstalk check gave the same figures as in the run of commit ccf8282,
on the check's own timer: top func SS +10.4 ps and shift SS +153.1 ps at
twice the coupling, top hold +5.5 ps in both modes with none, slice func SS
+26.0 ps and hold +10.3 ps.

The drop sums at the slices' worst feed are 2.43% on VDD (top 12.50 mV at
``u_slice_6`` with slice 4.52 mV) and 1.83% on VSS, against 3%.

4. What follows
===============

The release run (``make signoff SIGNOFF_RUN_FLAGS=--release``) of the commit
that holds this record, the hand-off sets and the release record are still
to be run.
