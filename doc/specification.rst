=====================================
SGL Walker Specification
=====================================

1. Design
=========

The SGL walker turns NVMe commands whose data pointer is a scatter-gather list
(SGL) into DMA segment requests in byte-offset order. It is built in ASAP7 at
1.0 GHz as two levels. The partition ``sgl_slice`` is hardened once and placed
eight times as ``u_slice_0`` to ``u_slice_7``. The top ``sgl_walker`` holds what
the slices share. Slice k serves the commands whose submission queue identifier
is k modulo 8.

A slice takes a command with its first SGL descriptor inline, fetches the
chained segments, decodes data block, bit bucket, segment and last segment
descriptors, splits every data block at 4 KiB page boundaries, requests one
address translation for each piece, and releases the pieces of each command to
DMA in byte-offset order. Release order between commands is free.

Throughput is one completion beat (two descriptors) in and one DMA segment
request out per cycle, for one slice alone and for all eight together. The
latency from a translation response at the top's port to the DMA request at the
top's port is 8 cycles without contention (the specification's limit is 9).

The sizing parameter is ``ACTIVE_CMDS``, the active commands per slice, set to
12 after the first synthesis (section 11). Sizes are given in section 11.

2. Interfaces
=============

2.1 Ports of sgl_walker
-----------------------

All interfaces except the ring are synchronous to ``clk``. A transfer takes
place in a cycle in which valid and ready are both high. Valid never waits for
ready, and data is held while valid is high and ready is low.

The top has the ports below.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Function
=====================  =====  ======  ==========================================
``clk``                in     1       core clock, 1.0 GHz
``rst_n``              in     1       core reset, asynchronous, active low
``ring_clk``           in     1       register ring clock, 200 MHz
``ring_rst_n``         in     1       ring reset, asynchronous, active low
``cmd_valid``          in     1       command valid
``cmd_ready``          out    1       command accepted
``cmd_data``           in     160     command (2.3)
``drd_valid``          out    1       descriptor read valid
``drd_ready``          in     1       descriptor read accepted
``drd_data``           out    96      descriptor read (2.4)
``cpl_valid``          in     1       completion beat valid
``cpl_ready``          out    1       high from reset done on (2.5)
``cpl_data``           in     256     two descriptors
``cpl_tag``            in     8       fetch tag of the read
``xlt_req_valid``      out    1       translation request valid
``xlt_req_ready``      in     1       translation request accepted
``xlt_req_data``       out    72      translation request (2.6)
``xlt_rsp_valid``      in     1       translation response valid
``xlt_rsp_ready``      out    1       high from reset done on (2.7)
``xlt_rsp_data``       in     80      translation response (2.7)
``dma_valid``          out    1       DMA segment request valid
``dma_data``           out    130     DMA segment request (2.8)
``dma_credit``         in     1       one credit returned per cycle high
``ring_in_valid``      in     1       ring packet valid, on ``ring_clk``
``ring_in_data``       in     56      ring packet (2.9)
``ring_out_valid``     out    1       ring packet valid, on ``ring_clk``
``ring_out_data``      out    56      ring packet (2.9)
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode: clock gates open, resets
                                      from their pins
``scan_in``            in     8       scan chain inputs
``scan_out``           out    8       scan chain outputs
=====================  =====  ======  ==========================================

2.2 SGL descriptor
------------------

Descriptors have the NVMe layout of 16 bytes, little-endian. The fields used
are listed below.

==========  =======  ============================================================
Bits        Field    Use
==========  =======  ============================================================
63:0        address  data block: byte address; segment: address of the segment
95:64       length   bytes
119:96      --       reserved, ignored (bit 96 of the inline descriptor: 2.3)
123:120     subtype  must be 0 (address)
127:124     type     0 data block, 1 bit bucket, 2 segment, 3 last segment
==========  =======  ============================================================

2.3 Command
-----------

A command is 160 bits. Bit 96 lies in a reserved byte of the inline descriptor
and is set by the transaction layer for a write command (host to device). The
slice ignores it when it decodes the descriptor itself.

==========  ==========  ========================================================
Bits        Field       Use
==========  ==========  ========================================================
127:0       descriptor  inline SGL descriptor
96          write       1 for a write command, 0 for a read command
135:128     tag         command tag, returned in every DMA request
151:136     sqid        submission queue identifier; bits 2:0 select the slice
159:152     function    function number, carried in reads and translations
==========  ==========  ========================================================

Command tags are unique among the commands in flight in the whole walker. A
command is in flight from the cycle in which it is taken until its request with
last set has left the walker. Uniqueness is the transaction layer's rule and is
not checked.

2.4 Descriptor read
-------------------

A descriptor read asks for ``length`` bytes of host memory at ``address``. It
holds 1 to 16 words of 16 bytes (16 to 256 bytes), lies in one 4 KiB page and
starts on a 16-byte boundary. A segment at 8 mod 16 is read as the words that
hold it, from 8 bytes before its address to 8 bytes after its end, so each of
its descriptors lies across two words and one can lie across two reads.

==========  ==========  ========================================================
Bits        Field       Use
==========  ==========  ========================================================
63:0        address     byte address, 16-byte aligned
79:64       length      bytes, 16 to 256, a multiple of 16
87:80       tag         fetch tag {slice[2:0], local tag[4:0]}
95:88       function    function number of the command
==========  ==========  ========================================================

2.5 Completion
--------------

The read's data returns as ceil(n/2) beats on ``cpl_data`` for n words, all
with the read's tag. Beat j holds word 2j in bits 127:0 and word 2j+1 in bits
255:128. The last beat of a read with an odd count holds one word in bits
127:0, and bits 255:128 are ignored. Beats of one
tag arrive in order, and beats of different tags may interleave in any way.

``cpl_ready`` is low during a core reset and until reset done (5.2), and high
from then on. A beat whose tag has no read outstanding, or that comes after the
read's last beat, is dropped and counted (``DROP_CPL``, 6.3).

2.6 Translation request
-----------------------

A translation request asks for the page that holds one piece (4.3). It carries
no offset within the page, which the slice keeps.

==========  ==========  ========================================================
Bits        Field       Use
==========  ==========  ========================================================
51:0        page        address bits 63:12
59:52       function    function number of the command
67:60       tag         translation tag {slice[2:0], local tag[4:0]}
71:68       --          zero
==========  ==========  ========================================================

2.7 Translation response
------------------------

==========  ==========  ========================================================
Bits        Field       Use
==========  ==========  ========================================================
51:0        page        translated page number
59:52       tag         translation tag of the request
67:60       status      0: good; any other value is a translation fault
79:68       --          ignored
==========  ==========  ========================================================

Responses may return in any order. ``xlt_rsp_ready`` behaves as ``cpl_ready``.
A response whose tag has no request outstanding is dropped and counted
(``DROP_RSP``).

2.8 DMA segment request
-----------------------

The DMA interface is credited. It starts each core reset with 32 credits
(``DMA_CREDITS``). The top sends a request only while it holds a credit, and
takes one credit back in each cycle in which ``dma_credit`` is high.

