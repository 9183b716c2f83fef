=====================================
SGL Walker Interface
=====================================

1. Design
=========

The SGL walker turns NVMe commands whose data pointer is a scatter-gather list
into DMA segment requests in byte-offset order. The top ``sgl_walker`` holds
eight instances of the slice ``sgl_slice`` and the logic that they share. This
document gives what is seen at the ports and registers of both levels, and the
outcome wherever two requests can meet on one address or resource. The field
layouts of the top are those of the SGL Walker Specification, section 2, and
are not repeated here.

Every port except the ring is synchronous to ``clk``. The register ring is
synchronous to ``ring_clk``, which is asynchronous to ``clk``. Cycle counts are
given in cycles of the port's own clock.

2. Conventions
==============

2.1 Transfers
-------------

A valid/ready interface transfers one item in each cycle in which valid and
ready are both high at a rising edge of the clock. The sender never waits for
ready before raising valid, and holds valid and data unchanged until the
transfer. Every ready of the walker comes from a register and never depends on
the valid of the same cycle.

A credited interface has no ready. The sender raises valid for one cycle for
each item, and only while it holds a credit. The receiver returns one credit in
each cycle in which its credit signal is high.

2.2 Reset values
----------------

The reset value of an output is the value that it shows while the logic behind
it is in reset and until that logic first changes it. Every output of both
levels comes from a register with a synchronous reset. No port accepts a
transfer while the logic behind it is in reset, and inputs are ignored then.

3. Ports of sgl_walker
======================

3.1 Port list
-------------

The top has the ports below. The clock column names the clock to which each
port is timed, and its budget is given in the SGL Walker Specification,
section 11.3.

=====================  ====  =====  ==========  =====  ==================================
Port                   Dir   Width  Clock       Reset  Protocol
=====================  ====  =====  ==========  =====  ==================================
``clk``                in    1                         core clock, 1.0 GHz
``rst_n``              in    1      async              core reset, active low (4.1)
``ring_clk``           in    1                         ring clock, 200 MHz
``ring_rst_n``         in    1      async              ring reset, active low (4.3)
``cmd_valid``          in    1      clk                valid/ready (3.2)
``cmd_ready``          out   1      clk         0
``cmd_data``           in    160    clk                command, specification 2.3
``drd_valid``          out   1      clk         0      valid/ready (3.3)
``drd_ready``          in    1      clk
``drd_data``           out   96     clk         0      descriptor read, specification 2.4
``cpl_valid``          in    1      clk                valid/ready, never back-pressured
                                                       after reset done (3.4)
``cpl_ready``          out   1      clk         0
``cpl_data``           in    256    clk                two descriptors, specification 2.5
``cpl_tag``            in    8      clk                fetch tag of the read
``xlt_req_valid``      out   1      clk         0      valid/ready (3.5)
``xlt_req_ready``      in    1      clk
``xlt_req_data``       out   72     clk         0      specification 2.6
``xlt_rsp_valid``      in    1      clk                valid/ready, never back-pressured
                                                       after reset done (3.5)
``xlt_rsp_ready``      out   1      clk         0
``xlt_rsp_data``       in    80     clk                specification 2.7
``dma_valid``          out   1      clk         0      credited (3.6)
``dma_data``           out   130    clk         0      specification 2.8
``dma_credit``         in    1      clk                one credit per cycle high
``ring_in_valid``      in    1      ring_clk           ring packet (3.7)
``ring_in_data``       in    56     ring_clk           specification 2.9
``ring_out_valid``     out   1      ring_clk    0
``ring_out_data``      out   56     ring_clk    0
``scan_en``            in    1      clk                0 in ``func``, 1 in ``shift`` (3.8)
``test_mode``          in    1      clk                0 in ``func``, 1 in ``shift``
``scan_in``            in    8      clk                scan chain inputs
``scan_out``           out   8      clk                scan chain outputs
=====================  ====  =====  ==========  =====  ==================================

