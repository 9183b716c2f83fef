==================================================
Closed-command reads, top clock trees, scan chains
==================================================

The design review of the alignment change left a command that ended with a
kept carry tag making one more descriptor read after its last DMA request
(item A3). The change that mends it became slice runs 19 to 21. The top's
own checks had three misses on route-30 (scan chain lengths, register skew at
FF, crosstalk hold), which route-31 to route-35 took on. The machine had 15
cores and 47 GB.

1. Faults and tests
===================

The fetch engine no longer picks a block of a closed command, stage C drops
a read that was picked just before the close, and the decoder frees a kept
tag itself when no later block of the command exists (commit b2121f4). The
front unit bench now fails on any read issued for a closed command. On the
RTL before the change it found three such reads with seed 1, one of them the
review's read of 0x1_00EE_3C30, besides the join read of the carry phase.

The proof of mutant slice-25 then found a fault of the change itself: a
dropped read gave back its block count and read credit but not the tag that
the pick had counted out, so every drop lost a fetch tag until reset, and 32
drops would have stopped the slice (commit 397dd6a). A new check fails when
the engine is idle with every tag free and fewer tags counted as available.

==============================  =========================  ==================  ==========
Test                            Before the change          After               Commit
==============================  =========================  ==================  ==========
front unit bench, reads after   3 reads, and the join      pass                b2121f4
close                           read of the carry phase
front unit bench, tag count     28 of 32 tags at idle      pass                397dd6a
at idle
``test=segment_align``, carry   mutant 23 survives         mutant 23 fails     46f4fe3
block held for its successor
``test=segment_align``, first   mutant 108 survives        mutant 108 fails    46f4fe3
read at 8 mod 16 on every tag
==============================  =========================  ==================  ==========

The two ``segment_align`` phases answer the survivors of the top's draw on
route-30 (``mutant_survivors.rst``). Top 104 is top 103's change drawn again
and is proved by the same invariant. ``make mutant-proofs`` needed one more
lemma for slice-25, since the carry lemmas read the cursor through a waiting
read in stage C, which a drop leaves unwritten. On the current RTL (commit
218e293) it proved top-103, top-104, slice-25 and slice-97 in 52 minutes,
two at a time beside the sign-off runs.

2. Slice
========

The change adds five registers and 374 cells (38,884 synthesized). The
outline, derived from the cell area at 53%, grew by one group of sites, and
slice run 19's sign-off run failed only its area goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 16859 (at most 16850)

The top's die grew with it, to 354.78 x 485.46 um (172,231 um2 against
172,000). The slice's core is now a fixed setting, run 18's 146.34 x
112.86 um, which the floorplan stage checks against the register file stack
and a utilization of at most 55% (53.1% now; commit bc5811f). Slice run 20
on that outline passed its whole sign-off run, but it carried the tag leak of
section 1 and was not kept. Slice run 21 is the current slice.

================================  ============  ============  ============  ============
Figure (sign-off)                 Slice run 18  Slice run 19  Slice run 20  Slice run 21
================================  ============  ============  ============  ============
setup, func at SS                 +57.7 ps      +40.1 ps      +44.0 ps      +40.0 ps
hold, FF                          +11.6 ps      +10.5 ps      +13.4 ps      +13.1 ps
power on the workload, TT         43.58 mW      43.62 mW      43.78 mW      43.61 mW
synthesized cells                 38,500        38,874        38,874        38,927
die area                          16,797 um2    16,859 um2    16,797 um2    16,797 um2
verdict                           PASS          FAIL (goals)  PASS          PASS
================================  ============  ============  ============  ============

Slice run 21 passed in ``make signoff`` at commit 218e293
(``excerpts/sgl_slice_signoff_run21.txt``). Its mutant check caught 28 of 30
and 19 of 20. Survivors 25 and 96 are the changes that ``make
mutant-proofs`` proves as slice-25 and slice-97; survivor 12, the reset of
``head_written`` in the command contexts with its condition inverted, is new
in this draw and was not examined. Line coverage is 99.2% and branch
coverage 97.8%.

3. Top
======

Route-30's registers on ``clk`` spread 31.2 ps at FF. Their arrivals were
two-humped: about 2,000 registers behind the clock gates came 18 to 21 ps
after the median, the rest within 16 ps of it. The tree builder had balanced
the gated branches with BUFx12f SLVT leaf buffers, and the repairs after the
tree resized about 520 of its 820 to BUFx6f RVT. Route-31 held the gates and
the trees' buffers during the repairs (``dont_touch``, released only for the
levelling moves), with the slice of run 18: the spread fell to 24.8 ps at FF,
but the registers then came 42 ps nearer the slices' clock pins at SS, and
the crosstalk check's setup bound failed by 38.6 ps on 37 paths from the
slices into the completion router. Route-32 repeated it on slice run 19 and
spread 31.1 ps at FF. The trees were left free again, so that route-33 and
later are route-30's tree with the changes below, and the skew at FF stays a
figure to check in each run.

