===========================
Top placement and the spine
===========================

The first placement of the top ended at -144.7 ps (TNS -3,089 ps, 68
endpoints). Every failing path ran on ``cmd_data`` from the port registers at
the foot to the slices of row 4, which the bus reached about 1,026 ps after the
clock against the slice's input budget of 600 ps.

Two causes were found in the paths. Only the design repair had run, so the
spine carried BUFx2 and BUFx3 repeaters every 40 to 60 um on default wire
values. The slice's own timing view also let the top spend the time that the
slice's constraints give to the slice, about 880 ps to the pin.

The top now times the slices against a copy of their view whose setup and
clock-to-output values come from the port budgets, puts the 1,011 spine nets on
M4 to M7, and runs timing repair after the design repair.

==========  ==========  =====================  =====================
Run         Top WNS     North arrival, row 4   South share
==========  ==========  =====================  =====================
first       -144.7 ps   1,026 ps (budget 600)
exp1        0           744 ps                 599 ps (budget 400)
exp2        0           569 ps                 309 ps
place-1     0           532 ps                 287 ps
==========  ==========  =====================  =====================

The worst northbound path runs 497 um with 12 repeaters and arrives at 532 ps,
about 0.98 ps/um at SS, so the leg fits one cycle and the northbound buses keep
their single register. The latency of the specification stays at 8 cycles.