The pad bits ``xlt_req_data[71:68]`` and ``dma_data[129:124]`` are always
zero. The ignored bits of the inputs have no effect. They are
``xlt_rsp_data[79:68]``, ``cmd_data[151:139]``, and ``cpl_data[255:128]`` in
the last beat of a read with an odd count.

``scan_out[0]`` is timed to ``ring_clk``, because chain 0 ends with the ring
node's flops, and ``scan_in`` and ``scan_out[7:1]`` to ``clk``.

3.2 Commands
------------

A command is taken when ``cmd_valid`` and ``cmd_ready`` are high. It goes to
slice ``cmd_data[138:136]`` (``sqid`` modulo 8). ``cmd_ready`` is low during a
core reset and until reset done (4.1), and low while memory BIST is busy.

The top holds one credit counter per slice, filled by the slice's command
credits, one for each free context. A command waits in the top's port register
until its slice has a credit. ``cmd_ready`` is high only for a cycle in which
the port register is empty or sends its command, which the credit counters tell
a cycle ahead, so a command that is taken always finds the register free.
Commands with credits are taken one a cycle. A command for a slice whose 12
contexts are all busy holds the port register, and ``cmd_ready`` stays low
behind it, also for commands to other slices.

A command taken at an edge is loaded into the top's port register at that
edge, and into its slice's input register at the next edge, if its slice has a
credit. Command tags must be unique among the commands in flight in the whole
walker, which is not checked.

3.3 Descriptor reads
--------------------

``drd_valid`` and ``drd_data`` come from the port register at the foot. The
walker holds them unchanged until ``drd_ready`` is high. Reads of the eight
slices are merged in turns, between the two slices of a row and between rows,
and the order between slices is free. The reads of one slice leave in the order
in which the slice issued them. ``drd_ready`` may stay low for any time. The
walker then stops its slices through the row buffers' credits, and nothing is
lost.

Bits 87:85 of ``drd_data`` (tag bits 7:5) hold the number of the slice that
issued the read. The transaction layer returns the read's data with the same
tag.

A segment at 8 mod 16 is read as the 16-byte words that hold it, so its reads
also cover the 8 bytes before and after it. A slice issues no read for a
command once it has decoded the command's final descriptor or ended it with an
error or an abort. A read issued up to that cycle can still leave the walker
after the command's last DMA request, also long after it while ``drd_ready`` is
low, and its data is dropped (specification 4.2).

3.4 Completions
---------------

``cpl_ready`` rises with ``cmd_ready`` at reset done and then stays high until
the next core reset, also while memory BIST runs. A read of n words of 16
bytes must return exactly ceil(n/2) beats, in order, all with the read's tag. Beats of
different tags may interleave in any way.

A beat goes to the slice named by ``cpl_tag[7:5]``. The slice then treats it as
follows.

============================================  ==================================
Beat                                          Outcome
============================================  ==================================
tag outstanding, within the read's beats      written into the descriptor store
tag outstanding, its command already ended    written and never decoded, and the
with an error                                 tag is freed after the read's last
                                              beat
tag not outstanding, or after the read's      dropped and counted in the slice's
last beat                                     ``DROP_CPL``
============================================  ==================================

3.5 Translations
----------------

``xlt_req_valid`` and ``xlt_req_data`` behave as the descriptor read port
(3.3), with the slice number in ``xlt_req_data[67:65]``.

``xlt_rsp_ready`` behaves as ``cpl_ready``. Responses may return in any order. A
response goes to the slice named by ``xlt_rsp_data[59:57]`` (tag bits 7:5).

============================================  ==================================
Response                                      Outcome
============================================  ==================================
tag outstanding, status 0                     the piece's segment is written and
                                              released in offset order
tag outstanding, status not 0                 the command ends with an error
                                              (specification 4.6)
tag outstanding, its command already ended    taken and dropped, and the tag is
                                              freed
tag not outstanding                           dropped and counted in the slice's
                                              ``DROP_RSP``
============================================  ==================================

3.6 DMA segment requests
------------------------