==========  ==========  ========================================================
Bits        Field       Use
==========  ==========  ========================================================
63:0        address     translated byte address; zero for a bit bucket, a
                        zero-length request and an error request
88:64       length      bytes, 0 to 2^24
112:89      offset      byte offset of the range within the command
120:113     tag         command tag
121         last        the command's final request
122         error       the command ended with an error (4.6)
123         bucket      no data moves for the range; address is zero
129:124     --          zero
==========  ==========  ========================================================

Every command produces requests whose ranges follow each other without a gap
in offset order, starting at offset 0. Exactly one of them has last set, and it
is the command's final request. Requests of different commands interleave freely.

2.9 Register ring
-----------------

The ring runs on ``ring_clk`` with no flow control. A packet is valid in each
cycle in which its valid is high.

==========  ==========  ========================================================
Bits        Field       Use
==========  ==========  ========================================================
31:0        data        write data in a write request, read data in a read's
                        response, zero in a write's response
47:32       address     register byte address (6.3)
52:48       node        ring node number; the walker is node ``RING_NODE``
53          error       in a response: the access failed; ignored in a request
54          write       1 write, 0 read
55          response    1 response, 0 request
==========  ==========  ========================================================

``RING_NODE`` is a parameter of ``sgl_walker`` with the value 5'h10. Section
6.2 gives the ring node's behaviour.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are asynchronous to each other in ``func``. In ``shift`` both
come from the tester at one period and the paths from ``clk`` to
``ring_clk`` are timed as between related clocks.

============  ============  =============  ======================================
Clock         Period func   Period shift   Domain
============  ============  =============  ======================================
``clk``       1.000 ns      10.000 ns      every slice, and the top except the
                                           ring side of the ring node
``ring_clk``  5.000 ns      10.000 ns      ring side of the ring node
============  ============  =============  ======================================

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. Setup is signed
off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV early and late.
The register files have a typical view only and take a 10% derate.

3.2 Modes
---------

The modes are ``func`` and ``shift``. In ``func`` both ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1, both clocks run at 100 MHz from
their own pins, every clock gate passes its clock, and each reset synchronizer
passes its reset pin straight through. Memory BIST runs in ``func``.

3.3 Resets
----------

Every register has a synchronous reset, because ASAP7 scan flops have no reset
pin. ``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each passes a
two-flop synchronizer in its own domain at the foot of the spine. A reset must
be held low for at least 8 cycles of its own clock.

The synchronized core reset passes the same number of registers to every slice
and to the top's own logic, so the whole core leaves reset on one edge. Each
slice raises its ``rst_done`` level when its tables are clear. The top keeps
``cmd_ready``, ``cpl_ready`` and ``xlt_rsp_ready`` low, sends nothing on its
outputs, and holds its command credit counters cleared, until ``rst_done`` has
come back from all eight slices. The DMA credit counter is set to
``DMA_CREDITS`` by the core reset and is used only once the ports open. Each
slice then announces its ``ACTIVE_CMDS`` free contexts with one ``cmd_credit``
pulse a cycle. The cycle counts are given in
section 5.2.

The core reset is the reset of the controller's whole core clock domain. The
transaction layer, the translation unit and the DMA engine drop their
outstanding requests from this block in the same reset, so no completion,
response or credit of an earlier life arrives after it. A completion or
response that arrives anyway for a tag that is not outstanding is dropped and
counted.

A reset of one domain leaves the other running:

* Core reset alone: the ring node keeps forwarding packets, and every access to
  the walker's registers that overlaps the core reset, in any phase, is
  answered with error set (6.2).
* Ring reset alone: the ring node forwards nothing and ``ring_out_valid`` is
  low. Core traffic goes on. An access in flight is abandoned, and the core
  side finishes its handshake on its own. The ring reset reaches the ring side
  through its synchronizer, so packets that arrive in the two ``ring_clk``
  cycles after ``ring_rst_n`` rises are neither forwarded nor answered.

4. Slice operation
==================

4.1 Units
---------

The slice has five units.

=============================  ================  ===============================
Unit                           Module            Function
=============================  ================  ===============================
Fetch engine and completion    ``sgl_fetch``     splits each segment into reads
unpacker                                         within a 4 KiB page, each under
                                                 its own fetch tag and block;
                                                 writes each completion beat
                                                 into two banks
Descriptor decoder             ``sgl_decode``    decodes each command's blocks
                                                 in chain order; splits data
                                                 blocks into pieces; keeps the
                                                 running offset
Command context and offset     ``sgl_cmd_ctx``   ``ACTIVE_CMDS`` contexts, their
scoreboard                                       age order, and a queue of
                                                 segment slots per command in
                                                 offset order
Translation tag queue          ``sgl_xlt_tags``  32 tags, each with its slot and
                                                 page offset
In-order release               ``sgl_release``   picks the oldest command whose
                                                 queue head is ready and sends
                                                 the DMA request
=============================  ================  ===============================

4.2 Commands and chains
-----------------------

A command takes a free context. The slice returns one ``cmd_credit`` pulse for
each context that it frees, so a command never waits in the slice for a
context. The inline descriptor starts the chain:

* A data block or bit bucket is the whole SGL. It is the command's final
  descriptor.
* A segment or last segment descriptor points to the first segment.

A segment descriptor (type 2) points to a segment whose final descriptor must
be a segment or last segment descriptor, which points to the next segment. A
last segment descriptor (type 3) points to the last segment, which holds only
data block and bit bucket descriptors. The final descriptor of the last segment
is the command's final descriptor.

The fetch engine reads a segment in chunks of at most 16 words that never cross
a 4 KiB boundary, each under its own fetch tag, which owns block t of the
descriptor store. The store keeps the words as they arrive. The decoder takes a
command's blocks in the order of their addresses, whatever order their
completions came in, and never starts a block before its last beat has been
written.

In a segment at 8 mod 16 the decoder joins each descriptor from the upper half
of one word, held in a 64-bit carry, and the lower half of the next. The store
keeps a carry for each active command, so a block frees its fetch tag at its
end like any other, and the decoder may turn to other commands before it takes
the segment's next block. A block is offered to the decoder once it has all
its data.

No descriptor read of a command is issued after the cycle in which the decoder
ends it, at its final descriptor, an error or an abort. The fetch engine picks
no further block of an ended command, and drops a read that was picked just
before the end instead of issuing it. A block of the command that already has
its tag is dropped without a read.

The fetch engine takes a well-formed segment pointer straight from the command,
or from the completion beat that completes a segment's final block, and starts
the next segment's reads at once, before the decoder has reached the pointer.
A pointer that ends a last segment is an error (4.6), and no read is made for
it. In a segment at 8 mod 16 the pointer is the upper half of the segment's
second last word and the lower half of its last, and it is taken from the beat
only when both halves lie in that beat. The fetch engine therefore gives such
a segment, other than a last segment, a final read of an even number of words:
a read of 16 words that would leave one word takes 15, and a final read of an
odd number of words from three up leaves its last two words to a read of their
own. A pointer across a 4 KiB boundary, one that fails its checks and one that
meets a full early register are passed on by the decoder when it reaches them.
If the command ends with an error before the pointer, those reads still return
and their data is dropped.

