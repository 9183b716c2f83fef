===================================
Mutants that survived the testbench
===================================

The mutant check passed at both levels, with 7 survivors in the top's draw and
5 in the slice's. Nine of them now fail the testbench, through new phases of
the directed, ordering and ring runs, so the runs and their plusargs stay as
they were. The other three can change no output, for the reasons in the table,
and are left. The eleven runs took 17.0 s before and 18.4 s after in
Verilator, measured side by side, against the 40 s budget. Both levels run the
same bench, so the figures hold for each. The slice-level mutants act in all
eight slices, and those of the top's draw in the one slice named.

The survivors and what catches them now are listed below.

=====  ======  ==============================  ==============================  ==========================
Level  Number  Change                          Cause of survival               Run that catches it now
=====  ======  ==============================  ==============================  ==========================
top    14      ring node: settling after a     at a 1 ns core clock the        ring: reads after ring
               ring reset ignores the          acknowledge falls long before   resets with the core clock
               synchronized acknowledge        an 8-cycle ring reset ends      at 40 ns
top    20      slice 0, context 3: head index  bucket streams reached only     directed: bucket streams
               1, not 0, when the head leaves  the lowest contexts             on every context
               its only group as a new group
               opens
top    21      slice 4: no segment pointer     the decoder takes the pointer   directed: pointer behind
               taken from the completion beat  later and the output stays      held translations
                                               right
top    26      slice 6, context 0: bit 4 of    context 0 never held a group    ordering: segment store
               the tail group stuck at 0 in    above 15 alone                  fill
               the single-group test
top    103     slice 0: translation tag 8's    none, left: the entry is read   none
               context not reset               only with its tag busy, and
                                               the issue that sets busy loads
                                               the entry
top    107     slice 6: kind of fetch tag 31   tag 31 is the last free tag,    ordering: every fetch tag
               loaded from stage C in every    and no run took all 32          busy
               cycle
top    108     slice 6: group 21 not freed     a lost group lowers only the    ordering: segment store
               when its command drains         capacity                        fill
slice  0       fetch: picks stop at 16 free    a stall of a cycle or two       ordering: every fetch tag
               tags instead of none            while tags return               busy
slice  21      decoder idle without the        none, left: a valid piece in    none
               output register's valid         the output register keeps its
                                               context busy
slice  26      decoder, context 6: held looks  context 6 may finish while its  ordering: final piece
               at the stage register of        final piece waits in the stage  stalled behind a piece
               context 2                       register, which shows only if   without a tag
                                               the context is reused first
slice  96      next group of context 9 not     none, left: it is read only     none
               reset                           under next_valid, which is
                                               reset and set with a load of
                                               it
slice  110     fetch, context 5: subtype       inline descriptors with a       directed: inline subtypes
               flag of the cursor loaded in    subtype reached only the low    on every context
               every cycle                     contexts
=====  ======  ==============================  ==============================  ==========================

Two results of the new phases concern the design rather than the bench. With
every slot group of a slice allocated, a piece is refused even where its
command's tail group has room, because the piece ready asks for a free group,
so a slice holds at most 125 pieces, not 128. With the core clock at 40 ns, a
ring reset that starts before the core side raises its acknowledge of a slice
read lets that late acknowledge answer the first read after the reset, with the
slice register's data. The second cannot happen at the specified clocks, and
the phase starts its resets after the acknowledge has risen. The three mutants
left were not proved equivalent by the mutant check. The directed, ordering and
ring runs also pass in the simulator.

Each catch was seen by building the bench against the sign-off run's mutated
RTL, as its mutant check builds it, and running the named run with and
without the mutant switched on. The whole draw was not run again with the new
bench. The sign-off command's design and bench checks pass with it at both
levels (``--only design,bench``), and the clean ``make signoff`` run of
commit 8cc8f2a used the bench before these phases.

The top's gatesim, coverage and mutant checks were run again with the new
bench of commit badf847 on the clean run's layout (``signoff run
signoff/sgl_walker.toml --only gatesim,coverage,mutants``). All three
passed. The same draw now gives 30 of 30 caught over all modules and 19 of
20 in control logic, where the clean run gave 26 and 17, and the one
survivor is number 103, which the table leaves. Line coverage rose from
99.74% to 99.87% and branch coverage from 99.46% to 99.64%.
At the slice the same three checks passed as well, with 29 of 30 and 19 of
20 caught where the clean run gave 27 and 18. The survivors are numbers 21
and 96, which the table leaves, and coverage is unchanged at 99.81% of lines
and 99.71% of branches.

