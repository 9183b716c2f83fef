==============================================
Scan chain ends and register trees in one Vt
==============================================

``make signoff`` at commit 218e293 passed 11 of its 13 steps on slice run 21
and route-35 (``closed_command_reads.rst``). The two misses were the
four-state check of the slice's routed netlist and the top's register skew
at FF. Slice run 23 and route-36 to route-40 take them on. The machine had
15 cores and 47 GB.

1. Scan chain ends
==================

The stitcher cuts the slice's flops into eight bands, south to north, and
walks each band in strips of alternating direction. Chain 4 of slice run 21
ended on bit 199 of the descriptor store's pair register, which loads the
register file's output in cycles with no valid word. The four-state check
fills the register file with unknown data, so ``scan_out[4]`` was unknown
from cycle 8 to 27 after the reset release.

The stitcher now moves the band's flag register nearest the end of its walk
(a valid, pending, written, busy or empty bit) to the end of each chain
(commit 487aba6). The reset sets or clears these, and only control logic
changes them. The stage stops if a band holds none. The south bands hold no
valid flag, so the list names the other kinds too.

=====  ==============================================  ====================
Chain  Last flop, slice run 23                         Places moved
=====  ==============================================  ====================
0      ``u_cmd_ctx.group_written[6][3]``               0
1      ``u_cmd_ctx.group_written[2][2]``               6
2      ``u_cmd_ctx.head_written[0][2]``                4
3      ``u_cmd_ctx.head_written[8][1]``                2
4      ``u_decode.kept_valid``                         10
5      ``u_desc_store.g_bank[1].u_ram.check_pending``  12
6      ``u_fetch.tag_empty[31]``                       237
7      ``u_fetch.tag_empty[4]``                        380
=====  ==============================================  ====================

Chain lengths are unchanged (1,044 or 1,045 flops). On slice run 23 the
four-state check of the placed and of the routed netlist passes, as does
the scan shift of all eight chains. The flags of chains 6 and 7 lay 237
and 380 places before the end of their walk, so their last links are
longer.

2. Register trees
=================

