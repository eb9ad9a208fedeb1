=======================================
Tabouret-CABAC interface specification
=======================================

Tabouret-CABAC decodes the residual-coding syntax of H.266 for the CTU-row
syntax engines of the decoder, one link per engine. This document gives everything that is seen at the ports of
``cabac_top`` and of the four-engine derivative ``cabac_quad``: the port
list, the packet and word formats, the handshakes, the ordering rules where
requests meet on one resource, the resets and the error outcomes. It is
written so that a testbench can be built from it alone.

``E`` is the parameter ``ENGINES``: 3 in ``cabac_top`` and 4 in
``cabac_quad``. Engine ``n`` uses bit ``n`` of every one-bit link signal and
slice ``[W*n +: W]`` of a ``W``-bit bus. Bit 63 of a 64-bit word is its most
significant bit. Both blocks behave alike on every link, and everything
below holds for each engine of either.

1 Ports
=======

The port list follows. Every ``se_*`` and ``iq_*`` port is driven by or
captured in a register at the pin.

.. table:: Ports of ``cabac_top``

   =======================  ======  =========  ===========  =========================================
   Port                     Width   Direction  Clock        Function
   =======================  ======  =========  ===========  =========================================
   ``clk_core``             1       in                      core clock, 850 MHz
   ``clk_recon``            1       in                      reconstruction clock, 700 MHz
   ``rst_core_n``           1       in         async        core reset, active low
   ``rst_recon_n``          1       in         async        reconstruction reset, active low
   ``se_desc_valid``        E       in         clk_core     packet offered
   ``se_desc_ready``        E       out        clk_core     packet accepted
   ``se_desc_data``         64E     in         clk_core     packet (section 3)
   ``se_bits_valid``        E       in         clk_core     bitstream word offered
   ``se_bits_ready``        E       out        clk_core     bitstream word accepted
   ``se_bits_data``         64E     in         clk_core     bitstream word, first bit in bit 63
   ``se_state_valid``       E       out        clk_core     state word offered
   ``se_state_ready``       E       in         clk_core     state word taken
   ``se_state_data``        32E     out        clk_core     state word (section 5)
   ``iq_coef_valid``        E       out        clk_recon    coefficient word offered
   ``iq_coef_ready``        E       in         clk_recon    coefficient word taken
   ``iq_coef_data``         64E     out        clk_recon    four levels (section 6)
   ``iq_coef_info``         10E     out        clk_recon    framing and position (section 6)
   ``scan_en``              1       in                      scan shift enable, 0 in functional mode
   ``scan_in``              16      in                      scan chain inputs
   ``scan_out``             16      out                     scan chain outputs
   =======================  ======  =========  ===========  =========================================

In the RTL the scan chains are not yet stitched, so ``scan_out`` is tied to 0
and ``scan_in`` is unused. ``scan_en`` drives the test enable of every clock
gate.

``cabac_quad`` has the same ports with ``E`` = 4, four links on the west
edge and four on the east edge. The widths of its buses are listed below.

.. table:: Bus widths of ``cabac_quad``

   ============================================================  =====
   Ports                                                         Width
   ============================================================  =====
   ``se_desc_valid``, ``se_desc_ready``, ``se_bits_valid``,      4
   ``se_bits_ready``, ``se_state_valid``, ``se_state_ready``,
   ``iq_coef_valid``, ``iq_coef_ready``
   ``se_desc_data``, ``se_bits_data``, ``iq_coef_data``          256
   ``se_state_data``                                             128
   ``iq_coef_info``                                              40
   ============================================================  =====

2 Handshakes
============

A transfer takes place on a rising clock edge at which both ``valid`` and
``ready`` are 1. A source that raises ``valid`` keeps it and its data stable
until the transfer. ``ready`` may rise and fall at any time and does not
depend on ``valid`` or on the data of the same cycle. The block's own data
outputs (``se_state_data``, ``iq_coef_data`` and ``iq_coef_info``) also hold
their value while their ``valid`` is 0, outside a reset of their domain.

2.1 Packet link
---------------

An engine accepts a packet (``se_desc_ready`` = 1) only when all of these
hold:

* the engine is idle, which means that the state word of its previous packet
  has been presented on ``se_state_*``, and that this state word has been taken;
* one of its two level buffers is free;
* at least one bitstream word is buffered;
* the core domain is out of reset.