* The top's place stage reads the slice's scan chain lengths, which the
  slice's place stage writes, instead of a setting that had not followed the
  slice (commit 9fb2e5f).
* The repair at the crosstalk check's lower coupling bound keeps 4 ps of
  hold, since the check times the slices flat and read a completion input
  1.4 ps short of hold where the flow read it met (commit 8ec0c0d).

========  ========  ====================  =============  ==========  ==============
Run       Slice     Trees                 Skew at SS,    Crosstalk   Note
                                          FF (ps)
========  ========  ====================  =============  ==========  ==============
route-30  run 18    free                  25.6, 31.2     hold -1.4   signed off
route-31  run 18    held                  18.7, 24.8     setup       trial
                                                         -38.6
route-32  run 19    held                  20.3, 31.1     not run     trial
route-33  run 19    free                  26.7, 27.0     not run     die 172,231
                                                                     um2
route-34  run 20    free                                             tag leak
route-35  run 21    free                  24.1, 31.0     hold +7.1   current
========  ========  ====================  =============  ==========  ==============

Skew is the project's clock report on sign-off's parasitics, crosstalk the
worst slack at the check's coupling bounds. On route-31 the hold bound read
+7.4 ps with the 4 ps margin.

4. Sign-off runs
================

``make signoff`` was started at commit 218e293 at 18:27 on an up-to-date
build of the earlier layouts, so it rebuilt the slice from synthesis and
the top from synthesis on the slice's new views (slice run 21, route-35).
The slice's sign-off step passed after 2,088 s beside the top's layout
(1,051 s), and the top's after 2,711 s alone
(``excerpts/sgl_walker_signoff_route35.txt``)::

    SIGNOFF PASS sgl_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Route-35 meets setup by +92.4 ps and hold by +9.7 ps at 359.58 mW, with
static drop 1.43% and 1.16%, coverage 99.4% of lines and 98.4% of branches,
and mutants 30 of 30 and 19 of 20 caught. Its one survivor, 105, is the
change of top 103 and 104 drawn a third time, which ``make mutant-proofs``
proves. Of the project's own checks, the four-state check of the slice's
routed netlist failed::

    ERROR: cycle 8: scan_out[4] is x
    ...
    ERROR: tests/xcheck/xcheck_slice_tb.sv:316: XCHECK FAIL: 64 unknown control outputs

Chain 4 of slice run 21 ends on bit 199 of the descriptor store's pair
register (``u_desc_store.pair_fields[199]``), a data flop that holds unknown
data in the check's run from cycle 8 to 27 after the reset release, and its
output reaches ``scan_out[4]``. On slice run 18 the chains ended on other
flops and the check passed. At the top the port feeds the next slice's chain
4, and the top's own four-state check passes. The slice's stitching must end
every chain on a flop that holds a known value after reset, or hold
``scan_out`` low in functional mode, which needs a new layout of both
levels, and is open. The scan shift of every chain at both levels, BIST,
both floorplans, the top's chain order and flat timing passed; flat timing read +33.0 ps of
setup at SS and +9.7 ps of hold at FF, with the slices' own hold at +13.2 ps
inside the top. The clock report failed at FF by 1.0 ps (section 3). The IR
report at 1.25 times the load passed: top 1.72% and 1.21%, slice 0.46% and
0.42%, sums 2.18% and 1.64%. Crosstalk passed in every session: the top read
+7.3 ps of setup at SS with every coupling capacitance counted twice and
+7.1 ps of hold at FF with none, the slice +7.3 ps and +13.2 ps. ``make
signoff`` ended::

    make signoff: FAIL, 11 of 13 steps passed in 144 min; failed: checks clock-report; not run: 0

5. Scan outputs held low
========================

Commit a2ffa4f put an AND with ``scan_en`` after the last flop of each of
the slice's chains, so that a scan output stays low in functional mode
whichever flop ends its chain, and let the chain trace accept such an AND
only when its other input comes from ``scan_en``. A trial layout of the
slice with it (slice run 22, in a build of its own) gave the results below.

==================================  ==========================================
Check                               Result on slice run 22
==================================  ==========================================
four-state check, routed netlist    XCHECK PASS
scan shift, every chain             SCAN PASS, 8 chains of 1,044 and 1,045
chain trace, AND fed by test_mode   fails (a copy of the netlist), as it must
equivalence of the placed slice     EQUIVALENT, scan_en and test_mode at 0
early sign-off of the placed slice  5 passed, as in CI
==================================  ==========================================

In a CI trial of commit 0572e1d, the top's place stage on that slice's views
then stopped on 64 unconstrained endpoints: with ``scan_en`` held at 0 in
functional mode, every slice scan output is constant, and so are the slices'
``scan_in`` pins and two top flops behind them. Sign-off's check of
constrained endpoints would judge the same, so the change was taken back
(commit 5908598 reverts it, which restores the flow of commit 218e293,
whose CI trial passed). Chains that end on flops with a known
value after reset are the way left to try.