``dma_valid`` is high for one cycle for each request, at most one a cycle, and
``dma_data`` is valid in that cycle. The top holds ``DMA_CREDITS`` (32) credits
at the end of every core reset and sends a request only while it holds one. The
DMA engine returns one credit, by one cycle of ``dma_credit`` high, for each
request that it has taken and freed. A credit returned in cycle n can carry a
request out in cycle n + 2 at the earliest. ``dma_credit`` is ignored during a
core reset. The DMA engine must start every core reset with its own count at
32, and must never return more credits than it has taken requests, because the
top's counter does not check for it.

Every command's requests follow each other in offset order without a gap and
end with exactly one request with last set (specification 2.8). Requests of
different commands interleave freely.

3.7 Register ring
-----------------

The ring carries one packet in each ``ring_clk`` cycle in which
``ring_in_valid`` is high, with no flow control. The ring node treats each
packet as below.

============================================  ==================================
Packet on ``ring_in``                         Outcome on ``ring_out``
============================================  ==================================
not a request for ``RING_NODE`` (another      forwarded unchanged one cycle
node, or any response)                        later
request for ``RING_NODE``, no access open     taken off the ring, and its
and the core not in reset                     response is sent in the first free
                                              cycle after the access ends
request for ``RING_NODE`` while an access is  answered one cycle later in its
open, or while the core-reset level is seen   own place, with error set, data
                                              zero, and its address and write
                                              bit
============================================  ==================================

An access is open from the ``ring_clk`` edge that takes its request until its
response is on ``ring_out``. A response keeps the request's node, address and
write bit, and sets the response bit. A forwarded packet or a refusal takes the output cycle first,
and a waiting response goes out in the next cycle that neither takes. The
access itself has the outcomes below.

============================================  ==================================
Access                                        Outcome
============================================  ==================================
read of a mapped register                     the register's value, error clear
write of a RW or WC register                  the write's effect (5.2), error
                                              clear
write of a RO register                        no effect, error clear
read or write of any other address,           error set, data zero
including an address not a multiple of 4
any access open during a core reset, in the   error set, data zero
window of 4.2
============================================  ==================================

The ring's latencies are given in 4.4.

3.8 Test ports
--------------

In ``func`` both ``scan_en`` and ``test_mode`` must be 0, and ``scan_in`` is
ignored. ``scan_out`` then shows the last flop of each chain and has no defined
function. In ``shift`` both are 1, both clocks run at 100 MHz, every clock gate
passes its clock and both reset synchronizers pass their reset pins straight
through. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``
(specification 10.2).

4. Resets
=========

4.1 Core reset sequence
-----------------------

``rst_n`` is asynchronous and must be held low for at least 8 ``clk`` cycles.
It passes a two-flop synchronizer at the foot and then the same number of
registers to every slice and to the top's logic, so the whole core leaves reset
on one edge. The events after ``rst_n`` rises are listed below. Edge 0 is the
first rising edge of ``clk`` at which the synchronizer samples ``rst_n`` high,
and an event at edge n is seen just after that edge.

=====  ==========================================================================
Edge   Event
=====  ==========================================================================
2      the reset at the slices' pins goes high
3      the slices' logic and the top's logic leave reset together
5      every slice raises ``rst_done``
6      ``cmd_ready``, ``cpl_ready`` and ``xlt_rsp_ready`` rise, so the first
       transfer is taken at edge 7
9      the first command credits leave the slices, one a cycle for each of the
       12 contexts, until edge 20
11     the first credit is in the top's counters, a command waiting in the port
       register is sent to its slice, and ``cmd_ready`` rises again, so a second
       command is taken at edge 12
=====  ==========================================================================

Edges 2, 3, 5 and 6 were measured in the top's unit test, with a stand-in slice
that keeps the slice's reset timing. Edges 9 and 11 follow from the RTL of the
command contexts and the router.

A command taken in the first cycle in which ``cmd_ready`` is high waits at the
top until its slice's first credit has arrived, and then goes on. The first
completion or response can be taken in that same cycle.

When ``rst_n`` falls, the same registers carry the reset. Counting as edge 0
the edge at which the synchronizer samples ``rst_n`` low, every register of the
top and of the slices takes its reset value at edge 4, and the ports show their
reset values from then on.

