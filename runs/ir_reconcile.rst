==================================
IR report against sign-off's drop
==================================

The top's static drop is judged by sign-off with OpenROAD's solver, on the
measured power of the workload, and by ``make ir-report`` at the stated load
of specification section 8.3. On route-14 sign-off read the slices' supply
pins 16 to 18 mV down at 1.0 times the load, and the report 5.5 to 8.9 mV at
1.25 times. Both were run here on one layout, route-16 with slice run 14, at
1.0 times the load, and then the report at 1.25 times. Sign-off ran as
``signoff run signoff/NAME.toml --only power,ir -j 2`` on each level. A run of
the slice with these checks alone records no GDS, so the top's run took each
slice's 42.9 mW from the whole sign-off run of slice run 14 on the same GDS.

1. Cause
========

``make ir-report`` ran the router's own solver, which draws a hardened
block's current in a different place from OpenROAD's. OpenROAD ties the
block's one current node to the centre of each of its supply pin shapes. For
the slice these are the middles of its 21 M6 strips of each net, all on the
slice's vertical centre line, so the current of 64 mA runs along 0.29 um
strips from the M7 vias to that line. The router's solver spreads the current
evenly over every via on the strips and gives the block the voltage of its
worst pin node. Both solvers were given the same layout, resistances (M8 and
M9 at 0.401 ohm a square), bump sources and load, eight slices at 45 mW and
nothing else. The router's solver read 4.2 to 7.0 mV at the slices on VDD,
and OpenROAD 9.6 to 10.7 mV. Their current files show why, on the VDD strip
at y = 116.54 um in ``u_slice_0``:

=====================  ==================================================
Solver                 Current from the M7 vias into the M6 strip
=====================  ==================================================
OpenROAD               1.9 mA through the via at x = 80.47 um, beside the
                       strip's centre (79.65 um), 0.45 mA through the next
                       one, and 0.1 mA or less through each other via
router                 0.07 to 0.2 mA through each via along the strip
=====================  ==================================================

The report before and after its fix differs in the solver alone.

The slice's own drop has a second cause. Run on the same area-spread load
(45 mW, 2.5 mW a register file), the report's solve with the pins held and
sign-off's solver both read 0.826 mV. Sign-off reads 3.36 mV, at
``clkbuf_1_0_0_clk`` (80.73, 54.81 um), because the workload gives that clock
root buffer 31 uW, where a share by area gives it 1.5 uW. With the area
load and that one buffer at 31 uW, sign-off's solver read 3.52 mV at the
buffer, so its 44 uA meets about 60 ohm of rail on the way to the grid.
Shared in proportion to the timer's power at an input activity of 0.1, the
same load read 1.75 mV, since the timer gives the buffer 17 uW.

2. Fix
======

``mk/ir.mk`` now runs both levels in OpenROAD, on the routed DEFs with the
kit's LEFs and the slice's abstract, as sign-off reads them. ``IR_LOAD``
selects the column of section 8.3 (1.25 by default, or 1.0 with sign-off's
shares), and each load writes its own folder, ``ir/load_1.25`` or
``ir/load_1.0``. Two traps of OpenROAD were met on the way:

- With Liberty read in the session, its solver takes the estimator's layer
  resistances in place of the database's, and read every drop of the slice
  about 190 times too high. The solving sessions read no Liberty, and the
  resistances of ``setRC.tcl`` and the extraction rules are set in the
  database, in ohm a square.
- ``with_output_to_variable`` runs its body outside the caller and swallows
  its errors, so the solver's report is redirected directly.

The timer's power of the top's own cells (not judged) therefore comes from a
session of its own, ``scripts/ir_power.tcl``, which writes one line a cell.
OpenROAD's extraction gives them 26.2 mW, where the router gave 41.7 mW.

The top writes its drop at each slice beside the slice's feed points, and
the slice report adds its own drop from each placement's feeds and judges
the sum against the total share (``IR sum`` lines).

The slice is now loaded as sign-off loads it. Each instance takes its power
on the workload from the slice's sign-off run (``power/instances.tsv`` of
``IR_SLICE_SIGNOFF``, by default ``build/signoff/sgl_slice``), and each
register file 2.5 mW more, as sign-off's IR check adds. These 42.9 mW are
then scaled to the stated load, 45 mW at 1.0 times (1.049) and 56 mW at
1.25 times (1.305), so ``clkbuf_1_0_0_clk`` draws 32.4 uW and 40.3 uW.
The report fails when the run's ``report.json`` names no DEF, names the
slice's DEF or GDS by another sha256 or has no passed power check. It also
fails when the table and the DEF differ in any instance or cell, and when
the table's sum differs from the run's power by more than 0.1%.

