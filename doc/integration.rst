=====================================
SGL Walker Integration Notes
=====================================

1. Design
=========

The SGL walker is a hardened block of the controller's core. It takes NVMe
commands from the transaction layer, reads their scatter-gather lists from host
memory through the transaction layer, asks the translation unit for every
page, and gives the DMA engine one segment request for each translated piece in
byte-offset order. It is built in ASAP7 at 1.0 GHz as a top ``sgl_walker`` with
eight copies of the hardened slice ``sgl_slice``. These notes give what the
chip team needs to place it beside its neighbours. The ports and registers are
specified in the SGL Walker Interface, and the sizes, grid and clocks in the SGL
Walker Specification, sections 7 to 11.

2. Hand-off views
=================

Each level is handed over as the views below, built by ``make`` from the
project's checkout into ``build/``. Paths are relative to the checkout.

=========================  =====  ==========================================  ====================
View                       Level  File                                        Target
=========================  =====  ==========================================  ====================
GDS                        slice  ``build/sgl_slice/final.gds``               ``gds-slice``
GDS                        top    ``build/sgl_walker/8_final.gds``            ``gds-top``
netlist with scan, routed  slice  ``build/sgl_slice/final.v``                 ``final-slice``
DEF, routed                slice  ``build/sgl_slice/final.def``               ``final-slice``
parasitics (SPEF)          slice  ``build/sgl_slice/final.spef``              ``final-slice``
abstract (LEF)             slice  ``build/sgl_slice/views/sgl_slice.lef``     ``views-slice``
timing views (Liberty)     slice  ``build/sgl_slice/views/sgl_slice_ss.lib``  ``views-slice``
                                  and ``_tt.lib``, ``_ff.lib``
synthesized netlist        slice  ``build/sgl_slice/synth.v``                 ``synth-slice``
synthesized netlist        top    ``build/sgl_walker/synth.v``                ``synth-top``
supply sources             top    ``build/sgl_walker/bumps.tsv``              ``pdn-top``
constraints (SDC)          slice  ``constraints/sgl_slice.sdc``               in the checkout
constraints (SDC)          top    ``constraints/sgl_walker.sdc``              in the checkout
limits                     slice  ``signoff/sgl_slice.limits.toml``           in the checkout
limits                     top    ``signoff/sgl_walker.limits.toml``          in the checkout
pin order                  slice  ``flow/sgl_slice/setup.tcl``                in the checkout
pin order                  top    ``flow/sgl_walker/pin_order.tcl``           in the checkout
=========================  =====  ==========================================  ====================

The routed netlist holds the scan chains, and the memory BIST logic, which is
part of the RTL. The register file of the kit has no layout, so each slice GDS
holds it as an empty cell of its own name. The top's GDS refers to the slice's
cell. The routed netlist, DEF and parasitics of the top are not built yet.

Both SDC files hold the modes ``func`` and ``shift`` and take the mode from the
Tcl variable or environment variable ``SIGNOFF_MODE`` (``func`` by default).

3. Clocks and resets
====================

3.1 Clocks
----------

The neighbours share the clocks below with the walker.

============  ==========  ==========  ===============================================
Clock         ``func``    ``shift``   Shared with
============  ==========  ==========  ===============================================
``clk``       1.0 GHz     100 MHz     transaction layer, translation unit, DMA
                                      engine
``ring_clk``  200 MHz     100 MHz     the register ring's other nodes
============  ==========  ==========  ===============================================

The two clocks are asynchronous to each other, and the walker crosses between
them only inside its ring node. The port budgets of the walker count from the
mean arrival of ``clk`` at the walker's own registers, which lie one clock tree
below its ``clk`` pin. The chip's clock tree must therefore balance the
walker's ``clk`` pin against the neighbours' registers with the walker's
insertion delay taken into account, which is about 0.55 to 0.6 ns to the top's
registers in the current layout (SGL Walker Specification, section 9.2). In
``shift`` both clocks come from their own pins.

3.2 Resets
----------

``rst_n`` is the core reset and ``ring_rst_n`` the ring reset. Both are
asynchronous, active low, and must be held low for at least 8 cycles of their
own clock. Each passes a two-flop synchronizer inside the walker.

The core reset is the reset of the controller's whole core clock domain. The
transaction layer, the translation unit and the DMA engine must be reset by the
same reset, and must drop every outstanding request from the walker in it. No
completion, translation response or DMA credit of an earlier life may reach the
walker after the reset, because the walker reissues its tags and restarts its
DMA credit count at 32. The DMA engine restarts its own count at 32 in the same
reset.

After ``rst_n`` rises, the walker's ports stay not ready until every slice has
cleared its tables, six ``clk`` edges after the synchronizer samples ``rst_n``
high (SGL Walker Interface, section 4.1). The ring reset is independent of the
core reset, and each leaves the other domain running.

In ``shift`` (``test_mode`` high) both reset synchronizers pass their reset pins
straight through, so the tester controls the resets directly.

4. Boundary timing
==================

Every port of the walker is timed with a BUFx2 of the RVT library as its
driver and a load of 10 fF, a neighbour's input pin and about 50 um of wire.
Each interface's budget is the time outside the walker, counted from the mean
clock arrival at the registers (SGL Walker Specification, section 11.3). For an
input it holds the neighbour's clock-to-output and the wire to the walker's pin,
and for an output the wire from the walker's pin and the neighbour's setup. The
walker keeps the rest of the period, less the setup uncertainty, for its own
side.

======================  ======================  ======================
Interface               Outside the walker      Inside the walker
======================  ======================  ======================
command, completion     450 ps                  520 ps
descriptor read         500 ps                  470 ps
translation, both ways  400 ps                  570 ps
DMA request             550 ps                  420 ps
register ring           2.0 ns on ``ring_clk``  2.97 ns
======================  ======================  ======================

