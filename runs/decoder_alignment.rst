=====================================================
Decoder read queue, segments at 8 mod 16, ring answer
=====================================================

Three RTL faults were mended in one change: the decoder read the descriptor
store too rarely for one slice alone to take a completion beat a cycle, a
segment at 8 mod 16 ended its command with an error, and a ring response held
behind busy slots left during a core reset without its error. The slice
became slice runs 17 and 18 and the top route-28 to route-30. Both levels
were signed off again on slice run 18 and route-30. The machine had 15 cores
and 47 GB.

1. Faults and tests
===================

Each fault has a test in the project's testbench that fails on the RTL
before the mend (commit 0d64fa3) and passes after it (commits 96f5834 and
d692c56). The figures are from Verilator builds of the testbench on both
copies of the RTL.

=========================  ==========================  ==========================  ==================
Fault                      Test                        Before                      After
=========================  ==========================  ==========================  ==================
decoder read rate          ``test=one_slice``,         682 beats per 1,000         1,000
                           completion phase            cycles (680 to 682 on
                                                       seeds 1 to 5)
segment at 8 mod 16        ``test=segment_align``      1,183 errors: a             pass, seeds 1 to 9
                                                       zero-length last and
                                                       error request at offset 0
ring answer across a core  ``test=ring_core_reset``    14 errors, for example a    pass, seeds 1 to 6
reset                                                  read of ``ID`` answered 20
                                                       ring cycles after rst_n
                                                       fell without error
=========================  ==========================  ==========================  ==================

The completion figure was beats accepted per beat offered, which cannot fall
below 1,000 since ``cpl_ready`` stays high after reset done. It is now beats
taken per 1,000 cycles on lists of four segments of 63 descriptors, three of
every four a zero-length block, all to one slice, with reads answered after 20
cycles. The front unit bench holds the same lists to 990 (679 before).

2. Slice
========

The read queue (a skid entry of 208 bits behind the pair register) and the
64-bit carry with its fetch-side state add 389 registers. Synthesis gives
38,510 cells (36,896 before), and the outline, which follows the cell area,
grows from 145.26 x 111.78 um to 147.42 x 113.94 um (16,797 um2, within the
bound of 16,850 um2).

Slice run 17 passed every check of its sign-off run but one
(``excerpts/sgl_slice_signoff_run17.txt``)::

    FAIL  electrical   11 of 13 items passed, 795 s
            fail slew/func/SS: 8 pins over; worst rebuffer311/A 0.3448 ns (at most 0.32), ...

The eight pins are the loads of one INVx1 in ``scan_en``'s buffer tree. The
flow holds ``scan_en`` and ``test_mode`` constant by case analysis after
placement, so its timer gave that net an ideal slew (32 ps at the same pin)
and no stage repaired it. The top's ECO stage already releases the test
ports' trees before its repair; the slice's now does the same (commit
4fa14fc). The repair resized four drivers, the flow's timer then read 248 ps
at the pin with the case analysis taken off, and sign-off's electrical check
alone passed with 255 ps at worst. Slice run 18 is that layout.

================================  ===============  ===============
Figure (sign-off)                 Slice run 16     Slice run 18
================================  ===============  ===============
setup, func at SS                 +60.0 ps         +57.7 ps
hold, FF                          +11.0 ps         +11.6 ps
worst slew at SS                  under 320 ps     255 ps
power on the workload, TT         42.93 mW         43.58 mW
synthesized cells                 36,886           38,500
die area                          16,237 um2       16,797 um2
static IR drop, VDD and VSS       0.48%, 0.47%     0.39%, 0.42%
mutants caught, all and control   29 of 30, 19     29 of 30, 19
                                  of 20            of 20
================================  ===============  ===============

The worst setup path now runs from the decoder's current context to the
fetch engine's block counts (``u_decode.cur_ctx[0]`` to
``u_fetch.blocks[23]``). The slice's whole sign-off run passed
(``excerpts/sgl_slice_signoff_run18.txt``)::

    SIGNOFF PASS sgl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Top
======