4.2 Core reset alone
--------------------

The core reset is the reset of the controller's whole core clock domain. The
transaction layer, the translation unit and the DMA engine drop their
outstanding requests from the walker in the same reset, and the DMA engine
restarts its credit count at 32. No completion, response or credit of an
earlier life may arrive after it (section 7.3).

The ring node keeps forwarding packets. A core reset sets a core-reset level
in the core side of the ring node that the ring side sees through a
synchronizer. The level clears only after the ring side has acknowledged it,
after the core has left reset. Every access that is open at any time from 4
``ring_clk`` cycles after ``rst_n`` falls until the level clears is answered
with error set and data zero, and one whose response left before then is
answered normally. A request that arrives while the ring side sees the level is
refused at once. The level clears, and requests are served again, at most 10
``ring_clk`` cycles after edge 3 (4.1). Software that finds an error after a core reset reads ``ID`` again until
it answers without error.

4.3 Ring reset alone
--------------------

``ring_rst_n`` is asynchronous, must be held low for at least 8 ``ring_clk``
cycles, and passes a two-flop synchronizer. During a ring reset, and for the
two ``ring_clk`` cycles after ``ring_rst_n`` rises that the synchronizer takes,
the ring node forwards nothing, ``ring_out_valid`` is low, and packets that
arrive are lost.
Core traffic goes on. An access in flight is abandoned. A write that has
already reached the core side takes effect, and the core side finishes its
handshake on its own.

After its reset the ring side waits until it has seen the acknowledge low for
three cycles before it sends its first request to the core. A request taken in
the first cycle after the synchronizer's release is held meanwhile and then
served.

4.4 Latencies
-------------

The latencies below were measured in the top's unit test, with a stand-in slice
that keeps the slice's pipeline stages, and without contention. A ring latency
counts from the ``ring_clk`` edge that samples the request to the edge that
samples the response. A crossing synchronizer that resolves late can add one
cycle of its clock.

===========================================  ============================
Path                                         Latency
===========================================  ============================
translation response taken to ``dma_valid``  8 cycles for slices 4 to 7,
                                             7 for slices 0 to 3
read of ``ID`` or another top register       9 ``ring_clk`` cycles
read of a slice register                     10 ``ring_clk`` cycles
first read after a ring reset                12 ``ring_clk`` cycles
memory BIST, start to done, slices idle      1,302 ``clk`` cycles
===========================================  ============================

A write is answered as fast as a read of a top register, since the ring node
acknowledges a slice write as it issues it to the slice.

5. Registers
============

5.1 Register map
----------------

Registers are 32 bits wide at byte addresses on the ring (specification 6.3).
The access types are RO (read only, a write has no effect), RW (read and write)
and WC (read, and a write of any value clears the register). The map with the
reset value of every register is given below.

=================  ======  ============  ========================================
Address            Access  Reset         Register
=================  ======  ============  ========================================
0x0000             RO      0x53474C01    ``ID``
0x0004             RW      0x00000000    ``BIST_CTRL``: bit 0 start, bit 8 busy,
                                         bit 9 done, bit 10 fail
0x0008             RO      0x00000000    ``BIST_FAIL0``: macros 0 to 31
0x000C             RO      0x00000000    ``BIST_FAIL1``: macros 32 to 63
0x0010             RO      0x00000000    ``BIST_FAIL2``: macros 64 to 79
0x0100 + 0x20 k    RO      see 5.2       slice k ``STATUS``: bit 0 idle,
                                         bits 12:8 active contexts
0x0104 + 0x20 k    WC      0x00000000    slice k ``DROP_CPL``
0x0108 + 0x20 k    WC      0x00000000    slice k ``DROP_RSP``
0x010C + 0x20 k    WC      0x00000000    slice k ``CMD_DONE``
0x0110 + 0x20 k    WC      0x00000000    slice k ``CMD_ERROR``
=================  ======  ============  ========================================

Unlisted bits read as zero. Every other address is unmapped (3.7).

5.2 Register behaviour
----------------------

