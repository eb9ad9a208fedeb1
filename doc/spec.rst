============================
Tabouret-CABAC specification
============================

1 Design
========

Tabouret-CABAC is the residual-coding CABAC decoder of the 8K video decoder.
The chip decodes wavefront rows in parallel with four CTU-row syntax engines,
and each of them owns one decoding engine in this block. A syntax engine hands
over a transform block as a descriptor that carries the arithmetic decoder
state, and streams the bitstream beside it. The engine decodes the block's
residual bins, returns the updated decoder state, and drains the levels to the
inverse quantizer, which runs on the reconstruction clock. A front shared by
all engines parses the configuration packets, initializes the contexts from a
table and keeps the wavefront snapshots.

Each engine decodes one context-coded bin or two bypass bins per cycle, so
the three engines of this release decode 2.55 Gbin/s of regular bins at
850 MHz (four would give the 3.4 Gbin/s of the plan). The probability
model is that of H.266, with two estimates per context that adapt at the
context's own two rates. Context selection covers the last position, the
coded-subblock flags, the four-state dependent-quantization machine, the
template sums over five decoded neighbors, and the transform-skip path. Level
assembly forms the Rice and Exp-Golomb remainders and the signs, with sign
hiding, into ping-pong level buffers.

The block is built flat as one level, ``cabac_top``, in the ASAP7 PDK. At
about 48,000 cells (plan estimate) and 15 to 23 macros, a flat block places and
routes in minutes, times the engine boundaries without budgets, and gives the
revision B ECO a single database. The RTL keeps the hierarchy of section 2.
``ENGINES`` is set once, after the first synthesis, to the count whose cell
total is nearest to the planned 48,000 (3 to 5 engines are accepted, with 15
to 23 macros). The first synthesis of the complete RTL (run record
``placement-2``) gave 128,234 cells for 3 engines, 167,750 for 4 and 200,072
for 5. After the rework of the level buffer and level assembly, the RTL gives
107,634 cells for 3 engines and 147,366 for 4 (run record ``placement-5``).
Three engines lie nearest to 48,000 in both syntheses, so ``ENGINES`` is 3,
with 15 macros. The engines remain about three times their planned size
(section 2).

Everything seen at the ports (port list, packet and word formats, handshakes,
ordering where requests meet, resets and error outcomes) is given in the
Tabouret-CABAC interface specification. The residual syntax follows ITU-T
H.266, clauses 7.3.11.11 and 7.3.11.12. The order of the residual syntax
elements in the regular and transform-skip modes, and the effect of the bin
budget on them, are also described in the thesis on the residual syntax
elements of VVC and their hardware generation, sections 3.2 and 3.3.

2 Units and pipeline
====================

Each engine (``cabac_engine``) contains the units of the first table of
section 2.1, and the front (``cabac_front``) those of the second. Every cell
that is not inferred sits behind a wrapper. ``cabac_ctx_ram``,
``cabac_level_ram``, ``cabac_init_ram`` and ``cabac_snap_ram`` wrap the
macros of section 5, ``cabac_clock_gate`` wraps the integrated clock gate,
and ``cabac_sync`` is the two-flop synchronizer.

A descriptor from ``cabac_link`` starts the residual sequencer. Context
selection and the context store supply one context per cycle to the
arithmetic decoder, whose bins go back to the sequencer and on to level
assembly. Finished groups go into the level buffer, which drains each
finished block through the coefficient FIFO. Configuration packets go to the
front, which reaches the context RAMs through the context store's front port
while the engine is idle.

The 5 cycles allowed from acceptance to the first regular bin are taken by
acceptance, descriptor decode, the read of the first candidates, the context
register and the bin itself.

2.1 Unit sizes
--------------

The sizes of the units were measured on the frozen RTL (section 12.1) by a
synthesis that keeps every module (``make units``, run record ``units-1``),
so each cell is counted in the unit whose RTL holds it, together with the
wrappers below it. Cells are standard cells without the macros, and area is
their area in um2 with plain flip-flops, before the scan swap. Every
flip-flop is a DFFHQN, whose only output is inverted, so most flip-flops
come with an inverter. The column without buffers and inverters leaves these
out. The plan's estimate of each unit stands beside its measurement.

.. include:: unit_sizes.rst

The block row of the last table is the planned size of the block, in place
of the plan's estimate of 47,000 cells and 11,000 flip-flops for four
engines. The layout takes the flat synthesis of the same RTL, which
``layout-3`` used and ``units-1`` repeated with the same result. It has the
same 13,069 flip-flops but 5,448 more cells (5.3%) and 556 um2 more area
(4.3%).

The difference is timing. With every module kept, synthesis maps each module
apart, so a path that crosses a unit border cannot be restructured as a
whole, and its estimate of the layout misses the core clock by 138 ps. The
flat synthesis misses by 22 ps on the same latest path, which runs from the
sequencer's descriptor register through level assembly into its working
levels. It spends the extra cells on speed. Cells other than buffers and
inverters rise by 5,335 and buffers and inverters by 113 only. SLVT cells
rise by 7,124 (31.7% of the cells against 26.4%), and wide AND-OR cells
(AO32, AO331, AO332) fall by 4,199 while two-input cells (AND2, OR2, AO21,
OA21, NAND2) rise by 6,417. The flat netlist keeps the unit names of its
registers but not of its logic cells, so its extra cells cannot be assigned
to units.

2.2 Growth over the plan
------------------------

An engine comes to about three times the 10,600 cells of the plan. The clock
accounts for little of it. With the core clock relaxed to 3,000 ps, the same
build gives 29,948 cells per engine, so the 850 MHz clock costs about 3,200
cells per engine, most of them in level assembly (run record ``units-1``).
The rest is logic that the regular-bin loop needs in parallel to decode one
bin per cycle, and registers that hold whole groups and group edges. The
causes for each unit that exceeds its estimate are given below. They come
from the unit's RTL and from the flip-flop counts by register of the same
synthesis.

