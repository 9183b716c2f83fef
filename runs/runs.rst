============
Layout runs
============

1. Slice
========

The slice runs are listed below. Setup is at SS and hold at FF, with 5% OCV,
30 and 8 ps of uncertainty and a 10% derate on the register files. Slack is the
flow's own (global-route estimates, or extracted RC at the final stage), not
sign-off's, and rests on the register file's typical-only view. The
global-route column counts gcell edges over the capacity left by the 60% cut on
M6 over the macros; the router found free tracks on all of them. "Front" is the
RTL with the back-end units still empty.

===  =====  ======  =========  =====  ========  ==========  ======  ================
Run  RTL    Stage   Setup WNS  TNS    Hold WNS  GR edges    Router  Area, notes
                    (ps)              (ps)                  DRC
===  =====  ======  =========  =====  ========  ==========  ======  ================
1    front  CTS                       -346                          hold repair
                                                                    stopped
2    front  CTS     +3.8       0      +10.0                         1,745 hold bufs
3    front  CTS     +32.6      0      +10.0                         687 hold bufs
4    front  route   +33.5      0      +10.1     101         stop    pins off track
5    front  final   +44.9      0      +7.1      531         1,096   55%
6    full   final   +39.0      0      +9.7      228         2,026   9,413 um2
7    full   route   +38.9      0      +10.5     257         44
8    full   final   +49.9      0      +9.1      202         36      port buffers
9    full   route   +32.6      0      +10.8     189         0       lanes paired
10   18:15  final   +24.1      0      +10.7     815         34      9,648 um2
11   18:15  route   +24.9      0      +11.3     154         3       M5 off pins
12   18:15  final   +38.2      0      +9.3      263         3       9,575 um2
13   19:34  final   +30.8      0      -4.0                  0       12 contexts
14   21:13  final   +49.3      0      +8.1                  0       both modes, ECO
15   21:13  final   +49.3      0      +11.1                 0       coupling bounds
16   21:13  final   +49.3      0      +11.1                 0       hold margin 8 ps
                                                                    at the bound
===  =====  ======  =========  =====  ========  ==========  ======  ================

Run 13 missed hold by 4.0 ps at FF from ``scan_in[2]`` into the descriptor
store's read register. Run 14 is the current slice: its stages from the
clock tree on time shift mode beside func, and an ECO stage repairs the
routed database on extracted wires before fill. Sign-off passed it whole
(``slice_signoff_2.rst``) with setup at +60.0 ps and hold at +10.0 ps, and
it is the slice of release 1.0 (``release_1_0.rst``). Run 15 adds the ECO
stage's repair at the crosstalk check's coupling bounds (``crosstalk.rst``,
section 7), built in a working copy; it has had no sign-off run. Run 16
raises the ECO stage's hold margin at the coupling bound from 2 to 8 ps
(``crosstalk.rst``, section 8); sign-off's timing checks alone gave it
+60.0 ps of setup and +11.0 ps of hold. It is the slice of release 1.1,
whose release run passed it whole (``release_1_1.rst``).

2. Top
======

The top runs are listed below. WNS and TNS are timed against a view of the
slice held to its port budgets, built from the slice's placed abstract.

========  =====  =================  =========  =======  ========  ========  =======
Run       RTL    Stage              WNS (ps)   TNS      Hold      Overflow  DRC
                                               (ps)     (ps)
========  =====  =================  =========  =======  ========  ========  =======
first     16:32  placement          -144.7     -3,089
place-1   16:32  placement          0          0
grt-1     16:32  global route       stopped                       50
grt-2     16:32  global route       -19.7      -75      +10.5     0
route-1   16:32  detailed route     stopped                       0         156,670
grt-3     16:32  global route       -131.7     -19,675  +5.2      138
route-2   17:12  detailed route     -23.9      -852     +1.3                0
route-3   17:33  GDS                -28.3      -1,597   -3.3      131       0
route-5   17:33  GDS                -68.0      -998     -2.8                0
route-6   17:33  GDS                -37.4      -167     +2.1                0
route-7   18:14  GDS                +22.8      0        +3.7      161       0
route-8   19:03  detailed route     0          0        +6.7      73        0
route-9   19:34  detailed route     0          0        +6.3      44        0
route-10  21:13  ECO                0          0        +2.4      141       0
route-11  21:13  ECO                0          0        +2.7                0
route-12  21:13  ECO                0          0        +3.0                0
route-13  21:13  ECO                0          0        +9.1                0
route-14  21:13  ECO                0          0        +9.1                0
route-15  21:13  ECO                0          0        +8.6                0
route-16  21:13  ECO                0          0        +8.6      942       0
route-17  21:13  ECO                0          0        +8.2      2,507     0
route-18  21:13  ECO                0          0        +8.0      2,507     0
route-19  21:13  ECO                0          0        +8.1      2,381     0
route-21  21:13  ECO                0          0        +8.1      2,381     0
route-23  21:13  ECO                0          0        +8.2      2,381     0
route-24  21:13  ECO                0          0        +9.8                0
route-25  21:13  ECO                0          0        +8.5                0
route-26  21:13  ECO                0          0        +9.2                0
route-27  21:13  ECO                0          0        +9.4      272       0
========  =====  =================  =========  =======  ========  ========  =======

