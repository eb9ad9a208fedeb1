=============================================
Run placement-2: first complete RTL, placed
=============================================

This run took the first complete RTL (file hash ``063a03ded67f`` over
``rtl/*.sv``, ENGINES = 4) through synthesis, floorplan, scan swap, power grid,
timing-driven global placement and scan stitching, proved the placed netlist
equal to the RTL, and repeated the engine count trials. The memory macros have
a typical view only, so all timing here is an estimate.

1 Commands
==========

The steps were run with the make targets below, with ``RTL_FILES`` pointing at
a copy of the RTL so that edits during the run could not mix versions.

.. code-block:: sh

   make place equivalence check-floorplan early
   make trial-3 trial-5 units
   make trial-4 trial-3 trial-5 TRIAL_PERIOD=3000

The equivalence check is called by its present target name.

2 Size
======

The table gives standard cells and their area with every flop counted as its
scan flop, by unit, for the four engines together. It comes from the build
that keeps every module (``make units``), whose total lies 4% above the flat
build. The plan's estimates are given for comparison.

.. table:: Cells by unit, ENGINES = 4

   ==========================  ========  ===========  ======  ==============
   Unit                        Cells     Area (um2)   Flops   Planned cells
   ==========================  ========  ===========  ======  ==============
   ``cabac_level_buf``         46,980    5,607.1      3,124   4 x 1,000
   ``cabac_level_asm``         45,032    5,186.3      3,028   4 x 1,300
   ``cabac_ctx_select``        26,180    2,751.1      476     4 x 1,800
   ``cabac_resid_seq``         25,864    2,890.5      1,312   4 x 900
   ``cabac_coef_out``          9,952     1,662.4      2,756   4 x 1,100
   ``cabac_ctx_store``         7,132     1,045.6      1,080   4 x 1,800
   ``cabac_arith``             4,568     570.6        360     4 x 1,500
   ``cabac_link``              3,232     535.3        924     4 x 1,200
   engine glue, syncs, gates   956       89.7         100
   front (all units)           3,989     641.8        1,080   5,000
   top                         59        7.4          6
   total                       173,944   20,987.8     14,246  about 47,000
   ==========================  ========  ===========  ======  ==============

The level buffer and level assembly have grown to eleven thousand cells each
per engine, against one thousand planned; together with the sequencer and
context selection they hold 83% of the cells.

The flat build gives 167,750 cells and 20,576 um2 with scan flops. Its clock is
missed by 1,250 ps by the synthesis estimate, which makes the tool spend area
on speed (FLOW-042); at a relaxed 3,000 ps clock the same RTL takes 149,037
cells, so the miss adds about 12%.

.. table:: Cell count against the engine count (flat builds)

   ========  =================  =================  ===========================  ======  ======
   ENGINES   Cells at 1,176 ps  Cells at 3,000 ps  Area with scan flops (um2)   Flops   Macros
   ========  =================  =================  ===========================  ======  ======
   3         128,234            115,814            15,776.6                     10,729  15
   4         167,750            149,037            20,575.6                     14,246  19
   5         200,072            198,980            24,931.9                     17,763  23
   ========  =================  =================  ===========================  ======  ======

The area column is that of the builds at 1,176 ps.

Three engines give the count nearest 48,000, at 2.7 times that figure. No count
from 3 to 5 reaches the planned size, so the engine count cannot be settled by
the sizing rule until the level buffer, level assembly, sequencer and context
selection come down toward their planned sizes.

3 Floorplan and scan
====================

The outline follows from the measured area at 54% starting utilization
against the core less the keep-out, and so grows with the RTL.

.. table:: Floorplan

   ========================  =================================================
   Item                      Value
   ========================  =================================================
   Core                      203.96 x 265.14 um (1.30:1)
   Starting utilization      53.99%
   Keep-out                  (61.18, 50.49) to (81.16, 70.47) um of the core
   Bands (south to north)    64.0, 68.6, 68.6, 64.0 um
   Scan chains               15 on clk_core (923 or 924 flops), 1 on clk_recon (391)
   Global placement          overflow 0.0997, repair +15.9% cell area
   ========================  =================================================

The floorplan check passed, and the placed, stitched netlist was proved equal
to the RTL (``EQUIVALENT (exit 0)``, with ``scan_en`` held at 0, in 8.5
minutes on 8 threads).

4 Placed timing
===============

Setup is timed at SS with the scan flops, clock gates, 5% derates, the 10%
macro derate and 35 ps uncertainty in, on ideal clocks and placement
parasitics. Hold at FF on ideal clocks is shown only for completeness.

.. table:: Placed slack per clock

   ============  ==========  ==============  ========  ==========  ========
   Clock         Setup WNS   Setup TNS       Failing   Target      Hold WNS
   ============  ==========  ==============  ========  ==========  ========
   clk_core      -1,380 ps   -9,116,565 ps   10,620    -59 ps      -10 ps
   clk_recon     +386 ps     0               0         -71 ps      +12 ps
   ============  ==========  ==============  ========  ==========  ========

The crossing bounds (1,176 ps) hold with more than 500 ps to spare. The table
below compares the two runs.

.. table:: Before and after

   ==================  ==============  ==============
   Figure              placement-1     placement-2
   ==================  ==============  ==============
   Flat cells          144,054         167,750
   clk_core WNS        -1,707 ps       -1,380 ps
   clk_core failing    9,552           10,620
   Core (um)           194.3 x 252.7   204.0 x 265.1
   ==================  ==============  ==============

5 Failing paths by RTL origin
=============================

Every failing setup path of clk_core lies inside an engine; the front, the
links' port registers and the reconstruction side meet. The table groups the
failing endpoints by the registers at their ends (bit indexes and engine
number folded), worst first.

.. table:: Worst clk_core paths by start and end register

   =========================  ===================================================  =========  ==========
   Start                      End                                                  Endpoints  Worst (ps)
   =========================  ===================================================  =========  ==========
   ``arith.position``         ``buffer.prefetch``, ``target_x/y``, ``filled``      745        -1,380
   ``assembly.writes_left``   context RAM addresses, ``seq`` next position         153        -1,270
   ``seq.cur_q``              ``buffer`` prefetch and target registers             1,490      -1,251
   ``seq.cur_q``              context RAM addresses and data                       500        -1,214
   ``seq.cur_q``              ``seq.next_q``, ``next_index``, ``next_avail``       931        -1,171
   ``assembly.started``       ``buffer`` registers                                 1,677      -1,145
   ``seq.cur_q``              ``assembly`` registers                               1,864      -1,106
   ``arith.position``         ``assembly`` registers                               753        -1,097
   ``assembly.writes_left``   level RAM write data                                 442        -1,059
   ``store.context_word``     context RAMs and ``seq``                             603        -897
   =========================  ===================================================  =========  ==========

The worst path starts at ``arith.position[4]``, runs through 88 cells, among
them three rippled full adders (``FAx1`` carry outputs from 645 ps to 745 ps)
and five ``XNOR2x1`` compare stages in the level buffer, and reaches
``buffer.prefetch[326]`` at 2,498 ps against 1,119 ps required.

The plan keeps the level RAM and its prefetch out of the regular-bin loop;
here the prefetch target is computed in the same cycle from the decoder's bit
position and the sequencer's scan position. The prefetch address, the
sequencer's next position and the context RAM read address each need their
arithmetic split over registers, or computed one coefficient ahead as the
plan's read-ahead describes, before placement can help.

6 Other checks
==============

The sign-off early check on the placed DEF of this copy passed (lock,
placement, sdc, constrained and exceptions in both modes, 650 s on 6 cores).

Hold, clock skew and transition are not judged before the clock tree. The
testbench was not repeated on this copy. It passed its eight runs on an
earlier working copy of the RTL, with ``bench_engine_mbin_per_s`` at 837.4
against the goal of 850.
