========================================================
Run placement-4: the CI flow on a clean clone of 80bae42
========================================================

This run is ``.ci/run`` on a clean clone of commit ``80bae42`` with an empty
HOME and ``CI=true``: the model tests, the sign-off command's ``lock``,
``design``, ``bench`` and ``mutants`` checks, synthesis and the layout flow
through scan stitching, the equivalence check, the early sign-off check and
the floorplan check. The RTL differs from that of ``placement-3`` only in the
FIFO clock gates' test enable, which is now ``scan_en``, and in the idle-cycle
assertion, which is now an error. The memory macros have a typical view only,
so all timing here is an estimate.

1 Results
=========

The table gives the figures of this run beside those of ``placement-3``.
Setup is timed at SS with scan flops, clock gates, 5% derates, the 10% macro
derate and 35 ps uncertainty, on ideal clocks and placement parasitics.

.. table:: Before and after

   =====================================  ================  ================
   Figure                                 placement-3       placement-4
   =====================================  ================  ================
   Synthesized cells                      150,593           149,645
   Flip-flops                             15,062            15,062
   Cell area with scan flops (um2)        19,041            18,995
   Core (um)                              198.50 x 258.12   198.34 x 257.85
   Starting utilization                   53.98%            54.00%
   Global placement overflow              0.0990            0.0996
   clk_core setup WNS (SS)                -906 ps           -847 ps
   clk_core setup TNS (SS)                -6,041,043 ps     -5,936,969 ps
   clk_core failing endpoints             11,253            11,247
   clk_recon setup WNS (SS)               +352 ps           +362 ps
   clk_core hold WNS (FF, ideal)          -10 ps            -11 ps
   clk_recon hold WNS (FF, ideal)         -5 ps             +18 ps
   Equivalence, placed netlist to RTL     EQUIVALENT        EQUIVALENT
   =====================================  ================  ================

The RTL of the two runs is the same logic apart from the test enables, so the
difference in slack is the spread of synthesis and placement between two
netlists, not a fix.

.. table:: Sign-off checks of the run

   ============  =======  =================================================================
   Check         Verdict  Figure
   ============  =======  =================================================================
   lock          PASS     2 of 2 items
   design        PASS     14 of 14 items
   bench         PASS     16 of 16 items; engine_mbin_per_s 851.2, regular efficiency 94.4%
   mutants       PASS     27 of 30 caught (bar 26), 16 of 20 in control logic (bar 14)
   placement     PASS     early check on the placed DEF, 2 of 2 items
   sdc           PASS     early check, 23 of 23 items
   constrained   PASS     early check, 19 of 19 items
   exceptions    PASS     early check, 3 of 3 items
   ============  =======  =================================================================

The whole of ``.ci/run`` took 17 minutes and ended with ``ci: passed``; the
floorplan check passed with 54.0% starting utilization and 15 chains on
``clk_core`` and 1 on ``clk_recon``. The bench note reads "the runs took 51 s in all; over 40 s makes gatesim and
mutants slow". The twelve runs take about 24 s on an idle machine and 51 s
under the parallel load of this run, so the 40 s budget is missed there.

2 Failing paths
===============

The worst ``clk_core`` path groups are below (bit indexes and engine number
folded).

.. table:: Worst clk_core path groups

   =========  =========  ======================  ==================================
   Worst ps   Endpoints  Start                   End
   =========  =========  ======================  ==================================
   -847       348        ``assembly.row``        level RAM write data
   -847       2          ``seq.block_q``         ``seq.next_avail``
   -840       95         ``assembly.row``        ``buffer.edges_cur``
   -839       7          ``buffer.cur_y``        context RAM B read address
   -835       5          ``seq.block_q``         context RAM B read address
   -828       2          ``seq.stretch_phase``   context RAM B read address
   =========  =========  ======================  ==================================

The level-assembly rows (transform-skip level mapping) into the level RAM and
the edge registers, the group position into the context RAM address, and the
block decode into the sequencer's next-step logic remain. The fixes named in
``placement-3`` still apply.

3 Survivors
===========

Seven mutants survive: a clock gate's test enable held at 0 (the bench holds
``scan_en`` at 0), a prefetch-set completion bit and the older-buffer flag of
the level buffer, one term of the coded-position flags of transform-skip
context selection, a front packet-field enable, the reset value of the level
assembly's pending rows, and the level-error condition of the sequencer's
next-step flag. None was shown to be equivalent, since the prover cannot model
the design's inferred memory. Each needs a better test.
