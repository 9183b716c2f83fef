====================
Top detailed routing
====================

The first detailed route of the top stopped after two rounds with 156,670
violations, most of them shorts on M5, M6 and M7 (15,714, 27,182 and 28,670)
and end-of-line keep-outs. The west half of the spine held 122,000 of them. The
global route had run without any layer adjustment and filled the spine to what
global routing can fill, and warned that 2.2% of the die wanted more than
detailed routing can give.

Global routing now keeps a quarter of every layer from M2 to M7 free, from
placement on, so that the routability-driven placer and the global route see
the capacity that detailed routing has. The spine nets run on M4 to M7, since
their taps into the slices' M4 pins had to leave the range.

=========  ==========================  ========
Run        Global route                DRC
=========  ==========================  ========
route-1    no adjustment               156,670
route-2    0.25 on M2 to M7            0
route-27   0.25 on M2 to M6, 0.10 on   0
           M7
=========  ==========================  ========

A first global route with the pins spread over 150 um also left 50 gcell edges
overflowing in the 7 um channel below slice 0. The pins now stand within the
spine's width.

Route-27's netlist, synthesized against the slice views of slice run 16,
stopped the global route stage with 941 tracks of overflow on 941 gcell
edges after 50 rounds, where route-23 had closed with 3 edges left. The
congestion report put 981 of the overflowing edges in the spine between the
first row of slices (x 150 to 200 um, y 90 to 120 um), all vertical, each
one track short of 26 or 27. M7, the thick top layer, carries no cell pins,
so global routing now keeps 10% of it free instead of a quarter, which gives
about one more vertical track at each of those edges. The next global route
closed with 2 edges left, and detailed routing ended with no violation in
141 s. Placement still reads 0.25 on every layer.
