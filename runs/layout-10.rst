=========================================================
Run layout-10: revision A with the clock insertion repair
=========================================================

This run is ``make layout revb`` with the RTL and layout scripts of commit
``09c9a89`` and eight threads, from the synthesized netlist of ``layout-9``
to both GDS files. It is the layout of revision A
that the whole sign-off run ``signoff-8`` judges. The memory macros have a
typical view only, so all timing here is an estimate.

.. image:: layout-10.png
   :width: 320
   :alt: Routed layout-10, three engine bands, level RAMs to the east, the front's macros to the west

1 Change since layout-9
=======================

The finish stage repairs the clock insertion delay on the extracted route
(``layout-9``, section 3). Every stage before it reran because the flow's
settings changed, and gave the routed database of ``layout-9`` again to
the byte (the same SHA-256 for ``7_route.odb`` and ``7_route.def``).

2 Results
=========

The table gives each stage's run time, peak memory and figures, on a
machine that also ran a CI run. Setup is timed at SS and hold at FF, on
extracted wires after routing.

.. table:: Stages of the run

   ==========  ======  =======  ==========  =========  ========  ===================================
   Stage       Wall s  Peak GB  Setup WNS   Hold WNS   Cells     Other figures
   ==========  ======  =======  ==========  =========  ========  ===================================
   Floorplan   2       0.5                                       fixed outline, starting at 54.5%
   Place       186     2.7
   Stitch      160     2.1
   CTS         661     3.9      +14.4 ps    +10.0 ps   141,489
   Route       143     4.1      +19.3 ps    +9.4 ps    143,154   DRC 0, antenna 0, 570 cells to LVT
   Finish      15      2.1      +19.3 ps    +9.4 ps    143,154   7 clock buffers to SLVT
   GDS merge   18      1.1
   ==========  ======  =======  ==========  =========  ========  ===================================

The finish stage swapped seven leaf buffers of the snapshot unit's gated
branch to SLVT::

   finish: clk_core at 318.2 ps, clkbuf_leaf_7__014689_ to BUFx12f_ASAP7_75t_SL
   finish: clk_core at 317.9 ps, clkbuf_leaf_8__014689_ to BUFx12f_ASAP7_75t_SL
   finish: clk_core at 316.8 ps, clkbuf_leaf_5__014689_ to BUFx6f_ASAP7_75t_SL
   ...
   finish: clk_core latest register at 316.0 ps against 318 ps
   finish: clk_recon latest register at 228.7 ps against 241 ps

Setup and hold did not move at the 0.1 ps of the report, and the SLVT share
stays at 28.00%.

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
   Utilization         54.50% at the floorplan, 63.74% routed          pass
   Hold-buffer share   2.09% (limit 8%)                                pass
   SLVT share          28.00% (limit 32%)                              pass
   Clock tree          ``clk_core`` 316.0 ps, skew 20.2 ps (318, 25)   pass
                       ``clk_recon`` 228.7 ps, skew 3.2 ps (241, 12)
   Routed equivalence  EQUIVALENT                                      pass
   FIFO bench          3 of 3 runs                                     pass
   ==================  ==============================================  ======
