=============================
Sizing of the active commands
=============================

The first synthesis of the complete slice at the slow corner gave 41,226 cells
with ``ACTIVE_CMDS`` at its planned value of 16, against an estimate of 26,000
and a ceiling of 52,000. Most of the excess is the fetch engine's segment
cursors (one per context, about 100 bits each) and the command contexts, both of
which scale with ``ACTIVE_CMDS``. The translation tag table (32 tags) and the
descriptor store do not.

The same RTL was synthesized again with ``ACTIVE_CMDS`` at 12, the lowest value
that the plan accepts, with the same script and settings.

===============  ======  =========  =============  ===============  ==============
``ACTIVE_CMDS``  Slice   Registers  ``sgl_fetch``  ``sgl_cmd_ctx``  ``sgl_decode``
===============  ======  =========  =============  ===============  ==============
16               41,226  8,934      14,280         10,095           4,236
12               36,163  7,968      11,981         8,052            3,654
===============  ======  =========  =============  ===============  ==============

Synthesis estimated the clock missed by 5 ps at 16 and met by 2 ps at 12. All
eleven testbench runs passed at 12, and the one-slice run gave 974 DMA requests
per 1,000 cycles (977 at 16).

``ACTIVE_CMDS`` is set to 12, which comes nearest the estimate. The slice stays
39% over its first estimate. The specification's planned sizes were corrected
to the measured counts, and no function was cut.
