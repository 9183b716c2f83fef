==========================
SGL Walker Design Review
==========================

1. Scope
========

The plan was reviewed against the requirements before design work began, and
then a second time by reading the plan and the requirements alone. Later
changes of the scan chain order and of the descriptor alignment were reviewed
the same way. The reviewers
worked concrete cases through it and reported only faults that they could
show. Each finding is listed below with its failing case, its severity, the
fix taken into the specification, and the test or run that covers it.

2. First review
===============

The first review gave the findings below.

=====  =========================================  ========  ===========================================  ===================================
Item   Failing case                               Severity  Fix                                          Covered by
=====  =========================================  ========  ===========================================  ===================================
R1     A stored head of an older command and a    serious   Every piece is written into the segment      test=ordering (R1 sweep); release
       bypassed head of a younger one load the              store and read from it; a slot is read no    pipeline model
       slice output register in one cycle                   sooner than the cycle after its write
R2     One slice alone reaches only one DMA       serious   Row buffers of 4 entries for the DMA and     test=one_slice;
       request every two cycles                             translation requests, and a credit loop of   runs/slice_throughput.rst
                                                            four cycles
R3     A bit bucket has no encoding, and a        serious   Bucket flag and 25-bit length; a bucket is   test=directed, bit bucket and error
       command ending in one has no carrier for             released in order with no address; errors    cases
       the last flag                                        end with a zero-length last and error
                                                            request; the translation response is the
                                                            store's only writer in its cycle
R4     Completions and responses of an earlier    serious   The core reset is the whole core domain's,   test=reset_core, stale completions
       life hit reused tags after a core reset              and the neighbours drop their requests in    and responses
                                                            it; a tag that is not outstanding is
                                                            dropped and counted
R5     The top's ports open while rows 3 and 4    serious   One reset depth to every slice and the top;  every run sends its first commands
       are still in reset                                   readies wait for reset done from all         after each reset to slices 3 and 7
                                                            slices; credits announced afterwards
R6     BIST starts on an out-of-date idle with a  serious   cmd_ready dropped first, then 8 cycles of    test=mbist, and its rounds at the
       command in flight                                    full idle from every slice                   end of test=ring
R7     A ring read that overlaps a core reset     serious   A core-reset level crosses to the ring side  test=reset_core, test=ring and
       returns reset data as good data                      and clears only after its acknowledge;       test=ring_core_reset
                                                            overlapping accesses answer with error,
                                                            also a response that leaves while the
                                                            level is seen
R8     The spine carries three times the          serious   One southbound bus at any section: row       top global route;
       southbound wires counted                             buffers and a merge chain with one north     runs/top_routing.rst
                                                            stage register
R9     Byte offsets wrap at 2^24                  minor     A 25th offset bit; a range past 16 MiB ends  test=directed, cases at 2^24
                                                            the command with an error
R10    Translation requests carry no function     minor     Function number in every request             every run checks each request's
       number                                                                                            function
R11    The latency table missed a register        minor     Port register drives the slice input         test=latency
                                                            register; 8 cycles counted
R12    Three macros in a 104 um column leave no   minor     Five columns of two macros with 1 um halos;  slice floorplan and global route
       room for halos                                       at most 60% of M6 over macros
R13    A 4 fF port load understates the wire      minor     10 fF                                        port load in the constraints
R14    The top needs more than 14,000 cells       minor     Planned size corrected to the measured       first synthesis of the top
                                                            count
R15    Macro inputs need hold padding that no     minor     Budgeted, and kept off the release pick's    hold repair at FF in the slice flow
       budget covered                                       address path
=====  =========================================  ========  ===========================================  ===================================

3. Second review
================

The second reading gave the cases below. Each held for the plan.

=====  =========================================  ========  ===========================================  ===================================
Item   Failing case                               Severity  Fix                                          Covered by
=====  =========================================  ========  ===========================================  ===================================
S1     A data block that crosses a 4 KiB page     serious   The decoder splits every data block at 4     test=directed, page-crossing data
       gets one translation, so DMA writes the              KiB boundaries; each piece has its own       blocks
       tail into the wrong page                             translation, slot and request
S2     A bit bucket in a write command shifts     serious   The write bit (bit 96 of the command) makes  test=directed, buckets in read and
       later offsets                                        a bucket count zero bytes                    write commands
