==============================
Crosstalk bounds on route-16
==============================

The router's repair against crosstalk has been off at the top since
route-11, because it put 10,896 buffers over the slices, and sign-off counts
each coupling capacitance once, as if the neighbour were quiet. ``make
crosstalk`` bounds the effect instead. Every coupling capacitance counts twice
for setup at SS, for a neighbour that switches the other way, and not at all
for hold at FF, for one that switches with the net. Both modes are timed with
the constraints' 30 ps setup and 8 ps hold uncertainty and their 5% derates.
The slice is timed alone with its own constraints, and the top flat with its
eight slices as netlists, so that the paths between the slices and the top
are timed through.

The run read route-16 with slice run 14 (top ``7_route.def`` of 03:51, slice
``final.odb`` of 03:39), in a frozen copy of both, as ``make BUILD=build
OWN_DIR=build/xtalk crosstalk``. It took 40 minutes on three threads, and each
top session held up to 8.5 GB. The script in its final form, which only adds
checks of its inputs, repeated top func SS and the four slice sessions with
the same figures.

1. Parasitics
=============

Both SPEF files carry their coupling as two-node ``*CAP`` entries, as listed
below. Each net's section lists its own entries, and the sums run over all
nets.

=====  ==================================  =========  ==========  =========
Level  SPEF                                Entries    Coupled     To ground
=====  ==================================  =========  ==========  =========
slice  ``final.spef`` of the finish stage  594,078    17,147 fF   39,229 fF
top    ``scripts/top_parasitics.tcl``      1,820,054  106,056 fF  57,619 fF
=====  ==================================  =========  ==========  =========

The top's wires have almost twice as much coupling as ground capacitance,
which fits the spine's buses running side by side on M5 to M7 for up to
470 um. Its extraction grounds every coupling under 0.1 fF, the extractor's
default.

The timer applies its coupling factor (``read_spef
-coupling_reduction_factor``) only to coupling capacitances that it keeps
(``-keep_capacitive_coupling``). Without that flag, any factor above zero
counted them once. This was seen on the slice's clock net
``clknet_2_4_0_clk``, whose wire load read 8.70 fF at factors 1, 2 and 20
without the flag, and 6.57, 8.70 and 10.82 fF at factors 0, 1 and 2 with it.
The script therefore keeps them.

2. Results
==========

The figures of the run are listed below, beside those of the same sessions
with each coupling counted once (``SETUP_COUPLING=1 HOLD_COUPLING=1``, which
passed). Slack is in ps.

=====  =====  ======  ========  =======  =======  =========  =========  =======
Level  Mode   Corner  Check     Once     Bound    TNS        Endpoints  Verdict
=====  =====  ======  ========  =======  =======  =========  =========  =======
top    func   SS      setup x2  +29.8    -188.5   -44,480.0  840        miss
top    shift  SS      setup x2  +162.6   -99.7    -1,745.1   32         miss
top    func   FF      hold x0   +8.6     +5.9     0          0          pass
top    shift  FF      hold x0   +8.6     +5.9     0          0          pass
slice  func   SS      setup x2  +49.7    +41.5    0          0          pass
slice  shift  SS      setup x2  +9049.7  +9041.5  0          0          pass
slice  func   FF      hold x0   +9.7     -1.3     -3.6       4          miss
slice  shift  FF      hold x0   +9.7     -1.3     -3.4       4          miss
=====  =====  ======  ========  =======  =======  =========  =========  =======

The figures with coupling counted once come from this script's extraction
and timer, not from sign-off's, which read +18.3 ps setup and +8.5 ps hold on
the same top.

The check fails, with four misses:

.. code-block:: text

    top    func   SS  coupling x2   setup WNS   -188.5 ps  TNS   -44480.0 ps  endpoints   840  loaded unannotated 0  FAIL
    top    shift  SS  coupling x2   setup WNS    -99.7 ps  TNS    -1745.1 ps  endpoints    32  loaded unannotated 0  FAIL
    slice  func   FF  coupling x0   hold  WNS     -1.3 ps  TNS       -3.6 ps  endpoints     4  loaded unannotated 0  FAIL
    slice  shift  FF  coupling x0   hold  WNS     -1.3 ps  TNS       -3.4 ps  endpoints     4  loaded unannotated 0  FAIL
    crosstalk: FAIL