Proof runs on the three mutants left
====================================

The three mutants that the table leaves were put to a sequential proof with
``make mutant-proofs`` (outside CI) on 22 December 2026, on commit e58f27f
with the target's new files in the working tree, three proofs side by side
on one thread each. The target reads the slice as the mutant check reads it,
with the same front end, options and clean-up passes on the file list of the
slice's design description. It then makes each mutant by changing the one
cell that the mutant check changes (``tests/formal/sgl_mutants.txt``), builds
a miter of the original and the mutant, and runs ABC's sequential prover
(``dprove``, from Yosys) on it for at most ``MUTANT_SECONDS``. The target
fails unless every proof ends equal. This was the first of four attempts,
each recorded below; the fourth, with the lemmas checked by Glucose,
proved all three.

The proofs are made at the slice. At the level of the units that hold the
mutations they would fail, because each unit shows the change at an output
or takes an input that only the slice constrains. The translation tags put
the context of the response's tag on ``rsp_ctx`` in every cycle, the command
contexts take a release grant that only the slice's pick holds to one bit,
and the decoder takes descriptors that only the fetch engine ties to a busy
context. Mutant 103 of the top's draw sits in slice 0. The slice is one
module without parameters, and the top's reset register in front of each
slice starts at zero, so a slice proof over every input sequence with the
reset asserted in the first cycle covers slice 0 inside the top as well.

What each proof assumes is listed below.

* Both copies start from zeros, as in the mutant check's own proof. The reset
  is asserted in the first cycle, and every input is free after it, the reset
  included, so a reset in mid-run is covered. A register that has lost its
  reset then keeps whatever value it was loaded with. A start from any value
  of that register alone is not covered. It was tried first for 103 and 96,
  and both proofs were undecided after 1,800 s.
* The register files and clock gates are cut out of both copies. Their
  inputs are compared as outputs in every cycle, and their outputs are inputs
  that the two copies share.
* An x of the RTL (a read past the end of a context table) reads as 0 in
  both copies.
* Every output is compared in every cycle, valid or not.

The mutant that the target builds was tied to the mutant check's own build of
the clean run for the two slice mutants. With the same miter and prover, and
both copies starting from zeros, each built mutant was proved equal to the
check's mutated netlist (``mutated.v``) with its mutant select set to that
number. The top's draw changes the same cell for mutant 103, the enable of
the reset write of element 8 of ``u_slice_0.u_xlt_tags.entry_ctx``, which the
check ANDs with the select bit. No proof ties the two there, because that
netlist is the whole top.

The equivalence checker was tried first, on slice mutant 96, with the RTL's
reference against the mutant, the registers left free to match and the
reset held at the start. It gave no answer within its budget (1,117 s of
1,200 s), so the open tools stand in for it here.

The results are listed below.

==============  =====================================  ===========  ===========
Mutant          Run                                    Result       Time
==============  =====================================  ===========  ===========
top 103         proof                                  undecided    1,500 s
slice 21        proof                                  undecided    2,400 s
slice 96        proof                                  undecided    1,500 s
slice 21        built mutant against the check's own   equal        637 s
slice 96        built mutant against the check's own   equal        561 s
slice 2         proof, as a bad input                  differs      2 s
==============  =====================================  ===========  ===========

Slice mutant 2 (``~split_valid`` inverted in the decoder, caught by the
latency run) was run through the target as a bad input
(``make mutant-proofs MUTANT_PROOFS=slice-2``). The prover found the outputs
apart 12 cycles after the start, and make stopped with an error.

None of the three proofs was decided within its limit, so the target fails
and the three mutants stay in the table as survivors left by a reading of
the RTL. Each proof first searched the first 16 to 19 cycles and found no
difference, which proves nothing beyond them. The prover then spent its time
on induction over the 15,800 registers of the miter. For slice 21 it reached
its last engine (property directed reachability), which was still at its 7th
frame when the limit ended it. Each built mutant did merge with the check's
own in about ten minutes, so the build of the mutants is not what holds the
proofs back. What they lack are the invariants that the reading names, such
as that a busy tag 8 holds equal contexts in both copies, that an abort
holds equal contexts, that a valid next group 9 is equal, and that a valid
piece in the decoder's output register belongs to a busy context. These have
not been written as assertions for an induction proof.