Runs 8 and 9 read the slice's routed views instead of its placed abstract.
Route-9 missed hold in shift mode at SS by 79.4 ps on the reset inputs, which
its flow repaired in func mode only. From route-10 on, every repair stage
times both modes at both corners, and an ECO stage repairs the routed
database. The runs from route-10 on differ as below.

========  ==============================================================
Run       Change
========  ==============================================================
route-10  both modes repaired; every port buffered; the router's buffering
          against crosstalk put 10,896 buffers over the slices at global
          route
route-11  no buffering against crosstalk; M8 and M9 meshed at 5.4 um a
          pair (``top_power_grid.rst``)
route-12  mesh of 2.0 um straps at 6.2 um a pair
route-13  hold margin of 8 ps; the test ports' buffer trees kept once built
route-14  the test ports' trees repaired on the routes in the ECO stage
route-15  M7 straps every 5.4 um over the slices, a pair on each slice's
          centre line (``top_signoff_1.rst``)
route-16  the spine's via stacks from the M2 rails to M7 at a cut pitch of
          0.078 um, 46 nm between V6 cuts
route-17  the top's own scan segment ends each chain, behind slice 7, and
          the lockup latch moves to clk; the slice clock pins get leaves of
          their own and each row's registers a root aligned to them
          (``top_clock_tree.rst``)
route-18  the ECO stage sizes the slice branches, slice leaves and register
          roots on the extracted wires
route-19  the paths from ring_clk to clk false in shift mode; taken back,
          since sign-off's constrained check wants them bounded
route-21  those paths keep their 1.0 ns bound in both modes; the global
          route stage pads the scan inputs into slice 0 (route-20, built in a
          scratch folder from the same flow, has the same DEF)
route-23  the ECO stage levels the register rows and leaf groups on the
          extracted wires (``top_clock_tree.rst``); built from route-21's
          detailed route, and again from a clean checkout by ``make
          signoff``
route-24  slice run 15; the ECO stage repairs at the crosstalk check's
          coupling bounds with a 50 ps setup margin (``crosstalk.rst``,
          section 7); synthesized again on the slice's new views
route-25  as route-24, with a 70 ps setup margin
route-26  as route-24, with a 90 ps setup margin
route-27  slice run 16; the scan links timed in two cycles flat as well;
          their repeaters sized to x3; the register clock levelled at
          both corners on sign-off's extraction, and again after the
          repairs (``top_clock_tree.rst``); 10% of M7 kept free in global
          routing, whose first try stopped at 941 tracks of overflow
          (``top_routing.rst``)
========  ==============================================================

Route-14 had the first whole sign-off run of the top (``top_signoff_1.rst``):
die 352.62 x 482.22 um, setup +44.5 ps and hold +4.3 ps by sign-off, and a
static drop of 2.55% against 1.6%. Sign-off's power and ir checks pass on
route-15 at 1.45%; it was built in a scratch folder (``build/top_b``) while
the whole run judged route-14 in ``build/``. Route-16 passed sign-off's slack
and electrical checks alone (setup +18.3 ps, hold +8.5 ps).

Route-21, from the flow of commit 675b2bd, came before route-23: the flow's
setup slack 0.0 ps after its ECO, hold +8.1 ps, no router marker. Its whole
sign-off run is recorded in ``top_signoff_2.rst`` (setup +10.5 ps, hold
+7.6 ps, static drop 1.45% and 0.98%). Route-19 kept the crossing from
``ring_clk`` to ``clk`` false in shift mode, which sign-off's constrained
check rejects, and was not signed off.

