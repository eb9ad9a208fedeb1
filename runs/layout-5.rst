=========================================================
Run layout-5: routed layout after the post-freeze batch
=========================================================

This run is ``make layout`` on commit ``1e442a6`` with eight threads, from
synthesis to the GDS. It is the layout of revision A that the whole
sign-off run ``signoff-2`` judged. The memory macros have a typical view
only, so all timing here is an estimate.

1 Changes since layout-4
========================

Three changes came in together, so synthesis and layout ran once for all:

* The two RTL changes after freeze (specification, section 12.1):
  ``cabac_ctx_select`` takes the first sig of an inferred transform-skip
  group as a candidate (review R23), and ``cabac_coef_out`` cuts
  ``wr_ready`` with its reset hold (review R20).
* Each macro clock is fed from the tree through a BUFx4 alone, with the
  copy of the unit's clock gate beside the macro's own driver
  (``clocks-1``), so the tree nets carry no gate copy's clock pin.
* The outline stands as fixed figures in the settings, and every repair
  keeps its 20 ps setup margin (``layout-4``).

2 Stages
========

The table gives each stage's run time, peak memory and figures. Setup is
timed at SS and hold at FF, on extracted wires after routing.

.. table:: Stages of the run

   ==========  ======  =======  ==========  =========  ========  ===================================
   Stage       Wall s  Peak GB  Setup WNS   Hold WNS   Cells     Other figures
   ==========  ======  =======  ==========  =========  ========  ===================================
   Synthesis                                           103,527   19,446 um2 with macros
   Floorplan   3       0.5                                       fixed outline, starting at 52.8%
   Place       159     2.3      -10.4 ps                         utilization 60.1%
   Stitch      224     3.2      -16.9 ps                         utilization 60.1%
   CTS         744     3.8      +0.2 ps     +10.0 ps   135,467
   Route       146     4.3      +13.6 ps    +9.7 ps    137,026   DRC 0, antenna 0
   Finish      12      2.0      +13.6 ps    +9.7 ps    137,026   hold buffers 2.11% of cell area
   GDS merge   19      1.0
   ==========  ======  =======  ==========  =========  ========  ===================================

The synthesis of the changed RTL came out 4,475 cells smaller than that of
the frozen RTL (103,527 against 108,002, with the same 13,069 flops), so
the fixed outline starts at 52.8% instead of 54.0%, inside the floorplan
check's 2 points. After routing, the recovery returned 2,387 SLVT cells to
LVT and stopped at 28.0%. The own checks of utilization (62.00% routed),
hold-buffer share (2.11%) and SLVT share (28.00%) pass.

3 Repeatability
===============

A second run of the same commit from the same netlist with four threads
instead of eight gave the same placed DEF to the bit and the same routed
figures (+13.6 ps setup, +9.7 ps hold, 137,026 cells). The flow's results
do not depend on the thread count, so this run is the placement of this
netlist. The margin's effect across netlists shows in ``layout-4`` and here:
both closed after routing and extraction, at +29.1 and +13.6 ps, where the
repair had aimed at +20 ps. The 15.5 ps between them comes from
the netlists and the new macro clock feeds. No run placed one netlist in two
different ways, since the flow has no setting that changes the placement
without changing the flow, so the margin's claim for a second placement of
the same netlist rests on the spread seen before it was set.