The runs were ``make -j 2 mutant-proofs MUTANT_PROOFS="top-103 slice-96"
MUTANT_SECONDS=1500`` (26 min) and ``make mutant-proofs
MUTANT_PROOFS=slice-21 MUTANT_SECONDS=2400`` (41 min), beside the two
proofs that tied the builds to the check's own. The run on slice mutant 2
took 92 s, most of it in building the miter.

Induction proofs with invariants
================================

The second attempt proves each mutant by induction over one clock cycle,
with the invariants written out, instead of leaving the prover to find them.
It was run with ``make mutant-proofs`` on 22 December 2026, on commit
2ad801c with the new files in the working tree. The induction method is now
the default (``MUTANT_METHOD=induction``), and the first attempt stays
selectable as ``MUTANT_METHOD=sequential``. Both share the same build of the
original and the mutant and the same miter.

In the induction method the registers are cut out of the miter. Their
outputs become the state before the step, and their inputs the state after
it. Every register of the mutant is the same net as its twin in the original,
except those that the invariant reads from the mutant, so that the two copies
merge structurally and the step becomes one combinational check for ABC
(``iprove``). The invariants are SystemVerilog modules in
``tests/formal/sgl_mutant_invariants.sv``, one for each mutant, whose inputs
name the register they read in an attribute (``gold`` for the original,
``gate`` for the mutant). ``scripts/mutant_induction.py`` finds the twins by
name in the miter, builds the step netlist and writes the harness into the
build folder. Nothing generated is kept in the repository.

The check fails unless both of the following hold for every input:

* From zeros with the reset asserted, as in the first attempt, the outputs
  agree, the twins agree after the cycle and the invariant holds after it.
* From any state in which the twins agree and the invariant holds, the
  outputs agree, and after the cycle the twins agree and the invariant holds
  again.

The reset is a free input in the step, so a reset in mid-run is covered.
The register files and clock gates are cut out as in the first attempt, and
an x of the RTL reads as 0 in both copies. A failed step is replayed through
a second harness, which lists the terms that failed, every pair of twins that
differs after the step and the registers asked for, before and after it.

The invariants are listed below.

======== ================================================================
Mutant   Invariant
======== ================================================================
top 103  tag 8 busy implies equal contexts of tag 8, and a valid abort
         implies equal abort contexts
slice 96 a valid next group of context 9 implies equal next groups, and a
         valid refill in either stage implies equal refill groups
slice 21 no invariant closed, see below
======== ================================================================

For slice 96 the refill pipeline is needed as well, because stage 1 loads
``refill1_group`` from the next group of every granted context, valid or
not, and only marks the load valid for a valid next group. For top 103 the
abort context is loaded from the response's tag context in every cycle and is
read only under ``abort_valid``.

The results are listed below.

=================================  ===========================  ============
Run                                Result                       Time
=================================  ===========================  ============
top 103                            proved                       1 s
slice 96                           proved                       2 s
slice 96, refill terms left out    step fails                   2 min
slice 2, twins equal alone         step fails                   2 min
slice 21                           undecided                    over 18 min
=================================  ===========================  ============

Top 103 and slice 96 were proved with ``make -j 2 mutant-proofs
MUTANT_PROOFS="slice-96 top-103"``, which took 1 min 51 s in all, nearly all
of it in building the miters and the step netlists. The times in the table
are the prover's. The two runs on bad inputs were made with the first version of the
harness, whose start check was the invariant at zeros instead of a cycle of
reset from zeros, and were not repeated with the final one. With the refill
terms left out of the invariant of slice 96, the
step fails and the replay names ``refill1_group`` bit 3 as the twin that
differs, so the check is seen to fail on a wrong invariant. Slice mutant 2,
which the testbench kills and which has no invariant of its own, was run with
the twins alone taken equal, and the step fails with the decoder's
``split_valid``, ``split_ctx`` and ``pair_pending`` apart after the step.

Slice 21 changes no register, only the decoder's idle term, so its invariant
reads the original alone. It must show that a piece in the decoder's output
register belongs to a context that the decoder holds busy. That needs every
stage of the decoder, the fetch engine's block queues, tag table and block
counts, the command contexts' busy and done flags and the age order of the
contexts, and an input rule: a command arrives only while a command context
is free, as the credits allow. Without that rule a command takes context 0
while every context is busy, and the block count of context 0 can wrap. The
rule is assumed before each step (output ``assumes``). Four rounds of
counterexamples to the step were worked through: the queue write pointer,
the age order (transitive, or two contexts both pick as oldest and the pick
pops context 0), and an inline cursor that must hold no tags. With the fifth
version the twins agree after every step, but the prover did not decide
whether the invariant is inductive. It ran for 18 min and stopped without an
answer, under the memory limit of the run. The base case held. Slice 21
therefore stays a survivor left by a reading of the RTL, and the target
fails on it.

