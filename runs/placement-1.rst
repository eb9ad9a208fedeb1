==============================================
Run placement-1: first synthesis and placement
==============================================

This run took the RTL through synthesis, floorplan, scan swap, power grid,
timing-driven global placement and scan stitching, and sized the engine count.
The RTL was a working copy taken while the units were still being written
(file hash ``f2acb4ab4dc5`` over ``rtl/*.sv``), so every figure below describes
that copy. The memory macros have a typical view only, so all timing here is an
estimate.

1 Commands
==========

The steps were run with the make targets below, with ``RTL_FILES`` pointing at
the copy.

.. code-block:: sh

   make place equivalence check-floorplan
   make trial-3 trial-5 units
   make trial-4 trial-3 trial-5 TRIAL_PERIOD=3000

The equivalence check is called by its present target name.

2 Size
======

The table gives standard cells and their area with every flop counted as its
scan flop, by unit and for the four engines together. It comes from a build
that kept every module but optimized logic across their borders (the unit
build of that time), whose total lies 4% below the flat build; cells moved
across borders show as the engine's own logic. The plan's estimates per engine are given for comparison.

.. table:: Cells by unit, ENGINES = 4

   ==========================  ========  ===========  ==========  ================
   Unit                        Cells     Area (um2)   Flops       Planned cells
   ==========================  ========  ===========  ==========  ================
   ``cabac_level_buf``         26,456    3,285.9      2,120       4 x 1,000
   ``cabac_level_asm``         26,024    3,335.9      3,028       4 x 1,300
   ``cabac_ctx_select``        22,424    2,397.0      384         4 x 1,800
   ``cabac_resid_seq``         20,752    2,433.2      1,312       4 x 900
   ``cabac_engine`` own logic  13,696    1,392.6      4           
   ``cabac_coef_out``          10,028    1,667.3      2,756       4 x 1,100
   ``cabac_ctx_store``         6,852     1,037.8      1,080       4 x 1,800
   ``cabac_arith``             4,296     544.3        360         4 x 1,500
   ``cabac_link``              3,240     535.3        924         4 x 1,200
   engine syncs, gates         208       43.4         96
   front (all units)           3,998     649.3        1,080       5,000
   top                         58        7.4          6
   total                       138,032   17,321.4     13,150      about 47,000
   ==========================  ========  ===========  ==========  ================

The flat build gives 144,054 cells and 17,882 um2 with scan flops. Its clock is
missed by 1,663 ps by the synthesis estimate, which makes the tool spend area
on speed (FLOW-042). A build at a relaxed 3,000 ps clock shows that this costs
only about 5%: the RTL itself is close to three times the planned size.

.. table:: Cell count against the engine count (flat builds)

   ========  =================  =================  ===============  ==============
   ENGINES   Cells at 1,176 ps  Cells at 3,000 ps  Flops            Macros
   ========  =================  =================  ===============  ==============
   3         107,163            101,567            9,907            15
   4         144,054            136,980            13,150           19
   5         179,319            169,368            16,393           23
   ========  =================  =================  ===============  ==============

Three engines give the count nearest 48,000, but every count lies more than
twice above it. The choice is left until the units shrink toward their
planned sizes, since three engines miss the 3.4 Gbin/s throughput.

3 Floorplan and scan
====================

The outline follows from the measured area at 54% starting utilization
against the core less the keep-out, and so grows with the RTL.

.. table:: Floorplan

   ========================  =========================================
   Item                      Value
   ========================  =========================================
   Core                      194.35 x 252.72 um (1.30:1)
   Starting utilization      53.96%
   Keep-out                  (58.32, 48.06) to (78.30, 68.04) um of core
   Bands (south to north)    60.8, 65.6, 65.6, 60.8 um
   Scan chains               15 on clk_core (850 or 851 flops), 1 on clk_recon (391)
   Global placement          overflow 0.0998, repair +16.4% cell area
   ========================  =========================================

The floorplan check passed, and the placed, stitched netlist was proved equal
to the RTL (``EQUIVALENT (exit 0)`` with ``scan_en`` held at 0).

4 Placed timing
===============

Setup is timed at SS with the scan flops, clock gates, 5% derates, the 10%
macro derate and 35 ps uncertainty in, on ideal clocks and placement
parasitics. Hold at FF on ideal clocks is shown only for completeness.

.. table:: Placed slack per clock

   ============  ==========  ==============  ========  ==========  ========
   Clock         Setup WNS   Setup TNS       Failing   Target      Hold WNS
   ============  ==========  ==============  ========  ==========  ========
   clk_core      -1,707 ps   -7,765,470 ps   9,552     -59 ps      -3 ps
   clk_recon     +297 ps     0               0         -71 ps      +10 ps
   ============  ==========  ==============  ========  ==========  ========

The crossing bounds (1,176 ps) hold with more than 500 ps to spare.

5 Failing paths by RTL origin
=============================

Every failing setup path of clk_core lies inside an engine; the front, the
links' port registers and the reconstruction side meet. The table groups the
failing endpoints by the registers at their ends (bit indexes and engine
number folded).

.. table:: Worst clk_core paths by start and end register

   ===========================  =================================================  =========  ==========
   Start                        End                                                Endpoints  Worst (ps)
   ===========================  =================================================  =========  ==========
   ``seq.cur_q``                ``store.ram_a``, ``store.ram_b`` read address      31         -1,707
   ``seq.cur_q``                ``seq.next_avail``, ``next_index``, read index     60         -1,641
   ``store.context_word``       ``seq`` registers                                  34         -1,638
   ``select_unit.file_level``   context RAMs and ``seq`` registers                 141        -1,612
   ``store.context_word``       context RAM address and data                       400        -1,584
   ``seq.cur_q``                ``seq.next_q``, ``seq.cur_q``                      916        -1,543
   ``seq.cur_q``                ``buffer`` (``target_x``, ``target_y``, prefetch)  1,026      -1,380
   ``assembly.writes_left``     ``buffer`` level RAM write data                    448        -1,292
   ``arith.position``           ``assembly``, ``buffer``                           475        -1,028
   ===========================  =================================================  =========  ==========

The worst path runs from ``seq.cur_q[20]`` through about 90 cells, among them
a carry chain (``MAJx2`` and ``XNOR2x1`` stages from 577 ps to 789 ps), to the
read address of a context RAM, where it arrives at 2,799 ps against 1,092 ps
required:

.. code-block:: text

   56.28   56.28 ^ engines[3].engine_unit.seq.cur_q[20]/QN (SDFHx4_ASAP7_75t_L)
   ...
   34.17  640.42 v _183566_/Y (MAJx2_ASAP7_75t_L)
   41.40  681.82 v _202143_/Y (MAJx2_ASAP7_75t_L)
   46.35  728.17 v _202152_/Y (MAJx2_ASAP7_75t_L)
   ...
         -1707.48   slack (VIOLATED)

The plan budgets the loop to the context RAM address at about 900 ps, and the
placed logic takes 2,743 ps after clock-to-output. The sequencer's next position, the
template sums of the context selection and the level write data each need
their arithmetic split over registers, or moved ahead by one coefficient as
the plan's read-ahead describes, before placement can help.

6 Not checked
=============

Hold, clock skew and transition are not judged before the clock tree. The
testbench was not part of this run. The sign-off early check and the
crossing check passed on an earlier working copy of the RTL and were not
repeated on this one.
