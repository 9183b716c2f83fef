==========================
SGL Walker Design Review
==========================

1. Scope
========

The plan was reviewed against the requirements before design work began, and
then a second time by reading the plan and the requirements alone. The
reviewers worked concrete cases through it and reported only faults that they
could show. Each finding is listed below with its failing case, its severity,
the fix taken into the specification, and the test or run that covers it.

2. First review
===============

The first review gave the findings below.

=====  =========================================  ========  ===========================================  ===================================
Item   Failing case                               Severity  Fix                                          Covered by
=====  =========================================  ========  ===========================================  ===================================
R1     A stored head of an older command and a    serious   Every piece is written into the segment      release collision case of the
       bypassed head of a younger one load the              store and read from it; a slot is read       testbench; release pipeline model
       slice output register in one cycle                   no sooner than the cycle after its write
R2     One slice alone reaches only one DMA       serious   Row buffers of 4 entries for ``dma_`` and    ``test=one_slice``, figure
       request every two cycles                             ``xlt_req_``, enough for the credit loop     ``slice_seg_per_kcycle``
R3     A bit bucket has no encoding, and a        serious   Bucket flag and 25-bit length; a bucket is   bit bucket and error cases of the
       command ending in one has no carrier for             released in order with no address; errors    testbench
       the last flag                                        end with a zero-length last and error
                                                            request; the translation response is the
                                                            store's only writer in its cycle
R4     Completions and responses of an earlier    serious   The core reset is the whole core domain's,   core reset in mid-traffic with
       life hit reused tags after a core reset              and the neighbours drop their requests in    stale completion and response
                                                            it; a tag that is not outstanding is
                                                            dropped and counted
R5     The top's ports open while rows 3 and 4    serious   One reset depth to every slice and the       first command after each reset, to
       are still in reset                                   top; readies wait for reset done from all    slices 3 and 7
                                                            slices; credits announced afterwards
R6     BIST starts on an out-of-date idle with a  serious   ``cmd_ready`` dropped first, then 8 cycles   ``test=mbist``
       command in flight                                    of full idle from every slice
R7     A ring read that overlaps a core reset     serious   A core-reset level crosses to the ring side  ring read across a core reset; ring
       returns reset data as good data                      and clears only after its acknowledge;       reset during an access
                                                            overlapping accesses answer with error
R8     The spine carries three times the          serious   One southbound bus at any section: row       first global route of the top
       southbound wires counted                             buffers and a merge chain with one north
                                                            stage register
R9     Byte offsets wrap at 2^24                  minor     A 25th offset bit; a range past 16 MiB ends  offset case across 2^24
                                                            the command with an error
R10    Translation requests carry no function     minor     Function number in every request             function check on every request
R11    The latency table missed a register        minor     Port register drives the slice input         ``test=latency``, figure
                                                            register; 8 cycles counted                   ``xlt_dma_latency_max``
R12    Three macros in a 104 um column leave no   minor     Macro stack derived with 1 um halos and at   slice floorplan and global route
       room for halos                                       most 60% of M6 over macros
R13    A 4 fF port load understates the wire      minor     10 fF                                        port load in the constraints
R14    The top needs more than 14,000 cells       minor     18,000 planned and measured                  first synthesis of the top
R15    Macro inputs need hold padding that no     minor     Budgeted, and kept off the release pick's    first hold report at FF
       budget covered                                       address path
=====  =========================================  ========  ===========================================  ===================================

3. Second review
================

The second reading gave the cases below. Each held for the plan.

=====  =========================================  ========  ===========================================  ===================================
Item   Failing case                               Severity  Fix                                          Covered by
=====  =========================================  ========  ===========================================  ===================================
S1     A data block that crosses a 4 KiB page     serious   The decoder splits every data block at 4     page-crossing data block cases
       gets one translation, so DMA writes the              KiB boundaries; each piece has its own
       tail into the wrong page                             translation, slot and request
S2     A bit bucket in a write command shifts     serious   The write bit (bit 96 of the command)        bit bucket cases in read and write
       later offsets                                        makes a bucket count zero bytes              commands
S3     A final zero-length data block leaves the  serious   A zero-length final descriptor gives a       zero-length final descriptor case
       command without a last flag                          zero-length request with bucket and last
S4     A descriptor read crosses a 4 KiB          serious   Reads end at the page boundary. Segments     page-crossing segment read case;
       boundary, which PCIe forbids                         not aligned to 16 bytes end the command      reads checked on every run
                                                            with an error (open, 6.)
S5     An error ends a command while its fetches  serious   The context, its tags, blocks and slots are  error with outstanding fetches and
       and translations are outstanding                     reused only after every return; later        translations, then context reuse
                                                            returns are dropped
S6     Register files turned 90 degrees cannot    serious   Only R0, R180, MX and MY; the floorplan      orientation check of the floorplan
       be built in a FinFET process                         check rejects every other orientation        script
=====  =========================================  ========  ===========================================  ===================================

4. Open points
==============

A segment whose address is 8-byte but not 16-byte aligned is legal in NVMe. Its
descriptors straddle the 16-byte units of the descriptor store, and one of them
can straddle a 4 KiB boundary between two reads. The walker does not join such
descriptors and ends the command with an error instead.
