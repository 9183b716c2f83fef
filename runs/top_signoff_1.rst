===========================
First whole sign-off, top
===========================

The first whole sign-off run of the top, ``signoff run
signoff/sgl_walker.toml -j 8 --record``, judged route-14 (flow of commit
e58950d, RTL of commit a2833c8) on the slice of run 14, whose own whole run
had passed on the same GDS and RTL (``slice_signoff_2.rst``). Its summary is
in ``excerpts/sgl_walker_signoff_1.txt``. It took 146 minutes and ended in
SIGNOFF FAIL with 25 checks passed: setup +44.5 ps and hold +4.3 ps over both
modes and all three corners, 352.9 mW on the workload, and the levels check
passed on the slice's run.

The checks that failed are listed below with their cause.

==========  ==============================================  ==================================
Check       Miss                                            Cause and state
==========  ==============================================  ==================================
equiv, rtl  8 of 4,424 macro inputs differ:                 the top's own scan segment stands
            ``u_slice_0/scan_in[0]`` to ``[7]``             between the scan ports and slice
                                                            0, as the plan orders the chains;
                                                            ``[[inserted]]`` takes ports only
                                                            (open, a tool row)
ir          2.55% on VDD and 2.32% on VSS at ``u_slice_7``  see below; fixed
            against 1.6%
drc         41,944 markers of V6.S.1-2-3 (45 nm) in 353     the spine's via stacks from the M2
            of 1,764 windows                                rails to M7 had 34 nm between
                                                            cuts; the grid stage now gives
                                                            them a cut pitch of 0.078 um, not
                                                            yet judged
==========  ==============================================  ==================================

Every other check passed, among them slack in both modes at SS, TT and FF,
electrical, clocks, LVS, routing, power, coverage and mutants.

Static drop
===========

Sign-off's solver read every slice's supply pins 16 to 18 mV down, while
the top's own cells beside row 4 read 1 to 2 mV and ``make ir-report`` read
the slices 5.5 to 8.9 mV down at 1.25 times the stated load. With the slices'
power alone the solver gave the same 17.8 mV, so the drop lies between the
top's M7 straps and the slices' M6 pins, where the two solvers model the
block's current differently. Grid variants on the same placement, solved as
sign-off solves them with the slices' power alone, gave the worst drops
below.

=============================================  ========
Top M7 straps over the slices                  Drop
=============================================  ========
every 10.8 um (route-14)                       17.8 mV
every 10.8 um, shifted by 5.4 um               15.5 mV
one pair on each slice's centre line only      12.8 mV
every 5.4 um over the whole die                11.2 mV
every 5.4 um over the slices, a pair on each   10.1 mV
slice's centre line
=============================================  ========

The flow now lays the last variant, which leaves the spine's M7 tracks as
they were. On the routed top with it (route-15, setup +4.3 ps and hold
+8.6 ps by the flow, no router marker) sign-off's power and ir checks pass:
352.2 mW, 1.45% on VDD and 0.98% on VSS. No whole run has judged route-15.