The drivers without parasitics (110 at the top, 11 in each slice) are the
carry outputs ``CON`` of adder cells and the top's inputs
``xlt_rsp_data[79:68]``. None of them has a load, which the script checks.

3. Worst paths
==============

3.1 Spine, northbound
---------------------

The worst setup path runs from ``u_cpl_router.slice_cpl_data[32]`` at the
foot of the spine to ``u_slice_7/cpl_in_data[32]`` in row 4, through six
inverters of the spine and the slice's input buffer. It arrives at 1,759.2 ps
against 1,570.7 ps required. Its wires are listed below, with their largest
neighbours. The neighbours are repeater nets of other outputs of the
completion router (``u_cpl_router._0018_``, ``_0033_``, ``_0043_``,
``_0069_`` and more), so the northbound buses couple among themselves.

================  ======  ============================  ======  ========  ===============================
Net               Length  Layers (um)                   Ground  Coupled   Largest neighbours (fF)
================  ======  ============================  ======  ========  ===============================
``_2901_``        21.2    M4 5.0, M5 15.3               1.4 fF  3.6 fF    net6921 0.68, net2839 0.53
``net3061``       82.5    M5 37.7, M6 4.9, M7 38.1      5.8 fF  12.9 fF   net3207 1.19, net3218 0.71
``net3063``       97.1    M4 7.1, M5 33.0, M6 44.3,     6.3 fF  15.3 fF   net6933 1.72, net8785 1.57
                          M7 12.5
``net3065``       74.2    M5 54.3, M7 18.9              3.1 fF  15.5 fF   net2854 2.54, net14387 2.07
``net3066``       33.1    M4 2.9, M5 30.1               1.6 fF  6.4 fF    net8084 2.80, net8953 1.66
``net14555``      66.9    M5 49.7, M6 3.8, M7 9.9       3.5 fF  12.5 fF   net4805 2.99, net14506 1.23
``net14556``      84.2    M4 16.1, M6 38.2, M7 29.2     6.8 fF  11.0 fF   net11196 2.72, net10875 1.69
``net3609``       41.2    M4 11.4, M6 26.5 (slice)      3.4 fF  6.5 fF    net3626 2.49, net3605 1.04
================  ======  ============================  ======  ========  ===============================

The clock nets take the doubled coupling as well. The launch register is
clocked through ``clk_branch_low`` at 752 ps and the capture register in
slice 7 through ``clk_branch_high`` at 596 ps after the edge, so the trunk
gives the path 156 ps less than its period. The same spine buses fill the
next endpoints: ``cpl_in_data``, ``cmd_in_data`` and ``xlt_rsp_in_data`` of
slices 6 and 7, and the southbound DMA merge buffers of row 4.

3.2 Register ring crossing
--------------------------

The crossing from ``ring_clk`` to ``clk`` in the ring node is bounded to
1,000 ps by ``set_max_delay``. Its worst path, from
``u_ring_node.request_address[5]`` to ``u_ring_node.ack_data[10]``, takes
1,066.4 ps in both modes. An SDFHx1, an AND3x2 and four INVx2 drive nets of
23 to 77 um on M3, M5 and M7, with slews of up to 258 ps.

======================  ======  ==========================  ======  =======  ==============================
Net                     Length  Layers (um)                 Ground  Coupled  Largest neighbours (fF)
======================  ======  ==========================  ======  =======  ==============================
``u_ring_node._0044_``  36.4    M3 6.0, M7 28.2             2.7 fF  4.9 fF   ``ring_in_data[10]`` 1.30
``net1407``             59.1    M3 10.6, M5 31.9, M7 15.2   2.9 fF  10.8 fF  net8061 1.54, ring node 1.18
``net1408``             61.3    M3 10.2, M5 12.4, M7 37.5   3.2 fF  11.8 fF  net6543 2.70, DMA merge 1.51
``u_ring_node._0633_``  31.8    M3 2.3, M5 17.2, M7 11.1    2.0 fF  5.1 fF   net1442 1.06, net6400 0.72
``net8612``             76.5    M3 20.8, M5 35.6, M7 19.8   4.8 fF  8.1 fF   completion bus 1.30, 1.29
``net8613``             23.2    M3 10.9, M4 4.2, M5 7.4     1.7 fF  2.6 fF   net12792 0.78, net825 0.76
======================  ======  ==========================  ======  =======  ==============================