When all of these hold, ``se_desc_ready`` rises within 16 cycles.

Every packet, configuration packets included, gives exactly one state word.
Packets on one link are handled one at a time and in order, so the state words
of a link come in the order of its packets. A context initialization, save or
restore holds the link until it has finished, so the next packet sees its
result.

The condition on the bitstream holds for configuration packets too. The
syntax engine therefore offers the word that holds the next unread bit before
it offers any packet. Configuration packets leave the bitstream buffer as it
is.

2.2 Bitstream link
------------------

The engine buffers up to two words beside its 64-bit decoding window.
``se_bits_ready`` is 1 in every cycle in which fewer than two words are
buffered, also while the engine is idle, except while the state word of a
transform block waits to be taken and while a reset holds the port at 0
(section 7). Words are consumed from bit 63 down to bit 0.

The bitstream of a transform block starts with the word that holds its first
unread bit. The descriptor gives the position of that bit within the word
(``bit_offset``, 0 for bit 63). When a transform block ends, the state word
reports in ``unread_bits`` how many of the bits that the engine accepted it did
not consume, counting the bits of the first word before ``bit_offset`` as
consumed. A word taken at the clock edge that loads the state word is
counted in ``unread_bits``. From the next cycle, while the state word waits to
be taken, ``se_bits_ready`` is 0, and every buffered bit is discarded.

``se_bits_ready`` can be 1 again in the cycle after the edge at which the state
word is taken. A word that the syntax engine offered before then and that was
not taken must therefore be withdrawn or replaced at that same edge, by the
word that holds the next unread bit, which the syntax engine finds from
``unread_bits``. This is the one case in which a source may lower ``valid``, or
change its data, without a transfer.

A missing bitstream word stalls decoding; it is not an error. The engine
waits for a word in any cycle in which fewer than 6 bits of its window are
unread and no word is buffered, also where the next bin would need fewer
(a regular bin consumes at most 6 bits, since the LPS range is at least 4).
The syntax engine therefore offers at least one word after the last word that
holds slice data, and keeps offering words until the last block's state word
has been taken. Their content is ignored, and their bits count in
``unread_bits`` like any other. A block whose ``bit_offset`` is 59 or more
starts with fewer than 6 bits in its first word, so its 5-cycle first-bin
latency holds only if the next word is buffered by the cycle of the first
bin, which a syntax engine that offers its words without gaps ensures.

Of the words after the last word that holds slice data, the engine needs at
most the first to finish the last block. That word is needed when the last
bins of the block start with fewer than 6 bits of the last word unread, and
the block then waits for it.

2.3 Coefficient link
--------------------

The words of one transform block leave in the order given in section 6. The
inverse quantizer may hold ``iq_coef_ready`` at 0 for any time. The words of
one engine leave in the order of its transform blocks.

3 Packets
=========

The packet's opcode is in bits 63:60. Fields not listed are reserved and must
be 0; the engine ignores them.

.. table:: Opcodes

   ======  =====================  =========================================
   Opcode  Packet                 Action
   ======  =====================  =========================================
   0       transform block        decode one residual block
   1       slice settings         store slice QP, init type and tool enables
   2       initialization         load all 256 contexts from the init table
   3       save                   copy the contexts to a snapshot store
   4       restore                load the contexts from a snapshot store
   5       init-table write       write one word of the shared init table
   6-15    none                   error code 4
   ======  =====================  =========================================

3.1 Transform block descriptor (opcode 0)
-----------------------------------------

The descriptor fields are listed below.

.. table:: Descriptor

   ========  ====================  ============================================
   Bits      Field                 Meaning
   ========  ====================  ============================================
   63:60     opcode                0
   59:58     ``c_idx``             0 luma, 1 Cb, 2 Cr; 3 is an error
   57:55     ``log2_width``        log2 of the block width, 2 to 6
   54:52     ``log2_height``       log2 of the block height, 2 to 6
   51        ``transform_skip``    the block uses transform skip
   50        ``bdpcm``             the block uses BDPCM (transform skip only)
   49        ``sbt_mts``           ``sps_mts_enabled_flag`` and ``cu_sbt_flag`` are 1
   48:40     ``range``             arithmetic decoder range, 256 to 510
   39:31     ``offset``            arithmetic decoder offset, below ``range``
   30:25     ``bit_offset``        position of the next unread bit in the first word
   ========  ====================  ============================================

