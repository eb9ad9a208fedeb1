===================================================
Run layout-11: revision A on the save-replacing RTL
===================================================

This run is ``make layout revb`` at eight threads with the RTL and layout
scripts of commit ``a75a232``, from synthesis to both GDS files. Its RTL
differs from that of ``layout-10`` in the snapshot unit alone: a save of a
row whose snapshot is kept replaces it (``repair-2``). It is the layout of
revision A that the whole sign-off run ``signoff-10`` judges. The memory
macros have a typical view only, so all timing here is an estimate. The
machine also ran the derivative's layout and a mutant check for most of the
run.

.. image:: layout-11.png
   :width: 320
   :alt: Routed layout-11, three engine bands, level RAMs to the east, the front's macros to the west

1 Synthesis
===========

The change adds a compare of each link's row with both tags to the save's
readiness and store choice. Synthesis nevertheless gave 3,139 fewer cells
than on the RTL of ``layout-10``, which was synthesized again for the
comparison below. Its estimate put the new netlist 43 ps short of the
clock, against 1 ps to spare before, so the same script settles on a
smaller and slower mapping from a small change of the input.

.. table:: Synthesis of the two RTL versions

   ========================  ============  ============  ==========  ===================
   RTL                       Cells         Registers     Area (um2)  Estimate
   ========================  ============  ============  ==========  ===================
   ``e0b58f9`` (layout-10)   108,243       13,717        20,053.9    met, 1 ps to spare
   ``a75a232`` (this run)    105,104       13,717        19,717.0    missed by 43 ps
   ========================  ============  ============  ==========  ===================

The fixed outline so starts at 53.64% rather than 54.5%.

2 Stages
========

The table gives each stage's run time, peak memory and figures. Setup is
timed at SS and hold at FF, on extracted wires after routing.

.. table:: Stages of the run

   ==========  ======  =======  ==========  =========  ========  ===================================
   Stage       Wall s  Peak GB  Setup WNS   Hold WNS   Cells     Other figures
   ==========  ======  =======  ==========  =========  ========  ===================================
   Floorplan   2       0.5                                       fixed outline, starting at 53.64%
   Place       228     3.4
   Stitch      95      2.5
   CTS         687     4.0      -15.7 ps    +9.6 ps    140,433   2,448 hold buffers
   Route       215     3.9      +5.8 ps     +9.4 ps    141,931   DRC 0, antenna 0, 3,048 cells to LVT
   Finish      11      2.1      +5.8 ps     +9.4 ps    141,931   1 clock buffer to SLVT
   GDS merge   19      1.1
   ==========  ======  =======  ==========  =========  ========  ===================================

The clock tree stage ended 30 ps worse than in ``layout-10`` (+14.4 ps),
and routing 13.5 ps worse (+19.3 ps), so the 20 ps setup margin of the
repair was not reached. The worst routed path runs in engine 1's
sequencer, from a current-step register to a next-step register, both
behind the engine's decode gate::

   Startpoint: engines[1].engine_unit.seq.cur_q[19]$_DFFE_PP_
   Endpoint:   engines[1].engine_unit.seq.next_q[138]$_DFFE_PP_
     1411.36   data arrival time
     1417.14   data required time
        5.78   slack (MET)

The finish stage swapped one leaf buffer to SLVT::

   finish: clk_core at 316.4 ps, clkbuf_leaf_24__014680_ to BUFx12f_ASAP7_75t_SL
   finish: clk_core latest register at 315.1 ps against 318 ps
   finish: clk_recon latest register at 218.6 ps against 241 ps

3 Own checks
============

``make routed-checks`` on this layout:

.. table:: Own checks of revision A

   ==================  ==============================================  ======
   Check               Figure                                          Result
   ==================  ==============================================  ======
   Scan shift          16 of 16 chains, 13,717 flops                   pass
   Reset, RTL          no control output unknown after reset           pass
   Reset, netlist      no control output unknown after reset           pass
   Utilization         53.64% at the floorplan, 63.13% routed          pass
   Hold-buffer share   1.86% (limit 8%)                                pass
   SLVT share          28.00% (limit 32%)                              pass
   Clock tree          ``clk_core`` 315.1 ps, skew 18.6 ps (318, 25)   pass
                       ``clk_recon`` 218.6 ps, skew 10.8 ps (241, 12)
   Routed equivalence  EQUIVALENT                                      pass
   FIFO bench          3 of 3 runs                                     pass
   ==================  ==============================================  ======

The whole ``make layout revb`` took 36 minutes on the shared machine.