4.3 Pieces
----------

The decoder turns descriptors into pieces, one per DMA request:

* A data block of nonzero length is split at every 4 KiB boundary of its
  address. Each piece gets its own translation, segment slot and DMA request,
  and only the command's final piece may carry last.
* A bit bucket in a read command gives one piece with bucket set and no
  translation, of the descriptor's length.
* A bit bucket in a write command counts zero bytes, since the SGL then
  describes the source.
* A descriptor of zero bytes (a data block or bit bucket of length 0, or any bit
  bucket in a write command) gives no piece, unless it is the command's final
  descriptor.
  Then it gives one zero-length piece with bucket and last set, so that the
  command still ends.

Each piece's offset is the sum of the lengths of all earlier pieces of its
command.

The decoder takes one pair of descriptors a cycle, as many as a completion
beat brings, and has no rate to spare. A block cut at a page boundary holds
the splitter for a cycle a piece, so the next descriptor bound for the
splitter waits in a park register of one entry and the decoder goes on
taking pairs. Only a pair whose two descriptors both go to the splitter
still waits a cycle.

4.4 Order of release
--------------------

The slice writes every piece into the segment store and releases every piece
from it, so all pieces take one path. A data piece is written when its
translation response arrives. A piece with no translation is written by the
decoder in a cycle in which no response writes. A slot is read no sooner than
the cycle after it is written.

Each command's pieces go to DMA in offset order. Among commands whose next
piece is ready, the release takes the oldest command, by the order in which the
commands arrived. Pieces of one command can go out on consecutive cycles.

4.5 Limits of a command
-----------------------

A command describes at most 16 MiB (2^24 bytes). A piece whose range would end
past 2^24 bytes ends the command with an error instead (4.6). A range that ends
exactly at 2^24 is allowed.

A zero-length request (a final carrier or an error request) of a command that
has already described exactly 2^24 bytes stands at offset 2^24, which the 24-bit
offset field can't hold. It is sent with offset 0. It moves no data, and only
its last and error flags count.

4.6 Errors
----------

Each of the following ends the command with an error:

* a descriptor of type 4 to 15, or with a nonzero subtype;
* a segment or last segment descriptor that is not the final descriptor of a
  segment, or one that appears in a last segment;
* a segment whose final descriptor is a data block or bit bucket;
* a segment or last segment descriptor whose address is not 8-byte aligned, or
  whose length is zero or not a multiple of 16;
* a range that would end past 2^24 bytes;
* a translation response with nonzero status.

The command then ends with a zero-length request that has last and error set,
address zero and bucket clear, at the offset of the failing piece or
descriptor. For a segment that ends in a data block or bit bucket, the failing
descriptor is that final one, and no piece of it is released. Pieces below that offset are released as usual. Nothing above it is
released: pieces already queued are dropped, and no further descriptors of the
command are decoded.

A context is freed, and its ``cmd_credit`` returned, only when the command's
last request has been sent and every fetch and translation that the command
started has returned. Completions and responses that come back for an ended
command are taken and dropped, so a tag, block or slot is reused only after its
own return.

4.7 Latency
-----------

A translation response reaches ``dma_valid`` in 8 cycles without contention.
Each row is the register loaded at the end of that cycle.

=====  ========================================================================
Cycle  Register
=====  ========================================================================
0      top port register (``xlt_rsp``)
1      slice input register, driven straight from the port register
2      tag lookup, slot marked translated, segment store write, head ready bit
3      release pick and segment store read address
4      slice output register from the store's read data
5      row buffer at the top
6      north stage register (rows 3 and 4), port register (rows 1 and 2)
7      port register (rows 3 and 4)
=====  ========================================================================

5. Top operation
================

5.1 Routing and arbitration
---------------------------

Commands go to slice ``sqid[2:0]``. The top holds one credit counter per slice,
filled by that slice's ``cmd_credit`` pulses. A command waits in the port
register until its slice has a credit, and commands behind it wait too.

Completions and translation responses go to the slice named by bits 7:5 of
their tag, which the slice sent in its read or request. Descriptor reads and
translation requests from the eight slices are merged round-robin, and DMA
requests likewise. Each southbound interface has a buffer per slice at the
slice's row: 2 entries for ``drd_``, 4 for ``xlt_req_`` and 4 for ``dma_``.

5.2 Reset sequence
------------------

The cycle counts of the core reset are given below. Edge 0 is the first rising
edge of ``clk`` at which the synchronizer samples ``rst_n`` high, and an event
at edge n is seen just after that edge. The counts were measured in simulation
of the RTL.

=====  =======================================================================
Edge   Event
=====  =======================================================================
2      the reset at the slices' pins goes high
3      the slices' logic and the top's logic leave reset together
5      every slice raises ``rst_done``
6      ``cmd_ready``, ``cpl_ready`` and ``xlt_rsp_ready`` rise, so the first
       transfer is taken at edge 7
9      the slices send their first ``cmd_credit``, one a cycle for each of
       the 12 contexts, until edge 20
=====  =======================================================================

A command taken at edge 7 waits in the port register until its slice's first
credit has reached the top's counter, and then goes on.

6. Registers and test
=====================

6.1 Memory BIST
---------------

Memory BIST runs March C- on all 80 register files at once. A write of 1 to
``BIST_CTRL.start`` starts it in three steps. The top drops ``cmd_ready``,
waits until every slice has reported full idle (no context, no outstanding tag,
empty stores and buffers) for 8 consecutive cycles, and then runs the test.
Commands stay refused until it ends. Each slice compares its own read data and
keeps a fail bit for each of its ten macros.

6.2 Ring node
-------------

A request packet with ``node`` equal to ``RING_NODE`` is taken off the ring and
answered by a response packet with the same node and address, sent in the
first free slot after the access ends. Every other packet is forwarded
unchanged one ``ring_clk`` cycle later. The node handles one access at a time,
and a second request for it while one is open is answered at once with error
set. An access to an unmapped address, or any access that overlaps a core
reset, is answered with error set and data zero. A write to a read-only
register of the top is ignored and answered without error.

The crossing into ``clk`` is a four-phase request and acknowledge handshake
with held data. A core reset sets a level that the ring side sees through a
synchronizer and that clears only after the ring side has acknowledged it.
After its own reset, the ring side waits for the acknowledge to be low before
its first request.

6.3 Register map
----------------

Registers are 32 bits wide at byte addresses.

=========================  ======  ============================================
Address                    Access  Register
=========================  ======  ============================================
0x0000                     RO      ``ID``, reads 0x53474C01
0x0004                     RW      ``BIST_CTRL``: bit 0 start (write 1),
                                   bit 8 busy, bit 9 done, bit 10 fail
0x0008                     RO      ``BIST_FAIL0``: fail bits of macros 0 to 31
0x000C                     RO      ``BIST_FAIL1``: macros 32 to 63
0x0010                     RO      ``BIST_FAIL2``: macros 64 to 79
0x0100 + 0x20 k            RO      slice k ``STATUS``: bit 0 idle, bits 12:8
                                   active contexts
0x0104 + 0x20 k            WC      slice k ``DROP_CPL``: dropped completion
                                   beats; any write clears it