3. Results at 1.0 times
=======================

The table below gives the worst drop of each level and rail on route-16 with
slice run 14. The report takes the stated load (slices 45 mW each, the top's
own cells 20 mW). Sign-off takes the workload's: 42.9 mW for each slice, from
the slice's own whole run on the same GDS, and 9.2 mW for the top's own cells,
352.4 mW in all. The report judges the slice fed at the top's M7 vias, and
sign-off over its whole M6 pins.

=========  ========================  ========================  ========================  ========
Level      Report before (router)    Report after (OpenROAD)   Sign-off                  After
=========  ========================  ========================  ========================  ========
top VDD    6.33 mV, 0.904%           10.04 mV, 1.435%          10.13 mV, 1.447%          -0.8%
top VSS    8.03 mV, 1.147%           6.75 mV, 0.965%           6.88 mV, 0.983%           -1.9%
slice VDD  1.82 mV, 0.260%           3.63 mV, 0.519%           3.36 mV, 0.480%           +8.2%
slice VSS  1.82 mV, 0.260%           3.55 mV, 0.507%           3.31 mV, 0.474%           +7.2%
=========  ========================  ========================  ========================  ========

The top now agrees with sign-off within 2%, at the same slice on each rail
(``u_slice_6`` on VDD, ``u_slice_5`` on VSS), and within 3.5% at every slice.
The report before was run at 1.0 times from a copy of section 8.3 whose 1.25
column held the 1.0 loads. Sign-off's lines:

.. code-block:: text

   ir drop/VDD pass 1.4469 % (at most 1.6), 10.1 mV at u_slice_6 (79.65, 418.893)
   ir drop/VSS pass 0.98329 % (at most 1.6), 6.88 mV at u_slice_5 (272.97, 299.661)
   ir drop/VDD pass 0.47986 % (at most 0.8), 3.36 mV at clkbuf_1_0_0_clk (80.73, 54.81)
   ir drop/VSS pass 0.47357 % (at most 0.8), 3.31 mV at clkbuf_1_0_0_clk (80.73, 55.08)

The slice reads 7 to 8% above sign-off, at the same node, because the
stated 45 mW is 4.9% above the workload's power and the top's M7 vias feed
it less evenly than its whole pins. The next table gives the slice's own
drop under the share by area and under the workload's share, both solved by
OpenROAD, at the feeds as the worst of the eight placements.

=====  ===============  ================  ================  ================
Rail   Feed             Share by area     Workload's share  Sign-off
=====  ===============  ================  ================  ================
VDD    top's M7 vias    1.052 mV          3.634 mV          3.36 mV
VDD    pins held        0.826 mV          3.523 mV          3.36 mV
VSS    top's M7 vias    1.039 mV          3.550 mV          3.31 mV
VSS    pins held        0.812 mV          3.477 mV          3.31 mV
=====  ===============  ================  ================  ================

With the pins held the report gives sign-off's figure times 1.049 within
0.1%. The report's lines for the slice:

.. code-block:: text

   Load at 1.0 x: 45.0 mW, the workload's 42.9 mW of build/signoff/sgl_slice times 1.0489, 10 register files at 2.50 mW over Liberty's
   Load of the highest cell: clkbuf_1_0_0_clk at 32.4 uW
   IR slice VDD u_slice_0-feeds             3.634 mV   0.519 %  limit 0.80 %  PASS   at clkbuf_1_0_0_clk (M1 80.7300, 54.8100 um)
   IR slice VSS u_slice_1-feeds             3.550 mV   0.507 %  limit 0.80 %  PASS   at FILLER_202_1484 (M1 80.7300, 55.0800 um)
   IR sum   VDD worst of 8                 13.679 mV   1.954 %  limit 2.40 %  PASS   at u_slice_6 (top 10.045 + slice 3.634 mV)
   IR sum   VSS worst of 8                 10.305 mV   1.472 %  limit 2.40 %  PASS   at u_slice_5 (top 6.755 + slice 3.550 mV)

4. Results at 1.25 times
========================

``make ir-report`` on the same layouts gives the figures below against the
shares of section 8.3, with the sum of both levels at the worst placement
against the total of 3%. Because static drop scales with the load, sign-off's
figures at 1.0 times are also given times 1.25, which is the drop at 1.25
times the workload's own power.