.. table:: Causes of growth

   ==================  ==========================================================================
   Unit                Cause
   ==================  ==========================================================================
   Context store       The seven coded-subblock flag contexts and the six of bin 0 of the y prefix
                       are mirrored in 364 flip-flops (13 contexts of 28 bits), written through
                       from the engine and from the front. For each of the two candidates, the
                       index is compared with all 13 and with the last written context, and the
                       probability sum is formed, before the bin selects one.
   Context selection   The context index is formed five times in parallel, for the four
                       candidates of the read-ahead and for the anchor step. Template sums over
                       the edge registers are formed for all 16 positions of the current group at
                       once and for positions 14 and 15 of the next group. These are 18 sums of
                       five 3-bit neighbors, each with its excess sum beside it. Most flip-flops
                       are the level file (96) and the kept inner sums (78).
   Residual sequencer  The read-ahead forms the successors of two base steps for both outcomes of
                       the undecided bin, so the step transition is built four times, each time
                       giving an 85-bit step record with its read addresses and word conflicts.
                       The current step (85 bits) and the two next steps (170 bits) are 255 of
                       the flip-flops.
   Level assembly      Two bypass bins a cycle step a remainder twice in a chain, and the result is
                       written into any of 16 working levels of 16 bits. The Rice parameter reads
                       five template neighbors of the current item through 16-way selects of 6
                       bits. Each of the four transform-skip mapping stages compares a 16-bit
                       level with the larger of two neighbors and decrements it, and each row word
                       forms 2 \|level\| - 1 under dependent quantization and negates four
                       16-bit levels. The working levels with their flags (320 flip-flops) and
                       the output rows, which let the next stretch start while the rows are
                       written (304), are most of the flip-flops.
   Level buffer        The 16 edge stores of section 3.4 take 1,136 flip-flops. A row store holds
                       74 bits (columns 0 and 1, the upper bits of the transform-skip magnitudes,
                       their signs, the corner, the writer's position and a valid flag) and a
                       column store 68. The current and the next group each read them through an
                       8-way AND-OR select of 134 bits, with a bypass of the group just left, and
                       each store has three write sources (the group left, and the mapped rows and
                       columns of transform skip). The two coded-group maps take 128 flip-flops,
                       and the drain finds the next coded group with a 64-bit priority encoder.
   Coefficient output  The eight FIFO entries of 74 bits (64 data, 10 info) and the output register
                       take 666 flip-flops, and each entry has its own clock gate. The unit is 13%
                       over its estimate.
   Snapshot            The record of row starts (16 flags and the highest row started), the two
                       8-bit row tags and the arbitration of the engines' save and restore
                       requests make the unit 20% larger than its estimate.
   Pipeline registers  Each engine has its own registered write port into its context RAMs (64
                       data, 6 address, select and two half masks), 219 flip-flops for three
                       engines, beside the registered packets (138) and the returned read word
                       (64).
   ==================  ==========================================================================

The link interface, the arithmetic decoder, the configuration and the context
initialization stay below their estimates.

3 The regular-bin loop
======================

3.1 Read-ahead of one undecided bin
-----------------------------------

A regular bin is decoded in every cycle. Its probability pair comes from the
context register, and the next range and offset are registered at the end of
the same cycle, so no context RAM access lies between one bin and the next.
The RAM access alone takes about a fifth of the period (section 12.3), and
the RAM must be read before the bin that needs its word is known.

The read-ahead spans one undecided bin. While bin t-1 is decoded, the
sequencer prepares two read addresses for each context RAM, one for each
outcome of bin t-1, and the decoded value of bin t-1 picks one of them at the
address pins before the clock edge that ends its cycle. The two words read at
that edge hold every context that bin t+1 can need for either outcome of bin
t. In the next cycle bin t is decoded, and its value selects the context of
bin t+1 from the two words, or from the forwarding registers, into the
context register. A read-ahead over two undecided bins would need up to four
candidates per step, which two stored words cannot hold for every template.

Bypass bins are decoded two a cycle. The sequencer counts the context-coded
bins of a block against its budget of 1.75 bins per coefficient of the coded
region. When the budget is spent, the coefficients that follow are coded as
``dec_abs_level`` in bypass.

3.2 RAM A and RAM B
-------------------

The contexts are split between the two context RAMs by syntax element, so
that the two outcomes of a step lead to contexts in different RAMs. RAM A
holds the sig, last-position and coded-group contexts, and RAM B the gtx, par
and transform-skip sign contexts. The exact map is given in the interface
specification, section 4. The steps of pass 1 are listed below with their
candidates. None of them needs more than one word per RAM.

.. table:: Pass-1 steps

   ===========  ============================  ============================
   Bin decoded  Candidate in RAM A            Candidate in RAM B
   ===========  ============================  ============================
   sig          sig of the next coefficient   gt1 of the same coefficient
   gt1          sig of the next coefficient   par of the same coefficient
   par          none                          gt3 of the same coefficient
   gt3          sig of the next coefficient   none
   ===========  ============================  ============================

A few steps still have two candidates in one RAM. The change from the
last-position x prefix to the y prefix would be one of them, because bin 0 of
the y prefix is always a candidate. The six contexts that bin 0 of the y prefix
can use are therefore also held in registers, updated with every write to
them, so that step reads only the x-prefix candidate from RAM A. The other is
gt3 of a coefficient that is a template neighbor of the next one, which happens
at two positions of each group in the diagonal scan, (0, 1) before (0, 0) and
(3, 3) before (3, 2). Each remaining two-word step costs one idle cycle, and
section 4 lists them all.

3.3 Write-back and forwarding
-----------------------------

Each RAM word holds two contexts. The updated context is written back with
the macro's write mask driven per 32-bit half, so only its own half of the
word changes and the partner context keeps its latest value. The RAM models
return the old word for a read and a write of one address at the same edge.
The contexts written in the last two cycles are held in forwarding registers,
and a candidate whose index matches one of them is taken from there instead
of the RAM. A context used twice in a row thus costs no cycle.

3.4 Template sums and edge stores
---------------------------------

The template sums are formed one coefficient ahead. In the diagonal scan the
coefficient just decoded is a neighbor of the next one only at the two
positions of section 3.2. In the forward scan of transform skip it always is,
and the candidate pairs of that path cover it.

The neighbors in other groups come from edge stores, not from the level RAM.
Each engine has one store per group row and one per group column (8 of each).
Every group that is left writes the store of its row and the store of its
column, in the cycle after it is left, from the working levels of level
assembly. In the reverse diagonal scan the last group left in row y before
group (x, y) is its right neighbor, and the last group left in column x is its
lower neighbor, so the stores always hold the neighbors that the template
reads. A row store holds columns 0 and 1 of its group and the corner, which is
level (0, 0) of the group below it and covers the neighbor (x+1, y+1) of
position (3, 3). A column store holds rows 0 and 1. Each store keeps the
position of the group that wrote it, so a group not reached in this block
reads as zero and no clearing is needed. In the cycle in which a group is
written, its edges reach the current and the next group by a bypass.

In transform skip the stores hold column 3 and row 3 of the left and upper
groups, as 15-bit magnitudes with their signs. They hold nonzero flags when the
group is left and the mapped levels once its rows are written. Fifteen bits
hold 32,767, the largest level that a block can keep without error 3.

The edges are therefore ready at every group change, also after a run of
uncoded groups, so no group transition costs an idle cycle, and the level RAM
serves only the row writes and the drain.

4 Read-ahead steps and idle cycles
==================================

The decoding time of a transform block follows the rules below. The
reference model reports this count for every test case (``cycles=`` in the
case files), and the RTL must not take longer.

.. table:: Cycle rules

   ====  ======================================================================
   Rule  Statement
   ====  ======================================================================
   1     A regular bin takes one cycle.
   2     A bypass run takes one cycle per two bins, rounded up. A run is the
         two last-position suffixes together, one ``abs_remainder`` or
         ``dec_abs_level`` with its prefix and suffix, or all bypass-coded
         signs of one 4x4 group. The last-position suffixes are followed by
         one cycle without a bin, in which the context of the last
         coefficient, which depends on the suffixes, is read.
   3     The context of regular bin t+1 is read at the edge that ends the
         cycle of bin t-1. Its candidates are the contexts of bin t+1 for
         bin t = 0 and for bin t = 1, leaving out an outcome that leads to a
         bypass bin or to the end of the block. When the candidates in one RAM
         lie in two different words, one idle cycle comes before bin t+1.
   4     A context written back in the last two cycles is forwarded and costs
         nothing.
   ====  ======================================================================

No other step adds an idle cycle. The first regular bin after any other
bypass run, a group transition or the descriptor has its context read in the
cycles before it. While its bitstream words are offered at once, the state
word of a transform block is presented no later than the acceptance edge
plus the model's cycle count plus 9 cycles (5 to the first bin and 4 after
the last). For a block that ends with error code 3 the count runs to the bin
that ends the offending level. The bound also holds while ``iq_coef_ready``
is 0, because a packet is accepted only with a free level buffer and
decoding then waits for the bitstream alone. The testbench checks the bound
on every block that ends without an error, in every run without random
stalls.

In transform skip, a coded-group flag of 0 that leaves every group so far
uncoded, ahead of the last group, is followed directly by the sig at position
0 of the last group, which is coded by inference. Its left and upper
neighbors are uncoded, so its context is ``sig_coeff_flag`` increment 60
whatever the edge stores hold. It is therefore a valid candidate even where
its group is not yet the level buffer's next group, as at the first flag of
an 8x4 block or when it is looked up from the flag before (16x4 and 8x8
blocks, for example).

The table below is generated by the reference model, which enumerates every
reachable step of the regular and transform-skip paths with its candidates.
An assertion in ``cabac_resid_seq`` flags any idle cycle in pass 1 or at a
group transition that the table does not list. Random blocks of the model
are run through the testbench outside CI (``model/sweep.py``), and a seed set
of 200 of them is part of the block cases.

.. include:: readahead_steps.rst

5 Memories
==========

The block uses the ASAP7 platform macros listed below. The sizes are those of
the macro LEF views, and the power figures are those of the requirements at
850 MHz.