0x0108 + 0x20 k            WC      slice k ``DROP_RSP``: dropped responses
0x010C + 0x20 k            WC      slice k ``CMD_DONE``: commands ended
0x0110 + 0x20 k            WC      slice k ``CMD_ERROR``: commands ended with
                                   an error
=========================  ======  ============================================

Macro m of slice k is fail bit 10 k + m. Counters are 16 bits and stop at
0xFFFF.

6.4 Scan
--------

Every flop is a scan flop. Each slice has 8 chains. Chain i of the top starts
at ``scan_in[i]``, passes chain i of slices 0 to 7 in turn and then the top's
own segment i, and ends at ``scan_out[i]``. The slices' scan inputs are wired
as in the RTL, and only the top's scan outputs are rewired by stitching. The
``ring_clk`` flops end chain 0, behind a lockup latch on ``clk`` that is open
while ``clk`` is low. No chain ends on a synchronizer's first stage.

7. Floorplan
============

7.1 Slice outline
-----------------

The slice's core is 146.34 x 112.86 um, 271 groups of 10 sites of 0.054 um
and 418 rows of 0.27 um, and the die adds 0.54 um on each side. The outline
was derived from the synthesized netlist of slice run 18: the standard cell
area, with every flop counted at the area of its scan twin, plus the area of
the register files, divided by a utilization of 53%, at 1.3:1, and rounded up
to whole groups of sites and an even number of rows. It is held fixed since
then, because the top's rows, spine and channels are laid around it and the
die areas of both levels are bound. The floorplan stage fails if the outline
cannot hold the register file stack of 7.2 with strips of logic of at least
10 um above and below it and at least 40 um of logic between the stack and
the spine edge, or if cells and register files fill more than 55% of the
core.

The figures below were given by the slice floorplan stage (``make
floorplan-slice``) on the current RTL (slice run 19).

======================================  ====================  ========================
Figure                                  Value                 Source
======================================  ====================  ========================
standard cells after scan               5,953 um2             measured
register files                          2,809 um2             10 of 8.36 x 33.6 um
core                                    146.34 x 112.86 um    fixed
least width (stack 79.2 + logic 40)     119.2 um              derived (7.2)
least height (stack 69.2 + 2 x 10)      89.2 um               derived (7.2)
die (core plus 0.54 um each side)       147.42 x 113.94 um    16,797 um2
aspect ratio                            1.30                  derived
utilization                             53.1%                 measured
======================================  ====================  ========================

7.2 Register file stack
-----------------------

The slice holds ten ``fakeregfile_128x64`` macros of 8.36 x 33.6 um: four
descriptor banks of two macros each and the segment store of two. ASAP7 is a
FinFET process, so a macro keeps the direction of its fins and may be placed
only as R0, R180, MX or MY. A column of three macros needs 100.8 um of height
before any halo or gap, and 120.8 um with the strips of logic above and below,
more than the slice's 115.6 um (the design review, items R12 and S6). The
macros therefore stand in five columns of two, 2 x 33.6 + 2.0 = 69.2 um high.

The columns are ordered by the data flow. A completion beat writes word 2j
into lane 0 and word 2j + 1 into lane 1, and lane 0 lies in banks 0
and 2, lane 1 in banks 1 and 3. The banks of one lane face each other across a
logic channel, banks 0 and 2 across the first and banks 1 and 3 across the
second, so each channel holds one lane's write data and read select, and only
that lane's data crosses the macros. Paired as 0 with 1 and 2 with 3, both
lanes crossed to the first channel and the detailed route left its faults at
those pins. The segment store stands next to bank 3 and faces the release
logic. A channel is 16.2 um wide, which leaves 14.2 um of rows between the
1 um halos, because rows shorter than 14 um beside a macro get no tap cells in
this kit. Columns that stand back to back are 2.0 um apart. The stack is
therefore 5 x 8.36 + 2 x 16.2 + 2 x 2.0 = 78.2 um wide, and 79.2 um with the
halo on its east side.

The columns are listed below from the west edge, with x measured from the die
origin. A macro's pins lie on its west edge as drawn, so a column that faces
east is mirrored about y. The upper macro of each column is also flipped about
x, so that the clock pins of both macros of a column meet at the middle of the
stack.

======  ================  =====  =====  ============  =========
Column  Store             Lower  Upper  Pins face     x (um)
======  ================  =====  =====  ============  =========
1       bank 0            MY     R180   east          0.568
2       bank 2            R0     MX     west          25.128
3       bank 1            MY     R180   east          35.464
4       bank 3            R0     MX     west          60.024
5       segment store     MY     R180   east          70.408
======  ================  =====  =====  ============  =========

The stack is centred in the height of the core and snapped to pairs of rows.
Each macro is then moved by a few nm so that its M4 pins lie on the M4 tracks
and midway between two M5 tracks, because vias dropped on pins crossed by an M5
track met the macro's own M4 supply bars 24 nm away. In the current outline
the lower macros stand at y = 23.76 um and the upper ones at y = 59.35 um.
Every macro has a halo of 1 um on each side in which no cell is placed, and is
FIRM. The write masks of every macro are tied high at its pins.

7.3 Routing over the register files
-----------------------------------

A register file blocks M1 to M4, so wires cross it on M5 (vertical) and M6
(horizontal). Wires over a macro may use at most 60% of its M6 tracks. The
limit is set as a global routing capacity cut of 40% on M6 over each macro.
With the M6 pitch of 0.064 um a macro's 33.6 um height holds 525 tracks, of
which 315 are open to signals. The rest holds the M6 supply straps (a pair of
0.288 um straps 0.096 um apart every 5.4 um, 12% of the height) and leaves room
for the detailed router. The share is checked as a setting of the flow and has
not yet been measured on routed wires.

7.4 Slice pins
--------------

Every signal pin lies on the east edge, which faces the spine, on M4 and M6 on
every second track. Each interface takes a band of the edge in proportion to
its pins. The bands run from north to south in the order below, which is kept
in the slice's floorplan settings (``flow/sgl_slice/setup.tcl``).

=====  ===============================================================
Band   Pins
=====  ===============================================================
1      register bus (``cfg_``)
2      BIST bus (``bist_``), ``rst_done``, ``idle``
3      command (``cmd_``)
4      completion (``cpl_``)
5      descriptor read (``drd_``)
6      ``rst_n``, ``scan_en``, ``test_mode``
7      translation request (``xlt_req_``)
8      translation response (``xlt_rsp_``)
9      DMA request (``dma_``)
10     scan chains (``scan_in``, ``scan_out``)
=====  ===============================================================

``clk`` lies at the middle of the east edge on M4. The slice has 892 signal
pins including ``clk``. The 116.64 um edge holds 2,430 M4 tracks and 1,822 M6
tracks, so every second track gives 2,126 places, of which the pins take 42%.
The supply pins are the M6 straps of the slice's grid (8.2).

7.5 Top outline
---------------

The top holds two columns of four slices either side of a north-south spine.
Slice k stands in row k/2 + 1, counted from the south edge, in the west column
for even k and in the east column for odd k. The east column uses the slice
mirrored about y (MY), so that every slice has its pins on the spine. Channels
between slices, and between slices and the die edge, are 5.94 um wide, within
the limit of 10 um, and the spine is 46.98 um wide, so that the die stays
within its bound of 172,000 um2.