S3     A final zero-length data block leaves the  serious   A zero-length final descriptor gives a       test=directed, zero-length final
       command without a last flag                          zero-length request with bucket and last     descriptor
S4     A descriptor read crosses a 4 KiB          serious   Reads end at the page boundary. A segment    every run checks each read;
       boundary, which PCIe forbids                         at 8 mod 16 is read as whole 16-byte words,  test=directed and
                                                            and a descriptor cut by the boundary is      test=segment_align
                                                            joined from its two reads (section 6)
S5     An error ends a command while its fetches  serious   The context, its tags, blocks and slots are  test=ordering, errors with returns
       and translations are outstanding                     reused only after every return; later        held, then context reuse
                                                            returns are dropped
S6     Register files turned 90 degrees cannot    serious   Only R0, R180, MX and MY; the floorplan      floorplan check, seen to fail on a
       be built in a FinFET process                         check rejects every other orientation        turned macro
=====  =========================================  ========  ===========================================  ===================================

4. Review of the scan chain order
=================================

The first whole sign-off run of the top showed that the planned chain order
rewired the slices' scan inputs. The new order was reviewed in the same way,
and the findings below were taken into the specification.

=====  =========================================  ========  ===========================================  ===================================
Item   Failing case                               Severity  Fix                                          Covered by
=====  =========================================  ========  ===========================================  ===================================
L1     With the top's own segment ahead of slice  serious   The top's own segment ends each chain,       check-scan-top and scan-sim-top
       0, the stitched top drives                           after slice 7, so stitching rewires only     pass on route-23, and its whole
       u_slice_0/scan_in from a top flop where              the scan_out ports and the slices' scan      sign-off run passes equiv and rtl
       the RTL drives it from the port, so                  inputs stay as in the RTL
       sign-off's equivalence and RTL checks
       fail on eight pins
L2     A lockup latch on ring_clk, open while     serious   The latch moves to clk, open while clk is    scan-sim-top passes on route-23
       ring_clk is low, ahead of the first                  low, beside the last clk flop of chain 0     with ring_clk in phase, 2 ns
       ring_clk flop closes on the edge at which                                                         after and 2 ns before clk; a placed
       that flop samples; with ring_clk 0.5 ns                                                           top's netlist with the latch on
       after clk, chain 0 loses a bit on every                                                           ring_clk fails at 2 ns after
       pattern
L3     scan_in[0] is timed from ring_clk but      serious   scan_in[0] on clk and scan_out[0] on         the whole sign-off run of route-23
       feeds slice 0's clk flops, scan_out[0]               ring_clk; the crossing bounds and hold       passes shift-mode hold at FF (+7.5
       comes from a ring_clk flop but is timed              false paths in func only; in shift the       ps worst) and finds every path
       from clk, and the hold false paths                   paths from clk to ring_clk are timed as      between the clocks bounded
       between the clocks hold in both modes, so            between related clocks; those from
       sign-off reports neither                             ring_clk to clk, which hold no scan link,
                                                            keep their bound in both modes
=====  =========================================  ========  ===========================================  ===================================

5. Protocol model findings
==========================

The two Murphi models of the release protocol (``make model``) found the cases
below while the back end was designed. Each is now a rule of the design, held
by the models' invariants and their liveness property.

=====  ===========================================  =============================================  ===============================
Item   Case                                         Rule                                           Covered by
=====  ===========================================  =============================================  ===============================
C1     With as many slot groups as contexts, a      Slot groups (32) outnumber contexts (12)       message model (a copy with
       piece waits for a free group forever                                                        fewer groups fails liveness)
C2     A stale response arrives in the cycle its    The lookup uses the busy bits from before the  pipeline model; ``test=reset_core``
       tag is given to a new piece                  cycle's allocation, so the response is         delivers stale responses, not in
                                                    dropped                                        that exact cycle
C3     The groups of a faulted command are freed    Groups are freed only after every response     message model; ``test=ordering``
       while a response is still outstanding        of the command has returned                    (fault with translations held)
C4     A head is picked in the cycle of its store   A head is ready from the cycle after its       pipeline model; ``test=ordering``
       write                                        write (review R1)                              (R1 sweep)
C5     A head leaves its group while the next       The head waits while its next group is         pipeline model at groups of one
       group is still being looked up               refilled                                       slot; not reached with four