Route-23, from the flow of commit 698235e, is the top of release 1.0. The
clean ``make signoff`` run of commit 8cc8f2a built it again with the same
DEF and signed it off with the slice of run 14 (``make_signoff_1.rst``):
setup +21.8 ps, hold +7.5 ps, static drop 1.45% and 0.98%, and no drc marker
in the rules that the check judges.

Route-27 is the top of release 1.1. The clean ``make signoff`` runs of
commits ccf8282 and c3cade2 and the release run of commit 0925947 built it
with the same DEF and signed it off with the slice of run 16
(``make_signoff_3.rst``, ``release_1_1.rst``): setup +97.0 ps, hold +9.2 ps,
static drop 1.45% and 1.13%, and no drc marker in the rules that the check
judges. Route-41 on slice run 23 was signed off by ``make signoff`` at
commit 7b52f64, with all 13 of its steps passed (``register_trees_one_vt.rst``).
Route-43 on slice run 25 is the current top, signed off by ``make signoff``
at commit 754c4ab with setup +49.2 ps and hold +8.9 ps at the top
(``segment_carry.rst``).

Slice runs 17 to 23 and route-28 to route-41 are listed with sign-off's
figures in their records, ``decoder_alignment.rst``,
``closed_command_reads.rst`` and ``register_trees_one_vt.rst``. Slice run
24 and route-42 hold the carry table of commit 2bb3ce3, and slice run 25
and route-43 add the park register of commit 68b859e; all four are listed
in ``segment_carry.rst``.

3. Records
==========

The runs that decided something have a record of their own:

* ``sizing_active_cmds.rst``: the number of active commands per slice.
* ``slice_throughput.rst``: one slice alone, from 661 to 977 DMA requests per
  1,000 cycles.
* ``top_spine_timing.rst``: the top's first placement at -144.7 ps.
* ``top_routing.rst``: the top's first detailed route with 156,670 violations.
* ``slice_macro_pins.rst``: the slice's router faults at the register file pins.
* ``slice_signoff_1.rst``: the first whole sign-off run of the slice.
* ``slice_signoff_2.rst``: the slice's first passing whole sign-off run.
* ``top_power_grid.rst``: the top's grid, from 10.7% of static drop to 1.6%.
* ``top_signoff_1.rst``: the first whole sign-off run of the top.
* ``top_clock_tree.rst``: the top's clock tree, slice pins from 25.9 to 9.3 ps.
* ``ir_reconcile.rst``: the static IR report against sign-off's solver.
* ``crosstalk.rst``: both levels timed at the coupling bounds, and the ECO
  stages' repair at them.
* ``top_setup_margin.rst``: where the top's setup margin went.
* ``top_signoff_2.rst``: the whole sign-off run of route-21.
* ``make_signoff_1.rst``: the clean ``make signoff`` run, both levels
  signed off.
* ``mutant_survivors.rst``: the mutants that survived the testbench, the
  phases that now catch them, and the proofs of the three left.
* ``release_1_0.rst``: the release run of commit a25a0ce, both levels'
  release runs passed.
* ``make_signoff_2.rst``, ``make_signoff_3.rst``: the clean ``make signoff``
  runs of commits ccf8282 and c3cade2, the second with all 13 steps passed.
* ``release_1_1.rst``: the release run of commit 0925947, all 13 steps
  passed with both levels' release runs.
* ``decoder_alignment.rst``: the decoder's read queue, segments at 8 mod 16
  and the ring answer across a core reset, slice runs 17 and 18 and route-28
  to route-30.
* ``closed_command_reads.rst``: no read after a command ends, the fixed slice
  outline, the top's clock trees and scan lengths, slice runs 19 to 21 and
  route-31 to route-35.
* ``register_trees_one_vt.rst``: scan chains that end on flag registers, the
  top's register trees in RVT and held through the repairs, the pad at a far
  input port, slice run 23 and route-36 to route-41, and the ``make
  signoff`` of route-41 with all 13 steps passed.
* ``segment_carry.rst``: a carry for each context and the decoder's park
  register, lists at 8 mod 16 from 974 to 1,000 completion beats per 1,000
  cycles, slice runs 24 and 25, route-42 and route-43, and the ``make
  signoff`` of route-43.
* ``signoff.csv``: the figures that the sign-off command wrote with
  ``--record``.
