==========================
Slice register file pins
==========================

The first detailed route of the complete slice (run 6) left 2,026 markers. All
but three lay at the pin edges of bank 0 (887), bank 1 (260) and the segment
store (876): spacing, end-of-line and 71 shorts on M4 between the wires at the
pins and the macros' own M4 supply bars, which end 24 nm from the pins. Banks 2
and 3 had the same geometry and almost none.

The three macros had one thing in common. An M5 track crossed their pin column,
and the router dropped vias onto the pins there, whose M4 enclosures met the
supply bars. With each macro moved so that its pins lie midway between M5
tracks, the count fell to 44 (run 7).

The rest sat at bank 1's pins under the M6 supply straps, where banks 0 and 1
both sent their wide buses east. Banks 0 and 2 share write lane 0, and banks 1
and 3 lane 1, so pairing 0 with 2 in the first channel and 1 with 3 in the
second leaves one lane's data in each channel. Run 9 routed with no violation.
Run 10, on new RTL, left 34 at the middle columns' pins, and run 11 placed the
core's M5 straps clear of the macro pin edges, which left 3.

=====  ===================================  ======
Run    Change                               DRC
=====  ===================================  ======
6      first complete slice                 2,026
7      pins between M5 tracks               44
9      banks paired by write lane           0
10     new RTL                              34
11     M5 straps off the pin edges          3
=====  ===================================  ======
