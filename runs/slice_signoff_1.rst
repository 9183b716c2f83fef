==============================
First whole sign-off, slice
==============================

The first whole sign-off run of the slice (``signoff run signoff/sgl_slice.toml
-j 8``, 51 minutes) judged slice run 6: the complete RTL with 16 contexts,
2,026 router markers and no port buffers. Its verdict was SIGNOFF FAIL with 17
checks passed. The lines below are from its report.

::

    PASS   equiv        6 of 6
    PASS   rtl          6 of 6
    PASS   slack        36 of 36
    PASS   clocks       10 of 10
    PASS   mutants      2 of 2
    FAIL   bench        0 of 11   the commands to slices 3 and 7 were not the first accepted after the reset
    FAIL   gatesim      0 of 22   fakeregfile_128x64.sv:39: Assertion failed (from seed1, seed2, seed3, ones)
    FAIL   structure    5 of 6    71 unread inputs not listed under [[allow]]
    FAIL   routing      3 of 15   rules/Corner_Spacing/M4: 192
    FAIL   drc          3 of 7    rule/M4.AUX.3: 16 of 'M4 may not bend' at (25.15, 67.82)
    FAIL   lvs          6 of 7    7 shorts
    FAIL   electrical   12 of 13  port_buffers: 391 ports meet logic with no buffer or pad between
    ERROR  power, ir              the workload fails on the final netlist
    ERROR  record                 runs/signoff.csv has no row for sgl_slice

The bench failed because the testbench of that moment judged a power-up event
that the RTL of that moment placed a cycle later; the testbench was corrected
and all eleven runs pass since. The gate-level runs started from random and
all-ones states, in which the register file model's collision check fired
before the reset had acted; the check moved into the RTL store wrapper and now
starts at the first reset. The 71 unread inputs (counter write data, reserved
descriptor bits and the queue identifier) are listed with their reason. Port
buffers were added from run 8 on, and the router faults at the register file
pins were removed by runs 7 to 11 (``slice_macro_pins.rst``). Power and IR drop
could not run while the workload failed on the final netlist.

No whole run has judged a later layout. A partial run on run 12 (routing,
electrical and layout groups) passed electrical with 13 of 13 and left the
routing and LVS checks on one short at a register file pin.