The AIGER build of the step takes most of the time, about 3 min for each of
the step and its replay with both instances, at 2.6 GB. The prover takes
seconds for slices 96 and 103.

Induction with separate lemmas
==============================

The third attempt keeps the one-cycle induction of the second but checks
the step one lemma at a time. It was run with ``make -j 2 mutant-proofs
MUTANT_PROOFS=slice-21 MUTANT_SECONDS=600`` on 22 December 2026, on commit
c3cade2 with the changes below in the working tree. Each output of an
invariant module other than ``assumes`` is now a lemma, one for each bit.
Before the step all lemmas are assumed together, with the twins equal and
the input rule. After the step each lemma is its own output of the step
netlist, and ABC checks each one alone (``cone``, then ``iprove``), so that a
query holds only that lemma's cone. Two further checks cover the start from
reset, for all lemmas at once, and the outputs and twins. The method is the
new default (``MUTANT_METHOD=lemmas``). ``MUTANT_METHOD=induction`` checks
every output in one call as before, and ``MUTANT_METHOD=sequential`` is the
first attempt. An invariant with the single output ``holds``, as for top 103
and slice 96, has just the three checks.

The invariant of slice 21 is the fifth version of the second attempt, split
into the lemmas below, with the decoder's stages written out. The input rule
stays an assumption (a command arrives only while a command context is
free, as the credits allow). Lemmas marked with c are checked for each of the
12 contexts on its own.

==================== ===========================================================
Lemma                Statement
==================== ===========================================================
age_order            the age order of the contexts, as the picks read it, is
                     transitive
ctx_range            every context number is below 12, and a tag still reading
                     is busy
next_busy to         a valid next, cur, mem, pair, split, stage or output
out_busy             register holds a context that the decoder has busy
fetch_busy c         the decoder has c busy, or the fetch engine holds nothing
                     for c (no blocks, stage B, early or held pointer, no inline
                     cursor, a segment cursor only once closed)
block_count c        the block count of c is stage C's block of c plus the busy
                     tags of c
queue_tags c         the busy tags of c are its queued blocks plus those in the
                     decoder's next and cur registers
cursor_blocks c      at most 4 blocks with stage B, an inline cursor with no
                     tags and at most one block, no cursor state 3
queue_pointers c     the write pointer is the read pointer plus the count
queue_entries c      every queued entry is a distinct busy tag of c at its own
                     place, no longer reading once done, and apart from the
                     tags in next and cur
held_blocks          the tags in next and cur are busy, of their context, fully
                     read and distinct
finish_order c       a finished context stays idle until its command context is
                     freed, and done is raised only for a context that is idle
                     in both units and still busy in the command contexts
==================== ===========================================================

The results are listed below, with the prover's time for each check. The
step netlist of slice 21 was built in about 2 min from the start of make
(431,374 AND nodes, 9,240 inputs and 96 outputs). The cone of one
``queue_entries`` lemma still has about 45,600 AND nodes, and these lemmas
take the prover minutes where every other takes seconds.

=================================  ===========================  ============
Check                              Result                       Time
=================================  ===========================  ============
start from reset                   holds, constant after        0 s
                                   synthesis
outputs and twins                  holds                        0 s
age_order, ctx_range               holds                        2 s
next_busy to out_busy              holds                        6 s in all
fetch_busy, 12 contexts            holds                        3 s in all
block_count, 12 contexts           holds                        9 to 10 s each
queue_tags, 12 contexts            holds                        9 to 15 s each
cursor_blocks, queue_pointers      holds                        0 to 1 s each
queue_entries 0, 1, 4, 6           holds                        408 to 577 s
queue_entries 10, 11               holds                        475 s, 760 s
queue_entries 2, 3, 5              undecided                    600 s limit
queue_entries 7, 8, 9              not checked
held_blocks                        holds                        16 s
finish_order, 12 contexts          holds                        0 to 1 s each
=================================  ===========================  ============

