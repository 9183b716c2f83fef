========================
One slice alone
========================

The testbench's one-slice run sends all commands to slice 5 and measures DMA
requests per 1,000 cycles over a steady window of 5,000 cycles. The
specification asks one request a cycle, and the goal is at least 950.

The first run of the complete RTL gave 661, exactly two thirds, in every list
shape, also with lists of bit buckets only, which need no translation. The DMA
path between the slice and its row buffer was the limit. Four credits went
round a loop of six cycles: the release pick, the segment store read, the slice
output register, the row buffer, a registered credit at the top and the slice's
credit input register.

The row buffer now returns its credit in the cycle of the pop, and the slice
uses a credit in the cycle its input register holds it, for the DMA and the
translation request buffers alike. The loop is four cycles for four credits.
The figure rose to 748 and then depended on the list shape.

A trace of slice 5's decoder over 5,000 cycles then showed a piece sent in
3,239 cycles, no block ready in 1,137 and 624 bubbles. Each segment pointer went
through the decoder before its segment was read, so every command waited one
completion latency per segment with nothing to decode. The fetch engine now
takes a well-formed pointer from the command, or from the completion beat that
completes a segment's final block, and reads the next segment at once. The
decoder refills its block register as the held block moves on.

================================  ======  =====  =====
Setting of the one-slice run      First   Loop   Fetch
================================  ======  =====  =====
default                           661     748    977
buckets only                      (2/3)   557    997
16 commands in flight                     824    985
segments of 40 blocks                     954    996
segments of 17 blocks                            864
================================  ======  =====  =====

The run with segments of 17 data blocks, read as 16 and 2 descriptors, still
misses the goal with 864. It is listed as open.