The die follows from the slice outline, the spine and the channels, and is
rounded up to whole groups of 10 sites and an even number of rows. The table
gives the sums for route-30.

===========  ==================================  ==========
Dimension    Sum                                 Route-30
===========  ==================================  ==========
width        2 x 147.42 + 46.5 + 2 x 5.94        353.70 um
height       4 x 113.94 + 5 x 5.94               485.46 um
===========  ==================================  ==========

The slices stand at the positions that the SGL Walker Integration Notes give
in section 3.1. The figures for the top in 7.6, 7.7, 9.2 and 11 come from
earlier layouts, as each of those sections states.

The foot of the spine, at the south edge, holds the port registers, the
completion router, the spare entries of the merges, the ring node and the BIST
controller. Each slice's southbound buffers stand in the spine at its row, and
the north stage register of each merge stands at row 3. Top signal routing
uses M2 to M7, and M8 and M9 carry supply only.

7.6 Spine
---------

The spine width is set so that the wires at its busiest section take about a
third of the vertical tracks. M3, M5 and M7 together give 64.2 tracks per um
(pitches 0.036, 0.048 and 0.064 um). For the 950 wires first counted at
any section (the design review, item R8) this is 950 / 21.4 = 44.4 um. The
spine is set to 46.5 um, which holds the pin band of 7.7, and becomes 46.98 um
on the site grid.

The wires that cross the spine just above the foot, counted from the RTL, are
listed below.

=================================================  =======
Group                                              Wires
=================================================  =======
commands, completions and translation responses    510
(shared data, one valid per slice)
register bus and BIST bus out                      56
core resets to the rows                            8
register read data and valid, one set per slice    264
BIST fail bits, ten per slice                      80
command credits, ``rst_done`` and ``idle``         24
scan chain return from slice 7                     8
southbound merge buses (96 + 68 + 124, valids,     294
stops)
total                                              1,244
=================================================  =======

The total takes 41% of the 3,016 vertical tracks of the 46.98 um spine. The
register read data and the BIST fail bits return to the foot separately for
each slice (344 wires), which the first count did not include. The count falls
towards row 4, where it is about 940.

The global route counts more nets than these buses, because every top cell
stands in the spine, with the row buffers, the merge logic and the repeaters
of the long nets. The nets that cross a horizontal cut of the spine in the
top's global route (``make grt-top``, with the routing capacity of M2 to M7
reduced by 25%) are listed below as nets against the tracks between
x = 128.5 and 174.4 um.

==========  ===========  =========  =========  =======
Cut y (um)  M3           M5         M7         All
==========  ===========  =========  =========  =======
3           430 / 1,274  286 / 956  181 / 717  897
30          772 / 1,274  537 / 956  343 / 717  1,652
60          860 / 1,274  615 / 956  414 / 717  1,889
150         452 / 1,274  456 / 956  313 / 717  1,221
250         784 / 1,274  539 / 956  388 / 717  1,711
350         51 / 1,274   301 / 956  205 / 717  557
==========  ===========  =========  =========  =======

At the busiest cuts, level with the pins of rows 1 and 3, the vertical layers
are 58 to 68% full against the 75% that the reduced capacity leaves. The
busiest cells of the route grid lie just inside the west slices' pin edge at
the height of row 1's pin bands, where the northbound buses' taps into slices 0
and 2 meet the port registers. With this capacity the top's detailed route
ends without violations.

7.7 Top pins
------------

Every top port lies on the south edge, at the foot of the spine, in one run of
46 um on M3, M5 and M7 by turns. A wider run, of 150 um, reached under slice 0
and sent about 470 wires sideways through the 7 um channel below it, which
overflowed the first global route. The order, from west to east, is kept in
``constraints/sgl_walker.pins.tsv`` by pin, interface, edge and place, and the
floorplan stops if that file does not hold every port exactly once. The transaction layer lies west of the foot and the DMA
engine east of it.

=====  ===================================================================
Group  Pins, west to east
=====  ===================================================================
1      ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``[159]``
2      ``drd_valid``, ``drd_ready``, ``drd_data[0]`` to ``[95]``
3      ``cpl_valid``, ``cpl_ready``, ``cpl_tag[0]`` to ``[7]``,
       ``cpl_data[0]`` to ``[255]``
4      ``xlt_req_valid``, ``xlt_req_ready``, ``xlt_req_data[0]`` to ``[71]``
5      ``xlt_rsp_valid``, ``xlt_rsp_ready``, ``xlt_rsp_data[0]`` to ``[79]``
6      ``clk``, at the middle of the spine
7      ``dma_valid``, ``dma_credit``, ``dma_data[0]`` to ``[129]``
8      ``rst_n``, ``ring_clk``, ``ring_rst_n``
9      ``ring_in_valid``, ``ring_in_data[0]`` to ``[55]``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``[55]``
10     ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
=====  ===================================================================

The top has 950 signal pins, so the pin step is 0.048 um and pins of one layer
are 0.145 um apart. ``clk`` has 682 pins west of it and 267 east, so the run
starts 33.0 um west of the spine's middle and ends 12.9 um east of it. In the
current layout it spans x = 118.45 to 164.41 um, while the spine spans
x = 127.44 to 175.50 um, so its west 9 um lie south of slice 0. The supply pins
are on M9 (8.1).

8. Power grid
=============

8.1 Bumps and top grid
----------------------

Package bumps lie on a 50 um array over the whole die. Bump (i, j) has its
centre at ((i + 0.5) x 50, (j + 0.5) x 50) um and carries VDD where i + j is
even and VSS elsewhere. A bump counts where its pad lies wholly on the die.
The current die (353.70 x 485.46 um) holds 7 columns by 10 rows, 35 VDD and
35 VSS bumps. Each bump feeds every M9 strap of its net that lies wholly
under its 16 um pad, at points 5.4 um apart along the strap. The power grid
stage lists these points in ``build/sgl_walker/bumps.tsv``, and sign-off
reads them as the top's supply sources from
``signoff/sgl_walker_sources.toml`` (``make bump-sources``).

The top grid has the layers below.

=====  ==========  ======================================================
Layer  Width       Use
=====  ==========  ======================================================
M9     2.0 um      VDD and VSS straps in turn, 6.2 um a pair, with the
                   supply pins; the bumps land on them
M8     2.0 um      VDD and VSS straps in turn, 6.2 um a pair, with vias
                   to M9 at a cut pitch of 0.114 um
M7     0.544 um    straps in pairs every 10.8 um, down to every slice's M6
                   supply pins (cut pitch 0.078 um) and to the spine's rails
M1,    0.018 um    rails of the top's own rows (spine and channels)
M2
=====  ==========  ======================================================

Signals stop at M7, so M8 and M9 carry the grid alone. A first grid with one
strap of each net under every bump row and column dropped 7.4% on VDD and
10.7% on VSS at 1.25 times the load below, against the top's share of 2.0%
(8.3).