``BIST_CTRL``. A write with bit 0 set starts memory BIST if it is not running,
and is ignored while it runs. Bit 0 reads as zero. Busy is high from the cycle
after the start until the end of the run. Done and fail are cleared by a start
and set at the end of the run, fail when any macro failed. The fail bits of
``BIST_FAIL0`` to ``BIST_FAIL2`` are loaded at the end of every run and hold
until the next run ends or the core is reset. Macro m of slice k is fail bit
10 k + m. Macros 0 to 7 of a slice are its descriptor banks (bank b low lane is
2 b, high lane 2 b + 1), and macros 8 and 9 its segment store.

``STATUS``. Bit 0 is high while the slice holds no context, no outstanding
tag, and nothing in its stores or port registers. Bits 12:8 count the active
contexts, 0 to 12. Both reset to zero, and bit 0 rises in the first cycles after
reset.

Counters. Each counter counts events of its slice, holds 16 bits, and stops at
0xFFFF. ``CMD_DONE`` counts every ended command, with an error or not, and
``CMD_ERROR`` the commands that ended with an error. A write of any value to a
counter clears it, and an event in the cycle of the clear still counts, so the
counter then reads 1.

6. Ports of sgl_slice
=====================

6.1 Port list
-------------

The slice has the ports below. All are synchronous to ``clk`` and every one is
registered inside the slice. Every output comes from a register whose reset
value is zero.

=====================  ====  =====  =====  ============================================
Port                   Dir   Width  Reset  Protocol
=====================  ====  =====  =====  ============================================
``clk``                in    1             core clock
``rst_n``              in    1             internal reset, sampled by one register
``cmd_valid``          in    1             one cycle per command, only against a
                                           credit (6.3)
``cmd_data``           in    160           command, whose ``sqid`` bits are not used
``cmd_credit``         out   1      0      one cycle per free context
``drd_valid``          out   1      0      credited by the row buffer (6.3)
``drd_data``           out   93     0      descriptor read (6.2)
``drd_credit``         in    1             one credit per cycle high
``cpl_valid``          in    1             one beat per cycle, no back-pressure
``cpl_data``           in    256           two descriptors
``cpl_tag``            in    5             local fetch tag
``xlt_req_valid``      out   1      0      credited by the row buffer
``xlt_req_data``       out   65     0      translation request (6.2)
``xlt_req_credit``     in    1             one credit per cycle high
``xlt_rsp_valid``      in    1             one response per cycle, no back-pressure
``xlt_rsp_data``       in    65            translation response (6.2)
``dma_valid``          out   1      0      credited by the row buffer
``dma_data``           out   124    0      DMA request, bits 123:0 of the top's
``dma_credit``         in    1             one credit per cycle high
``cfg_valid``          in    1             register access, one cycle (6.4)
``cfg_write``          in    1             1 write, 0 read
``cfg_addr``           in    3             register index
``cfg_wdata``          in    32            not used
``cfg_rvalid``         out   1      0      read data valid
``cfg_rdata``          out   32     0      read data
``bist_mode``          in    1             BIST owns the register files (6.5)
``bist_write``         in    1             BIST write
``bist_read``          in    1             BIST read and compare
``bist_addr``          in    7             register file address
``bist_data``          in    1             data written, or expected, on every bit
``bist_clear``         in    1             clears the fail bits
``bist_fail``          out   10     0      one fail bit per macro, sticky
``rst_done``           out   1      0      tables clear after reset (6.6)
``idle``               out   1      0      slice idle
``scan_en``            in    1             scan shift enable
``test_mode``          in    1             clock gates open
``scan_in``            in    8             scan chain inputs
``scan_out``           out   8             scan chain outputs
=====================  ====  =====  =====  ============================================

6.2 Field layouts at the slice
------------------------------

The slice's tags are 5-bit local tags. The top inserts the slice number as tag
bits 7:5 on the way out and removes it on the way in, so some fields lie lower
at the slice than in the layouts of the specification, section 2. The command,
the completion data and bits 123:0 of the DMA request have the top's layout.
The other layouts are listed below.