A block codes only the coded region of H.266 (``log2ZoTbWidth`` by
``log2ZoTbHeight``), and the levels outside it are zero. A side of 64 is coded
as 32. With ``sbt_mts`` set, a luma block (``c_idx`` 0) whose width is 32 and
whose height is below 64 has a coded width of 16, and a luma block whose
height is 32 and whose width is below 64 has a coded height of 16. The
last-position binarization and the context-coded-bin budget follow the coded
region. The transform skip residual coding syntax has no zero-out, so
``sbt_mts`` is ignored for a block decoded by it, as ``bdpcm`` is ignored
without ``transform_skip``. As in H.266, ``transform_skip`` is allowed only
when both sides are at most 32, and the outcome of a transform-skip block
with a side of 64 is free.

The block is decoded by the residual coding syntax of ITU-T H.266, or by its
transform skip residual coding syntax when ``transform_skip`` is 1 and
``ts_residual_coding_disabled`` is 0. The first
regular bin is decoded at most 5 clock cycles after the descriptor is accepted,
and the state word is presented at most 4 cycles after the last bin.

3.2 Slice settings (opcode 1)
-----------------------------

.. table:: Slice settings

   ========  ===============================  ===================================
   Bits      Field                            Meaning
   ========  ===============================  ===================================
   59:54     ``slice_qp``                     SliceQpY clipped to 0 to 63
   53:52     ``init_type``                    0 to 2; 3 is an error (code 6)
   51        ``dep_quant``                    dependent quantization is used
   50        ``sign_hiding``                  sign data hiding is used, ignored
                                              while ``dep_quant`` is 1
   49        ``ts_residual_coding_disabled``  transform-skip blocks use the
                                              regular residual coding
   ========  ===============================  ===================================

The settings are kept per engine and apply to every later packet on that link.
A packet with ``init_type`` 3 changes nothing. After ``rst_core_n`` all fields
are 0.

3.3 Initialization (opcode 2)
-----------------------------

The initialization packet carries the number of the CTU row that it starts,
which the snapshot rules of section 3.4 use.

.. table:: Initialization

   ========  ==========  ============================================
   Bits      Field       Meaning
   ========  ==========  ============================================
   59:52     ``row``     row number, 0 to 255 (section 3.4)
   ========  ==========  ============================================

Every context of the engine is set from the init table, using the engine's
``slice_qp`` and ``init_type``, by the initialization process for context
variables of H.266:

* ``slope = init_value >> 3``, ``offset = init_value & 7``;
* ``pre = Clip3(1, 127, (((slope - 4) * (slice_qp - 16)) >> 1) + offset * 18 + 1)``;
* the short-window estimate is ``pre << 3`` (10 bits), the long-window estimate
  ``pre << 7`` (14 bits), and the rate index is the table's ``shift_idx``.

Context words that the context map leaves unused are written as an
initialization of init value 0 and rate index 0. After the first
initialization on a link, restores on that link are allowed.

3.4 Save and restore (opcodes 3 and 4)
--------------------------------------

.. table:: Save and restore

   ========  ==========  ============================================
   Bits      Field       Meaning
   ========  ==========  ============================================
   59:52     ``row``     row number, 0 to 255
   ========  ==========  ============================================

Rows are numbered in decoding order, continuously across slices, tiles and
pictures, modulo 256. The syntax engines give every CTU row that starts with
an initialization or a restore the next number, so the first row of a picture
follows the last row of the one before. Rows of a picture without wavefront
parallel processing that start with neither take no number. A row starts
with one initialization or one restore, which carries its number, and has
started once that packet has finished.

There are two snapshot stores, shared by all engines. Each holds one full
context set and the number of the row that saved it. A snapshot is kept from
its save until the row after it starts, by restore or by initialization, and
the store is then empty.

* Save for row ``s``: ends without a write as soon as row ``s + 1`` has
  started, since no row needs the snapshot. Until then a save for a row whose
  snapshot is kept replaces that snapshot in the same store, and does not
  wait for an empty store. Any other save waits for an empty store, and the engine's 256
  contexts are then copied into it (store ``s mod 2`` when both are empty).
  If row ``s + 1`` starts before the copy ends, the store is left empty.
