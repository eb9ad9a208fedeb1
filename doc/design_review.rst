============================
Tabouret-CABAC design review
============================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets, and reported only the faults that
they could show with a failing case. The plan was then fixed, and the
specification describes the fixed design. Later work that changes the
architecture is reviewed in the same way and adds its rows here.

The findings are listed below with their failing case, severity, fix and
the tests or runs that cover them. A cover marked open belongs to a later
stage of the flow, which is named.

.. list-table:: Findings
   :header-rows: 1
   :widths: 16 30 7 27 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 A read-ahead over two undecided bins does not fit two RAM words
     - A luma sig step in quantizer state 2 has four candidates for the bin
       after next, and no fixed pairing of contexts into words holds them in
       two words for every template. About one idle cycle per coefficient
       results, or 1.7 to 2.4 Gbin/s against 3.4, which a figure counting
       bypass bins as well would not have shown.
     - high
     - Read ahead over one undecided bin only, with the bin of the cycle
       before steering the RAM address at the pins, and split the contexts
       by syntax element between RAM A and RAM B. The model enumerates every
       step and the remaining idle steps are listed. The workload is at least
       75% context coded and reports regular-bin efficiency.
     - ``model/tests/test_steps.py``, the idle-cycle assertion in
       ``cabac_resid_seq``, ``test=workload`` (both figures), the run records
       ``placement-2`` to ``placement-7`` and ``layout-3`` in runs/ (loop at
       SS met after routing), the random blocks of ``model/sweep.py`` outside
       CI and their seed set in ``test=blocks`` (the transform-skip idle
       cycles they found are R23)
   * - R2 Template edges read at group start stall every transition and miss
       the corner neighbor
     - In an 8x8 block, sig at local (3, 3) of group (0, 0) waits 8 cycles for
       edge writes and reads, about 380 idle cycles in a dense 32x32 block.
       Its neighbor (x+1, y+1) lies in the below-right group, which was not
       read, so its context is wrong whenever that level is nonzero.
     - high
     - Keep the edges of every group left in a store per group row and per
       group column, written from level assembly in the cycle after the
       group is left and bypassed in that cycle, with the corner in the row
       store. (The plan's RAM prefetch into a second register set was built
       first, and stalled after runs of uncoded groups.)
     - ``test=blocks`` (dense 8x8 and 32x32 against the model, and the
       transform-skip groups of R25), the idle-cycle assertion in
       ``cabac_resid_seq``, ``test=workload``, ``model/tests/test_residual.py``
   * - R3 A snapshot full flag deadlocks or hands over the wrong snapshot
     - An 8K picture of 128x128 CTUs has 34 rows, and the snapshot of row 33
       is never restored. In the next picture row 2 takes it as row 1's, or
       two links deadlock if the save waits. A slice or tile start, and a
       restore whose save a core reset cut off, fail the same way.
     - high
     - Tag each snapshot with its row and a picture parity. A restore waits
       for the row above, and a save overwrites stale content and waits only
       for an unrestored snapshot of two rows above. After a core reset a
       restore before the first initialization ends with an error.
     - ``test=config`` (34 rows, slice start, both arrival orders),
       ``test=reset_core`` (restore after the reset), ``test=errors``
   * - R4 First-bin latency depends on the bitstream link
     - A descriptor accepted in cycle 0 whose first bitstream word arrives in
       cycle 7 decodes its first bin after cycle 7, against the 5 cycles
       required.
     - high
     - Accept a descriptor only when the word that holds its first bit is
       buffered and a level buffer is free.
     - ``test=late_bits`` (5 cycles from acceptance to the first bin)
   * - R5 Write masks tied high lose the update of the partner context
     - Contexts A and B share a word. A is written as {A', B} at cycle t, then
       B as {A, B'} from the word read before, so A' is lost and every later
       bin differs from the model.
     - medium
     - Drive the write mask per 32-bit half. The RAM model returns the old
       word for a read and a write of one address at one edge, and
       forwarding covers that case.
     - ``test=blocks`` and ``test=workload`` (both contexts of a word on
       consecutive bins, against the model)
   * - R6 Draining the whole region throttles sparse large blocks
     - The 256 words of a 32x32 region take 311 core cycles to drain at
       700 MHz, so a stream of sparse 32x32 blocks of about 19 bins runs at
       0.06 bins a cycle.
     - medium
     - Drain only the coded groups, four words each, with their position on
       a sideband, and keep the descriptor ready low while no level buffer
       is free.
     - ``test=workload`` (sparse large blocks), ``test=stalls,seed=1``
       (ready rule)
   * - R7 The coefficient link has no bits for block framing
     - Four 16-bit levels fill the 64 data bits, so two back-to-back 4x4
       blocks reach the inverse quantizer as 8 words with no boundary.
     - medium
     - Add ``iq_coef_info`` per engine (first, last, group x and y, row),
       carried through the FIFO.
     - ``test=blocks`` (framing of back-to-back small blocks)
   * - R8 The FIFO reset misses a short core reset
     - A 1.3 ns ``rst_core_n`` can span a core edge and fall between two
       reconstruction edges. The write pointer returns to 0 while the read
       side still counts words, and two Gray bits change at once.
     - medium
     - Reset the FIFO by a request and acknowledge handshake, with pointers
       at zero and valid and ready at 0 until acknowledged. Hold each reset
       for at least 8 ``clk_recon`` cycles, and let the first word of a block
       tell the inverse quantizer to drop a partial block.
     - ``test=reset_core``, ``test=reset_recon`` (each reset alone, at its
       minimum width, in mid-block, with an access in the first cycle after)
   * - R9 The outline was sized with plain flip-flops
     - 6,200 um2 for 11,000 flip-flops and 36,500 other cells holds only with
       DFFHQNx1. With SDFHx1 the same outline starts at 57% instead of 54%.
     - medium
     - Size the outline from the area with scan flops (about 7,000 um2, core
       about 149 x 194 um) and define starting utilization that way.
     - ``checks/floorplan_check.py``, the first synthesis record ``placement-2``
       in runs/
   * - R10 The keep-out fell wholly in band 1, beside the front
     - At (0.25 W, 0.25 H) the keep-out spans y from about 47 to 67 um, all
       in band 1, which also holds half the front. Band 1 then starts at 60%
       density against 35% in band 0.
     - medium
     - Move the lower-left corner to (0.30 W, 0.19 H), about (45, 37) um,
       across the boundary of bands 0 and 1, and make bands 1 and 2 taller
       by the front's area.
     - ``checks/floorplan_check.py``, run record ``placement-3`` in runs/
       (density map)
   * - R11 The 70 ps limit of revision B fails on every 5 fF macro input
     - An SDFHx1 driving a 5 fF macro pin gives about 79 ps at SS, so all
       1,418 macro input nets would violate 70 ps. Upsizing their drivers
       would move up to 2.95% of the instances, the whole ECO allowance.
     - medium
     - In revision A, drive every macro input from a register or buffer of
       at least x2 drive within a few um of the pin.
     - run records ``layout-1`` and ``layout-2`` (every switching macro input
       has its own BUFx2, and the flow's check finds no weak driver), run
       record ``eco-1`` (none of the 58 pins over 70 ps before the revision B
       ECO is a macro input), open: revision A's transition at macro pins in
       a whole sign-off run
   * - R12 The three macros of the front touch
     - Side by side they take 3 x 8.36 = 25.08 um, and the pin edge of the
       middle macro faces the M1 to M4 blockage of its neighbor at 0 um.
     - medium
     - Place two back to back with their pins facing out and the third
       facing a 10 um channel, about 35 x 47 um in all.
     - ``checks/floorplan_check.py`` (orientation and channels), run records
       ``layout-1`` and ``layout-2`` (global route ends without overflow)
   * - R13 Five engines do not fit the band floorplan
     - If an engine synthesizes below about 9,300 cells, the sizing rule
       picks 5 engines. Bands of about 41 um are then lower than a 42 um
       level RAM with its halos, and the macros must stay in N or FN
       orientation.
     - medium
     - Keep the sizing rule. With 5 engines the level RAMs of adjacent bands
       are staggered in x and overhang their bands, and with 3 engines the
       bands are taller.
     - run records ``placement-2`` and ``placement-5`` in runs/ (every count
       lies far above 48,000 cells, and the rule picks 3 engines),
       ``checks/floorplan_check.py`` at that count
   * - R14 A save that waits only on row r - 2 can deadlock (found by the
       reference model while it generated the configuration cases, after the
       review)
     - A row that starts a new slice runs ahead of the rows above it. Its save
       found the store holding the snapshot of row r - 4, not yet restored,
       took it as stale and overwrote it, and the restore of row r - 3 then
       waited for ever.
     - high
     - Replaced by the rule of R18, which numbers rows continuously and lets
       a save wait for the start of the row before it.
     - ``test=config`` (slice start, 34 rows, both arrival orders),
       ``test=stalls,seed=3,file=config.txt,rotate=2``
   * - R15 The state word omits what the syntax engine needs to parse
       ``lfnst_idx`` and ``mts_idx`` (second review of the plan)
     - An intra 8x8 luma block with LFNST enabled: ``lfnst_idx`` follows the
       residual only if the last position and the coded groups allow it. With
       the last coefficient at DC it is absent, at scan position 3 present.
       Only the engine knows the position, and the plan's state word returns
       range, offset, unread count and error, so the syntax engine cannot tell
       whether the next bin is ``lfnst_idx`` and loses the rest of the row.
       The same holds for ``mts_idx``. A model of residual coding alone passes.
     - high
     - The state word carries four flags, one for each H.266 variable that the
       block sets to 0 (``LfnstDcOnly``, ``LfnstZeroOutSigCoeffFlag``,
       ``MtsDcOnly``, ``MtsZeroOutSigCoeffFlag``), in bits 30:27 of a block
       without error.
     - ``model/tests/test_flags.py``, ``test=blocks`` (directed flag blocks,
       scan positions 7 and 8, group column or row 4), the state-word check of
       every bench run
   * - R16 The descriptor lacks BDPCM and the SBT zero-out (second review of
       the plan)
     - Two transform-skip blocks with equal descriptors, one of them BDPCM:
       H.266 gives the BDPCM block sign contexts 3 to 5 and no level
       prediction, so one decodes wrongly. A 32x16 luma block of an SBT coding
       unit with MTS enabled is coded only up to column 16, so its last x
       prefix ends at 7, not 9, and its bin budget halves. A plan that reduces
       only sides above 32 loses alignment.
     - high
     - The descriptor has ``bdpcm`` and ``sbt_mts`` bits. The engine applies
       the BDPCM contexts and skips the level prediction, and reduces a luma
       side of 32 to 16 where the other side is below 64, as H.266 does.
     - ``test=blocks`` (BDPCM blocks, and SBT blocks of 32x16, 32x32, 16x32
       luma and chroma, 64x32 and 32x64), ``model/tests/test_flags.py``
       (coded region with SBT), ``model/tests/test_residual.py`` (BDPCM
       round trip)
   * - R17 A bitstream word pending at the state return can become the next
       block's first word (second review of the plan)
     - The syntax engine holds word 7 valid while the block ends in word 5.
       Under plain valid and ready rules word 7 must stay until taken, so it
       is taken first after the state return, and the next descriptor's bit
       offset is applied to it. A word taken after the unread count was
       captured would also put the resume position 64 bits off.
     - medium
     - A word taken at the edge that loads the state word is counted, no word
       is taken while the state word waits, and the syntax engine must
       withdraw or replace a pending word at the edge at which the state word
       is taken.
     - ``test=stalls`` runs (state word held 2 to 11 cycles while the stale
       word stays offered, replaced at the transfer edge, and no word taken
       after the edge that loads the state word)
   * - R18 Snapshot rules hang at a slice start and when two pictures overlap
       (second review of the plan)
     - Row 4 saves to store 0, row 5 starts a slice and initializes, row 6
       restores row 5 and saves to store 0, which still holds row 4's
       unrestored snapshot: the save waits for ever. With an 8K picture of 34
       rows and row 32 slow, row 0 of the next picture saves to store 0 first,
       row 32 then overwrites it as stale, and row 1 of the next picture waits
       for ever.
     - high
     - Rows are numbered continuously across slices, tiles and pictures, and
       every initialization carries its row number. A save for row s waits
       until row s - 1 has started, and ends without a write if row s + 1
       has already started. This replaces the rule of R14, and is replaced
       by the rules of R37.
     - ``test=config`` (rows 244 to 246 across a slice start, rows 270 to 274
       across a picture boundary with a slow row, numbers wrapping past 255),
       ``test=stalls,seed=3,file=config.txt,rotate=2``,
       ``model/tests/test_snapshot.py``
   * - R19 A core reset alone can send an old FIFO word to the inverse
       quantizer (second review of the plan)
     - The FIFO is empty with both pointers at 5 when ``rst_core_n`` is
       asserted. The write pointer clears and the reset request rises at one
       edge, but they cross through separate synchronizers, so the read side
       can see the new pointer a cycle before the request, find the FIFO
       non-empty and present an old word, perhaps with its last-word flag.
       Zero-delay simulation and the maximum-delay constraints both pass.
     - high
     - The side in reset raises its request and keeps its pointer. Each side
       clears its pointer only while the other side is stopped, and resumes
       only when the handshake is over and the pointers read equal.
     - the pointer assertions on both sides of ``cabac_coef_out`` (seen to fail
       on a copy that clears the write pointer with the request),
       ``test=reset_core`` and ``test=reset_recon`` (first word after each
       reset)
   * - R20 The coefficient FIFO is ready in the first cycle of its reset hold
       (found by the testbench, after the review)
     - ``rst_recon_n`` falls while engine 0 drains a block. The core side sees
       the request two ``clk_core`` edges after it rises. In that first cycle
       of the hold ``wr_ready`` is still 1, being registered a cycle before,
       while the push is cut, so the level buffer counts a word as written
       that the FIFO never stores. A ``rst_core_n`` does the same in the
       cycle in which its synchronizer first asserts the port reset. The same
       hold drops the block that the word belongs to, so no port shows it.
     - low
     - ``wr_ready`` is the registered room flag and the inverse of the
       hold, and the push is the write handshake itself, so a word offered
       in the first cycle of a hold stays with the level buffer. This is a
       change after RTL freeze (specification, section 12.1).
     - ``make bench-fifo`` (three runs, an own check in CI)
   * - R21 The FIFO pointer checks assume a range of clock ratios that is not
       stated (found by the testbench, after the review)
     - With ``clk_recon`` at 3.0 ns the read side sees the synchronized write
       pointer move by three steps in one cycle, and at 1.1 ns the write side
       sees the read pointer move by two. Both assertions fire, and the
       1,176 ps bound on the crossing assumes that ``clk_core`` is the faster
       clock.
     - medium
     - State the range of ``clk_recon`` periods, 1,176.5 ps up to but not
       including 2,353 ps, and the 1,850 ps up to which the workload's case
       set keeps 850 Mbin/s per engine (interface specification, section 9).
     - ``test=reset_core`` and ``test=reset_recon`` runs, whose second and
       third rotations run at 1,176.5 and 2,350 ps, ``make bench-range``
   * - R22 The last block of a slice can wait for a word after the slice data
       (found by the testbench, after the review)
     - In ``errors.txt`` phase 1, engine 0 ends with block
       ``01b1fefd12000000``, whose last bypass bins start at bit 59 of the
       last word that holds its bits. With no word offered after that one,
       the block waits for ever.
     - low
     - None in the RTL. The syntax engine offers at least one word after the
       slice data (interface specification, section 2.2), and the engine
       needs no more than that one.
     - ``test=errors`` and ``test=stalls,seed=4,file=errors.txt`` runs, whose
       streams end one word after the last word of each stream's last block
   * - R23 The first sig of an inferred transform-skip group costs an idle
       cycle that the list does not hold (found by the random sweep of the
       model, after RTL freeze)
     - A Cr 8x4 transform-skip block whose group (0, 0) is not coded decodes
       that group's flag first. Its outcome 0 leads to the sig at position 0
       of group (1, 0), which is coded by inference, but the flag is decoded
       before the level buffer holds the block's groups, so that candidate
       was rejected and an idle cycle followed. In 16x4, 4x16, 4x32 and 8x8
       blocks whose groups before the last are uncoded, the same sig is
       looked up two groups ahead, outside the current and the next group.
       The idle-cycle assertion fired in 10 of 3,000 random blocks (seed 1,
       with the model fixed as in R24), and the ports matched the model.
     - low
     - Such a sig has only uncoded neighbors, so ``cabac_ctx_select`` takes
       it as a valid candidate with context increment 60 wherever its group
       lies.
     - ``test=blocks`` and ``test=stalls,seed=2,file=blocks.txt,rotate=1,bits_gap_max=150``
       (five directed blocks, and the seed set of 200 random blocks, four of
       which tripped the assertion before the fix), ``model/sweep.py`` (3,000
       blocks each of seeds 1 and 3, and 1,500 blocks of seed 2 with link
       stalls, none failing after the fix)
   * - R24 The model applied the SBT zero-out to transform-skip blocks (found
       by the random sweep of the model)
     - A 32x8 luma transform-skip block with ``sbt_mts`` set: the model coded
       columns 0 to 15 only, while the RTL decodes all 32 columns, as the
       interface specification requires. The state word differed, and so did
       every later block on that engine. The 3,000 random blocks held 14 such
       blocks, with 172 failing blocks in all.
     - medium
     - The model leaves transform-skip blocks out of the zero-out. The RTL
       was right.
     - ``model/tests/test_flags.py`` (seen to fail before the fix),
       ``test=blocks`` (32x8 and 4x32 luma transform-skip blocks with
       ``sbt_mts``)
   * - R25 A transform-skip group that closes without a stretch may map its
       levels against unmapped edges (found by reasoning)
     - A group left without a bypass stretch loads its rows at once, with no
       wait for the rows of the group before it, and maps its first column
       and row against the edge stores. If the neighbor's rows were not yet
       written, a store would still hold the nonzero flags left with the
       group, and a level equal to a predictor of 3 would decode as 1.
     - none
     - No fix is needed. A store holds the mapped levels at most 6 cycles
       after its group is left (load, four rows through the mapping, RAM
       write), while a group that closes without a stretch decodes all 16
       positions in pass 1, at least 15 regular bins after it is entered. No
       group of the same row or column lies between a group and its left or
       upper neighbor in the forward scan.
     - ``test=blocks``: 16x4, 8x8 and 16x8 luma transform-skip blocks whose
       groups close without a stretch and map against the group before, with
       levels below, equal to and above the predictor, that group closing
       without a stretch (16x4, 8x8) or with a remainder stretch (16x8); they
       pass
   * - R26 A stretch that ends at its first step and is followed directly by
       another stretch leaves ``stretch_phase`` at 1 (found by reasoning)
     - A stretch that starts at phase 0 sets the phase to 1 in its first
       cycle and, unlike a stretch at phase 1 or 2, does not clear it when it
       ends in that cycle. A stretch that followed directly would start at
       phase 1, skip its own lookup of the step after it and take the stale
       ``next_q[0]``.
     - none
     - No fix is needed, because the case cannot occur. A stretch follows
       another directly only where the budget runs out at the end of the
       group before (0, 0) in the regular scan, since transform skip decodes
       a coded-group flag between two stretches. The first stretch is then
       entered from a decode cycle whose outcome-0 candidate is the second
       stretch, which needs no context, so it starts at phase 1, and a
       stretch at phase 1 or 2 clears the phase when it ends. A stretch
       starts at phase 0 only after another stretch or after a decode that
       could not validate the step after it, and neither is followed by a
       second stretch.
     - ``test=blocks``: an 8x8 luma and a 16x16 Cr block in which the budget
       runs out at the last coefficient of group (0, 1), whose stretch of
       signs ends at its first step, followed directly by the stretch of
       group (0, 0); they pass. A trace of the sequencer, added for the check
       and not committed, showed that pair at phase 1 and no stretch that
       started at phase 0 and ended at its first step, in the block cases and
       in 540 random blocks.
   * - R27 ``clk_recon`` enters west of the FIFO column (release 1.0)
     - The pin of ``layout-5`` lies 20 um west of the centroid of the
       ``clk_recon`` registers, and the routed insertion delay reads 241.8 ps
       against the 241 ps derived for the outline.
     - low
     - The derivative puts the pin under the FIFO column, at 0.95 W.
     - ``clocks-2`` (three layouts with the pin moved); the derivative's clock
       tree check on ``quad-4``: 217.5 to 225.5 ps against 241 ps; the
       three-engine block's on ``layout-10``: 225.5 to 228.7 ps
   * - R28 A far macro clock feed breaks the clock transition limit (release
       1.0)
     - Where no tree net near a macro arrives early enough, the clock tree
       stage feeds its clock from up to 176 um away through a BUFx4, which
       read 102.6 ps at a clock gate copy on the placement of ``layout-6``.
     - medium
     - A feed farther than 50 um from its pin gets a BUFx12f and a BUFx8
       repeater halfway along the branch, switched on by the derivative's
       settings.
     - ``clocks-2`` (``layout-8`` met 70 ps); ``quad-4`` (eight far feeds)
       and its ``electrical`` check in ``signoff-7``
   * - R29 The loop's routed setup moves with the clock tree stage by more
       than the repair margin (release 1.0)
     - On one placement the routed setup came to +16.8, +9.8 and +0.9 ps as
       only the clock tree stage changed, against a 20 ps margin.
     - medium
     - The cause is the setup repair after the tree, which stops short of
       its margin wherever its start leads it; the clock arrivals move by
       under 5 ps. The derivative takes a 32 ps margin and a closing repair
       after the macro input buffers and hold repair.
     - ``clocks-3``; the derivative's routed layouts ``quad-3`` and
       ``quad-4`` (+7.7 and +9.9 ps at SS in the flow)
   * - R30 Three engines serve three of the four syntax engines (release 1.0)
     - The block decodes 2.55 Gbin/s against the 3.4 Gbin/s of four engines.
     - high
     - The four-engine derivative ``cabac_quad`` on an outline of its own.
     - ``quad-1``: ``block_mbin_per_s`` 3,438.9 on the derivative's workload
   * - R31 The 70 ps transition limit of the derivative's first layout
       buffers the regular-bin loop
     - Placed under its own constraints, the derivative's loop misses setup
       by 53.1 ps, with 9 to 13 buffers on its worst paths against 4 to 8 in
       the three-engine block; under 90 ps of data transition it misses by
       4.0 ps.
     - high
     - Placement and the clock tree stage repair against 90 ps on data nets,
       and the constraints' 70 ps holds from global routing on, where the
       transition repair meets it.
     - ``quad-1``; ``quad-3`` and ``quad-4`` (no pin over 70 ps in the flow),
       and the ``electrical`` and ``slack`` checks of ``signoff-7``
   * - R32 Mutant survivors rest on reasoning alone (release 1.0)
     - Eight mutants of the default draw and four of the second draw survive
       with no test, and the README argues that none changes a port.
     - low
     - A property proof for each that changes no output under the interface
       specification, with a variant that must fail.
     - ``tb/formal/README.rst``: ten of the twelve proved, 96 in part, 90
       of the default draw open
   * - R33 Routing takes pins over the transition limit that global routes
       met
     - On the derivative's first routed layout nine pins that had met 70 ps
       on global routes read 70.04 to 73.15 ps (``quad-2``).
     - medium
     - The transition repair on global routes keeps 10% of the limit in
       hand, and the routing stage repairs transitions on the extracted route
       wherever a pin is still over.
     - ``quad-3`` (no pin over), ``quad-4`` (two pins repaired on the
       extracted route)
   * - R34 A macro beside a fully gated unit is clocked from the trunk
     - Only trunk nets stand near engine 2's context RAMs in the derivative,
       and the near feeds clocked them 117 to 118 ps ahead of their
       registers, read clocks included (``quad-2``).
     - medium
     - A near feed that misses its target arrival by more than 20 ps gives
       way to a farther one, with the far feed's buffer and repeater
       (specification, section 15.6).
     - ``quad-3`` and ``quad-4``: read clocks between 6.7 ps behind and
       17.1 ps ahead of their registers
   * - R35 The tree builder's own leaves miss the derived insertion delays
     - On the derivative the tree builder hung the sparse ``clk_recon``
       registers on leaves of four to five, a level more than the
       derivation counts, and both trees missed their limits (``quad-3``:
       361.0 and 254.0 ps against 349 and 241 ps).
     - medium
     - Leaf clusters of at most 60 um in the derivative (specification,
       section 15.5).
     - ``quad-4``: 347.9 and 225.5 ps, own clock tree check passes
   * - R36 A repeater net's name breaks the sign-off extraction
     - The far feed's repeater nets kept the escapes of the brackets that the
       layout tool dropped from their names, and the timer could not read
       the extracted SPEF back (``signoff-6``).
     - high
     - Those nets are named without the brackets.
     - ``signoff-7``
   * - R37 Snapshots lost or taken stale under orders that the interface
       allows (found at the ports after release 1.0)
     - After a core reset the first row to start made every row below it
       count as started, so a save of a lower row wrote nothing and the
       restore after it waited for ever. A save of row s + 4 overwrote store
       s mod 2 while row s + 1 had still to restore from it, and a late save
       of row s overwrote the newer snapshot of row s + 4. A snapshot that
       no row restored stayed full, and its 8-bit tag matched a restore 256
       rows later.
     - high
     - A save takes whichever store is empty, a store is emptied when the
       row after its snapshot starts, and the row record counts from the
       highest row started (interface specification, section 3.4). This
       replaces the rule of R18.
     - ``test=config,file=snapshot.txt,rotations=3`` and
       ``test=stalls,seed=6,file=snapshot.txt`` (each case after its own
       core reset, numbers wrapping past 255), ``model/tests/test_snapshot.py``
   * - R38 Two stores cannot hold the snapshots of rows that run ahead of a
       slow row (review of R37)
     - Three links with rows dealt in turn, and every row but 4, 6 and 9
       starting a slice: the link of rows 2, 5 and 8 saves rows 5 and 8 while
       the save of row 3 is still to come on the link that also holds rows 6
       and 9. The save of row 3 finds both
       stores kept, and the rows that would empty them wait behind it.
     - medium
     - No fix in the block: two stores are the requirement. The interface
       specification states the syntax engines' rule (section 3.4, rule 4)
       and that rows dealt in turn and started in order never make a save
       wait.
     - Reasoning in section 3.4, ``model/tests/test_snapshot.py`` (a save
       waits while both stores are kept)
   * - R39 The rules of R37 left three outcomes unstated (review of R37)
     - A save whose next row starts while it waits ended without a write in
       the RTL but not in the text. An initialization that lets a link
       restore, sent for a row far below the rows in use, moved the record
       back. Two restores of one row number, and a reset during a restore,
       had no stated outcome.
     - low
     - The text follows the RTL for a waiting save, the initialization names
       a row that has already started, and sections 3.6 and 7 give the
       other outcomes.
     - Section 3.4, 3.6 and 7 text; ``test=config,file=snapshot.txt``

   * - R40 A row that saves twice hands the next row its first save (found
       at the ports after R37)
     - Row s saves, decodes three blocks and saves again before row s + 1
       starts. Under R37 the second save took the other store, and the
       restore of row s + 1 read store 0 whenever it held row s, so for an
       even row it took the older contexts. The two snapshots also held
       both stores, so a save of another row had to wait.
     - high
     - A save of a row whose snapshot is kept replaces it in the same store
       and does not wait (interface specification, sections 3.4 and 3.6).
     - ``test=config,file=snapshot.txt`` (an even and an odd row that save
       twice with blocks between), ``model/tests/test_snapshot.py``
   * - R41 The rules around R40 left four cases open (review of R40)
     - Two saves each waiting for a row queued behind the other met rule 4
       as written and waited until ``rst_core_n``. The second of two
       restores of one row was said to wait for a save that by section 3.4
       writes nothing. A save kept before ``rst_core_n`` counted for rule 3
       after it, though the reset empties the stores. The initialization
       before a first restore could start a row that another link was to
       restore.
     - medium
     - No change to the block. Rule 4 forbids any waiting save ahead of the
       rows that release a save, rule 3 counts only a save of the restore's
       own finished since the last reset, a save that the reset ended is sent
       again and a row that can no longer restore starts by initialization, section 3.6 gives the second restore's wait, and the
       initialization names a row 1 to 15 below the lowest row still to
       start (interface specification, sections 3.4 and 3.6).
     - Section 3.4 and 3.6 text; ``model/tests/test_snapshot.py`` (a save
       waits while both stores are kept)
   * - R42 The derivative's trees miss their limits on the repaired RTL
     - With 864 more flip-flops the tree builder made the derivative's
       ``clk_core`` tree one level deeper, and the routed trees reached
       363.6 and 245.9 ps against 349 and 241 ps (``quad-5``). The finish
       stage's repair swapped leaves under several gates for 2.2 ps and
       never reached ``clk_recon``.
     - medium
     - In the derivative the repair follows the clock path through the gates
       and swaps the buffer nearest the root first (specification, section
       15.5).
     - ``quad-6``: 345.5 and 234.9 ps, own clock tree check passes