.. table:: Macros

   ==============  ======================  ============  =====  ==========================  ====
   Use             Macro                   Size (um)     Count  Ports                       mW
   ==============  ======================  ============  =====  ==========================  ====
   Context store   ``fakeregfile_64x64``   8.36 x 28.0   2E     read and write, own clocks  1.0
   Level buffer    ``fakeram_256x64``      16.72 x 42.0  2E     read or write               1.5
   Init table      ``fakeram7_256x32``     8.36 x 42.0   1      read or write               0.5
   Snapshot store  ``fakeregfile_128x64``  8.36 x 33.6   2      read and write, own clocks  1.0
   ==============  ======================  ============  =====  ==========================  ====

Each macro has a typical Liberty view only. Every timing and power figure that
rests on these views is an estimate, and sign-off derates the macros by 10%.
The platform's models of the register files have the wrong ports, so the
project has its own models of all four macros. In these models read data
appears after the edge that samples the read address and holds until the next
read, a read and a write of one address at the same edge return the old
word, and the write mask acts per bit.

The context RAMs hold the 256 contexts of an engine, two per 64-bit word, as
the context map of the interface specification (section 4) gives. A level RAM
holds one 32x32 region of 16-bit levels, with one row of a 4x4 group in each
word. A block wider or taller than 32 uses the top-left 32x32 region, since
H.266 zeroes the rest. A coded-group map of 64 bits beside each level RAM marks
the groups that were written, so a new block needs no clearing pass, and the
drain sends only the marked groups.

The init table holds one word per context with the init values and rates of
the three init types. Each snapshot store holds one full context set with its
tag (the number of the row that saved it) and a flag that the snapshot is
kept. A save replaces a kept snapshot of its own row, or else takes an
empty store, and a store is emptied when the row after its snapshot starts. Rows are numbered continuously across slices
and pictures. The save and restore rules are those of the interface
specification, section 3.4. The front keeps a record of the starts of the 16
rows up to the highest row started (an 8-bit row number and 16 flags), so
that a save for row s can tell whether row s + 1 has started.

6 Clocks and resets
===================

The two clocks are listed below.

.. table:: Clocks

   ==============  ===================================  ==============  ==================================
   Clock           Mode ``func``                        Mode ``shift``  Domain
   ==============  ===================================  ==============  ==================================
   ``clk_core``    850 MHz (1,176.5 ps)                 100 MHz         engines, front, FIFO write side
   ``clk_recon``   700 MHz (1,428.6 ps), asynchronous   100 MHz         FIFO read side, coefficient output
   ==============  ===================================  ==============  ==================================

No ASAP7 scan flop has an asynchronous reset, and every flip-flop of the block
is a scan flop. Each reset input therefore passes through a two-flop
synchronizer (``cabac_sync``) of its own domain, whose output
(``rst_core_port``, ``rst_recon_port``) clears the port registers. A third flop
delays it by one cycle into the reset of the control logic (``rst_core``,
``rst_recon``), which is synchronous. Datapath registers have no reset. The
port registers are held cleared while either signal is asserted, so the ports
and the logic behind them leave reset on the same edge, and no port accepts a
transfer while its logic is in reset.

Each reset must be held low for at least 8 cycles of ``clk_recon``, which is
11.5 ns or 9.7 cycles of ``clk_core``. A shorter pulse can fall between the
sampling edges of the slower domain and be missed.

A reset of one domain leaves the other domain running, with the outcome at
the ports that the interface specification gives in section 7.

Each coefficient FIFO has a request and acknowledge reset handshake between
the domains. A reset on either side raises a request, which the other side
synchronizes, answers and holds. Both pointers stay at zero, and every valid
and ready of the FIFO stays 0, until the acknowledgement has returned to the
side that asked. The handshake makes a short reset on one side visible to the
other and keeps the Gray pointers from jumping. The inverse quantizer drops a
partial block when it sees the first word of the next block.

Apart from the reset inputs, only the FIFOs cross between the clocks. Their
storage is written on ``clk_core`` and read on ``clk_recon``, their pointers
cross in Gray code with each bit through its own ``cabac_sync``, and the reset
handshake crosses through synchronizers in both directions.

7 Modes
=======

The block has two timing modes, ``func`` and ``shift``, and the constraints
name each clock after its port in both. In ``func`` mode ``scan_en`` is 0 and
the clocks run at 850 and 700 MHz. In ``shift`` mode ``scan_en`` is 1, both
clocks run at 100 MHz from the tester, and the resets are held inactive.

8 Floorplan
===========

8.1 Outline and bands
---------------------

The outline follows the data flow from the syntax engines on the west edge
to the inverse quantizer on the east edge. The core is a rectangle taller
than wide at 1.30:1, planned at about 149 x 194 um for four engines (section
12.1) and 173.8 x 226.0 um for the three engines of ``layout-3``. It is cut
into horizontal bands, one per engine, with engine 0 in the south band. The
front lies at mid-height, across the boundary of the two middle bands with
four engines and within the middle band with three, and the bands that hold
it are taller by its area (section 12.2).

Within a band the units lie from west to east in the order of the data: the
link registers against the west edge, the arithmetic decoder with the context
RAMs and context selection, level assembly, the two level RAMs, and the FIFO
with the output registers against the east edge. The sketch below shows the
arrangement.

::

   north +------------------------------------------------------+
         | se3 | arith ctx RAMs ctx select | asm | LVL LVL | iq3 |
         | se2 | arith ctx RAMs ctx select | asm | LVL LVL | iq2 |
         |     |  front (init, 2 snapshot) |                     |
         | se1 | arith ctx RAMs ctx select | asm | LVL LVL | iq1 |
         |     |        [keep-out]         |                     |
         | se0 | arith ctx RAMs ctx select | asm | LVL LVL | iq0 |
   south +----------- clk_core ----- scan ----- clk_recon ------+

8.2 Macros and the front
------------------------

Every macro is placed in N or FN orientation, with its pin edge (the left edge
in N, on M4) toward the logic that drives it. Two macros whose pin edges face
each other keep a channel of at least 10 um, and every level RAM keeps at least
2.5 um of halo within its band.

The front lies at mid-height, west of center, across the boundary between
bands 1 and 2. Two of its macros stand back to back with their pins facing
out, and the third faces the pins of one of them across a 10 um channel, so
the front's macros take about 35 x 47 um (section 12.2).

8.3 Keep-out and pins
---------------------

The keep-out for the chip's process and voltage monitor is 20 x 20 um. Its
lower-left corner lies at (0.30 W, 0.19 H) of the core, about (45, 37) um,
snapped to the placement grid. That puts it in the southwest quadrant, off the
center of the die and of the quadrant, across the boundary between bands 0
and 1, where it splits the macro channel between engines 0 and 1. It holds no
cell and no signal wire on M1 to M7. The M8 and M9 power mesh passes over it.

The pins of engine n lie within band n on M4 and M6, with the ``se_*`` pins on
the west edge and the ``iq_*`` pins on the east edge. Clocks, resets and scan
pins lie on the south edge, with ``clk_core`` at its middle and ``clk_recon``
toward the east, at 0.85 of the core's width, below the level RAMs of engine
0, 9.5 um west of the FIFO column (x 159.1 to 173.5 um). Under the FIFOs the
``clk_recon`` tree is about 26 ps shorter (run ``clocks-2``), but the layout
of revision A keeps the pin where it is. Each engine has 166 pins on the west
edge and 76 on the east edge, and the south edge has 37. The west pins of a
band, alternated between M4 and M6, stand about 0.54 um apart on each layer.

8.4 Room for revision B and other engine counts
-----------------------------------------------

The macro channels and the rows in front of macro pin edges keep room for the
hold buffers of revision B, and placement density in those regions must stay
below 75% after revision A.

With 3 engines the bands are taller and nothing else changes. With 5 engines
the bands are about 41 um high, lower than a level RAM with its halos, so the
level RAMs of adjacent bands are staggered in x and each overhangs its band.

