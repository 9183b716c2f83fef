=====================================
Carry per context, segments at 8 mod 16
=====================================

Lists whose segments all lie at 8 mod 16 took about 965 to 974 completion
beats per 1,000 cycles in one slice, against 1,000 for aligned lists (SGL
Walker Design Review, item A4). The change gives the descriptor store a
carry for each command context and cuts the reads of such a segment so that
its final pointer takes the early path. The slice became slice run 24 and the
top route-42. Neither has had a sign-off run yet. The machine had 15 cores
and 47 GB.

1. Cause
========

The store held one 64-bit carry. When the decoder turned to another command
between two blocks of a segment at 8 mod 16, the block kept its fetch tag,
and the next block of the segment began with a join read of the kept word,
which gives the read queue no descriptor. A block that passed its carry on
was only offered to the decoder once the block after it was complete, but
that rule did not reach the block after that. On the sparse lists of the
front unit bench, 282 join reads stood against a shortfall of 276 beats in
8,000 cycles. The fetch engine also left a segment's final pointer to the
decoder when its halves lay in two beats, which at 8 mod 16 held for 141 of
176 segment ends, so the next segment's first read waited for the decoder.

2. Fix
======

* The store keeps the last carry taken in one register beside its context
  number and copies it into that context's entry of a table of 12 in the next
  cycle, so the table's enables are functions of flops. A pair entering the
  read queue takes its carry from the register when the contexts match, else
  from the table.
* A block frees its tag at its end. The kept tags, the join read, the rule
  that held a block back for the next one and the decoder's preference for
  the next block of the same command are gone, and with them review item A7.
* Stage B of the fetch engine cuts the reads of a segment at 8 mod 16 that is
  not a last segment: a read of 16 words that would leave one word takes 15,
  and a final read of an odd number of words from three up leaves its last
  two words to a read of their own. The final pointer then lies in bits
  191:64 of the final beat, where the early path takes it.

3. Tests
========

The tests below fail on the RTL before the change (commit eebed02) and pass
after it. The figures come from Verilator builds of each bench on both copies
of the RTL, seed 1.

==============================  ==========================  ===============  ===============
Test                            Figure                      Before           After
==============================  ==========================  ===============  ===============
``make unit-front-align``       sparse phase, beats per     967 (floor 990)  994
                                1,000 cycles
``test=one_slice``              completion window at 8 mod  974              1,000
                                16, beats per 1,000 cycles
``test=one_slice``              completion window, aligned  1,000            1,000
``test=segment_align``          first block translated      0 of 17 pieces,  every piece
                                with its second read held   40 errors
==============================  ==========================  ===============  ===============

The testbench's completion figure is now the lower of the two windows of
``test=one_slice``, which give 1,000 and 1,000 on seeds 1 to 3. The front
unit bench checks every carry that a pair joins against host memory, and that
the final read of every non-last segment at 8 mod 16 ends with its pointer
whole, unless the pointer lies across a page. With every segment at 8 mod 16
its sparse phase gives the figures below, against the floor of 990.

======  ====  ====  ====  ====  ====  ====  ====  ====
Seed    1     2     3     4     5     6     7     8
======  ====  ====  ====  ====  ====  ====  ====  ====
Beats   994   991   994   996   992   993   989   989
======  ====  ====  ====  ====  ====  ====  ====  ====

Seeds 7 and 8 miss the floor by one beat per 1,000 cycles. In their lost
cycles every fetch tag is held by a complete block that waits for the
decoder while only three or four reads are out (seed 7, cycles 155,679 to
155,681). This is listed as open. Copies of the RTL with the carry table
bypassed, with the register bypass removed, or without the 15-word cut each
fail the front unit bench (79, 489 and 11 errors at seed 1).

4. Layout
=========

Synthesis gives the slice 39,669 cells, 9,055 of them registers, against
38,937 before. The outline is unchanged, and the floorplan check reads a
placed utilization of 57.1%. The top was synthesized again on the new
slice's views and laid out with the flow unchanged. The flow's own figures
at the last stage are listed below, setup at SS and hold at FF, on extracted
wires. For the top they are timed against the slice's views.

=========  ===========  ==============  ==========  =========
Run        Stage        Setup WNS (ps)  Hold (ps)   Cells
=========  ===========  ==============  ==========  =========
slice 23   final        +31.0           +11.9       38,937
slice 24   final        +33.0           +11.6       39,669
route-41   ECO          +26.6           +8.9
route-42   ECO          +18.7           +8.0
=========  ===========  ==============  ==========  =========

Route-42's routed cells are pictured in ``pictures/sgl_walker_route42_small.png``
(the routed picture step of the flow). The slice took 3.5 min from synthesis to its views and the top 21.6 min,
beside the sign-off command's function checks of both levels.

5. Sign-off and own checks
==========================

The sign-off command ran on slice run 24 without ``--record``, at four jobs
beside the top's layout and a CI trial. It passed 28 checks, among them
slack, corners, drc, lvs, equivalence, gate-level simulation and mutants,
and failed the record check alone, whose figures are slice run 23's
(``excerpts/sgl_slice_signoff_run24.txt``).

=============  ============  ============
Figure         Slice run 23  Slice run 24
=============  ============  ============
Setup (ps)     +38.2         +42.1
Hold (ps)      +11.8         +11.6
Power (mW)     43.62         45.05
Cell area      6,353.1       6,724.3
(um2)
Wire (um)      339,810       347,990
=============  ============  ============

The project's own checks were run on the new layouts of both levels as
below. The build folders held copies of the same databases.

=====================  ========  =================================================
Check                  Result    Figures
=====================  ========  =================================================
check-floorplan-slice  pass      57.1% utilization, 8 chains of 1,131 to 1,132
check-floorplan-top    pass      SLVT 8.9% of the top's cells, 1.1% of the slice's
check-scan-top         pass      8 chains in the specified order
checks                 pass      scan shift, four-state, BIST at both levels
clock-report           pass      top registers 19.4 ps at SS and 16.1 ps at FF,
                                 slice pins 3.1 and 6.5 ps, slice 16.8 ps
flat-timing            pass      setup +33.9 ps at SS, hold +7.8 ps at FF, both
                                 modes, multicycle links at 64 endpoints
ir-report              pass      at 1.25 times the load: top 1.724% and 1.212%,
                                 slice 0.459% and 0.408%, sums 2.183% and
                                 1.620%; a first run's slice part stopped, since
                                 the slice's sign-off report then named slice
                                 run 23
=====================  ========  =================================================

The first sign-off runs of route-42 failed lvs with "1 cells differ
between the GDS and the database: sgl_slice is not drawn as in its library".
Its GDS had been written in a scratch build folder while ``build/`` still
held slice run 23, and the top's GDS stage took the slice's GDS from
``build/`` whatever the folder: the merged slice cell had 780,620 instances
against slice run 24's 785,489. The stage now takes it from the run's own
build folder (commit ef108b9), and route-42's GDS was written again with
slice run 24's layout.

The sign-off command's run on route-42 with the new GDS, without
``--record``, passed 28 checks, among them lvs, drc, slack, corners,
gatesim, equivalence and mutants, with setup +42.2 ps, hold +7.8 ps and
370.75 mW (route-41: +63.0 ps, +9.0 ps, 359.08 mW). It failed the record
check, whose figures are route-41's, and the levels check, since the
slice's report says FAIL for its own record check
(``excerpts/sgl_walker_signoff_route42.txt``)::

    SIGNOFF FAIL sgl_walker (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` has not run on slice run 24 and route-42, so neither level
of the new RTL is signed off. The crosstalk check has not run on them.
