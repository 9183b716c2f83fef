==========================
Top power grid and IR drop
==========================

1. Cause
========

The first top grid ran one VDD and one VSS strap on M9 under every bump
column and one of each on M8 under every bump row, with M7 straps in pairs
every 10.8 um down to the slices' M6 pins. ``make ir-report`` solved it at
1.25 times the stated load of specification section 8.3 (slices 56 mW each,
the top's own cells 25 mW) and found a drop four to five times the top's
share. The solver's own notes and a scratch solve with M8 and M9 made ideal
put the drop in the sparse M8 and M9 straps, which act as a sheet of about
5 ohm a square between bumps 50 um apart, and in the M7 straps, whose
current ran up to 25 um to the next M8 strap.

2. Fix
======

M8 and M9 carry only the grid, since signals stop at M7. Both now hold a
mesh of VDD and VSS straps in turn, and every bump feeds each M9 strap of its
net that lies wholly under its 16 um pad, at points 5.4 um apart along it.
The feed points are listed by the power grid stage and given to sign-off as
``signoff/sgl_walker_sources.toml`` (``make bump-sources``). M7 now meets an
M8 strap of its net every few microns, so its own share of the drop has
gone.

The table below gives the worst drop of the top alone, by ``make
ir-report`` at TT and 0.70 V, with the resistances of the extraction rules.

=====================================  =========  =========  ======  ===========
Grid                                   VDD        VSS        Limit   Layout
=====================================  =========  =========  ======  ===========
one strap pair a bump row and column   7.41%      10.73%     2.0%    top of 22:38
mesh, 1.6 um straps, 5.4 um a pair     1.40%      1.86%      2.0%    top of 23:26
=====================================  =========  =========  ======  ===========

The worst points of the mesh lie in the strip north of the last bump row
(y = 425 um, die edge at 482 um), which is fed from the south only, and VSS
is worse because the checkerboard leaves the north-east corner 50 to 100 um
from its nearest VSS bump. At sign-off's higher M8 and M9 resistance the
estimate at 1.0 times came within 0.04% of the 1.6% limit on VSS, so the
straps were widened to 2.0 um (the layer's maximum) at 6.2 um a pair, which
a scratch solve of the grid alone put at 1.60% on VSS.

3. Not checked
==============

The report treats bumps as ideal feeds with no bump or package resistance,
shares each level's power by cell area, and solves the two levels apart.
No dynamic drop or current density was judged, since ASAP7 gives no current
limits.