9 Power grid
============

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and a mesh on M8
and M9. Over each macro, M5 straps of both rails every 1.08 um reach its M4
supply pins, since the 5.4 um pitch of the core grid left one strap of each
rail to a context RAM. Signals use M1
to M7 only. Each rail is fed from the chip's bumps over the block on a pitch
of 50 um per rail, which sign-off models as the points of the M9 straps under
each 16 um bump pad. The pads of both rails together are centred on the
die. The static drop of each rail is held to 3% of the SS supply, shared out
between the levels of the grid as section 12.5 derives. The mesh has 1.6 um
straps of each rail every 10.8 um on M8 and M9, so that every bump pad has
a strap of its rail under it.

10 Clock tree
=============

The ``clk_core`` tree starts at its south pin and runs a trunk up the middle
of the die on M6 and M7 with double spacing, tapping into each band. The
kit's width tables hold no double width on these layers (M6 allows 0.032,
0.16 and 0.288 um), and the router tapered a double-width trunk to the
minimum, so the trunk keeps the minimum width. The clock pins of the level RAMs, the init table and the snapshot
stores, and the write clocks of the context RAMs, are balanced about 40 ps
ahead of the registers around them. That lead meets the macros' 50 ps input
hold by clock arrival instead of hold buffers, and gives their read paths the
same 40 ps (section 12.4). The read clocks of the context RAMs are balanced
with the registers, because their read address is steered by the bin decoded
at the end of the cycle. Their seven read-address and enable pins get hold
buffers instead.

The tree builder would clock the macros from their units' clock gates over
long wires, up to 398 ps after their registers (run record ``layout-1``).
Each macro clock pin is therefore taken off the tree before it is built and
fed afterwards from the tree net whose arrival lies nearest to the mean of the
registers around the macro less its lead. A BUFx4 beside that net's driver
feeds a long wire to a BUFx8 beside the pin, with a copy of the unit's clock
gate in front of the BUFx8 where the unit has one. The tree net so carries
one small input per macro pin.

The ``clk_recon`` tree serves the 294 registers of the FIFO read sides and
the coefficient outputs along the east edge. Clock nets meet 70 ps
transition at SS, and the registers on port paths are balanced to within
30 ps of the mean arrival of their domain. Section 12.6 derives the
insertion delay and skew that each tree must reach, 318 ps and 25 ps for
``clk_core`` and 241 ps and 12 ps for ``clk_recon``.

Clock gates sit per engine unit (arithmetic and context, level assembly,
level buffer, drain) and in the front (initialization, snapshot). Each is a
``cabac_clock_gate`` with its test enable on ``scan_en``.

11 Test
=======

Full scan replaces every flip-flop. The 16 chains are stitched by location
after the first placement. Each chain stays within one clock domain, so no
lockup latch is needed, and no chain ends on the first stage of a
synchronizer. Fifteen chains run on ``clk_core`` with about 710 flops each,
and one on ``clk_recon`` with about 350 (plan estimates). At 100 MHz a load
of the longest chain takes about 7.1 us. A scan shift simulation on the
netlist pushes a pattern through every chain.

12 Sizes and margins
====================

12.1 Area and outline
---------------------

Starting utilization is the area of the standard cells and macros over the
core area less the keep-out, measured at the floorplan, with every flip-flop
counted as its scan flop:

.. math::

   U = \frac{A_{cells} + A_{macros}}{W H - A_{keepout}}

The macro area follows from the macro table of section 5. The cell area is
the plan's estimate of about 6,200 um2 with plain flip-flops, plus the larger
scan flop for each of about 11,000 flip-flops (SDFHx1 at 0.3645 um2 in place
of DFFHQNx1 at 0.2916 um2):

.. math::

   A_{macros} = 8 (8.36 \times 28.0) + 8 (16.72 \times 42.0)
              + 8.36 \times 42.0 + 2 (8.36 \times 33.6) = 8{,}403\ \mathrm{um^2}

   A_{cells} \approx 6{,}200 + 11{,}000 \times 0.0729 \approx 7{,}000\ \mathrm{um^2}

At U = 54% and an aspect ratio H / W = 1.30 the core is:

.. math::

   W H = \frac{7{,}000 + 8{,}403}{0.54} + 400 = 28{,}925\ \mathrm{um^2},
   \qquad W = \sqrt{28{,}925 / 1.30} = 149\ \mathrm{um},
   \qquad H = 194\ \mathrm{um}

Sized with plain flip-flops, the same outline would have started at 57%. The
table below holds the plan's figures and those of the synthesized RTL, from
which the flow sets the outline by the same formula. ``placement-2`` is the
first synthesis of the complete RTL and ``placement-5`` the last before RTL
freeze (run records in runs/).

.. table:: Area and outline

   =================  ===========  ===========  ===========  ===========  ===============  ===========
   Source             Cells        Flip-flops   Cell area    Macro area   Core W x H       U
                                                with scan    (um2)        (um)
                                                flops (um2)
   =================  ===========  ===========  ===========  ===========  ===============  ===========
   Plan estimate      47,000       11,000       7,000        8,403        149 x 194        54.0%
   ``placement-2``    167,750      14,246       20,576       8,403        203.96 x 265.14  54.0%
   ``placement-3``    150,593      15,062       19,041       8,403        198.50 x 258.12  54.0%
   ``placement-5``    107,634      13,000       14,389       6,531        173.56 x 225.72  54.0%
   RTL freeze         108,002      13,069       14,448       6,531        173.77 x 225.99  54.0%
   =================  ===========  ===========  ===========  ===========  ===============  ===========

The RTL is frozen at commit ``fda3095``, whose last change moved the
coefficient FIFO's entries into generate blocks of their own. Its synthesis
(``layout-3``) sets the outline above, inside a die of 175.93 x 228.15 um
(40,139 um2), which is frozen with it. From freeze on, the flow's settings
hold the outline as fixed figures (3,218 sites by 837 rows, with a 1.08 um
margin) rather than computing it from the synthesized area, so a later
netlist starts at whatever utilization results, which the floorplan check
reports. The die area is also a goal of the locked limits (at most
40,140 um2). From freeze on, an RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

The changes after freeze are listed below, each with the test that failed
before it. The first two were laid out in ``layout-5``, the next three,
found at the ports after release 1.0, in ``layout-10``, and the last in
``layout-11``. Those three add 648
registers, mostly in the 15-bit edge stores, so the fixed outline starts at
54.5% there.

.. table:: RTL changes after freeze

   ======================  ==========================================  ================================  ======
   Module                  Change                                      Failing test before it            Review
   ======================  ==========================================  ================================  ======
   ``cabac_ctx_select``    The first sig of a transform-skip group     ``test=blocks`` (directed         R23
                           that is coded by inference, two groups      blocks and the seed set of
                           ahead or before the level buffer holds      random blocks), through the
                           the block's groups, is a valid candidate    idle-cycle assertion of
                           with context increment 60, since all its    ``cabac_resid_seq``
                           neighbors are uncoded.
   ``cabac_coef_out``      ``wr_ready`` is the registered room flag    ``make bench-fifo``, a word       R20
                           and the inverse of the reset hold, and the  taken at the edge at which the
                           push is the write handshake itself.         FIFO enters its reset hold
   ``cabac_snapshot``      A save takes an empty store, a store        ``test=config`` with              R37
                           empties when the row after its snapshot     ``snapshot.txt``: hangs and a
                           starts, and the row record counts from the  stale snapshot
                           highest row started (interface
                           specification, section 3.4).
   ``cabac_level_buf``,    The edge stores and level assembly carry    ``test=errors`` with              none
   ``cabac_level_asm``,    transform-skip levels in 15 bits, not 12    ``levels.txt``: predictors held
   ``cabac_ctx_select``    saturated at 4,095.                         at 4,095
   ``cabac_level_asm``     The range check doubles the whole level     ``test=errors`` with              none
                           under dependent quantization (19 bits).     ``levels.txt``: error code 3
                                                                       missed at 262,275
   ``cabac_snapshot``      A save of a row whose snapshot is kept      ``test=config`` with              R40
                           replaces it in the same store (interface    ``snapshot.txt``: an even row
                           specification, section 3.4).                that saves twice hands the first
                                                                       save to the next row
   ======================  ==========================================  ================================  ======