The completion bus and the DMA merge pass the foot on M2 to M7 under the M8 and
M9 straps, and the grid is not thinned for them.

8.2 Slice grid
--------------

The slice grid has the layers below. The rails stop 0.54 um short of the die
edge, so only the M6 straps become supply pins.

=====  ==========  ======================================================
Layer  Width       Use
=====  ==========  ======================================================
M6     0.288 um    VDD and VSS straps every 5.4 um, 0.096 um apart,
                   which are the supply pins of the slice
M5     0.12 um     VDD and VSS straps every 5.4 um over the logic, and
                   every 2.16 um over each register file, joined to the
                   macro's M4 supply bars
M2     0.018 um    followpins over the M1 rails
M1     0.018 um    rails at every row boundary, 0.54 um pitch per net
=====  ==========  ======================================================

8.3 Power and IR drop
---------------------

Static IR drop must stay within 3% per rail at 1.25 times the power of the
sustained full-load workload, with all eight slices streaming. Because the
drops of the two levels add, the limit is shared between them. Sign-off reads
the drop at 1.0 times the power, and drop scales with current, so each share
is divided by 1.25.

=======  ====================  ====================  ==================
Level    Share at 1.25 x       Sign-off at 1.0 x     At 0.7 V, 1.0 x
=======  ====================  ====================  ==================
slice    1.0%                  0.8%                  5.6 mV
top      2.0%                  1.6%                  11.2 mV
total    3.0%                  2.4%                  16.8 mV
=======  ====================  ====================  ==================

The power figures below are the first estimates at TT, since no power has
yet been measured on a netlist with the workload's activity. Each register
file counts 2.5 mW, as the specification requires.

===================================  ==========  ==========
Item                                 1.0 x       1.25 x
===================================  ==========  ==========
slice, of which 25 mW macros         45 mW       56 mW
eight slices                         360 mW      450 mW
top                                  20 mW       25 mW
total                                380 mW      475 mW
current at 0.7 V                     0.54 A      0.68 A
current per VDD bump (35)            16 mA       19 mA
density over the complete die        2.1 W/mm2   2.6 W/mm2
===================================  ==========  ==========

The top's 20 mW was estimated for about 18,000 cells, while the routed top
holds about 60,000 (11.1), so this figure is low. The workload run's activity
will replace both estimates.

9. Clock trees
==============

9.1 Slice
---------

``clk`` enters the slice at the middle of its east edge. The tree of the
slice's registers is built with a target insertion delay of 250 ps and a target
skew of 30 ps. Each store (the two macros of a bank, or the segment store)
takes its read and write clocks from two clock gates of its own
(``sgl_clock_gate``), enabled by the read and write enables. Each gate stands
beside its macros' clock pins and drives them through a buffer of its own. The
gates are left out of the tree while it is built, and are then fed by one tap
buffer in their midst, hung on the inner net of the register tree that brings
the register files nearest the registers' mean arrival at the slow corner. The
addresses and data that the slice's registers launch, and the read data that
they capture, then see about the same edge as the macros.

The slice's tree was measured after its clock tree stage (``make cts-slice``)
on the complete slice, as below. The registers' mean insertion delay is about
50 ps below the 250 ps that the top assumes for the slice, and the top's tree
is balanced again once it reads the slice's routed view.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
sinks                                  8,957 (8,947 flops and the ten
                                       clock gates of the register files)
tree buffers                           265 (263 BUFx12f, 2 BUFx24)
insertion delay at SS, by the tree     204 to 211 ps, skew 6.8 ps
builder
registers' mean arrival at SS, by      200.9 ps
timing analysis
register files against that mean       -11.5 ps
=====================================  ==================================

9.2 Top
-------

``clk`` enters at the foot and runs as a trunk of strong buffers up the spine's
centre line, no more than 100 um apart, to the middle of the four rows. There
it splits into a branch for rows 1 and 2 and one for rows 3 and 4, so that
every row tap lies the same wire length from the split. Each row has one tap,
level with its slices' clock pins, which drives both slices' clock pins and the
tree of that row's registers. The registers of the foot hang on the tap of
row 1. The branch and tap cells are then sized to narrow the spread of the
slices' clock pins.

The slices' clock pins are balanced to within 10 ps. The top's registers are
delayed by the slice's insertion delay, so that registers on both sides of a
slice boundary see the same edge. Until the slice's own view carries its
tree, the top counts each slice clock pin as 5 fF and 250 ps of insertion
delay. Port budgets at both levels count from the mean clock arrival at the
registers. The top's row buffers, spare entries and port data registers are
written through 91 clock gates, each with a tree of its own behind it.

``ring_clk`` has a small tree of its own at the foot for the ring side of the
ring node.

The clock targets are listed below.

============  ===========================  ================  ==========
Tree          Sinks                        Insertion         Skew
============  ===========================  ================  ==========
slice clk     registers, then the macro    250 ps            30 ps
              clock gates
top clk       slice clock pins             trunk and taps    10 ps
                                                             between
                                                             slices
top clk       top registers                slice pin plus    30 ps
                                           250 ps
ring_clk      ring node                    not set           30 ps
============  ===========================  ================  ==========

The tree builder runs twice at the top, first behind each of the 91 clock
gates and then below the four taps and for ``ring_clk``, so that the taps'
trees count the time behind each gate. It may clock the foot's port registers
up to 60 ps early where the northbound buses need it, because after routing
they had come out about 100 ps after the slices' registers.

The top's tree was measured after its clock tree stage (``make cts-top``)
with the slice's placed view of its front units, as below. These figures rest
on the 250 ps estimate of the slice's insertion delay.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
slice clock pins                       300.4 to 306.5 ps, spread 6.2 ps
top registers, mean arrival            528.1 ps
slice pins plus 250 ps                 550.4 to 556.5 ps
``ring_clk`` registers, earlier run    190.6 to 192.3 ps, skew 1.8 ps
largest slew at a register             40 ps
=====================================  ==================================

10. Test
========

10.1 Modes
----------

The two modes are set by ``scan_en`` and ``test_mode`` as below. Memory BIST
runs in ``func``.

==============================  ===================  ===================
Item                            ``func``             ``shift``
==============================  ===================  ===================
``scan_en``, ``test_mode``      0                    1
``clk`` period                  1.000 ns             10.000 ns
``ring_clk`` period             5.000 ns             10.000 ns
clock gates                     by their enables     open
reset synchronizers             in use               reset pins pass
                                                     straight through
port budgets                    11.3 and 11.4        11.3 and 11.4
==============================  ===================  ===================

``test_mode`` drives the test enable of every clock gate and the bypass of
both reset synchronizers. In ``shift`` both clocks come from their own pins.

10.2 Scan
---------

Every flop is a scan flop. Flops are replaced by their scan twins after the
floorplan and stitched by placement after global placement. Each slice has 8
chains from ``scan_in[i]`` to ``scan_out[i]``. At each level the chains differ
in length by at most one flop. The routed slice of run 14 has 7,964 scan flops,
in chains of 995 (even chains) and 996 (odd chains).

