=====================================================
Run quad-5: the derivative on the save-replacing RTL
=====================================================

This run takes the derivative through ``make quad-layout`` at eight threads
on commit ``e483f79``, the first layout of it on the RTL after the repairs
of ``repair-1`` and ``repair-2``. The flow is that of ``quad-4`` with the
finish stage's clock insertion repair and a new outline. The machine also
ran the whole sign-off run of ``signoff-10`` and a mutant check. The macros
have a typical view only, so every timing figure is an estimate.

.. image:: quad-5.png
   :width: 320
   :alt: Routed quad-5, four engine bands from south to north

1 Outline
=========

The first build on this RTL kept the outline of ``quad-4`` and started at
56.13%, outside the floorplan check's 54% +-2 points::

   FAIL utilization: 0.5613 at the floorplan, outside 0.54 +-0.02

The repairs added 864 flip-flops (18,201 against 17,337 in ``quad-1``), and
synthesis at maximum effort gave 151,728 cells and 27,098.8 um2, against
147,886 cells and 26,701.0 um2 for the RTL before ``repair-2``, synthesized
again for the comparison. At 54% the die would exceed the locked 52,700
um2, so the outline is now the largest grid rectangle of about 1.3:1 within
it (specification, section 15.2): 3,688 sites by 961 rows, a die of
201.312 x 261.630 um (52,669 um2), on which the netlist starts at 55.77%.

2 Stages
========

The flow's figures after each stage are listed below. Setup is at SS and
hold at FF, on extracted wires after routing.

.. table:: Figures by stage

   ======================  ==============  =============  ========  ===============  ======
   Stage                   Setup WNS (ps)  Hold WNS (ps)  Cells     Cell area (um2)  Wall s
   ======================  ==============  =============  ========  ===============  ======
   Placement                                                                         173
   Stitch                                                                            143
   Clock tree stage        +9.1            +10.0          198,224   25,150.0         873
   Routing and extraction  +30.4           +8.1           199,824   25,686.2         206
   Finish                  +30.4           +8.1           199,824   25,686.2         14
   ======================  ==============  =============  ========  ===============  ======

Routing left two pins over 70 ps, and the transition repair on the
extracted route brought them under it::

   route: 2 pins over their transition limit on extracted wires
   route: 0 pins over their transition limit, setup at SS 30.4 ps, hold at FF 8.1 ps after repair

3 Clock trees
=============

Both trees miss the insertion delays derived in the specification
(section 15.5). The figures are late arrivals at SS on the extracted
route, from ``make quad-routed-checks``::

   clock      registers    min ps   mean ps    max ps   skew ps  limit ps  skew lim
   clk_core       17810     343.9     354.0     363.6      19.7     349.0      25.0
   clk_recon        391     239.2     244.4     245.9       6.7     241.0      12.0

The tree builder's ``clk_core`` tree is one level deeper than in
``quad-4`` (path depth 9 to 10 against 8 to 9, latency 339.4 to 348.1 ps
by its estimate against 315.4 to 329.1). The latest register lies under
engine 2's level assembly gate, which hangs on a leaf of a five-level
trunk and drives three levels of its own:

.. table:: Clock path of the latest ``clk_core`` register (out_abs[83] of engine 2's level assembly)

   ==================================  ===================  =======  ============
   Cell                                Master               Fanout   Arrival (ps)
   ==================================  ===================  =======  ============
   ``clkbuf_0_clk_core``               BUFx16f              1        46.3
   ``clkbuf_1_0_0_clk_core``           BUFx6f               2        97.1
   ``clkbuf_2_1_0_clk_core``           BUFx12f              4        142.3
   ``clkbuf_3_5__f_clk_core``          BUFx12f              7        189.4
   ``clkbuf_leaf_9_clk_core``          BUFx6f               3        222.6
   ``assembly_gate.gate``              ICGx4                1        249.1
   ``clkbuf_0__019395_``               BUFx16f              5        278.9
   ``clkbuf_2_1__f__019395_``          BUFx12f              19       319.8
   ``clkbuf_leaf_24__019395_``         BUFx8                8        362.8
   ==================================  ===================  =======  ============

The latest ``clk_recon`` register (engine 1's request synchronizer) lies
at the end of seven levels, two of them single-fanout buffers, under a
BUFx4 leaf at 245.2 ps. The finish stage's repair, meant for misses within
its 2 ps margin, spent its 12 swaps on ``clk_core`` leaves (365.8 to
363.6 ps) and never reached ``clk_recon``. The miss stands in
``signoff/pending`` as ``quad-clock-tree``. No change was tried in this
run.

By the clock tree stage's estimate, the 21 write and single clock pins of
the macros lead their registers by 20.2 to 54.7 ps (40 ps wanted), and the
8 read clock pins by -26.4 to 26.5 ps (0 wanted).

4 Own checks
============

``make quad-routed-checks`` on this layout:

.. table:: Own checks of the derivative

   ==================  ==============================================  =======
   Check               Figure                                          Result
   ==================  ==============================================  =======
   FIFO bench          3 of 3 runs                                     pass
   Scan shift          16 of 16 chains, 18,201 flops                   pass
   Reset, RTL          no control output unknown after reset           pass
   Reset, netlist      no control output unknown after reset           pass
   Utilization         55.77% at the floorplan, 66.48% routed          pass
   Hold-buffer share   2.64% (limit 8%)                                pass
   SLVT share          28.01% (limit 32%)                              pass
   Clock tree          as section 3                                    pending
   Routed equivalence  EQUIVALENT                                      pass
   ==================  ==============================================  =======

No sign-off run was made on this layout.