12.2 Band heights
-----------------

The cell area of the flat synthesis, 14,448 um2 with scan flops (section
12.1), is shared out in proportion to the measured areas with scan flops of
section 2.1. An engine then needs 4,644 um2 of cells and 1,873 um2 of
macros, 6,517 um2 in all. The front, with the reset synchronizers of the top
level, needs 515 um2 of cells and 913 um2 of macros, 1,428 um2 in all. At 54%
across the 173.77 um width of the core these take:

.. math::

   h_{engine} = \frac{6{,}517}{0.54 \times 173.77} = 69.45\ \mathrm{um}, \qquad
   h_{front} = \frac{1{,}428}{0.54 \times 173.77} = 15.22\ \mathrm{um}, \qquad
   h_{keepout} = \frac{400}{173.77} = 2.30\ \mathrm{um}

The sum is 3 x 69.45 + 15.22 + 2.30 = 225.87 um, against a core height of
225.99 um. The floorplan sets the bands by the macros instead. The middle
band grows by the area of the front's macro block with its halos (40.08 x
47.0 um), which is 10.84 um of height, and the three bands share the rest
equally. Each engine band is thus 2.27 um taller than its cells need, and
the front's cells take 4.38 um of band 1 beyond the height that it adds. The
keep-out lies wholly in band 0 (y = 42.93 to 62.91 um). The bands and the
density that the shares above give them are listed below, from the
floorplan record of ``units-1``, which the fixed outline makes equal to that
of ``layout-3``.

.. table:: Bands

   ====  ================  ======  ========  ========  =======
   Band  y (um)            Height  Keep-out  Content   Density
                           (um)    (um2)     (um2)
   ====  ================  ======  ========  ========  =======
   0     0 to 71.72        71.72   399       6,517     54.0%
   1     71.72 to 154.27   82.56   0         7,945     55.4%
   2     154.27 to 225.99  71.72   0         6,517     52.3%
   ====  ================  ======  ========  ========  =======

The front's macro block is 35 um wide, being two 8.36 um macros back to back,
a 10 um channel and the third 8.36 um macro. It is 47 um high, the 42 um init
table with 2.5 um of halo on each side, and is centred at mid-height
(y = 113.0 um) in band 1.

12.3 Timing budgets
-------------------

The budgets below hold at SS, 0.63 V, 100 C, with a 5% late derate on data
paths, 35 ps setup uncertainty, and 5 ps hold uncertainty (10 ps in revision
B). Hold is checked at FF as well. The arithmetic takes a register's
clock-to-Q as 65 ps and its setup as 20 ps, a macro's setup as 50 ps derated
by 10% to 55 ps, and a macro's read access as 218 ps derated to 240 ps. The
macro figures rest on typical-only views and are estimates.

.. table:: Timing budgets

   ===========================  ===============  ==========================================
   Path                         Budget           Arithmetic
   ===========================  ===============  ==========================================
   Bin to context register      about 1,000 ps   1,176.5 - 65 - 20 - 35 = 1,056.5 ps, and
                                                 1,056.5 / 1.05 = 1,006 ps, about 40 LVT
                                                 inverter delays of 24 ps
   Bin to context RAM address   about 900 ps     1,176.5 - 65 - 55 - 35 = 1,021.5 ps, and
                                                 1,021.5 / 1.05 = 973 ps, less one address
                                                 mux stage and the wire to the macro pin
   Context RAM to register      840 ps after     1,176.5 - 240 - 20 - 35 = 881.5 ps, and
                                the access       881.5 / 1.05 = 840 ps for the select by
                                                 the decoded bin
   Register to other RAM input  935 ps           1,176.5 - 65 - 55 - 35 - 40 = 981.5 ps,
                                                 and 981.5 / 1.05 = 935 ps
   Other RAM to register        878 ps after     1,176.5 + 40 - 240 - 20 - 35 = 921.5 ps,
                                the access       and 921.5 / 1.05 = 878 ps
   ``se_*`` input or output     591.5 or 546.5   1,176.5 - 530 - 35 - 20, or - 65 for
                                ps               an output
   ``iq_*`` input or output     673.6 or 628.6   1,428.6 - 700 - 35 - 20, or - 65 for
                                ps               an output
   ===========================  ===============  ==========================================

The external budgets of 530 ps on the ``se_*`` links and 700 ps on the
``iq_*`` links leave no room for logic at the block edge, so every ``se_*``
and ``iq_*`` port is registered at the pin. The external delays are referred
to the mean clock arrival of their domain, so the insertion delay cancels at
the ports. Only the skew of a port register against that mean, at most 30 ps
(section 10), comes off the budget, which leaves an ``se_*`` output at least
516 ps for the wire from its register to the pin.

Two kinds of path are bounded by ``set_max_delay`` instead of being timed
between clocks. The Gray pointers and the data of the FIFOs get 1,176 ps with
``-ignore_clock_latency`` and no hold check, so that a pointer bit and the
data it guards arrive within one period of the faster clock. The reset inputs
get 1,176 ps to their synchronizers.

Long paths are fixed in the RTL until placed timing at SS, with scan flops,
clock gates, derates and uncertainty, is within 5% of the period (59 ps).
Flops, clock buffers and most logic are LVT. Synthesis and timing repair
take SLVT logic cells on late paths, and RVT or delay cells serve as hold
buffers. SLVT cells must stay at or below 32% of the cells of the routed
layout. After routing, the SLVT cells with the most setup slack go back to
their LVT twins, which have the same footprint, until the share is 28%, and
each swapped cell keeps 30 ps of slack. Timing repair already runs at
placement, on placement estimates with ideal clocks, and again after scan
stitching, so that the placed figure is the one that the clock trees start
from.

12.4 Hold and transition margins
--------------------------------

The 40 ps clock lead of the macros lets the clock-to-Q of the launching
register cover their 50 ps input hold. Without it, about 1,400 macro input
pins would each need about 4 hold buffers. At the area of a BUFx2 (0.073 um2)
these would take about 410 um2, or 5.8% of the cell area, against a hold
buffer limit of 8% (560 um2) in revision A and 10% (700 um2) in revision B.

Every macro input (5 fF) is driven by a register or buffer of at least x2
drive, placed within a few um of the pin. An x1 scan flop driving such a pin
reaches about 79 ps at SS, over the 70 ps limit of revision B, so the x2 rule
keeps the macro inputs out of the revision B ECO.

12.5 IR drop budget
-------------------

The static drop limit is 3% of the SS supply of 0.63 V, or 18.9 mV per rail.
The block is flat, so the whole limit belongs to its own grid. It is shared
out between the levels of the grid as listed below.

.. table:: IR drop budget

   ==================  =====  =======
   Grid level          Share  Drop
   ==================  =====  =======
   M8 and M9 mesh      0.8%   5.0 mV
   M5 to M7 straps     0.7%   4.4 mV
   Rails and vias      1.5%   9.5 mV
   Total               3.0%   18.9 mV
   ==================  =====  =======

The macros draw 6 x 1.5 + 6 x 1.0 + 2 x 1.0 + 0.5 = 17.5 mW with 3 engines.
With 40 to 60 mW of logic and clock (plan estimate) the block draws 57.5 to
77.5 mW, which is 1.5 to 2.0 W/mm2 over the 0.0392 mm2 core of
``placement-5`` and up to about 123 mA per rail at 0.63 V. Sign-off took
80.0 mW for the routed layout of ``layout-3`` and measured 1.94% of drop on
VDD and 2.52% on VSS, both at cells beside a context RAM. Before the mesh
pitch was halved and the macro straps were added, the same block dropped
5.30% and 5.55% (run record ``signoff-1``).

12.6 Clock insertion delay and skew
-----------------------------------

The insertion delay of a clock is the latest late arrival at SS, with the
5% late derate, at any register clock pin, and its skew is that arrival less
the earliest one. Macro clock pins are not counted, since section 10 places
them ahead of the registers on purpose. The figures below are derived from
the outline, the clock pins, the spread of the registers, the RC values of
the kit's RC script and the LVT Liberty tables at SS.