The clock report of route-35 read the top's registers 31.0 ps apart at FF
against the 30 ps target (24.1 ps at SS). A trace of every register's clock
path on route-36 (route-35's flow on slice run 23) showed where the two
corners part. All 8,564 registers behind the 91 clock gates hung on an
ICGx8DC or ICGx6p67DC in SLVT with two or three SLVT leaf buffers (BUFx12f
to BUFx24) below it, while the 1,485 others saw RVT alone::

    2776 gated=1 SL,SL,SL,R,R,R,R,R,R,R,R,R,R,R
     721 gated=0 R,R,R,R,R,R,R,R,R,R,R,R

The synthesized gates are ICGx1 RVT. The tree builder sizes the gates by
their load and picks its leaf buffers from the libraries, whatever its
buffer list says, and it chose SLVT. RVT cells speed up more at FF than
SLVT cells do, so trees balanced at SS came apart at FF. Holding the trees
from the repairs alone (route-37) left the SLVT cells in place.

The flow now bars LVT and SLVT buffers, inverters and gates while the trees
are built, and holds the register trees with their gates from every repair
after them. Only the ECO stage's levelling releases them (commit 5f677e1).
Held trees no longer drift later in the repairs, so the registers came
32 ps ahead of the slices' own registers, which are 216 ps after their clock
pin in the slice's SS view. Timed flat, the ports count from the mean of
all registers, the slices' included, so the crosstalk check's setup bound
failed on inputs into the completion router. The registers' aim after the
slice pins rose from 172 to 214 ps.

==========  ===================  ==========  =================  ====================
Run         Trees                Aim (ps)    Skew SS, FF (ps)   Crosstalk setup (ps)
==========  ===================  ==========  =================  ====================
route-35    free                 172         24.1, 31.0         +7.3
route-36    free                 172         flow: 22.6, 34.2   not run
route-37    held                 172         flow: 22.4, 31.7   not run
route-38    RVT, held            172         16.6, 24.5         -29.5 (25 endpoints)
route-39    RVT, held            204         16.9, 22.1         -0.9 (1 endpoint)
route-40    RVT, held            214         17.5, 19.8         -8.5 (1 endpoint)
==========  ===================  ==========  =================  ====================

Skew is the project's clock report on sign-off's parasitics, or the ECO
stage's last report on its own extraction where marked. Crosstalk is the
worst setup slack with every coupling capacitance counted twice at SS, from
``make crosstalk``. Route-38 routed its registers 184 ps after the slice
pins at SS, route-39 209 ps. Hold at the check's bound was +9.4 ps on
route-38 and +8.7 ps on route-39.

3. Mutant survivor 12
=====================

Survivor 12 of slice run 21's draw inverts the reset of one context's
``head_written`` bits. The mutant check draws the reset as one write per
context, each enabled by an inverter on ``reset_n``; the drawn one is
context 2's. Outside the reset the context's own write of the same cycle
wins, so the mutant only loses the reset of ``head_written[2]``. Those bits
are read only under ``tail_valid[2]``, which is reset and set together with
a load of them. ``make mutant-proofs`` now proves it as slice-12 with that
invariant, in 2 min 36 s (commit 7b4f5b7). The proof fails on the same
change to ``cmd_tag`` (an output differs) and without the ``tail_valid``
guard (the invariant fails).

4. Sign-off run
===============

``make signoff`` was started at commit 5f677e1 at 01:45 on the build of
slice run 23, so it rebuilt the top from its clock tree stage (route-40,
1,041 s) beside the slice's sign-off step, which passed after 1,755 s
(``excerpts/sgl_slice_signoff_run23.txt``). The top's sign-off step passed
after 2,645 s alone (``excerpts/sgl_walker_signoff_route40.txt``)::

    SIGNOFF PASS sgl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sgl_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Route-40 routed its registers 215.2 ps after the slice pins at SS. The
registers' spread fell from 24.1 to 17.5 ps at SS and from 31.0 to 19.8 ps
at FF. The top holds 41,543 placed cells against route-35's 48,028, and
9.2% of them are SLVT against 28.9%; the cause of the difference was not
traced. Its setup slack by sign-off fell from +92.4 to +53.7 ps.

================================  ==============  ==============  ==============  ==============
Figure                            Slice run 21    Slice run 23    Route-35        Route-40
================================  ==============  ==============  ==============  ==============
setup, func at SS (sign-off)      +40.0 ps        +38.2 ps        +92.4 ps        +53.7 ps
hold, FF (sign-off)               +13.1 ps        +11.8 ps        +9.7 ps         +9.0 ps
power on the workload, TT         43.61 mW        43.62 mW        359.58 mW       359.06 mW
static drop, VDD and VSS          0.34%, 0.31%    0.29%, 0.31%    1.43%, 1.16%    1.43%, 1.00%
mutants, all and control          28/30, 19/20    28/30, 19/20    30/30, 19/20    30/30, 19/20
register skew, SS and FF                                          24.1, 31.0 ps   17.5, 19.8 ps
flat timing, setup and hold                                       +33.0, +9.7 ps  +31.5, +9.0 ps
static drop at 1.25 times, sums                                   2.18%, 1.64%    2.12%, 1.63%
================================  ==============  ==============  ==============  ==============

The project's own checks followed. The four-state check of every level
passed, as did scan shift, BIST, both floorplans, the top's chain order,
flat timing, the clock report and the IR report. The crosstalk check
failed in one session: top func at SS, with every coupling capacitance
counted twice, missed setup by 8.5 ps at ``u_cpl_router.cmd_ready``, the
same endpoint as route-39's -0.9 ps, from the input ``cmd_valid``. The port
drives 33.3 fF straight into a BUFx12f that the repairs inserted
(``rebuffer493``), and takes 101.3 ps with the constraints' BUFx2 driver.
The ECO stage's own repair at that bound read +13.0 ps, on its extraction
and with the ports counted from the mean of the top's registers alone, so
it did not work on the path. Hold at the bound was +3.4 ps. The miss is
listed in ``signoff/pending``. A buffer at the port ahead of the long wire,
or a repair at the bound that counts the ports as the check does, is the
next step; neither was tried.

::

    make signoff: FAIL, 12 of 13 steps passed in 134 min; failed: crosstalk; not run: 0

Mutant survivors were those of run 21's draw: slice 12 (now proved), 25 and
96 (proved as slice-25 and slice-97), and top 105 (the change of top-103).
A CI trial of commit 5f677e1 in a fresh clone with an empty HOME and build
passed in 1,192 s, at a lower priority beside the own checks.

5. Port pad at cmd_valid
========================

Route-40's repairs had moved the first cell of ``cmd_valid`` (a BUFx12f,
``rebuffer493``) 78 um up the spine, the only input port of 950 whose first
cell lay more than 30 um from its pin. The ECO stage now puts a BUFx8 beside
the pin of any such input after its repairs on the routes, holds it from
later repairs, and routes it before the repair at the coupling bounds
(commit 6ec69a9). Route-41 is route-40's detailed route with that
stage run again; it padded ``cmd_valid`` alone. The crosstalk check's top
sessions then passed::

    top    func   SS  coupling x2   setup WNS      7.1 ps  TNS        0.0 ps  endpoints     0  loaded unannotated 0  ok
    top    shift  SS  coupling x2   setup WNS     73.2 ps  TNS        0.0 ps  endpoints     0  loaded unannotated 0  ok
    top    func   FF  coupling x0   hold  WNS      3.9 ps  TNS        0.0 ps  endpoints     0  loaded unannotated 0  ok
    top    shift  FF  coupling x0   hold  WNS      4.2 ps  TNS        0.0 ps  endpoints     0  loaded unannotated 0  ok