C6     A command's next piece opens a group in the  The new group becomes the next group at once   pipeline model at groups of one
       cycle its head enters the tail group                                                        slot
C7     A piece is presented in its command's own    The first piece comes one cycle after the      back-end unit testbench
       cycle                                        command at the earliest
=====  ===========================================  =============================================  ===============================

6. Review of the descriptor alignment change
=============================================

The change that walks segments at 8 mod 16 and gives the decoder a two-entry
read queue was reviewed from the requirements and the changed specification,
with the RTL and the testbench at hand to show each case in simulation. The
first two items are the faults that the change mends. The review then gave
items A3 to A7, and A8 came from the mend of A3. The mend of A4 gives each
context a carry of its own, which removes the follow rule of A7, and puts a
park register in front of the splitter.

=====  =========================================  ========  ===========================================  ===================================
Item   Failing case                               Severity  Fix                                          Covered by
=====  =========================================  ========  ===========================================  ===================================
A1     One slice alone takes two descriptor       serious   A skid entry behind the pair register; a     test=one_slice, completion phase;
       pairs in three cycles on lists with                  read goes out whenever the macro output or   front unit bench, sparse phase
       zero-length blocks (682 completion beats             the skid entry is free at the start of the
       per 1,000 cycles)                                    cycle
A2     A segment at 8 mod 16, legal in NVMe,      serious   Cursors count 16-byte words, the store       test=segment_align; front unit
       ends its command with an error                       keeps raw words, and the decoder joins each  bench, random and carry phases
                                                            descriptor from a 64-bit carry and the next
                                                            word
A3     A command that ends with an error while    serious   The fetch engine picks no block of a closed  front unit bench, carry phase, and
       its slice keeps a tag makes one more read            command and drops a read picked just before  a check in every phase that no read
       after its last DMA request, when the host            the close. Since the mend of A4 no tag is    leaves for a closed command (three
       may have reused the segment's memory                 kept                                         such reads on the earlier RTL, seed
       (last segment of 40 descriptors at                                                                1); no chip-level run reaches it
       0x1_00EE_3A38, closed in the cycle after
       block 2's last pair: a read of
       0x1_00EE_3C30 25 cycles later)
A4     Lists whose segments all lie at 8 mod 16   serious   The store keeps a carry for each context in  front unit bench with every segment
       take 965 to 970 beats per 1,000 cycles               place of the kept tag, so no join read is    at 8 mod 16 (in make unit, floor
       against 1,000 when aligned, since join               made, and the reads of a segment that is     990; 967 before the carry, 989 on
       reads carry no descriptor; a final                   not the last are cut so that the final read  seeds 7 and 8 before the park
       pointer across two beats takes the                   holds an even number of words and its        register); test=one_slice, window
       decoder's path, and DMA pieces fall to               pointer takes the early path. A park         at 8 mod 16 after 40,000 cycles
       950 per 1,000 cycles against 987 at 200              register in front of the splitter lets the   (974 before the carry, 989 before
       cycles of read latency. With the carry,              pair register move on while a block is cut   the park register, seed 1);
       the decoder still held its pair while a              at a page                                    test=segment_align, carry across a
       block was cut at a page, and the rate                                                             held read
       fell to 985 to 992 once complete blocks
       held every fetch tag
A5     The specification had the fetch engine     minor     Specification 4.2 states that no read is     none
       read past a pointer that ends a last                 made for it
       segment, which the RTL never does
A6     Completion beats were counted in           minor     Specification 2.5 and the interface,         every run answers each read by its
       descriptors, which a read of a segment at            section 3.4, count words                     length
       8 mod 16 does not hold whole
A7     In the decoder, a 3-bit compare holds      minor     Gone with the mend of A4, which removes the  none
       back another command's pop at pair 7 of a            follow rule that held the pop back and the
       block of 15 or 16 words, and a tag is                kept tags
       kept needlessly when the next block pops
       in the same cycle
A8     The mend of A3 lost a fetch tag at         serious   The tag count takes the dropped read back    front unit bench, check of the tag
       each read dropped after its command                                                               count at idle (28 of 32 tags before
       ended, so that 32 such drops would stop                                                           the mend)
       the slice; found by the proof of a
       mutant, not by the review
=====  =========================================  ========  ===========================================  ===================================