Route-28 was the top on slice run 17 with the spine of 48.0 um and channels
of 7.02 um. It routed with no violation, but its die came to 356.94 x
490.86 um, 175,208 um2 against the locked bound of 172,000 um2. The spine
carries its cells at 31% utilization and needs only the width of the pin band
(45.96 um), so route-29 set the spine to 46.5 um (46.98 um on the site grid)
and the channels to 5.94 um, for a die of 353.70 x 485.46 um (171,707 um2).
Route-30 is the same floorplan on slice run 18, whose views changed with the
ECO. The die holds a tenth row of bumps in all three, so the feed points grew
from 432 to 480 (``make bump-sources``, commit 23ac52e).

========  ===========  =================  ========  ========  =========
Run       Slice        Die (um)           Setup     Hold      Router
                                          (ps)      (ps)      DRC
========  ===========  =================  ========  ========  =========
route-28  run 17       356.94 x 490.86    no miss   +8.3      0
route-29  run 17       353.70 x 485.46    +76.8     +8.5      0
route-30  run 18       353.70 x 485.46    +70.0     +6.2      0
========  ===========  =================  ========  ========  =========

Setup and hold in this table are the flow's own, on its extraction after the
ECO stage. ``make check-floorplan-top`` passed on route-29 and route-30, with
channels of 5.87 to 6.06 um and the 950 pins on the south edge in the
committed order.

4. Sign-off runs
================

``make signoff`` was started at commit 23ac52e at 08:27. Its slice step found
the slew fault of section 2 at 08:59, so the run was stopped there, and the
top's sign-off step it had begun was not kept. The slice's sign-off run was
then started by hand on slice run 18 (``signoff run signoff/sgl_slice.toml -j
6 --record``, 09:12 to 09:46), beside the top's layout of route-30, and the
top's run (``signoff run signoff/sgl_walker.toml -j 10 --record``) from 09:29.
The project's own checks, the second half of ``make signoff``, ran as the
same two lanes through ``scripts/ci.sh`` once the slice's run had ended,
beside the top's sign-off run. The build stages were all up to date at
commit 4fa14fc when these runs began, so their layouts are that commit's.

5. Results
==========

The slice's run passed whole (section 2). The top's first run on route-30,
started before the slice's run had written its report, failed only its
levels check (``sgl_slice: no run of its own has judged this GDS``); run
alone afterwards, that check passed, and the top's whole run was repeated
after the slice's (``excerpts/sgl_walker_signoff_route30.txt``)::

    SIGNOFF PASS sgl_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +79.9 ps, hold +8.4 ps, 359.07 mW on the workload, die
171,707 um2, static IR drop 1.43% and 1.00%, mutants 29 of 30 and 18 of 20
caught (its survivors were not yet examined), coverage 99.9% of lines and
99.7% of branches.

The project's own checks gave the results below. Three are listed misses in
``signoff/pending``.

==================  ========  =====================================================
Check               Result    Note
==================  ========  =====================================================
floorplan-slice     pass      chains of 1,044 and 1,045 flops
scan-top            pass      the top's chain order
floorplan-top       pass      channels 5.87 to 6.06 um
checks              FAIL      every chain shifts at the three ring_clk offsets, and
                              unknown outputs and BIST pass, but the top's chains
                              are 9,623 to 9,632 flops, 9 apart: the top's setting
                              of the slice's chain lengths (995 and 996) predates
                              slice run 18
clock-report        FAIL      top registers 25.6 ps at SS and 31.2 ps at FF, over
                              30 ps at FF; slice 8.4 ps, slice pins 3.2 and 5.0 ps
ir-report           pass      top 1.72% and 1.21%, slice 0.52% and 0.56%, sums
                              2.24% and 1.78% at 1.25 times the load
crosstalk           FAIL      top hold at FF -0.5 ps (func) and -1.4 ps (shift),
                              one endpoint each
flat-timing         not run   stopped for memory beside the top's sign-off run
==================  ========  =====================================================

``make mutant-proofs`` proved the slice's two survivors of the new draw
(slice 25 and 97) and top 103 equal to the RTL in 28 minutes, with new
invariants for the skid entry and the kept tag; a left-out lemma still fails.