Chain i of the top starts at ``scan_in[i]``, passes chain i of slices 0 to 7
and then the top's own segment i, and ends at ``scan_out[i]``. The RTL already
joins the slices' chains, so stitching only cuts the net into each
``scan_out`` port and puts the top's segment there. The slices' scan inputs
stay as the RTL drives them.

Chain 0 ends with every ``ring_clk`` flop (153). Its last ``clk`` flop hands
over through a lockup latch (DLLx1) on ``clk`` that is open while ``clk`` is
low and is placed beside that flop. The latch holds the flop's previous bit
for half a period after the ``clk`` edge, so the first ``ring_clk`` flop takes
the right bit whichever clock rises first, for any offset between the two
clocks' pins or trees well within half a shift period. Each synchronizer's
second stage follows its own first stage in the chain, so no first stage
drives anything but its second stage and no chain ends on one.

The top's segments are sized so that the full chains are equal within one
flop, with the slices' own chain lengths taken from the flow's settings. The
placed top has 10,202 flops in segments of the sizes below, and the chains
were traced through its netlist with the routed slices of run 14 in it.

=====  ========================================  ==========
Chain  Top segment (flops)                       Full chain
=====  ========================================  ==========
0      1,280 (1,127 ``clk``, 153 ``ring_clk``)   9,240
1      1,272                                     9,240
2      1,279                                     9,239
3      1,271                                     9,239
4      1,279                                     9,239
5      1,271                                     9,239
6      1,279                                     9,239
7      1,271                                     9,239
=====  ========================================  ==========

One load of 9,240 bits takes about 92 us at 100 MHz. The chains invert the
data once per flop, since every link runs from a flop's inverted output to
the next scan input, so the tester reads each chain's parity from the
netlist. The shift simulation (``make scan-sim-top``) runs every chain of the
top's layout netlist, with the routed slices in it, three times: with
``ring_clk`` in phase with ``clk``, 2 ns after it and 2 ns before it. It
passes on the routed top, route-23, in all three.

10.3 Memory BIST
----------------

Memory BIST runs March C- on all 80 register files at once. The controller at
the foot drives one BIST bus to every slice, and each slice compares its own
read data and keeps a fail bit for each of its ten macros (6.1, 6.3). A run
takes the cycles below, counted from the controller's state machine.

==================================  =====================================
Step                                Cycles
==================================  =====================================
start pulse seen by the controller  1
drain, with commands refused        at least 8, until every slice has
                                    been idle for 8 consecutive cycles
clear of the fail bits              1
March C- (6 elements on 128         128 + 4 x 256 + 128 = 1,280
addresses)
flush of the last compares          12
total, start pulse to done          at least 1,302
==================================  =====================================

The top's unit test measured 1,302 cycles from the start pulse to done with
the slices idle. Memory BIST passes in simulation on the routed slice netlists,
with the top as RTL and as its layout netlist, in three runs without a fail
bit, and reports a fail when one register file holds a stuck bit.

11. Sizes and budgets
=====================

11.1 Cell counts
----------------

The cell counts are listed below, from ``make synth-slice`` on the RTL of
commit 96f5834 and ``make synth-top`` on that of commit a2833c8. Synthesis
figures count the synthesized netlist before scan. Row buffers, spine merges
and merge turns are counted together over their copies. The top's synthesis
of commit d692c56, whose ring node answers with an error across a core reset,
gives 24,923 cells, 1,133 of them in the ring node. The slice's synthesis
of commit 68b859e, with a carry for each context and the decoder's park
register, gives 41,160 cells, 9,167 of them registers, and 4,199 cells and
916 registers in ``sgl_decode`` (slice run 25).

===================================  =========  =========
Item                                 Cells      Registers
===================================  =========  =========
slice                                38,510     8,353
``sgl_fetch``                        12,907     2,792
``sgl_decode``                       3,907      827
``sgl_desc_store`` (8 macros)        2,896      499
``sgl_cmd_ctx``                      8,071      1,357
``sgl_xlt_tags``                     7,439      1,994
``sgl_release`` (2 macros)           490        18
slice ports and registers            2,800      866
top                                  24,729     10,202
``sgl_row_buffer`` (24)              15,975     7,680
``sgl_spine_merge`` (3)              2,039      318
``sgl_merge_turn`` (8)               258        32
``sgl_req_arb`` (2)                  1,588      672
``sgl_cpl_router``                   1,823      571
``sgl_dma_merge``                    1,425      511
``sgl_ring_node``                    1,105      282
``sgl_mbist``                        445        120
``sgl_reset_tree``                   26         12
===================================  =========  =========

``ACTIVE_CMDS`` was set from the first synthesis of the complete slice at the
slow corner (``make synth-slice``, same RTL and settings for both rows). Of the
accepted range of 12 to 24, 12 comes nearest the estimate of 26,000 cells, and
the one-slice run still gives 974 DMA requests per 1,000 cycles with it.

===============  ======  =========  =============  ===============  ==============
``ACTIVE_CMDS``  Slice   Registers  ``sgl_fetch``  ``sgl_cmd_ctx``  ``sgl_decode``
===============  ======  =========  =============  ===============  ==============
16               41,226  8,934      14,280         10,095           4,236
12               36,163  7,968      11,981         8,052            3,654
===============  ======  =========  =============  ===============  ==============

The first estimates and the limits are 26,000 cells a slice with a ceiling of
52,000, and 18,000 at the top with a ceiling of 28,000. The slice is 48% over
its first estimate, mostly in the fetch engine's 12 cursors and the
translation tag table, and within its ceiling. The routed slice (slice run 18)
meets setup by 57.7 ps and hold by 11.6 ps in sign-off's whole run.

The top's row buffers write their entries through clock gates. Without them
every entry flop took a hold mux and an inverter, and an earlier top of the
same function came to 39,207 cells.
Scan, placement, clock trees and repair bring the top to 36,647 cells after
routing (route-14, without taps and fill), 15,776 of them buffers and
inverters: repeaters on the long spine nets, clock buffers and hold buffers.

The Vt mix measured in layout is given below. The limit for SLVT is 35% of
cells.

=======  =======  =======  =======  ===========================================
Level    RVT      LVT      SLVT     Run
=======  =======  =======  =======  ===========================================
slice    86.9%    8.6%     4.5%     ``make grt-slice``, run 14
top      88.0%    5.2%     6.7%     ``make grt-top``, route-14
=======  =======  =======  =======  ===========================================

11.2 Storage
------------

The storage that sets the slice's size is listed below.

============================  ===========================  =================
Item                          Size                         Held in
============================  ===========================  =================
active commands               12 (``ACTIVE_CMDS``)         flops
descriptor store              512 x 128 bits, 4 banks      8 register files
descriptor read queue         2 x 208 bits                 flops
carries                       13 x 64 bits                 flops
segment store                 128 x 128 bits               2 register files
fetch tags, translation tags  32 each                      flops
blocks per command            at most 4                    flops
============================  ===========================  =================

11.3 Top port budgets
---------------------

A port budget is the part of the period that lies outside the block, counted
from the mean clock arrival at the block's registers. An input must arrive
within its budget, and an output leaves its budget to the neighbour. Every port
is driven by a BUFx2 of the RVT library and loaded with 10 fF, a neighbour's
input pin and about 50 um of wire (the design review, item R13). The budgets of
the top are listed below.