* Restore for row ``r``: waits until a store holds the snapshot of row
  ``r - 1``, then copies it into the engine's contexts. Row ``r`` has then
  started.
* Initialization for row ``r``: row ``r`` has started when it has finished.
  An initialization for a row that has already started changes no snapshot
  and no record.
* A restore that arrives before the link's first initialization since
  ``rst_core_n`` ends at once with error code 5, changes no context and starts
  no row. A link that is to restore first sends an initialization for a row
  that has already started, or, while no row has started since the reset,
  for a row 1 to 15 numbers below the lowest row that any link is still to
  start, so that the initialization starts no row that another link must
  restore. The row of the failed restore must still start.

The front records which rows have started since ``rst_core_n``. Let ``h`` be
the row started last among those that lie 1 to 128 numbers above the ``h``
before it (the first row to start after ``rst_core_n`` sets ``h``). Rows
``h - 15`` to ``h`` are recorded one by one, rows ``h - 127`` to ``h - 16``
count as started, and rows ``h + 1`` to ``h + 128`` have not started. Before
the first start no row has started.

The syntax engines must keep to four rules, or a save or restore can wait
until ``rst_core_n`` or take a wrong snapshot:

1. No row starts while a row 16 or more numbers below it is still to start,
   because that row would count as started.
2. The save for row ``s`` ends before row ``s + 129`` starts.
3. Every restore has a save of its own of the row before it, finished since
   the last ``rst_core_n``. A save that the reset ended is sent again. A row
   that was to restore from a snapshot kept at the reset, or whose restore
   the reset ended, starts by initialization instead.
4. A save that finds both stores holding kept snapshots of other rows waits
   until the row after one of them starts. Neither of those rows may be
   queued behind a waiting save on any link, or two waiting saves can hold
   each other's rows.

When rows are dealt to the engines in turn and each row starts after the row
before it, as in a wavefront without slice or tile starts, rules 1, 2 and 4
hold with at most five engines, and no save waits. A row that begins a slice
or tile starts with an initialization and can start ahead of the rows before
it. The syntax engines then keep to rules 1 and 4 themselves.

A waiting save or restore holds its link but not the front, which serves the
other links meanwhile. Bit 51 of these packets is reserved and ignored.

3.5 Init-table write (opcode 5)
-------------------------------

.. table:: Init-table write

   ========  ================  ==============================================
   Bits      Field             Meaning
   ========  ================  ==============================================
   59:52     ``address``       context index, 0 to 255 (section 4)
   29:20     init type 2       ``shift_idx`` in 29:26, ``init_value`` in 25:20
   19:10     init type 1       ``shift_idx`` in 19:16, ``init_value`` in 15:10
   9:0       init type 0       ``shift_idx`` in 9:6, ``init_value`` in 5:0
   ========  ================  ==============================================

The init table is one memory for all engines. Its content is undefined after
power-up and is not changed by either reset. It must be written before the
first initialization.

3.6 Requests that meet
----------------------

Several links can ask for the shared front in one cycle. The outcomes are:

.. table:: Outcomes of concurrent requests

   =============================================  ==================================================
   Requests                                       Outcome
   =============================================  ==================================================
   initializations on several links               served one after the other; the order is free
   init-table writes on several links             served one after the other; the order is free, so
                                                  two writes to one address leave either value
   init-table write during another link's         the order is free: the initialization reads the
   initialization                                 old or the new word of each address
   saves and restores on several links            served one after the other in a free order; each
                                                  follows the rules of section 3.4
   two restores for one row number                the first served takes the snapshot and starts the
                                                  row, so a later save of the row above writes
                                                  nothing, and the other waits until ``rst_core_n``
                                                  (rule 3)
   two saves for one row before the next row      the later save replaces the earlier one, and a
   starts                                         restore served after both takes the later save's
                                                  contexts; a restore served between them takes the
                                                  earlier save's and starts the row, so the later
                                                  save writes nothing
   =============================================  ==================================================

4 Context map
=============

Each engine has 256 contexts in two memories of 64 words, two contexts a word.
Context index ``i`` lies in memory A for ``i < 128`` and memory B otherwise,
in word ``(i mod 128) >> 1``, in bits 31:0 for even ``i`` and 63:32 for odd
``i``. The index of a context is the base of its syntax element plus the
ctxInc that H.266 assigns to the bin, taken without the init-type offset.

