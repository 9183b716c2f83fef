=====================================
Whole sign-off run of route-21, top
=====================================

The second whole sign-off run of the top, ``signoff run
signoff/sgl_walker.toml -j 12 --record``, judged route-21 (flow of commit
675b2bd, RTL of commit a2833c8) on the slice of run 14, whose own whole run
had passed on the same GDS and RTL (``slice_signoff_2.rst``). The flow of
commit ab9f612 builds the same routed DEF (route-22). It passed every check that ended, and
its drc and routing checks never ended: the run was made twice and both
times stopped with its session.

The checks and their times are listed below, as the command printed them.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 96 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  rtl          6 of 6 items passed, 336 s
    PASS  bench        15 of 15 items passed, 479 s
    PASS  coverage     6 of 6 items passed, 512 s
    PASS  gatesim      22 of 22 items passed, 951 s
    PASS  placement    4 of 4 items passed, 1046 s
    PASS  parasitics   3 of 3 items passed, 1284 s
    PASS  electrical   13 of 13 items passed, 1285 s
    PASS  slack        36 of 36 items passed, 1294 s
    PASS  corners      11 of 11 items passed, 1294 s
    PASS  power        4 of 4 items passed, 1496 s
    PASS  grid         7 of 7 items passed, 1674 s
    PASS  mutants      2 of 2 items passed, 1725 s
    PASS  macros       7 of 7 items passed, 2612 s
    PASS  exceptions   3 of 3 items passed, 2696 s
    PASS  clocks       16 of 16 items passed, 2698 s
    PASS  constrained  19 of 19 items passed, 2698 s
    PASS  sdc          23 of 23 items passed, 2701 s
    PASS  lvs          7 of 7 items passed, 2878 s
    PASS  ir           2 of 2 items passed, 3031 s

Against the first whole run (route-14, ``top_signoff_1.rst``), the four
failed checks changed as below.

==========  ============================================  ============================================
Check       Route-14                                      Route-21
==========  ============================================  ============================================
equiv, rtl  8 of 4,424 macro inputs differ:               pass: the top's own segment now ends each
            ``u_slice_0/scan_in[0]`` to ``[7]``           chain, so the slices' scan inputs stay as
                                                          the RTL drives them
ir          2.55% on VDD, 2.32% on VSS                    pass: 1.45% and 0.98%, with M7 straps every
                                                          5.4 um over the slices
drc         41,944 V6.S.1-2-3 markers in the spine's      not ended at this landing; the via stacks
            via stacks                                    now have a cut pitch of 0.078 um
==========  ============================================  ============================================

Setup is +10.5 ps (func, SS, ``dma_credit`` into
``u_dma_merge.credit_return``) and hold +7.6 ps (FF, both modes, inside the
completion router), against +44.5 ps and +4.3 ps on route-14; the setup
margin and its cause are in ``top_setup_margin.rst``. Shift-mode hold at FF
across the scan crossing, through the lockup latch on ``clk`` into the first
``ring_clk`` flop, passes, and the constrained check finds every path
between the clocks bounded in both modes.

Two runs before this one did not finish. One on route-18 was stopped at
eight minutes when the machine ran out of memory beside other timing
sessions. A second on route-18 found its hold at -6.3 ps at FF, from
``scan_in[0]`` into slice 0 (the new scan links, which the flow read about
30 ps better), and its constrained check failed once the working copy's
constraints had made the crossing from ``ring_clk`` to ``clk`` false in
shift mode while it ran; it was stopped, and route-21 mends both.

The session ended before the drc and routing checks did, which ends the
run. By then the drc check had judged 198 of its 353 windows, and their
marker lists (``drc/windowN.lyrdb``) held no V6.S.1-2-3 entry. That is no
verdict: the check's own summary, which decides which markers count, was
not reached, and the run must be made again.

The run was made a second time on the same layout, and every check that
ended passed again. That session was ended by a restart of the machine while the drc check had
judged 343 of its 353 windows, again before its summary, so route-21 has no
drc or routing verdict. Route-23, the ECO stage's clock levelling on the
same detailed route, supersedes it; its whole run from a clean checkout is
recorded in ``top_signoff_3.rst``.