Slice 21 is therefore still undecided, and the target fails on it. Of the 96
checks, 90 were proved, none failed, three were undecided at the limit of
600 s each and three were not run. The run was stopped after 76 min, while
``queue_entries`` 7 was being checked. Contexts 10 and 11 were checked beside
the run, by the same ABC call on the same step netlist, with a limit of
800 s. No counterexample remains. Every lemma that finished holds, the
outputs and twins agree after the step, and the start holds for all lemmas,
so what is left is the time of the queue lemmas. Since the contexts are
symmetric, the same lemma split by queue entry, or each context given a
longer limit, is the next step. Until every check has been proved, slice 21
stays in the table as a survivor left by a reading of the RTL.

As a bad input the lemma ``split_busy`` was left out of the invariant (``make
mutant-proofs MUTANT_PROOFS=slice-21 MUTANT_DIR=build/mutants/bad
MUTANT_INVARIANTS=`` set to that copy). The check of ``stage_busy`` then
fails in under a second, because a split piece of a context that is no
longer busy can move into the stage register. The replay names the lemma,
with the twins still equal:

.. code-block:: text

   slice-21: stage_busy fails (0 s)
   holds_now        1
   assumes_now      1
   holds_next       stage_busy fails

The other lemmas checked in that run held, and it was stopped before the
queue lemmas.

Top 103 and slice 96 were proved again under the new default with ``make
-j 1 mutant-proofs MUTANT_PROOFS="top-103 slice-96"``, in 2 min 4 s in all,
each check taking at most 1 s. With ``MUTANT_METHOD=induction`` they were
also proved in one call each, as in the second attempt (2 min 21 s in all),
and once more under the default with ``make -j 2`` after the last change to
the script (1 min 10 s). The full ``make -j 2 mutant-proofs`` for all three
was not run, because slice 21 alone would need about two hours at these
times.

Lemmas checked by Glucose
=========================

The fourth attempt keeps the invariant and the lemmas of the third, and
changes the solver and the schedule of the checks (commit d1f6876). Each
lemma's cone now goes to ABC's Glucose (``&glucose``) instead of ABC's
prover (``iprove``), and ``MUTANT_JOBS`` checks of one proof run side by
side, four by default. A lemma that fails is checked again by ``iprove``,
whose counterexample the replay reads as before. ``MUTANT_SOLVER=iprove``
keeps the third attempt's solver.

Three trials came first, on 22 December 2026, with the release run of the
same day beside them on the other cores:

* The queue lemma was split by queue entry (48 lemmas in place of 12, one
  for each context and entry). The cone of one entry still had 44,180 AND
  nodes, against about 45,600 for a whole context, so the assumptions
  before the step, which every cone holds, make most of it. With ``iprove``
  and three checks side by side, entry 1 of context 0 held in 1,646 s and
  entries 0 and 2 were undecided at 1,800 s; the run was stopped after
  43 minutes.
* On the cone of entry 0 of context 0, Glucose found the lemma to hold in
  275 s. ABC's ``dsat`` and ``yices-sat`` (on the same cone written as
  CNF) had not ended after 5 minutes and were stopped.
* The split with Glucose proved entries 0 and 2 of context 0 in 323 and
  1,370 s and left entries 1 and 3 undecided at 1,800 s. It was stopped
  after 49 minutes and the split taken back.

With the lemmas of the third attempt, ``make mutant-proofs
MUTANT_PROOFS=slice-21 MUTANT_JOBS=3 MUTANT_SECONDS=3600`` then proved slice
21 in 63 minutes (18:07 to 19:10), with every check holding. It ran on
commit 0925947 with the changes of commit d1f6876 in the working tree, but
for their comments and the default of four jobs.



=================================  ===========================  ============
Check                              Result                       Time
=================================  ===========================  ============
start from reset                   holds, constant after        0 s
                                   synthesis
outputs and twins                  holds                        2 s
age_order to out_busy              holds                        1 to 2 s each
fetch_busy, 12 contexts            holds                        1 to 3 s each
block_count, 12 contexts           holds                        4 to 7 s each
queue_tags, 12 contexts            holds                        4 to 7 s each
cursor_blocks, queue_pointers      holds                        1 to 2 s each
queue_entries 0 to 11              holds                        167 to 1,647 s
held_blocks                        holds                        6 s
finish_order, 12 contexts          holds                        1 to 2 s each
=================================  ===========================  ============