.. table:: Context map

   ============================  ======  =====  ===========
   Syntax element                Count   Base   Memory
   ============================  ======  =====  ===========
   ``sig_coeff_flag``            63      0      A
   ``last_sig_coeff_x_prefix``   23      63     A
   ``last_sig_coeff_y_prefix``   23      86     A
   ``sb_coded_flag``             7       109    A
   unused                        12      116    A
   ``abs_level_gtx_flag``        72      128    B
   ``par_level_flag``            33      200    B
   ``coeff_sign_flag``           6       233    B
   unused                        17      239    B
   ============================  ======  =====  ===========

A context word holds the short-window estimate ``p0`` in bits 9:0, the
long-window estimate ``p1`` in bits 23:10 and the rate index ``shift_idx`` in
bits 27:24. Bits 31:28 are 0. The update after a bin follows the state
transition process of H.266, with ``shift0 = (shift_idx >> 2) + 2`` and
``shift1 = (shift_idx & 3) + 3 + shift0``.

5 State word
============

.. table:: State word

   ========  =================  =================================================
   Bits      Field              Meaning
   ========  =================  =================================================
   8:0       ``range``          decoder range after the block's last bin
   17:9      ``offset``         decoder offset after the block's last bin
   25:18     ``unread_bits``    accepted bits that the block did not consume
   26        ``error``          the packet ended with an error
   29:27     ``error_code``     with ``error`` 1: table below
   30:27     ``flags``          with ``error`` 0: LFNST and MTS flags, table below
   31        ``config``         0 for a transform block, 1 for every other packet,
                                an unknown opcode included
   ========  =================  =================================================

For a configuration packet and for a packet that ends with an error, bits
25:0 other than ``error`` are 0, and bit 30 is 0.

The flags tell the syntax engine whether it parses ``lfnst_idx`` and
``mts_idx`` after the residual. The residual coding syntax of H.266 (clause
7.3.11.11) sets the variables below to 0 from the block's last position and
coded subblocks. A flag is 1 when this block sets its variable to 0. The
syntax engine sets each variable to 1 at the start of a coding unit and
clears it for every block whose flag is 1. A transform-skip block decoded by
the transform skip residual coding syntax, and a configuration packet, give 0
in every flag.

.. table:: Flags of a transform block

   ====  ==============================================
   Bit   The block sets to 0
   ====  ==============================================
   27    ``LfnstDcOnly``
   28    ``LfnstZeroOutSigCoeffFlag``
   29    ``MtsDcOnly``
   30    ``MtsZeroOutSigCoeffFlag``
   ====  ==============================================

.. table:: Error codes

   ====  ==================================  ============================================
   Code  Cause                               Outcome
   ====  ==================================  ============================================
   1     illegal descriptor: ``c_idx`` 3,    no bin decoded, no word drained, bitstream
         or a log2 size outside 2 to 6       buffer discarded
   3     a level whose magnitude exceeds     the block ends at that level; no word of the
         32,767                              block is drained; bitstream buffer discarded
   4     unknown opcode                      nothing changes
   5     restore before the link's first     no context changes, no row starts
         initialization
   6     slice settings with init type 3     no setting changes
   ====  ==================================  ============================================

The last position of a block cannot lie outside its coded region, since the
binarization of H.266 bounds it, so no error is defined for it.

6 Coefficient words
===================

A transform block drains as the rows of its coded 4x4 groups. A group is coded
when its ``sb_coded_flag`` is 1, signalled or inferred. The groups leave in
raster order of the coded region (group row by group row, from the top left),
and each group as its rows 0 to 3. Groups that are not sent are zero.

.. table:: ``iq_coef_data``

   ========  ==========================================
   Bits      Content
   ========  ==========================================
   15:0      level at column 0 of the row, two's complement
   31:16     level at column 1
   47:32     level at column 2
   63:48     level at column 3
   ========  ==========================================

.. table:: ``iq_coef_info``

   ========  ==========================================
   Bits      Content
   ========  ==========================================
   0         first word of the block
   1         last word of the block
   4:2       group column, 0 to 7
   7:5       group row, 0 to 7
   9:8       row within the group
   ========  ==========================================

The levels are the values of TransCoeffLevel of H.266. With dependent
quantization each level is ``(2 * AbsLevel - (QState > 1 ? 1 : 0))`` with its
sign, as the residual coding syntax gives it.