``u_cpl_router.cmd_ready`` now has +7.1 ps. The slice's sessions were not
run again, since slice run 23 is unchanged. Route-41 has had no sign-off
run, no clock report and none of the other own checks; the ECO stage's last
report read the registers 24.0 ps apart at SS and 21.8 ps at FF on its own
extraction, setup met and hold +8.9 ps. ``make signoff`` on this flow is
the next step.

6. Sign-off of route-41
=======================

``make signoff`` was started at commit 7b52f64 at 04:58 on the build that
held slice run 23 and route-41, so both build steps found their stages up
to date (5 s and 36 s). The slice's sign-off step passed after 2,014 s
(``excerpts/sgl_slice_signoff_run23b.txt``) with the figures of section 4
to the last digit. The top's sign-off step passed after 2,986 s alone
(``excerpts/sgl_walker_signoff_route41.txt``)::

    SIGNOFF PASS sgl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sgl_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check then passed, the crosstalk check among them, and the run
ended::

    make signoff: PASS, 13 of 13 steps passed in 141 min

The table compares route-41 with route-40. Route-41 holds 41,536 placed
cells (9.2% SLVT) against route-40's 41,543. Its setup slack by sign-off
rose by 9.3 ps; the worst path was not compared with route-40's.

====================================  ==============  ==============
Figure                                Route-40        Route-41
====================================  ==============  ==============
setup, func at SS (sign-off)          +53.7 ps        +63.0 ps
hold, FF (sign-off)                   +9.0 ps         +9.0 ps
power on the workload, TT             359.06 mW       359.08 mW
static drop, VDD and VSS              1.43%, 1.00%    1.43%, 1.00%
mutants, all and control              30/30, 19/20    30/30, 19/20
register skew, SS and FF              17.5, 19.8 ps   17.4, 19.8 ps
slice pins skew, SS and FF                            3.3, 4.7 ps
flat timing, setup and hold           +31.5, +9.0 ps  +31.5, +9.0 ps
static drop at 1.25 times, sums       2.12%, 1.63%    2.12%, 1.63%
crosstalk, top func SS setup          -8.5 ps         +7.1 ps
crosstalk, top hold at FF             +3.4 ps         +3.9 ps
====================================  ==============  ==============

The slice's crosstalk sessions read +30.5 ps of setup and +11.9 ps of hold.
The clock report and the crosstalk check ran one after the other in the
same lane, as ``make signoff`` orders them, since both write the top's
parasitics. Mutant survivors were slice 12, 25 and 96 and top 105, all
proved equal to the RTL by ``make mutant-proofs`` (slice-12, slice-25,
slice-97 and top-103), which was not run again since the RTL is unchanged.