=========  ===============================  ================  ===============================
Rail       Level                            Report            Sign-off times 1.25
=========  ===============================  ================  ===============================
VDD        top, at ``u_slice_6``            12.50 mV, 1.79%   12.66 mV, 1.81%
VDD        slice                            4.52 mV, 0.65%    4.20 mV, 0.60%
VDD        sum, limit 3.0%                  17.02 mV, 2.43%   16.86 mV, 2.41%
VSS        top, at ``u_slice_5``            8.41 mV, 1.20%    8.60 mV, 1.23%
VSS        slice                            4.42 mV, 0.63%    4.14 mV, 0.59%
VSS        sum, limit 3.0%                  12.82 mV, 1.83%   12.75 mV, 1.82%
=========  ===============================  ================  ===============================

Each level is within its share (top 2.0%, slice 1.0%) and each rail's sum
within 3% by either figure. The report's slice lies above sign-off's times
1.25, because the stated 56 mW is 1.305 times the workload's power. The
report's lines:

.. code-block:: text

   IR top   VDD bump-points                12.500 mV   1.786 %  limit 2.00 %  PASS   at u_slice_6 (centres of its supply pins)
   IR top   VSS bump-points                 8.406 mV   1.201 %  limit 2.00 %  PASS   at u_slice_5 (centres of its supply pins)
   Load at 1.25 x: 56.0 mW, the workload's 42.9 mW of build/signoff/sgl_slice times 1.3053, 10 register files at 2.50 mW over Liberty's
   IR slice VDD worst of 8 placements: 4.522 mV at the feeds of u_slice_0 u_slice_2 u_slice_4 u_slice_6
   IR slice VSS worst of 8 placements: 4.417 mV at the feeds of u_slice_1 u_slice_3 u_slice_5 u_slice_7
   IR sum   VDD worst of 8                 17.022 mV   2.432 %  limit 3.00 %  PASS   at u_slice_6 (top 12.500 + slice 4.522 mV)
   IR sum   VSS worst of 8                 12.823 mV   1.832 %  limit 3.00 %  PASS   at u_slice_5 (top 8.406 + slice 4.417 mV)

5. Checks on bad input
======================

Each new check was run once on a bad input and failed: a load of 1.1 times,
a specification without its total row, a Liberty file without a resistance
unit, a ``setRC.tcl`` without M3, resistances in ohm instead of kohm (M1 at
0.0013 ohm a square), a solve with no resistance set (PSM-0021), a total
share of 0.5% (``IR sum ... FAIL``), the top's drops without ``u_slice_3``,
and a file of the timer's power cut short after 4,999 cells. A feed point off
the slice's grid was snapped by the solver to its nearest node and read
1447 mV (FAIL).

The checks on the slice's workload power were run the same way.
``make ir-report`` stopped before any solve when pointed at a sign-off run
of the slice without its power check (``instances.tsv is missing``), and
failed at the slice on a copy of the run whose ``report.json`` names an
earlier DEF of the slice by sha256. The slice's session alone, with the
report's settings, failed on a copy naming another GDS, on a copy whose
power check failed, on a copy whose power was 2.5 mW below the table's sum,
on a table in which ``clkbuf_1_0_0_clk`` was renamed, and on a table cut
short after 199,999 of its 265,731 instances:

.. code-block:: text

   ir-report: FAIL, build/signoff/sgl_slice_layout/power/instances.tsv is missing
   Error: ir_slice.tcl, 68 build/ir3/bad/other_def/report.json names build/sgl_slice/final.def by sha256 69b103e91edb6b09ad9e8aea50d89deb363a5d7172f0228b913abb9731956acf, which is not that of build/ir3/bad/run/inputs/final.def
   Error: ir_slice.tcl, 118 build/ir3/bad/unknown_instance/power/instances.tsv names clkbuf_1_0_0_clk_old, which build/ir3/inputs/final.def does not hold
   Error: ir_slice.tcl, 122 build/ir3/bad/short/power/instances.tsv gives 199999 instances, and build/ir3/inputs/final.def holds 265731

6. Open
=======

- The slice's load follows the workload run of slice run 14. A new slice
  layout needs a sign-off run with its power check before the report can
  run on it, since the report fails on a run of another DEF.
- The register files are scaled with the cells, so at 1.0 times each draws
  3.0 mW (Liberty's 0.36 mW and the stated 2.5 mW, times 1.049) rather than
  the stated 2.5 mW.
- The slice's worst drop is at ``clkbuf_1_0_0_clk`` on both rails. More
  vias between the rails and the grid beside it would lower the figure. The
  slice was not changed here.
- The stated load of the top's own cells (20 mW) is twice the workload's
  (9.2 mW), and the slices' (45 mW) 5% over it.
- The report takes M8 and M9 at the extraction rules' 0.338 and
  0.356 ohm a square, and sign-off at 0.401.
- A solve of the top now takes about three minutes, against about ten
  seconds in the router, so ``make ir-report`` takes about 26 minutes on
  two threads.
- Bump and package resistance, dynamic drop and current density are not
  judged.