=================================================  ==========  ===========
Ports                                              ``func``    ``shift``
=================================================  ==========  ===========
``cmd_valid``, ``cmd_data``, ``cmd_ready``         450 ps      450 ps
``cpl_valid``, ``cpl_data``, ``cpl_tag``,          450 ps      450 ps
``cpl_ready``
``drd_valid``, ``drd_data``, ``drd_ready``         500 ps      500 ps
``xlt_req_``, ``xlt_rsp_``, both ways              400 ps      400 ps
``dma_valid``, ``dma_data``, ``dma_credit``        550 ps      550 ps
``ring_in_``, ``ring_out_``, on ``ring_clk``       2.0 ns      2.0 ns
``scan_in``                                        500 ps      500 ps
``scan_out``                                       not timed   500 ps
``rst_n``, ``ring_rst_n``                          1.0 ns      500 ps
                                                   from the
                                                   pin
=================================================  ==========  ===========

``scan_out[0]`` counts from ``ring_clk``, because chain 0 ends with the ring
node's flops, and every other scan port counts from ``clk``. ``scan_out`` is
read only while shifting, so it has no budget in ``func``. In ``func`` the link
from ``scan_in`` into slice 0 carries no data and is timed over two cycles,
like the links between slices, because the port's 500 ps leaves less than
slice 0 asks of its scan inputs. In ``shift`` the two clocks are related, and
the link through the lockup latch into the first ``ring_clk`` flop is timed
for setup and hold. The 1.0 ns bound on the crossing from ``clk`` to ``ring_clk``,
without a hold check, applies in ``func`` only. The crossing from
``ring_clk`` to ``clk`` keeps its 1.0 ns bound without a hold check in both
modes, since no scan link runs that way. The
resets are asynchronous in ``func``, and each path from a reset pin is bounded
to 1.0 ns from the pin, without a hold check. In ``shift`` the resets pass
straight to the registers and are timed as inputs.

11.4 Slice port budgets
-----------------------

Every slice port is registered inside the slice, and its budget is the part of
the 1.0 ns period that lies outside the slice, counted from the mean clock
arrival at the registers. The budgets follow from the wire that each group of
ports drives along the spine.

Northbound inputs (``cmd_``, ``cpl_``, ``xlt_rsp_``, ``cfg_``, ``bist_``,
``rst_n``, ``scan_in``) come straight from the top's port registers at the foot.
To row 4 that is about 470 um, made of four slice rows of about 92 to 105 um,
the channels, and up to 25 um across the spine. Repeated wire on M5 and M7 at SS was
taken at about 0.45 ps/um, so the leg costs about 220 ps, plus about 60 ps of
clock-to-output and the 5% derate, about 295 ps in all. The leg is given
600 ps, which leaves 1,000 - 600 - 30 = 370 ps inside the slice for the input
buffer and the register's setup. Outputs that return to the foot
(``cmd_credit``, ``cfg_rvalid``, ``cfg_rdata``, ``bist_fail``, ``rst_done``,
``idle``, ``scan_out``) get the same 600 ps.

Southbound buses (``drd_``, ``xlt_req_``, ``dma_``) and their credit inputs meet
the row buffers beside the slice, within about 50 um, so they get 400 ps
outside. That leaves 570 ps for the slice's clock-to-output and its wire to the
pin. Every port is driven by a BUFx2 of the RVT library and loaded with 10 fF,
as at the top. The budgets are the same absolute times in both modes.

The margins measured at the top are listed below, after placement with ideal
clocks inside the slice (``make place-top``) and after routing with extracted
wires and the top's clock tree (``make route-top``). Both runs use the slice's
placed view of its front units.

==========================  ======  =========================  ==========================
Ports                       Budget  Placed                     Routed
==========================  ======  =========================  ==========================
northbound inputs           600 ps  +33 ps (``scan_in``),      met
                                    +68 ps (``cmd_data``)
returns to the foot         600 ps  +52 ps                     met
southbound outputs          400 ps  +113 ps                    met
southbound credit inputs    400 ps  +180 ps                    met
==========================  ======  =========================  ==========================

The worst northbound path after placement, from the foot to ``cmd_data[45]``
of slice 6, is 497 um long with 12 repeaters and arrives at 532 ps. That is
0.98 ps/um including the taps to the lower rows, about twice the figure assumed
above. The routed and extracted top meets every budget at SS and FF, with a
worst setup slack of +22.8 ps and a worst hold slack of +3.7 ps, after its tree
clocks the port registers early (9.2). The scan links between slices are timed
in ``func`` with a multicycle exception, since they carry data only while
shifting.

With the complete slice the rows stand 123.66 um apart instead of 99.36 um,
and the pin bands grow with the slice's height, so the leg to row 4's command
pins grows by about 91 um. At the measured 0.98 ps/um that costs about 89 ps,
more than the 68 ps of margin, so the northbound leg to row 4 must be closed
again on the complete slice.

11.5 Register file read
-----------------------

A register file read spends 218 ps from its read clock to its data in the
macro's view. The view is typical only, so the flow derates it by 10%, which
gives 240 ps. Of the period less the 30 ps of setup uncertainty, that leaves
1,000 - 30 - 240 = 730 ps for the logic and wire after the macro and the
setup of the capturing register. The read address and enable must be at the
macro 50 ps before the read clock.

The descriptor store's read data passes a 2:1 lane mux, chosen by the block's
parity, and the join with the carry, and is registered in ``sgl_desc_store``
before any decoding, so the decoder starts each cycle from a flop. The store's
read side is a two-entry queue, the pair register and a skid entry, and a read
is issued whenever the macro output or the skid entry is free at the start of
the cycle. The read enable is therefore a function of flops, and the decoder
takes a pair in every cycle. The carry of the pair that enters the queue is
the last one taken when it belongs to the same command, else that command's
entry in a table of 12, which is written a cycle after the carry is taken, so
its enables are functions of flops. The segment store's read data goes to
the slice's DMA output register with only the command tag added from a flop
(4.7, cycle 4), and the segment store stands in the column nearest the
release logic (7.2).

11.6 Hold at the macro inputs
-----------------------------

The macro's view asks 50 ps of hold on every input at every corner. Against a
flop's clock-to-output, 30 ps of skew and 8 ps of uncertainty, each net from a
flop to a macro input needs about 54 ps of added delay at FF, about two delay
cells (the design review, item R15). A slice has five stores of 144 macro input
nets each (128 write data, 7 write address, 7 read address, and the two
enables), 720 nets in all, and about 900 cells are budgeted for their padding.
Padding is kept off the path from the release pick to the segment store's read
address, the slice's one-cycle loop (4.4), which must meet hold by its own logic.

On the complete slice, hold repair added 253 buffers at the clock tree stage
and 293 at global routing, 546 in all against the budget of about 900, and
left a worst hold slack of +10.7 ps at FF after extraction
(``make final-slice``). The register files see the clock 11.5 ps before the
registers' mean (9.1), which costs hold margin at their inputs and gives it to
the read path. The register file figures rest on its typical-only view
and are estimates.