3.3 Slice input ports
---------------------

In the slice, hold misses by at most 1.3 ps from ``cmd_data[95]``,
``cmd_data[86]`` and ``cpl_data[122]`` to their input registers, and by 0.4 ps
on a scan input in the translation tags. The input buffers drive 84 to 88 um
of M6 (``net3442``, ``net3432``, ``net3453``) whose coupling of 10 to 14 fF,
mostly to the neighbouring bits of the same bus, is twice their load to
ground. Counted at zero, the data reaches its register 1.3 ps inside the
hold time, because that register's clock arrives 20.8 ps after the clock of
the reference register that the input delay counts from. The miss is against
the slice's own input budget of 0 ps. In the flat top the
same inputs come up the spine from the port registers, and every hold path
of the top has +5.9 ps or more.

4. The check on bad inputs
==========================

The check was run on the slice's func SS session alone with each bad input
below, and failed each time.

=============================================  ====================================================
Input                                          Result
=============================================  ====================================================
``SETUP_COUPLING=20``                          setup WNS -2,585.1 ps at 8,893 endpoints, FAIL
slice SPEF cut off at 30 MB                    ``Error: 1670 ... line 1163258, syntax error``,
                                               exit 1, FAIL
slice SPEF without its two-node entries        ``0 coupling entries``, FAIL before timing
slice SPEF missing                             ``crosstalk: FAIL, ... is missing``
``CROSSTALK_SECONDS=20``                       ``FAIL  slice_func_SS: timed out``
=============================================  ====================================================

A later run of all eight sessions lost its top func SS session to the
machine's out-of-memory killer after 10 minutes (exit 137, which the check
reports as a killed session and fails), and was terminated before its
verdict.

5. Not checked
==============

- Coupling between the top's wires and the slices' own wires beneath them is
  in neither SPEF, since each level is extracted without the other.
- Couplings under the 0.1 fF threshold are grounded, so they count once at
  both bounds. The slice's SPEF from the flow also lists less coupling than an
  extraction of the same ``final.def`` by the open extractor with the kit's
  rules: 28,004 fF coupled and 24,084 fF to ground at the default threshold,
  and 30,129 fF and 23,021 fF with none. On that last SPEF the slice reads
  +17.6 ps setup at SS and -3.3 ps hold at FF (16 endpoints) in both modes,
  against +41.5 ps and -1.3 ps on the flow's.
- The bound takes every neighbour as switching in the worst direction at the
  same time, clock nets included. Timing windows, glitches on quiet nets and
  shielding are not analysed.

6. Route-23
===========

The crosstalk step of the clean ``make signoff`` run of commit 8cc8f2a
judged route-23 with slice run 14 (``make_signoff_1.rst``). The top's SPEF
holds 2,008,130 coupling entries, 107,833 fF coupled and 58,847 fF to
ground, and the slice's is the one above. The figures are below, in ps, beside
route-16's.

=====  =====  ======  ========  ========  ========  ==========  =========  =======
Level  Mode   Corner  Check     Route-16  Route-23  TNS         Endpoints  Verdict
=====  =====  ======  ========  ========  ========  ==========  =========  =======
top    func   SS      setup x2  -188.5    -193.5    -7,450.4    264        miss
top    shift  SS      setup x2  -99.7     -193.5    -193.5      1          miss
top    func   FF      hold x0   +5.9      -4.0      -13.7       9          miss
top    shift  FF      hold x0   +5.9      -3.2      -8.4        5          miss
slice  func   SS      setup x2  +41.5     +41.5     0           0          pass
slice  shift  SS      setup x2  +9041.5   +9041.5   0           0          pass
slice  func   FF      hold x0   -1.3      -1.3      -3.6        4          miss
slice  shift  FF      hold x0   -1.3      -1.3      -3.4        4          miss
=====  =====  ======  ========  ========  ========  ==========  =========  =======

