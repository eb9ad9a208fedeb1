=================================================
Run placement-3: shorter loop paths, placed again
=================================================

This run took commit ``353d051`` (ENGINES = 4) from a clean clone through
synthesis, floorplan, scan swap, power grid, timing-driven global placement and
scan stitching, proved the placed netlist equal to the RTL and ran the
floorplan check. Against ``placement-2`` the RTL has a parallel arithmetic
decoder, late candidate selection in the context store, registered y-prefix
contexts, registered prefetch targets in the level buffer and one clock gate
per FIFO entry. The memory macros have a typical view only, so all timing here
is an estimate.

1 Commands
==========

The run used the make targets below in the clone.

.. code-block:: sh

   make place
   make -k -j 2 EQ_THREADS=6 equivalence check-floorplan
   make record-picture RUN=placement-3

The equivalence check is called by its present target name.

2 Results
=========

Setup is timed at SS with the scan flops, clock gates, 5% derates, the 10%
macro derate and 35 ps uncertainty in, on ideal clocks and placement
parasitics. Hold on ideal clocks means little before the clock tree and is
given for completeness. The table compares the run with the one before.

.. table:: Before and after

   ==================================  ================  ================
   Figure                              placement-2       placement-3
   ==================================  ================  ================
   Synthesized cells                   167,750           150,593
   Flip-flops                          14,246            15,062
   Cell area with scan flops (um2)     20,576            19,041
   Core (um)                           203.96 x 265.14   198.50 x 258.12
   Starting utilization                53.99%            53.98%
   Global placement overflow           0.0997            0.0990
   clk_core setup WNS (SS)             -1,380 ps         -906 ps
   clk_core setup TNS (SS)             -9,116,565 ps     -6,041,043 ps
   clk_core failing endpoints          10,620            11,253
   clk_recon setup WNS (SS)            +386 ps           +352 ps
   clk_core hold WNS (FF, ideal)       -10 ps            -10 ps
   clk_recon hold WNS (FF, ideal)      +12 ps            -5 ps
   Equivalence, placed netlist to RTL  EQUIVALENT        EQUIVALENT
   Floorplan check                     PASS              PASS
   ==================================  ================  ================

The cell area counts every flop as its scan flop, and the core follows from
it at 54% starting utilization. The targets are
-59 ps on ``clk_core`` and -71 ps on ``clk_recon``, so ``clk_core`` still
misses by about 850 ps.

3 Failing paths
===============

The failing ``clk_core`` endpoints, grouped by the registers at their ends
(bit indexes and engine number folded), are listed below. The worst path
runs from the arithmetic decoder's bit position through level assembly into
the level buffer's edge registers, arriving at 2,025 ps.

.. table:: Worst clk_core path groups

   =========  =========  ==========================  ==========================================
   Worst ps   Endpoints  Start                       End
   =========  =========  ==========================  ==========================================
   -906       97         ``arith.position``          ``buffer.edges_cur``
   -886       21         ``buffer.cur_x``            context RAM B read address
   -872       29         ``assembly.map_left``       ``buffer.edges_cur``
   -869       21         ``buffer.cur_x``            context RAM A read address
   -861       226        ``assembly.map_left``       level RAM write data
   -853       60         ``assembly.row``            ``buffer.edges_cur``
   -834       3          ``seq.stretch_phase``       context RAM B read address
   =========  =========  ==========================  ==========================================

The loop paths inside the context store and the arithmetic decoder are no
longer the worst. What remains are the transform-skip level mapping (four
chained 16-bit steps from a bypass result into the edge registers and the
level RAM write data), the group position into the context RAM address, and
the stretch control from level assembly into the sequencer. Each needs a
register stage that keeps the cycle count, by computing the value one
coefficient or one group ahead.

4 Not checked
=============

The testbench was run on the same RTL before the commit (12 runs pass). The
sign-off command's early check was not repeated on this database; hold, clock
skew and transition wait for the clock tree. The cell count is still about
three times the planned 48,000, so the engine count is not settled.