The registers of each clock were measured on the routed database of
``layout-3``, as listed below. The distance D is the Manhattan distance from
the clock pin to the farthest register.

.. table:: Clock pins and registers

   ===================  =========================  =========================
   Figure               ``clk_core``               ``clk_recon``
   ===================  =========================  =========================
   Pin (x, y)           (87.2, 0.0) um on M5       (149.6, 0.0) um on M7
   Registers N          12,775                     294
   Behind a clock gate  11,764, under 60 gates     222, under 3 gates
   Spread in x          1.3 to 173.5 um            159.1 to 173.5 um
   Spread in y          1.2 to 226.9 um            2.3 to 226.7 um
   Centroid             (88.3, 114.0) um           (170.2, 97.5) um
   Distance D           313 um                     251 um
   ===================  =========================  =========================

A balanced tree gives every register the same number of stages, so the
insertion delay is that of the path to the farthest register. The path has
one buffer level for each fourfold branching down to leaves of 16
registers, so that a clock of N registers has L buffer levels. The first
n\ :sub:`d` of them also carry the clock across the die, one for every
100 um. A clock gate, and the buffer that the tree builder puts behind every
gate, add two stages:

.. math::

   L = 1 + \left\lceil \log_4 \frac{N}{16} \right\rceil, \qquad
   n_d = \left\lceil \frac{D}{100\ \mathrm{um}} \right\rceil

   T = 1.05 \left[ t_p + n_d\, t_d + (L - n_d - 1)\, t_l + t_f + t_g + t_{gb} \right]

A stage of 100 um keeps the slew at its far end near 40 ps, within the
54 ps that the tree builder aims at under the 70 ps limit. The stage delays
are taken at an input slew of 30 ps, with the Elmore delay of the wire from
the kit's RC values (M7: 12.5 ohm and 0.147 fF per um, M6: 11.9 ohm and
0.176 fF, M3: 36.3 ohm and 0.154 fF). The router takes the upper levels of
the trees to M6 and M7, which hold 98% of the wire of the first three levels
of ``clk_core`` in ``layout-3``. The stages are listed below.

.. table:: Clock tree stages at SS

   ==============  ==============================================  =======  =======  =======
   Stage           Cell and load                                   Cell ps  Wire ps  Sum ps
   ==============  ==============================================  =======  =======  =======
   t\ :sub:`d`     BUFx12f, 100 um of M7 and two BUFx12f inputs    29.7     14.9     44.6
                   (19.2 fF)
   t\ :sub:`l`     BUFx12f, 20 um of M6 and four BUFx12f inputs    26.5     2.6      29.1
                   (12.6 fF)
   t\ :sub:`f`     BUFx12f, 20 um of M3 and 16 register clock      25.4     3.8      29.2
                   pins of 0.46 fF (10.5 fF)
   t\ :sub:`g`     ICGx5 into one BUFx16f (2.8 fF)                 27.9              27.9
   t\ :sub:`gb`    BUFx16f behind the gate, loaded as t\ :sub:`l`  28.2     2.6      30.8
   t\ :sub:`p`     BUFx2 drive of the constraints into the root                      7.5
                   buffer at the pin (``layout-3``)
   ==============  ==============================================  =======  =======  =======

With these figures the two clocks come to:

.. math::

   T_{core} = 1.05\,(7.5 + 4 \times 44.6 + 29.1 + 29.2 + 27.9 + 30.8)
            = 1.05 \times 302.9 = 318\ \mathrm{ps}
            \qquad (L = 6,\ n_d = 4)

   T_{recon} = 1.05\,(7.5 + 3 \times 44.6 + 29.2 + 27.9 + 30.8)
             = 1.05 \times 229.2 = 241\ \mathrm{ps}
             \qquad (L = 4,\ n_d = 3)

The ``clk_recon`` registers are few, but they stand along the whole east
edge, up to 227 um from the south pin, so distance and not fanout sets its
delay. The 150 ps first expected in the plan left that spread out.

The skew has three parts. The tree builder balances to within a few ps of
its own estimate (7.4 ps for ``clk_core`` and 1.4 ps for ``clk_recon`` in
``layout-3``). Leaves of 8 to 24 registers differ by 3.7 ps in the delay of
their BUFx12f, and the registers on one leaf net see 0 to 3.8 ps of its
wire, 7.5 ps together. Last, the tree is balanced on the M5 values that the
flow gives clock wires, while the router puts the upper levels on M6 and M7,
where a 100 um stage has 10.4 ps less wire delay, and the leaves on M2 to
M4. Two paths whose trunks differ by one stage, with buffers standing in for
wire on the shorter one, therefore move about 10 ps apart once routed.
``clk_core`` so comes to about 25 ps. The ``clk_recon`` branches run side
by side up the east edge with nearly equal trunks, which leaves about
12 ps. The project's clock tree check holds every routed layout to the
limits below. The finish stage keeps each clock 2 ps inside its figure:
while the latest register lies closer to it, the LVT buffer nearest that
register on its clock path takes its SLVT twin, which has the same
footprint, so that no wire changes.

.. table:: Derived clock tree limits at SS

   =============  ==============  =========
   Clock          Insertion (ps)  Skew (ps)
   =============  ==============  =========
   ``clk_core``   318             25
   ``clk_recon``  241             12
   =============  ==============  =========

Both skews lie within the 30 ps by which sign-off lets a port register stray
from the mean arrival of its domain.

13 Revision B
=============

Revision B raises the hold uncertainty to 10 ps and tightens the maximum
transition of nets other than clocks to 70 ps. It is an ECO script on the
routed database of revision A that adds, resizes or moves cells (at most 3% of
the instances moved), adds no flip-flop, and leaves the clock tree and the
macros as they are. Revision A ships unchanged, so both routed databases are
delivered, and every other target of revision A holds for revision B.

13.1 Constraints
----------------

The constraints of revision B (``constraints/revb/``) are generated from
those of revision A by a script beside them. Each mode's file differs only in
the two lines below, and the build stops while a committed copy differs from
the generator's output.

.. table:: Constraint changes of revision B

   ============================  ==========  ==========
   Constraint                    Revision A  Revision B
   ============================  ==========  ==========
   Hold uncertainty, all clocks  5 ps        10 ps
   Maximum transition, nets      90 ps       70 ps
   Maximum transition, clocks    70 ps       70 ps
   ============================  ==========  ==========

13.2 ECO steps
--------------

The ECO reads revision A's routed database with its extracted parasitics at
both corners, then the constraints of revision B. It repairs transition and
load with ``scan_en`` free, then hold at FF and SS, padding only the
endpoints below the hold margin. Hold repair sizes or buffers a path only
where setup slack remains. The cells that the repairs added, resized or moved
are legalized while every other cell is locked in place. Revision A's fill
cells go back wherever no changed cell now stands, and new fill closes the
gaps. The wires of every net with a changed pin are removed and routed again
among the untouched wires, after which the layout is extracted and timed
again. The ECO runs on four threads, whatever the caller sets, so that a
rerun gives the same layout.

13.3 ECO margins
----------------

The transition repair aims 5% under the limit, at 66.5 ps. On revision A the
flow found 58 pins over 70 ps, the worst at 84.8 ps, and none of them a macro
input (section 12.4), so the margin adds few repairs. It covers the
difference between the flow's extraction of the rerouted nets and that of
sign-off, which was not measured for transitions on revision A. After the
ECO of run ``eco-1`` the flow read the worst transition as 66.3 ps and
sign-off as 65.8 ps.

The hold repair aims 5 ps above the new uncertainty. During repair the
rerouted nets are timed on estimates. Revision A's routing stage keeps 10 ps
for such estimates, which read hold at FF up to 8 ps better than extraction
over a whole global route. The nets of an ECO are few and short, with a
buffer next to its load, so half of that margin is kept. At FF the flow read revision A's hold within 0.1 ps of sign-off
(+7.8 ps against +7.9 ps, run ``layout-3``). Revision A already meets the new
uncertainty with +2.8 ps at FF and +11.9 ps at SS, so the margin decides how
many endpoints are padded (2 at FF below 5 ps, 930 below 10 ps). In run
``eco-1`` the flow read the worst hold at FF as +5.2 ps both on estimates
and after extraction, and sign-off read +5.0 ps.