The worst path of both top sessions at SS is now the ring node's crossing
from ``u_ring_node.request_address[6]`` on ``ring_clk`` to
``u_ring_node.bist_start`` on ``clk``, against its 1.0 ns bound, through the
same kind of long repeater chain as in section 3.2. The worst register path
on ``clk`` is -135.3 ps, from ``u_dma_merge.u_spine.north_data[45]`` to
``u_dma_merge.port_data[45]`` along the spine, against -188.5 ps on
route-16, and the endpoints that miss fell from 840 to 264. The spine's buses and the ring node's crossing stay
the cause, and no spacing, shielding or buffering was added against them.
The slice is unchanged.

Hold at FF with no coupling now misses at the top too, by up to 4.0 ps in
``func`` (9 endpoints) and 3.2 ps in ``shift`` (5 endpoints), where route-16
kept +5.9 ps. Every miss is a port input of the top into the completion
router's port registers (``cpl_data[35]`` into
``u_cpl_router.slice_cpl_data[35]`` is the worst), whose minimum input delay
is 0 ps against the registers' mean clock arrival. Sign-off, which counts
each coupling once, reads +7.5 ps of hold on the same layout.

The release run of commit a25a0ce built the same layouts again and its
crosstalk step gave the same figures, session for session
(``release_1_0.rst``).

7. Repair at the coupling bounds
================================

7.1 Cause
---------

The repeaters and gates of the missing paths were sized for sign-off's
count of the coupling capacitance, once. On the ring node's crossing the
weakest stages are two AND5x1 and two INVx1 that drive 6 to 18 fF, and on the
spine INVx1 and INVx2 drive nets of 60 to 100 um whose coupling is twice
their ground capacitance. Counting the coupling twice adds most delay where a
weak driver meets a long, crowded wire.

7.2 Trials
----------

The trials below ran an ECO on a copy of route-23's routed database (after
its ECO stage), outside the flow, and timed the result with the crosstalk
sessions of ``make crosstalk``. For speed these sessions ran on the router's
own timer, which times the whole flat top in about 75 s against 38 minutes
for the check's timer. On route-23 the two agree at the worst endpoint
(-193.6 and -193.5 ps) and the router's is the more pessimistic elsewhere
(-151.0 against -135.3 ps on ``clk``, and -11.4 against -4.0 ps of hold at
FF, at the same endpoints). The figures in this section are the router's
timer's unless marked.

#. Late parasitics read with the coupling counted twice and early ones with
   none, in one timing. The hold check then took the capturing clock at the
   late count and the data at the early one, 147 ps of hold missed where
   the check finds 4; the trial was stopped.
#. Setup repair on parasitics with the coupling counted twice throughout:
   the repair kept none of its steps, since it could not mend the crossing's
   path, which stayed the worst at -183.9 ps.
#. The crossing's four weakest cells sized up by hand (two AND5x1 to AND5x2
   and two INVx1 to INVx3): that path went from -183.9 ps to +113.0 ps,
   which confirmed the cause.