7 Resets
========

Each reset input is asynchronous, active low, and must be held for at least 8
cycles of ``clk_recon`` (11.5 ns). A reset of one domain leaves the other
running.

While a domain is in reset, and until its synchronizer has released, every
``ready`` and ``valid`` output of that domain is 0, so no transfer takes place.
The outputs are 0 from the third rising edge of the domain's clock after the
reset input falls, and can rise again from the fourth rising edge after it
rises. The first transfer after a reset can take place in the cycle after the
outputs come back.

The table below gives these edges for each port. E\ :sub:`k` is the k-th
rising edge of ``clk_core`` after ``rst_core_n`` changes, R\ :sub:`k` the
k-th rising edge of ``clk_recon`` after ``rst_recon_n`` changes, and
C\ :sub:`k` the k-th rising edge of ``clk_recon`` after E\ :sub:`3` of a
falling ``rst_core_n``. An output that is 1 in the cycle before its closing
edge still makes a transfer at that edge if the other side is ready.

.. table:: Port edges at a reset

   ===============  ==================================  ==============  ================================  ==============================================
   Reset            Outputs                             0 from          1 again from                      Transfer at the closing edge
   ===============  ==================================  ==============  ================================  ==============================================
   ``rst_core_n``   ``se_desc_ready``,                  E\ :sub:`3`     E\ :sub:`4` after the rise        the packet is ended without a state word, the
                    ``se_bits_ready``,                                  (``se_bits_ready`` exactly        bitstream word is discarded with the buffer, and
                    ``se_state_valid``                                  there, ``se_desc_ready`` once a   the state word is taken; a state word that is
                                                                        word is buffered)                 not taken is withdrawn
   ``rst_core_n``   ``iq_coef_valid``                   C\ :sub:`3`     with the next block's first word  the word is the next of its block; a word that
                                                                                                          is not taken is withdrawn with the rest of
                                                                                                          its block
   ``rst_recon_n``  ``iq_coef_valid``                   R\ :sub:`3`     R\ :sub:`4` after the rise at     the word is the next of its block; a word that
                                                                        the earliest                      is not taken is dropped with its block
   ===============  ==================================  ==============  ================================  ==============================================

These edges hold in simulation. In silicon a synchronizer that samples a
changing input can resolve one cycle later, so each edge can come one cycle
of its clock later, and C\ :sub:`3` one cycle of each clock later, since
its path crosses two synchronizers. The ``se_*`` ports do not change at
``rst_recon_n``, and decoding goes on while a level buffer is free.

``rst_core_n`` alone ends every transform block and configuration packet in
progress without a state word, empties the bitstream buffers, frees both level
buffers, empties both snapshot stores, clears the row record of section 3.4 and
the per-link initialization flags, and sets the slice settings to 0. The init
table and the engines' context memories keep their content, so a transform
block may follow the reset without an initialization and decodes with the
contexts it left. A reset during an initialization or restore leaves each
context word of that engine old or new, so its next block needs an
initialization or restore first. The
coefficient FIFOs are emptied by the handshake below; the inverse quantizer
discards a partial block when it sees the next block's first word.

``rst_recon_n`` alone empties the coefficient FIFOs. The core side sees it at
D\ :sub:`3`, the third rising edge of ``clk_core`` after R\ :sub:`3` of the
falling ``rst_recon_n``, which in silicon can come one cycle of each clock
later. On each engine the block whose drain has begun by D\ :sub:`3` is
dropped. A block's drain begins once the block has finished and the block
before it has passed its last word to the FIFO. Every block whose drain
begins later, including one that finishes while the reset is held, drains in
full once the FIFO's reset handshake has ended.

Each FIFO between the domains has a reset handshake, and a pointer never
jumps while the other side can read it:

1. A reset on one side raises its request. That side stops its FIFO access
   (its ``valid`` or ``ready`` is 0) and keeps its pointer as it is.
2. The other side synchronizes the request, stops its own FIFO access, clears
   its pointer to 0 and raises its answer.
3. When the answer has come back, the requesting side clears its pointer to 0.
   It lowers its request once its reset has ended and the answering side's
   pointer, as synchronized, reads 0.
4. The answering side lowers its answer and resumes when the request is low
   and the requester's pointer, as synchronized, reads 0.
5. The requesting side resumes when the answer is low.