The setup uncertainty is 30 ps and the hold uncertainty 8 ps in every mode.
The walker's views are signed off at SS (0.63 V, 100 C) for setup and at SS and
FF for hold, with 5% OCV.

5. Pins
=======

Every port of the walker lies on its south edge, at the foot of the spine, in
one run of 46 um on M3, M5 and M7 by turns. The transaction layer's pins are on
the west part of the run and the DMA engine's on the east part, and ``clk`` lies
between them at the middle of the spine. The run starts 33.0 um west of
``clk`` and ends 12.9 um east of it. In the current layout ``clk`` stands at
x = 151.45 um, and with the complete slice the spine's middle moves to
x = 182.25 um (SGL Walker Specification, section 7.5). The resets, the ring and
the test ports follow the DMA engine's pins at the east end of the run. The
neighbours' wires reach the pins from the south, because the walker has no pins
on its other edges.

The pin order is kept in ``flow/sgl_walker/pin_order.tcl``. Within each
interface the pins follow the field layout of the SGL Walker Specification,
section 2, from bit 0 upward, with the handshake pins first. The floorplan
stops if the list does not hold every port exactly once. The order was written
from the field layouts, so a change of the neighbours' pin order is a change of
this file and a new layout of the top. The slices keep their pins on the spine
edge, in the bands listed in ``flow/sgl_slice/setup.tcl``. The slice is internal
to the walker and needs no pin order outside it.

6. Bumps and supply
===================

The walker has one supply, VDD and VSS, with no power switch or second domain.
It expects package bumps on a 50 um array over the whole block, VDD and VSS in a
checkerboard. Bump (i, j), counted from the block's lower left corner, has its
centre at ((i + 0.5) x 50, (j + 0.5) x 50) um and carries VDD where i + j is
even. The top's supply pins are its M9 straps under the bump columns, and
``build/sgl_walker/bumps.tsv`` lists one supply point for every bump (net,
layer, x and y in um), as the sign-off takes them. The chip's package must keep
this array and its phase over the block.

Static IR drop is signed off from the bumps down. The specification allows 3%
per rail at 1.25 times the full-load power, shared 1.0% to the slice and 2.0% to
the top (SGL Walker Specification, section 8.3). The drop in the package and
above the bumps is outside this budget.

7. Scan
=======

Every flop of the walker is a scan flop, and the walker has eight chains. Chain
i starts at ``scan_in[i]``, passes the top's own segment i and then chain i of
slices 0 to 7, and ends at ``scan_out[i]``. Chain 0 starts with the
``ring_clk`` flops, followed by a lockup latch on ``ring_clk`` and then the
``clk`` flops. The chains are loaded in ``shift`` with ``scan_en`` and
``test_mode`` high and both clocks at 100 MHz. Each chain holds about 10,230
flops, so a load takes about 102 us (SGL Walker Specification, section 10.2).

Only ``func`` and ``shift`` are timed modes. ``scan_out`` is not timed in
``func``.

8. Memory BIST
==============

Memory BIST tests all 80 register files at once with March C-. It is run over
the register ring in ``func`` as follows.

1. Write 0x00000001 to ``BIST_CTRL`` (address 0x0004).
2. Read ``BIST_CTRL`` until bit 9 (done) is set.
3. Bit 10 (fail) tells whether any macro failed. ``BIST_FAIL0`` to
   ``BIST_FAIL2`` (0x0008 to 0x0010) hold one bit for each macro, bit 10 k + m
   for macro m of slice k.

The walker refuses commands (``cmd_ready`` low) from the start until the test
ends. It first waits until every command in flight has finished and every slice
has been idle for 8 cycles, and then runs the test. Done is set 1,302 ``clk``
cycles after the start at the earliest. Completions and translation responses are still taken
during the test. A start written while a test runs is ignored.

9. Parameter RING_NODE
======================

``RING_NODE`` is a 5-bit parameter of ``sgl_walker`` that gives the walker's
node number on the register ring, 5'h10 by default. The walker takes every
request whose node field equals ``RING_NODE`` and forwards every other packet
one ``ring_clk`` cycle later. The number must be unique on the ring. The top's
hand-off views are built with the default value. Another value needs the top to
be synthesized and laid out again, while the slices stay as they are.

10. Known limits
================

The walker has the limits below, which the neighbours and the controller's
firmware must respect.

* A segment whose address is 8-byte but not 16-byte aligned is legal in NVMe,
  but the walker ends its command with an error (SGL Walker Specification,
  section 4.6).
* A command describes at most 16 MiB. A range that would end past 2^24 bytes
  ends the command with an error. A zero-length final or error request of a
  command that has described exactly 16 MiB carries offset 0 (section 4.5).
* Command tags must be unique among the commands in flight in the whole walker.
  This is not checked.
* Each slice holds 12 active commands. A command for a slice whose contexts are
  all busy waits at the top and holds back the commands behind it, for every
  slice.
* A command has at most 4 descriptor reads (64 descriptors) in flight at a
  time, so a single command fetches at most 64 descriptors per round trip of
  the host read.
* Completions and translation responses are never back-pressured after reset
  done. Each read must return exactly its beats, and each translation request
  exactly one response.
* The DMA engine must return exactly one credit for each request and never
  more, since the walker's credit counter does not check for it.
* The ring node serves one access at a time and refuses a second one with an
  error. Accesses during a core reset, and for a few ring cycles after it, are
  answered with an error. Packets in the two ring cycles after ``ring_rst_n``
  rises are lost.
* Commands are refused while memory BIST runs.
