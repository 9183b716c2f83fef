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
16. Sizes are given in section 11.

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

Command tags are unique among the commands in flight in the whole walker. That
is the transaction layer's rule and is not checked.

2.4 Descriptor read
-------------------

A descriptor read asks for ``length`` bytes of host memory at ``address``. It
holds 1 to 16 descriptors (16 to 256 bytes), lies in one 4 KiB page and starts
on a 16-byte boundary.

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

The read's data returns as ceil(n/2) beats on ``cpl_data`` for n descriptors,
all with the read's tag. Beat j holds descriptor 2j in bits 127:0 and
descriptor 2j+1 in bits 255:128. The last beat of a read with an odd count
holds one descriptor in bits 127:0, and bits 255:128 are ignored. Beats of one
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
31:0        data        write data, or read data in a response
47:32       address     register byte address (6.3)
52:48       node        ring node number; the walker is node ``RING_NODE``
53          error       in a response: the access failed
54          write       1 write, 0 read
55          response    1 response, 0 request
==========  ==========  ========================================================

``RING_NODE`` is a parameter of ``sgl_walker`` with the value 5'h10. Section
6.2 gives the ring node's behaviour.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are asynchronous to each other.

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

=============================  ===============  ================================
Unit                           Module           Function
=============================  ===============  ================================
Fetch engine and completion    ``sgl_fetch``    splits each segment into reads
unpacker                                        within a 4 KiB page, each under
                                                its own fetch tag and block;
                                                writes each completion beat
                                                into two banks
Descriptor decoder             ``sgl_decode``   decodes each command's blocks
                                                in chain order; splits data
                                                blocks into pieces; keeps the
                                                running offset
Command context and offset     ``sgl_cmd_ctx``  ``ACTIVE_CMDS`` contexts, their
scoreboard                                      age order, and a queue of
                                                segment slots per command in
                                                offset order
Translation tag queue          ``sgl_xlt_tags`` 32 tags, each with its slot and
                                                page offset
In-order release               ``sgl_release``  picks the oldest command whose
                                                queue head is ready and sends
                                                the DMA request
=============================  ===============  ================================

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

The fetch engine reads a segment in chunks of at most 16 descriptors that never
cross a 4 KiB boundary, each under its own fetch tag, which owns block t of the
descriptor store. The decoder takes a command's blocks in the order of their
addresses, whatever order their completions came in, and never starts a block
before its last beat has been written.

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
* A descriptor of zero bytes (a data block of length 0, or a bit bucket in a
  write command) gives no piece, unless it is the command's final descriptor.
  Then it gives one zero-length piece with bucket and last set, so that the
  command still ends.

Each piece's offset is the sum of the lengths of all earlier pieces of its
command.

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
* a segment or last segment descriptor whose address is not 16-byte aligned,
  or whose length is zero or not a multiple of 16;
* a range that would end past 2^24 bytes;
* a translation response with nonzero status.

The command then ends with a zero-length request that has last and error set,
address zero and bucket clear, at the offset of the failing piece or
descriptor. Pieces below that offset are released as usual. Nothing above it is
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

The cycle counts of the core reset are given below, counted in ``clk`` cycles
from the first rising edge at which ``rst_n`` is seen high.

(The counts are entered from the RTL at its first release.)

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
set. A read of an unmapped address, or any access that overlaps a core reset,
is answered with error set and data zero.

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
0x0104 + 0x20 k            RW1C    slice k ``DROP_CPL``: dropped completion
                                   beats; a write clears it
0x0108 + 0x20 k            RW1C    slice k ``DROP_RSP``: dropped responses
0x010C + 0x20 k            RW1C    slice k ``CMD_DONE``: commands ended
0x0110 + 0x20 k            RW1C    slice k ``CMD_ERROR``: commands ended with
                                   an error
=========================  ======  ============================================

Macro m of slice k is fail bit 10 k + m. Counters are 16 bits and stop at
0xFFFF.

6.4 Scan
--------

Every flop is a scan flop. Each slice has 8 chains. Chain i of the top starts
at ``scan_in[i]``, passes the top's own segment i and then chain i of slices 0
to 7 in turn, and ends at ``scan_out[i]``. The ``ring_clk`` flops lead chain 0
behind a lockup latch. No chain ends on a synchronizer's first stage.