=====================  ==========  ==============  ================================
Port                   Bits        Field           At the top
=====================  ==========  ==============  ================================
``drd_data``           63:0        address         same
                       79:64       length          same
                       84:80       local tag       tag bits 4:0 at 84:80
                       92:85       function        95:88
``xlt_req_data``       51:0        page            same
                       59:52       function        same
                       64:60       local tag       tag bits 4:0 at 64:60
``xlt_rsp_data``       51:0        page            same
                       56:52       local tag       tag bits 4:0 at 56:52
                       64:57       status          67:60
=====================  ==========  ==============  ================================

6.3 Credits
-----------

Every flow between the slice and the top is counted by credits, so the slice
has no ready inputs and the top has none from the slice. The credits are listed
below.

=============  ==================  ===================  ==========================
Interface      Credit holder       Credits after reset  Credit returned
=============  ==================  ===================  ==========================
command        top, per slice      0, then 12 from the  ``cmd_credit``, one per
                                   slice                freed context
``drd_``       slice               2 (``DRD_BUFFER``)   ``drd_credit``, one per
                                                        freed row buffer entry
``xlt_req_``   slice               4 (``XLT_BUFFER``)   ``xlt_req_credit``
``dma_``       slice               4 (``DMA_BUFFER``)   ``dma_credit``
=============  ==================  ===================  ==========================

After its reset the slice sends 12 ``cmd_credit`` pulses on consecutive cycles,
one for each context, starting four cycles after ``rst_done`` so that the top
has seen ``rst_done`` from every slice first. After that it sends one pulse for
each context that it frees, at most one a cycle. A context is freed only when
its command's last request has been sent and every fetch and translation that
the command started has returned. The top sends a command only while it holds
a credit, so a command never waits inside the slice for a context.

The row buffers' credits start at the buffer depths in the same cycle as the
slice leaves reset, because the rows and the slices leave reset on one edge.
A row buffer returns a credit in the cycle in which an entry leaves it, and the
slice can spend that credit in the cycle in which its input register holds it.
For DMA requests the loop from the release pick to the reuse of its credit is
then four cycles, so four entries let one slice send a request every cycle.

Completions and translation responses have no flow control inside the walker.
The slice takes one beat and one response in every cycle. This holds because a
slice reserves a 16-descriptor block before it issues a read and a segment
slot before it issues a translation.

6.4 Register bus
----------------

The ring node at the foot drives one access at a time to one slice, with
``cfg_valid`` high for one cycle. ``cfg_addr`` is the register index, 0
``STATUS``, 1 ``DROP_CPL``, 2 ``DROP_RSP``, 3 ``CMD_DONE`` and 4 ``CMD_ERROR``.
A read at the slice's port in cycle n returns ``cfg_rvalid`` high with
``cfg_rdata`` in cycle n + 2. A read of index 5 to 7 returns zero, and the ring
node never sends one. A write clears the addressed counter, whatever its data,
and gets no response. A write to index 0 has no effect.

6.5 BIST bus
------------

The BIST bus is registered at the slice's input, and drives every register
file of the slice with the same address and data. While ``bist_mode`` is high
the register files take only the BIST bus, and functional reads and writes are
ignored. Each read with ``bist_read`` high is compared one cycle later against
``bist_data`` on all 64 bits of each macro, and a mismatch sets that macro's
fail bit. The fail bits hold until ``bist_clear``. Bit 2 b of ``bist_fail`` is
the low lane of descriptor bank b and bit 2 b + 1 its high lane. Bits 8 and 9
are the low and high lanes of the segment store.

6.6 Reset and status
--------------------

The slice registers its ``rst_n`` once. Counting as edge 0 the edge at which
the slice samples ``rst_n`` high, its logic first runs at edge 1, and
``rst_done`` rises at edge 2 and stays high until the next reset. ``idle`` is
registered. It is high while both the front end and the back end are idle and
no input or output register of the slice holds a valid item, and memory BIST
waits for it.

7. Shared resources
===================

7.1 Read and write of one register file address
-----------------------------------------------

