==============================
Passing whole sign-off, slice
==============================

The slice of run 14 (flow of commit b764e63, RTL of commit a2833c8) passed a
whole sign-off run, ``signoff run signoff/sgl_slice.toml -j 8 --record``, in
37 minutes. The verdict line and figures are below; the whole summary is in
``excerpts/sgl_slice_signoff_2.txt``.

::

    figures: bench_dma_seg_per_kcycle=1000 bench_slice_seg_per_kcycle=999
    bench_cpl_beat_per_kcycle=1000 bench_xlt_dma_latency_max=8
    synth_cells=36886 die_area_um2=16237 core_area_um2=15961
    cell_area_um2=5967.3 wire_length_um=3.1165e+05 power_mw=42.902
    period_ns=1 setup_slack_ns=0.059957 hold_slack_ns=0.010022
    timed_endpoints=34122 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS sgl_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The run before it on the same layout (``build/signoff/slice_a``, 63
minutes at -j 6) failed only on the pending list: its rows for the slice's
slack and coverage named misses that no longer occurred, and no row of
``runs/signoff.csv`` existed yet. The table below sets the two whole runs of
the slice side by side.

==============  ============================  ================================
Check           Run 6 (first whole run)       Run 14
==============  ============================  ================================
bench           0 of 11, power-up order       14 of 14
gatesim         0 of 22, macro model check    22 of 22
structure       71 unread inputs              7 of 7, the 71 listed
routing         192 corner spacing markers    5 of 5
drc             16 markers of M4.AUX.3        3 of 3
lvs             7 shorts                      7 of 7
electrical      391 ports without a buffer    13 of 13
power, ir       workload failed               42.9 mW, 0.48% VDD, 0.47% VSS
coverage        not run                       99.8% lines, 99.7% branches
==============  ============================  ================================

The drop is read by sign-off with the slice fed over its M6 pins. Fed where
the top's M7 straps land, ``make ir-report`` reads 0.69% on VDD at 1.25 times
the stated load, against the slice's share of 1.0%.

Not checked by this run: paths that touch the register files rest on their
typical-only view with a 10% derate, the DRC deck ran on 36 of the die's 180
windows, and ASAP7 has no LVS deck, so LVS traced metal and vias to the
cells' pins without extracting devices.