At most 3% of revision A's 141,902 standard cells, or 4,257, may move. Taps,
fill and macros are not counted in this base, which makes it the strictest
reading of the limit.

14 Reference model and verification
===================================

A Python reference model (``model/``) comes before the RTL. It contains a
bit-exact encoder and decoder of the H.266 residual coding, regular and
transform skip, with context initialization, dependent quantization and sign
hiding, and the step enumeration of section 4. Its own tests cover the step
enumeration and a round trip through encoder and decoder. The encoder writes
the test bitstreams and expected results into ``tests/cases/``, and its
generator is committed with them.

The self-checking top-level testbench is written from the specifications by
an author other than the RTL's. It runs in Verilator, in at most 12 runs that
together take under 40 seconds. The runs are listed below.

.. table:: Testbench runs

   ======================  ====================================================
   Run                     Coverage
   ======================  ====================================================
   ``test=workload``       sustained traffic on every engine, throughput and
                           regular-bin efficiency, activity for power
   ``test=stalls,seed=1``  random stalls on every link
   ``test=late_bits``      a bitstream word that arrives after its descriptor,
                           with both clocks at 1,176.5 ps, where a block that
                           finds its engine's coefficient path empty must
                           reach ``iq_coef_valid`` at the same ``clk_recon``
                           edge after its state word on every engine
   ``test=blocks``         sparse and dense large blocks, back-to-back small
                           blocks, budget exhaustion, transform skip, sign
                           hiding, small blocks whose last-position prefix
                           waits for bitstream in the stall run with long
                           gaps
   ``test=config``         init, save and restore in both arrival orders, a
                           picture's last row, a slice start; with
                           ``snapshot.txt``, each after a core reset: a first
                           start above rows still to start, a kept snapshot
                           beside a later and a late save, a snapshot 256
                           rows old, and rows that save twice, with and
                           without blocks between the saves, whose next row
                           must restore the second save
   ``test=errors``         each error case of the interface specification,
                           blocks whose last bit closes a word ahead of bins
                           that take no bit, and (from ``levels.txt``)
                           transform-skip predictors above 4,095 and levels
                           from 32,767 to 262,278 with and without dependent
                           quantization
   ``test=reset_core``     ``rst_core_n`` alone in mid-traffic at its minimum
                           width, a restore after it, an access in the first
                           cycle after it
   ``test=reset_recon``    ``rst_recon_n`` alone in the same way
   ======================  ====================================================

The workload keeps every engine busy with back-to-back transform blocks (QP 22
to 32, 8x8 to 32x32). Each link decodes one CTU row, which starts with its
slice settings and initialization and takes blocks until the link has 4,500
regular bins. The row's save follows its second block. Transform skip is
chosen for a fifth of the blocks up to 16x16 and for no larger block, and a
third of the blocks are chosen sparse, with few nonzero levels. The
three-engine case set (``tests/cases/workload.txt``) has 24 to 30 blocks per
row, 79 in all, of which 10 use transform skip and 34 are sparse. The
four-engine set is balanced further (section 15.7) and has 17 to 33 blocks
per row, 104 in all, of which 10 use transform skip and 44 are sparse. The
syntax-engine side offers its next word at once and the coefficient side is
always ready. At least 75% of the bins are context coded, 82.8% in the
three-engine set and 82.0% in the four-engine set.

The run prints ``FIGURE engine_mbin_per_s N``, where N is the mean of the
engines' figures. An engine's figure is the bins of both kinds that it
decodes, divided by the core cycles from its first transform-block
descriptor accepted to its last state word taken, times the clock frequency
in MHz. Sign-off reads it as ``bench_engine_mbin_per_s`` and requires at
least 850. The run also prints
``FIGURE regular_bin_efficiency_pct``, the share of cycles with a regular
bin, counted without the bypass cycles and the 9 cycles of latency allowed
per block.

The project's own scripts check the targets that the sign-off command does
not measure, among them the utilization of section 12.1, the hold-buffer and
SLVT shares, the scan shift and a four-state reset simulation.

15 Four-engine derivative
=========================

The derivative ``cabac_quad`` serves all four syntax engines of the chip at
3.4 Gbin/s. Its RTL is that of ``cabac_top`` with ``ENGINES`` = 4, under a
top module of its own name (``rtl/cabac_quad.sv``), so that its views can't
be taken for the three-engine block. Function, interfaces, clocks, modes,
latencies and port budgets are those of the sections above. It is laid out
on an outline of its own, from its first layout to revision B's hold
uncertainty and transition limit, with no ECO.

15.1 Targets
------------

The derivative's targets and their sources are listed below. The locked
limits of the derivative hold the sign-off command's bars.

.. table:: Targets of the derivative

   ===================================  ===================  ==========================================
   Target                               Value                Source
   ===================================  ===================  ==========================================
   Engines, macros                      4, 19                requirements, sections 1 to 3
   Throughput per engine                at least 850 Mbin/s  locked limits (``bench_engine_mbin_per_s``)
   Throughput of the block              at least 3,400       locked limits (``bench_block_mbin_per_s``)
                                        Mbin/s
   Hold uncertainty                     10 ps                requirements, revision B
   Max transition, every net            70 ps                requirements, revision B
   Setup uncertainty, port budgets      as section 12.3      requirements
   Hold buffers                         at most 8% of cell   requirements, revision A
                                        area
   SLVT share of cells                  at most 32%          requirements
   Static IR drop per rail              at most 3%           requirements
   Die area                             at most 52,700 um2   locked limits (``die_area_um2``)
   Clock insertion and skew             section 15.5         derived here
   ===================================  ===================  ==========================================

15.2 Outline
------------

The outline follows the rule of section 12.1 for the four-engine netlist
that the flow uses, which is synthesized at maximum effort (run record
``quad-1``): 143,130 cells with 17,337 flip-flops, 19,101.8 um2 of cells
with every flip-flop counted as its scan flop, and 19 macros of 8,403.5 um2.

.. math::

   W H = \frac{19{,}101.8 + 8{,}403.5}{0.54} + 400 = 51{,}336\ \mathrm{um^2},
   \qquad W = \sqrt{51{,}336 / 1.30} = 198.72\ \mathrm{um},
   \qquad H = 258.33\ \mathrm{um}

Rounded up to the placement grid this was 3,680 sites by 957 rows, a core
of 198.72 x 258.39 um, and with the 1.08 um margin a die of 200.88 x
260.55 um (52,339 um2). The first synthesis, at high effort, had 18,948.1
um2 of cells and gave 3,670 sites by 955 rows; it missed the clock by 78 ps
by its own estimate, against 39 ps at maximum effort.

The repairs after release 1.0 added 864 flip-flops to the derivative, and
its netlist on the RTL of ``fa7895f`` has 151,728 cells with 18,201
flip-flops and 20,192.9 um2 of cells counted as above (run record
``quad-5``). At 54% the same rule asks for 53,357 um2 of core, and the die
would exceed the 52,700 um2 of the locked limits. The outline is therefore
the largest grid rectangle of about 1.3:1 whose die stays within that
limit: 3,688 sites by 961 rows, a core of 199.152 x 259.470 um and a die of
201.312 x 261.630 um (52,669 um2), on which the netlist starts at 55.8%.
The flow's settings of the derivative hold these figures.

The units of the derivative, from its build that keeps every module at
maximum effort (``make quad-unit-sizes``), are given below. One engine has
32,437 cells, 2.1% fewer than in the three-engine block's build at high
effort (33,129, section 2), with the same 4,105 flip-flops.

.. include:: unit_sizes_quad.rst

15.3 Floorplan
--------------

The floorplan script of section 8 lays out the derivative unchanged, from
the engine count that it finds by query. The four bands, engine 0 in the
south, are listed below from the floorplan record. Bands 1 and 2 share the
front's macro block, which stands at mid-height on the west side.