A register file read and write of one address in one cycle gives undefined
data. The rules below keep it from happening in operation after a reset.

Descriptor store. Fetch tag t owns block t, which lies at entries
8 (t div 2) to 8 (t div 2) + 7 of banks 2 (t mod 2) and 2 (t mod 2) + 1, so
blocks of different tags never share an address. A block is written only by
the beats of the read of its tag, or by one inline descriptor at the tag's
allocation. The decoder reads a block only after its last beat has been written,
because the block's ready bit is a register set by the edge that writes the
last beat, so the first read comes in the next cycle. A tag is freed only after
the decoder's last read of its block, or, for an ended command, after the last
beat of its read, and is reissued no sooner. A completion beat and an inline
descriptor are never written into the same bank pair in one cycle, because the
fetch engine picks the inline descriptor's tag from the other pair.

Segment store. The 128 slots are handed out in 32 groups of four, and each
command's queue is a list of groups. Each piece takes the next slot of its
command's group, which is written once, by the piece's translation response or
by the decoder for a piece without translation. The slot's written bit is a
register loaded by the write, so the slot is read no sooner than the next
cycle. A group returns to the free list when its command's head leaves it, or,
for an ended command, once its last request has been picked and all its
translations have returned, and is written again only for a later piece.

Memory BIST. March C- reads and writes an address in two consecutive cycles,
never in one.

7.2 Writers of the segment store
--------------------------------

The segment store has one write port and two writers. A translation response
is looked up while it is in the slice's input register and writes its piece's
slot at the end of that cycle. A piece without translation (a bit bucket, a zero-length carrier or
an error request) is written by the decoder only in a cycle in which no
response is in the slice's input register, and waits otherwise. A response
always has the port.

7.3 Reuse of tags
-----------------

A fetch tag is reused only after the last beat of its read has arrived. A
translation tag is reused only after its response has arrived. When a command
ends with an error, its outstanding reads and translations keep their tags.
Their beats and responses are taken and dropped, and the context is freed, and
its credit returned, only after every one of them has returned.

A response that arrives for a tag in the very cycle in which the slice
reissues that tag finds the tag not outstanding. It is dropped and counted,
and the new piece keeps the tag and gets its own response.

A core reset frees every tag of every slice at once. The neighbours must drop
every outstanding request in the same reset. A beat or response of an earlier
life that arrives anyway is dropped and counted while its tag is not
outstanding, but is taken as valid data once the tag has been reissued, which
the walker cannot detect.

7.4 Commands and contexts
-------------------------

Commands reach their slices in the order in which they were taken. A
command for a slice whose contexts are all busy waits in the top's port
register until the slice returns a credit, and no command is taken meanwhile
(3.2). The release order
between commands is free, and the release among commands whose next piece is
ready takes the oldest command first.

7.5 Ring accesses
-----------------

The ring node handles one access at a time. A second request for it while one
is open is answered at once with error set and is not queued. A write and a
later read of the same register are served in that order, so the read returns
the value after the write.

A core reset makes an open access answer with error set and data zero, in the
window that 4.2 gives. A ring reset abandons the access (4.3).

7.6 Memory BIST against traffic
-------------------------------

A start of memory BIST raises ``BIST_CTRL`` busy in the cycle after the start
reaches the controller, and ``cmd_ready`` is low from the next cycle on.
Commands already taken are finished normally. The controller then waits until
every slice has reported idle, and the top's command port register has been
empty, for 8 consecutive cycles, and only then takes the register files. A
command taken in the cycle before the start is therefore finished in its slice
before the test begins. Its last requests can still wait in the top's DMA
buffers for credits. ``cpl_ready`` and ``xlt_rsp_ready`` stay high during
the test. No beat or response is expected then, since no tag is outstanding,
and any that arrives is dropped and counted without reaching a register file.
Ring accesses are served during the test. ``cmd_ready`` rises again in the
cycle after done is set.

7.7 Order that is free
----------------------

The order is free between the descriptor reads of different slices, between
the translation requests of different slices, between the completions of
different tags, between the translation responses, and between the DMA
requests of different commands.