The queue lemmas of contexts 0 to 11 took 597, 614, 177, 405, 782, 817, 616,
460, 812, 167, 352 and 1,647 s. Contexts 2, 3 and 5, undecided at 600 s by
``iprove``, held in 177, 405 and 817 s. The run ended with::

   slice-21: every lemma holds after the reset and over every step, the mutant is equal to the RTL
   mutant proofs: slice-21 proved equal to the RTL (lemmas)

As a bad input the same copy of the invariant without ``split_busy`` was
checked with Glucose (``MUTANT_JOBS=1``). The check of ``stage_busy`` failed
in 1 s (Glucose: ``SATISFIABLE``, 0.62 s), ``iprove`` found the
counterexample again in 0.39 s, and the replay named the same lemma with the
twins equal (``holds_now 1``, ``assumes_now 1``, ``holds_next stage_busy
fails``). The earlier checks of that run held, and it was stopped before
the queue lemmas.

The whole target was then run from an empty folder on commit d1f6876, with
its defaults (four checks side by side), as ``make -j 3 mutant-proofs`` from
19:12 to 20:01 on 22 December 2026, beside the release run's own checks.
All three mutants were proved, and the run ended with::

   mutant proofs: top-103 slice-21 slice-96 proved equal to the RTL (lemmas)

Top 103 and slice 96 took under four minutes from the start of make, each
check 1 s or less. Slice 21's queue lemmas of contexts 0 to 11 took 435,
399, 136, 281, 633, 629, 496, 462, 818, 179, 275 and 1,589 s, and every
other check 7 s or less. The three mutants that survive the testbench are
therefore equal to the RTL at every output from reset, slice 21 under the
input rule that a command arrives only while a command context is free,
which the credits give. The table at the head of this record still lists them as
survivors, since the testbench does not catch them and sign-off's mutant
check counts them so.

Survivors of the top's later draw
=================================

The top's mutant check on commit 5368f76 left three survivors. Two now fail
new phases of the segment_align run, and the third is the same change as top
103 of the earlier draw and is proved equal to the RTL. The survivors and what
answers them are listed below.

=====  ======  ==============================  ==============================  ==========================
Level  Number  Change                          Cause of survival               Run that catches it now
=====  ======  ==============================  ==============================  ==========================
top    23      slice 2, context 5: a block     the join read that follows      segment_align: carry into
               that passes its carry on is     costs no rate, and no run       a held read, on every
               ready without the block that    held the next block back        context of every slice
               takes it
top    104     slice 0: translation tag 8's    none: the same cell as top      none, proved
               context not reset               103, proved as ``top-104``
top    108     slice 5: lead flag of fetch     tag 25 is taken only with 28    segment_align: first read
               tag 25 never set                tags busy, and no run took      at 8 mod 16 on every fetch
                                               it for a segment at 8 mod 16    tag of every slice
=====  ======  ==============================  ==============================  ==========================

The first phase fills the fetch tags of all eight slices in four rounds. Tags
are taken lowest even tag first, then lowest odd, so in each round aligned
segments of whole reads, held by the host, take the lower tags, and segments
at 8 mod 16 read in one piece take the next ones. The phase fails unless every
one of the 256 tags has carried such a first read. The second phase gives
every context of every slice a segment at 8 mod 16 of 20 data blocks and
holds its second read for 200 cycles, during which no translation of the
command may be requested. A measure of the completion rate of such lists
was tried first for mutant 23 and dropped: every slice gave 987 to 1,000
beats per 1,000 cycles with or without the mutant.

Each catch was seen with the bench built against the sign-off run's mutated
RTL, as its mutant check builds it. The times of the whole bench, measured
one after the other on the same RTL, are given below.

====================  ===========  ===========
Run                   Before       After
====================  ===========  ===========
segment_align         1.52 s       3.17 s
all twelve runs       15.9 s       17.4 s
====================  ===========  ===========

With the mutant on, segment_align fails for 23 (``slice 2 command 454: 2
reads and 19 translations with its second read held``) and for 108 (``DMA
request 0 of command 385 (segment at 8 mod 16 in one read, slice 5)``), and
passes with no mutant and with 104. ``make mutant-proofs
MUTANT_PROOFS=top-104``, on the RTL of commit 5368f76, proved 104 in 2 min
13 s, each check under a second, and the target's default list now holds
both.

The sign-off command's design and bench checks passed with the new bench at
both levels (``--only design,bench``) before the whole draw was run again in
the sign-off runs of the next layouts.