#. Each corner timed at its own bound, the slow one with the coupling
   counted twice and the fast one with none, for clock and data alike, and
   two rounds that size up cells along the worst path of up to 400 ends
   under a setup margin, then repair setup and hold, then place and route
   the changed cells. With a 15 ps margin the top missed by 20.1 ps of setup
   (by the check's own timer 22.2 ps, 18 ends), and passed hold at FF with
   +2.4 ps (+5.7 ps).
#. A 35 ps margin left one end at -5.2 ps: an input port timed against a
   slice's clock pin, whose tree inside the slice the top's ECO sees by the
   slice's model, at sign-off's count.
#. A 50 ps margin passed every top session: +17.0 ps of setup in ``func``
   and +66.6 ps in ``shift``, +5.6 ps of hold in both. The ECO sized up
   1,670 cells and the design area grew from 136,708 to 136,963 um2.

In the slice the same repair with a 5 ps setup margin and a 2 ps hold margin
took the hold at FF with no coupling from -1.4 ps to +3.9 ps, with setup
at +37.9 ps (router's timer).

7.3 In the flow
---------------

``flow/common/coupling.tcl`` and ``flow/common/sizing.tcl`` put the repair of
trial 6 into both ECO stages, after their repair on extracted wires and
before one more round of it, which times the routes as sign-off counts them.
Both levels were then rebuilt by make in a working copy, beside the release
run. The slice came out as slice run 15 and the top as route-24 (setup margin
50 ps), route-25 (70 ps) and route-26 (90 ps). The slice's new views changed the top's budget
view, so the top was synthesized again (24,877 cells against route-23's
24,721) and laid out anew. The crosstalk sessions on the router's timer gave
the figures below, in ps.

=====  =====  ======  ========  ==========  ==========  ==========  ==========
Level  Mode   Corner  Check     Route-23    Route-24    Route-25    Route-26
=====  =====  ======  ========  ==========  ==========  ==========  ==========
top    func   SS      setup x2  -193.6      -11.8 (12)  -10.9 (1)   0.0
top    shift  SS      setup x2  -193.6      +32.9       +54.7       +247.3
top    func   FF      hold x0   -11.4       +1.2        +8.2        +8.1
top    shift  FF      hold x0   -11.4       +1.2        +8.2        +8.1
=====  =====  ======  ========  ==========  ==========  ==========  ==========

=====  =====  ======  ========  ============  ============
Level  Mode   Corner  Check     Slice run 14  Slice run 15
=====  =====  ======  ========  ============  ============
slice  func   SS      setup x2  +37.9         +37.9
slice  shift  SS      setup x2  +9037.9       +9037.9
slice  func   FF      hold x0   -1.4          +3.9
slice  shift  FF      hold x0   -1.4          +3.9
=====  =====  ======  ========  ============  ============

Route-24 missed at output ports ``dma_data`` and at one scan input inside a
slice; route-25 keeps the one end that the top's ECO cannot see whole, the
scan input ``u_slice_2/u_release.tag_q[6]/SI`` timed in ``func``, whose path
runs on inside the slice with its coupling counted twice. The check's own
timer, run on route-25's func session at SS alone, agrees: -11.4 ps at the
same end and no other miss, with the ring node's crossing at +57.6 ps.

Route-26, with the 90 ps margin that the flow now holds, passes every
session of the check on the router's timer, the func session at SS with that
same end at 0.0 ps, no margin at all. The check's own timer, run on that
session alone, reads -0.4 ps there, one end, so the miss is not closed. Its
ECO stage sized up 1,707 cells, and the design area rose by 0.7% (137,700
against 136,708 um2); at sign-off's count its worst hold is +9.2 ps by the
flow's own extraction.

Not done yet, and needed before the pending row can go: ``make crosstalk``
on the check's own timer for every session, and a whole ``make signoff`` of
slice run 15 and route-26, which have had no sign-off run. Release 1.0 keeps
slice run 14 and route-23, on which the check misses as in section 6.
Both were done on the layouts that followed, slice run 16 and route-27
(section 8.3).

8. Scan links and the constraints' view
=======================================

8.1 Cause
---------

The one end that route-26 kept, ``u_slice_2/u_release.tag_q[6]/SI``, is the
first flop of a scan chain, reached from slice 1's scan output through two
INVx1 repeaters at the top (182 and 192 ps at twice the coupling, driving
18.8 and 14.6 fF over about 100 um) and a hold buffer inside slice 2. In
``func`` the constraints give these links two cycles by multicycle paths to
the slices' scan inputs. With a slice as a macro, as sign-off and the top's
ECO time it, the scan input is an endpoint and the exception binds. With the
slices read as netlists, as in ``make flat-timing`` and ``make crosstalk``,
it is a hierarchical pin ahead of the flop, so ``-to`` bound nothing, the
timer warned once for each pin (``Warning 1551 ... is not a valid
endpoint``), and the link was timed in one cycle (required at 1431.0 ps on
route-23's func session at SS). Both checks passed over the warning. The
top's repair, timing the link in two cycles, never saw the path.

8.2 Fixes
---------

* The four multicycle paths name the scan inputs with ``-through``, which
  binds in both views.
* The verdict of both checks (``scripts/session_verdict.tcl``) fails a
  session on any warning raised at a line of a constraint or script file,
  and ``make flat-timing`` adds a session with the slices as macros, counts
  each multicycle path's endpoints and their capture edge in it and in the
  flat func session at SS, and fails unless the two agree and every setup
  multiplier of N captures at N periods.
* The top's ECO sizes the repeaters of the slice-to-slice scan links to at
  least x3 (``scan_link_drive``); the links from the scan ports into slice 0
  keep their hold pads. Shift mode's hold repair then times the faster
  links.
* The slice's hold margin at the coupling bound goes from 2 to 8 ps, since
  slice run 15 met the bound by 3.9 ps only.

Both verdicts fail on the release run's logs of commit a25a0ce, which read
the old constraints: every top session of the crosstalk check and every
func session of flat timing fail on 64 such warnings, besides the listed
misses of that layout (``excerpts/timing_verdicts_release_1_0.txt``). Run on
route-27 with the constraints of commit e58f27f, on the router's own timer,
flat timing failed both ways: on the warnings, and because each multicycle
path bound no endpoint flat against 8 or 56 as macros.

The endpoints of each multicycle path on route-27, by ``make flat-timing``
on the router's timer (func mode, SS), are listed below. Sign-off's own
timing check reports the count of excepted endpoints with the slices as
macros too.

=========  ==================================  =====  ========  ========  =======
Exception  Path                                Check  Flat      Macros    Capture
=========  ==================================  =====  ========  ========  =======
1          scan ports through slice 0's scan   setup  8         8         2000 ps
           inputs
2          the same                            hold   8         8         0 ps
3          slices' scan outputs through the    setup  56        56        2000 ps
           next slice's scan inputs
4          the same                            hold   56        56        0 ps
=========  ==================================  =====  ========  ========  =======

The flat session at FF in ``shift`` times the sized links: the worst hold
across a slice boundary is +29.4 ps, inside the slices +11.1 ps.

8.3 Results
-----------

Slice run 16 and route-27 were built by make in a working copy from the
files of commit ccf8282. The top was synthesized again, since the slice's
new views changed its budget view, and its first global route left 941
tracks of overflow at the spine's foot (``top_routing.rst`` gives the
change that closed it). The crosstalk
sessions gave the figures below, in ps, on the check's own timer, from the
crosstalk step of the clean ``make signoff`` run of commit ccf8282
(``make_signoff_2.rst``). Route-27's figures on the router's timer, taken
first in the working copy, are given beside them.

=====  =====  ======  ========  ============  ============  ============
Level  Mode   Corner  Check     Run 15 or     Run 16 or     Route-27,
                                route-26      route-27      router's
=====  =====  ======  ========  ============  ============  ============
top    func   SS      setup x2  -0.4          +10.4         +10.2
top    shift  SS      setup x2  +247.3        +153.1        +146.0
top    func   FF      hold x0   +8.1          +5.5          +5.5
top    shift  FF      hold x0   +8.1          +5.5          +5.5
slice  func   SS      setup x2  +37.9         +26.0
slice  shift  SS      setup x2  +9037.9       +9026.1
slice  func   FF      hold x0   +3.9          +10.3
slice  shift  FF      hold x0   +3.9          +10.3
=====  =====  ======  ========  ============  ============  ============

The top's worst setup end at twice the coupling is now a completion
router register (``u_cpl_router.slice_cpl_data[176]/D``, +10.2 ps); the
scan links are timed in two cycles flat as in sign-off. Every session is
at or above +5 ps on the check's own timer, and the crosstalk step of the
clean run passed, so the bound is met. The top's hold at no coupling,
+5.5 ps on both timers, is the session closest to the floor.

What the repairs cost is listed below. The top's cell area is the flow's
figure after fill, the SLVT share is by area from the flow's report, and
the slice's hold buffers are those that its coupling repair inserted.

=================================  ==============  ==============
Figure                             Release 1.0     This build
=================================  ==============  ==============
top design area                    136,708 um2     137,759 um2
top cells sized up at the bound    none            1,535 and 236
top SLVT share, by area            8.6%            20.1%
slice design area                  8,850 um2       8,890 um2
slice hold buffers at the bound    none            442 and 18
slice SLVT share, by area          2.9%            2.9%
slice sign-off setup and hold      +60.0, +10.0    +60.0, +11.0
=================================  ==============  ==============

The slice's sign-off figures come from ``signoff run
signoff/sgl_slice.toml --only timing`` on slice run 16. The top's SLVT
share by area rose by 11.5 points, from the coupling repair's upsizing
along the worst setup paths, and stays below the specification's 35%;
sign-off's power figure follows in the clean run.