The write side of the FIFO is ready in no cycle of its handshake, the first
included, so a word that the level buffer offers in the first cycle is not
taken and is dropped with its block.

Every word in the FIFO at the reset is dropped. Since no side reads a pointer
that the other side has changed until both are 0 and both sides agree, a
synchronizer that passes the request before or after a pointer makes no
difference, and no old word reaches ``iq_coef_data``.

8 Latency and throughput
========================

.. table:: Latency

   =========================================================  ===========
   Interval                                                   Cycles
   =========================================================  ===========
   descriptor accepted to first regular bin decoded           5 at most
   last bin to state word presented                           4 at most
   regular bin to the next regular bin                        1
   two bypass bins                                            1
   =========================================================  ===========

A regular bin is decoded in every cycle except the idle cycles listed in the
specification: those in which the next context must come from a second word
of one context memory, and the cycle after the last-position suffixes.

9 Clock range
=============

The block is timed with ``clk_core`` at 1,176.5 ps and ``clk_recon`` at
1,428.6 ps, and only at these periods. With ``clk_core`` at 1,176.5 ps, the
logic works for ``clk_recon`` periods from 1,176.5 ps up to, but not
including, 2,353 ps, which is a ratio of ``clk_recon`` to ``clk_core``
frequency from 1 down to just above 0.5. The limits and their reasons are
listed below.

.. table:: Limits of the ``clk_recon`` period

   =======================  ======================  ==========================================================
   Limit                    ``clk_recon`` period    Reason
   =======================  ======================  ==========================================================
   Fastest                  1,176.5 ps              The write side samples the read pointer with two
                                                    ``clk_core`` flops and takes it to move by at most one
                                                    step in a ``clk_core`` cycle. The bound of 1,176 ps on
                                                    the FIFO's pointers and data is one period of the faster
                                                    clock only while that clock is ``clk_core``.
   Slowest                  below 2,353 ps          The read side takes the synchronized write pointer to
                                                    move by at most two steps in a ``clk_recon`` cycle. A
                                                    ``clk_recon`` cycle longer than two ``clk_core`` cycles
                                                    can hold three writes.
   Slowest at full          1,850 ps for the        The drain of the level buffers, one word per
   throughput               workload case set       ``clk_recon`` cycle, keeps the workload case set of the
                                                    specification (section 14) at 850 Mbin/s or more per
                                                    engine up to this period. The limit holds for that
                                                    content only. A coded group takes four ``clk_recon``
                                                    cycles to drain whatever its bins, so content with
                                                    more coded groups per bin, such as large
                                                    transform-skip blocks, has a shorter limit.
   =======================  ======================  ==========================================================

The FIFO depth and the reset handshake set no tighter limit. A pointer
crosses in two flops of the receiving clock, so an entry is free again about
three ``clk_recon`` cycles and three ``clk_core`` cycles after its write. At
one word per ``clk_recon`` cycle that round trip holds about seven words at
the fast end and five at the slow end, within the 8 entries. The reset
handshake crosses two synchronizers in each direction and has no bound of
its own. The minimum reset width of 8 ``clk_recon`` cycles is taken at the
period in use, and at the fast end it is still 8 ``clk_core`` cycles, more
than the 3 edges that a domain takes to close its ports.

The workload runs on the case sets of both blocks (``tests/cases/workload.txt``
and ``tests/cases/quad/workload.txt``) gave the figures below at the listed
``clk_recon`` periods (``make bench-range``, run record ``range-1``). They
hold for the content of these sets.

.. table:: Workload throughput against the ``clk_recon`` period, Mbin/s

   ====================  =====================  =====================  =====================
   ``clk_recon`` (ps)    ``cabac_top``,         ``cabac_quad``,        ``cabac_quad``,
                         per engine             per engine             block
   ====================  =====================  =====================  =====================
   1,176.5               862.3                  866.6                  3,437.0
   1,428.6               859.1                  862.3                  3,408.3
   1,850                 850.8                  851.2                  3,343.1
   1,900                 849.9                  850.0                  3,336.8
   2,350                 839.7                  837.4                  3,265.1
   ====================  =====================  =====================  =====================

A ``clk_recon`` period below 1,428.6 ps shortens the budget of the ``iq_*``
ports, whose external delays are given at 700 MHz, and needs a timing run of
its own.