.. table:: Bands of the derivative

   ====  ==================  ======
   Band  y (um)              Height
   ====  ==================  ======
   0     0 to 62.50          62.50
   1     62.50 to 129.74     67.23
   2     129.74 to 196.97    67.23
   3     196.97 to 259.47    62.50
   ====  ==================  ======

The keep-out stands at (59.72, 49.41) to (79.70, 69.39) um of the core, that
is (0.30 W, 0.19 H), across the boundary of bands 0 and 1 in the southwest
quadrant. Engine n's pins lie within band n on the west and east edges.
``clk_recon`` enters on the south edge at 0.95 W (x = 191.2 um of the die),
under the FIFO column, where its registers have their centroid (x = 193.0
um).

15.4 Power and IR drop
----------------------

The macros draw 8 x 1.5 + 8 x 1.0 + 2 x 1.0 + 0.5 = 22.5 mW. The
three-engine block drew 80.2 mW at SS on its workload (``signoff-3``) over a
core of 0.0392 mm2, or 2.05 W/mm2. The derivative's engines take four thirds
of that block's power and the front the same, which gives about 105 mW over
a core of 0.0513 mm2, the same density. The grid keeps the pitch of section
9 and its feed points follow the new outline, one bump pad per rail every
50 um, so the drop is expected near the three-engine block's 1.91% and 2.50%.
The sign-off IR check on the routed layout of ``quad-4`` read 2.26% on VDD
and 2.57% on VSS (run ``signoff-7``), within the 3% limit, so the grid was
kept. Both figures rest on the macros' typical views and are estimates.

15.5 Clock insertion delay and skew
-----------------------------------

The method of section 12.6 gives the derivative's limits from its own clock
pins and registers, measured on the stitched placement of ``quad-1``.

.. table:: Clock pins and registers of the derivative

   ===================  =========================  =========================
   Figure               ``clk_core``               ``clk_recon``
   ===================  =========================  =========================
   Pin (x, y)           (99.5, 0.0) um             (190.8, 0.0) um
   Registers N          16,946                     391
   Spread in x          1.2 to 198.3 um            160.5 to 198.3 um
   Spread in y          1.1 to 259.2 um            1.1 to 256.5 um
   Distance D           357 um                     264 um
   Levels L, n_d        7, 4                       4, 3
   ===================  =========================  =========================

.. math::

   T_{core} = 1.05\,(7.5 + 4 \times 44.6 + 2 \times 29.1 + 29.2 + 27.9 + 30.8)
            = 1.05 \times 332.0 = 349\ \mathrm{ps}

   T_{recon} = 1.05\,(7.5 + 3 \times 44.6 + 29.2 + 27.9 + 30.8)
             = 241\ \mathrm{ps}

``clk_core`` has one buffer level more than in the three-engine block, since
N / 16 = 1,059 exceeds 4^5. The skews keep the reasoning of section 12.6,
25 ps and 12 ps. The project's clock tree check holds the derivative's
routed layout to 349 ps and 25 ps for ``clk_core`` and to 241 ps and 12 ps
for ``clk_recon``.

With its own leaf clusters the tree builder missed both limits (run
``quad-3``: 361.0 ps and 254.0 ps). It hung the ``clk_recon`` registers,
which stand sparsely along the FIFO column, on leaves of four to five, at
a path depth of 7 to 8 against the four levels to the gate that the
derivation counts. The derivative's trees are therefore built with leaf
clusters of at most 60 um, about the height of one engine's FIFO column in
its band, which takes one level out of the ``clk_recon`` tree and sharpens
the edges at the registers from 53 ps to 42 ps (run ``quad-4``).

On the repaired RTL the derivative has 17,810 registers on ``clk_core``,
and the tree builder made that tree one level deeper (run ``quad-5``:
363.6 ps and 245.9 ps). The latest registers then lie under many leaves of
several level assembly gates, and a leaf's SLVT twin moves only its own
few registers. The finish stage's repair therefore starts at the root in
the derivative: it follows the latest register's clock path through the
clock gates to the port and gives the LVT buffer nearest the root its SLVT
twin first, which moves every register below that buffer. The routed
layout then meets both limits, as listed below (run ``quad-6``, late
arrivals at SS with the 5% derate).

.. table:: Routed clock trees of the derivative

   =============  ==============  =========  =============
   Clock          Insertion (ps)  Skew (ps)  Limits (ps)
   =============  ==============  =========  =============
   ``clk_core``   322.0 to 345.5  23.5       349 and 25
   ``clk_recon``  228.2 to 234.9  6.7        241 and 12
   =============  ==============  =========  =============

15.6 Macro clocks
-----------------

The macro clock pins are fed as in section 10. Beside the front, engine 2's
context RAMs have only trunk nets near them, since the registers around them
are all gated, and the nearest feeds clocked them 117 to 118 ps ahead of
their registers, read clocks included (run ``quad-2``). The derivative
therefore lets a farther tree net feed a pin wherever the best near one
misses the pin's target arrival by more than 20 ps, half the lead. Such a
feed drives its branch through a BUFx12f, with a BUFx8 repeater halfway, as
section 10 describes for far feeds. On the routed layout of ``quad-4``
eight feeds are far, and the leads are listed below.

.. table:: Macro clock leads of the derivative (run ``quad-4``)

   =====================================  =====  ===========  =============
   Pins                                   Count  Lead wanted  Lead, routed
   =====================================  =====  ===========  =============
   Level RAMs, init table, snapshot       21     40 ps        24.1 to 62.9
   stores and context RAM write clocks
   Context RAM read clocks                8      0 ps         -6.7 to 14.7
   =====================================  =====  ===========  =============

A feed can only take the arrival of a tree net, and the nets near a pin
differ by about one buffer stage, so the lead comes within a stage of its
aim, not onto it. For the derivative the lead is therefore restated as 40
ps within 25 ps for the pins of the first row and 0 ps within 25 ps for the
read clocks. The lead serves the macros' input hold, which the sign-off
timing checks judge at FF with hold buffers where the lead is short, and
the read paths, which they judge at SS. Both are met on this layout.

15.7 Testbench
--------------

The testbench runs on ``cabac_quad`` from the derivative's own design
description, whose bench define ``CABAC_QUAD`` makes it instantiate
``cabac_quad`` with four engines and read the four-engine case set in
``tests/cases/quad/`` (``model/gen_cases.py --engines 4``). Every scenario
gives the fourth link traffic of its own. In the workload every link's first
block waits until all links are initialized, and each link is filled up to
the busiest link's estimated decoding cycles, so that the four engines
decode over the whole span. Besides the figures of section 14 the workload
prints ``FIGURE block_mbin_per_s``: the bins of both kinds that the four
engines decode, over the core cycles from the first transform-block
descriptor accepted on any engine to the last state word taken on any
engine, times the clock frequency in MHz. Sign-off reads it as
``bench_block_mbin_per_s`` and requires at least 3,400.

15.8 Repair targets
-------------------

The derivative's constraints carry 70 ps of transition on every net from the
first layout. Under that limit the repair of placement buffered the
regular-bin loop and left it 53 ps short, against 4 ps under 90 ps (run
``quad-1``). Placement and the clock tree stage therefore repair data paths
against 90 ps, and the constraints' 70 ps holds from global routing on,
where the transition repair meets it. The setup repair keeps a 32 ps margin
and repairs setup and hold once more at the end of the clock tree stage,
since the loop's routed setup moved by up to 22.7 ps between two clock tree
stages of one placement and the gated branches of an engine drift 9.5 ps
apart once routed (run ``clocks-3``). The first routed layout (``quad-2``)
met setup by 5.7 ps at SS and hold by 8.9 ps at FF in the flow, with nine
pins up to 3.2 ps over 70 ps, which had met the limit on global routes. The
transition repair on global routes therefore keeps 10% of the limit in hand
(63 ps), twice the largest step that routing took, and the routing stage
repairs transitions once more on the extracted route wherever a pin is still
over, with an incremental route. In ``quad-4`` that repair found two pins
and brought them under 70 ps, and the flow's routed setup and hold came to
+9.9 ps and +8.7 ps.
