=============================================
Run clocks-1: clock trees read and rebalanced
=============================================

This run reads the clock trees of the routed layout of ``layout-3``, holds
them to the insertion delay and skew that the specification now derives
(section 12.6), and mends the ``clk_core`` tree, which missed. Every layout
run here starts from the stitched placement of ``layout-3`` (its
``5_stitch.odb``, RTL of ``fda3095``) and runs the clock tree, routing and
finish stages as the Makefile does, with four threads, so the placement is
the same in all of them. The macros have a typical view only, so every
figure is an estimate.

1 The trees of layout-3
=======================

The trees were read in a session of the layout tool on ``8_finish.odb``
with ``8_finish.spef``, at SS with the late derate. The figures are listed
below.

.. table:: Clock trees of layout-3 (routed)

   ============================  ==============================  ==============================
   Figure                        ``clk_core``                    ``clk_recon``
   ============================  ==============================  ==============================
   Registers                     12,775, 11,764 behind 60 gates  294, 222 behind 3 gates
   Insertion, min to max         304.9 to 329.4 ps (mean 313.0)  221.6 to 229.0 ps (mean 226.0)
   Skew                          24.5 ps                         7.4 ps
   Stages from pin to register   8 to 10                         6 to 7
   Tree buffers                  915: 39 BUFx16f, 420 BUFx12f,   85: 4 BUFx16f, 27 BUFx12f,
                                 42 BUFx8, 391 BUFx6f, 23 BUFx4  32 BUFx8, 15 BUFx6f, 7 BUFx4
   Leaves                        739, 17.3 registers each        50, 5.9 registers each
   Clock wire                    25.6 mm, 42% on M6 and M7       0.9 mm, 69% on M6 and M7
   Root buffer                   BUFx16f 1.2 um above the pin    BUFx16f at (137.7, 18.0) um,
                                                                 30 um from the pin
   ============================  ==============================  ==============================

The ``clk_core`` trunk runs from the pin at (87.2, 0.0) um north on M6 and
M7 to its first branch point at (105.4, 86.5) um, and its first three
levels have 98% of their wire on those two layers. The leaves run mostly on
M2 to M4. The pin sits at the x of the registers' centroid (88.3 um). The
latest registers are the FIFO write side of engine 2 in the northeast
corner, ten stages deep.

The ``clk_recon`` pin at (149.6, 0.0) um lies under the level RAM of
engine 0 (x 142.1 to 158.9 um), 20 um west of the registers' centroid
(170.2 um) and west of the whole FIFO column (x 159.1 to 173.5 um). The
tree builder put the root buffer beside that RAM, 30 um from the pin, which
costs 17.8 ps from the pin to the root against 7.5 ps on ``clk_core``. It
drives 104 um up the east side to a BUFx16f at (162.1, 98.7) um, which
branches 126 um north and 80 um south.

The macro clock pins are not part of either figure, but their leads were
read too (``clock_macros.txt``). Of 23 pins, 11 miss their wanted lead by
more than 20 ps. The context RAM B of engine 0, next to the ``clk_core``
pin, is clocked 197 ps before its registers, since the only tree net within
50 um of it is the root net above the pin. The read clock of context RAM B
of engine 1 comes 91 ps after its registers.

2 Cause of the clk_core miss
============================

Against the derived 318 ps and 25 ps, ``clk_core`` missed by 11.4 ps of
insertion and met its skew by 0.5 ps. ``clk_recon`` met both (241 ps and
12 ps). A copy of the clock tree stage that reports the trees after each
step showed where the late registers came from:

.. table:: clk_core after each step of the clock tree stage (estimated parasitics)

   ==============================  ==========  ==========  =======
   Step                            Min ps      Max ps      Skew ps
   ==============================  ==========  ==========  =======
   Tree built                      311.2       318.9       7.8
   Macro clock pins hung on it     314.0       335.1       21.1
   Setup repair                    313.4       335.1       21.7
   Hold repair, end of stage       313.4       335.1       21.7
   ==============================  ==========  ==========  =======

Hanging the macro clocks added 16 ps to the latest registers. The path to
the FIFO write side of engine 2 showed why: the feed cells of the level
RAMs of engines 1 and 2 were copies of their units' clock gates, whose
clock pins load 2.13 fF each, four times a BUFx4. Two of them sat on each
of two tree nets driven by BUFx6f, which raised the slew at the next buffer
from 45 to 58 ps, and the registers behind those nets from 313.4 to
333.2 ps. The tree had been balanced before these loads were hung on it.

3 Runs
======

3.1 Tree builder settings
-------------------------

Before the cause was found, the tree alone was built on the stitched
placement with other settings of the tree builder. Each trial gave the
estimated arrivals right after building, with none of the later steps. The
results are below.

.. table:: Tree-only trials (estimated, ps)

   ===================================  ====================  ====================
   Trial                                ``clk_core``          ``clk_recon``
   ===================================  ====================  ====================
   Flow settings                        311.2 to 318.9        236.9 to 238.4
   BUFx16f in the buffer list           308.1 to 314.5        222.7 to 224.0
   ``clk_recon`` pin at x = 166.2 um    311.2 to 318.9        217.2 to 218.5
   Cluster size 32                      309.0 to 319.4        222.9 to 225.7
   Cluster diameter 40, 50, 60, 80 um   289.9 to 341.3        251.5 to 252.6
   Buffer distance 100 um               299.7 to 306.5        257.2 to 259.7
   Buffer distance 60 um                400.4 to 416.5        322.5 to 324.6
   Slew aim 45 ps                       341.4 to 352.8        224.8 to 226.3
   Gate copies per 300 registers        313.0 to 322.3        236.9 to 238.4
   ===================================  ====================  ====================

The last trial copied each clock gate of more than 300 registers, one copy
for every 300 registers, grouped by place. No setting helped both clocks,
and the latest ``clk_core`` register moved between 305 and 341 ps with the
cluster diameter, in no order of it, so none was taken. The tree builder's
own gate cloning made no copies. Its tree repair, run after the macro
clocks were hung, balanced the macros with the registers and took
``clk_core`` to 353 ps, and with the macro pins taken off it moved the
latest register by 0.4 ps.

3.2 clk_recon pin under the FIFOs
---------------------------------

The ``clk_recon`` pin, its reset and the reconstruction scan pins were moved
in a copy of the stitched placement to about where a setting of
``clk_recon_x_fraction = 0.95`` would put them (x = 166.9 um for the clock),
and the three stages were run. ``clk_recon`` came to 206.8 to 210.8 ps with
4.0 ps of skew, and ``clk_core`` stayed as it was (304.5 to 329.0 ps).
Setup at SS came to +7.6 ps and hold at FF to +9.9 ps. ``clk_recon`` already
meets its derived figures at 0.85, and a pin move is a floorplan change, so
this was not taken into the flow.

3.3 Macro clocks fed through a BUFx4
------------------------------------

The clock tree stage now feeds every macro clock from the tree through a
BUFx4 beside the tree net's driver, and puts the copy of the unit's clock
gate beside the macro, in front of its BUFx8 (``flow/cts.tcl``). The tree
nets then carry one 0.53 fF input per macro pin. Right after the macro
clocks were hung, ``clk_core`` read 312.0 to 323.0 ps with 11.0 ps of skew
(335.1 and 21.1 ps before). The three stages gave the figures below:

.. table:: Stage figures of the run with the new macro feeds

   ========  =========  ========  =======  ==============================
   Stage     Setup WNS  Hold WNS  Cells    Other figures
   ========  =========  ========  =======  ==============================
   CTS       -8.5 ps    +9.9 ps   138,737
   Route     +16.2 ps   +9.6 ps   140,314  router violations 0, antenna 0
   Finish    +16.2 ps   +9.6 ps   140,314  hold buffers 2.02% of area
   ========  =========  ========  =======  ==============================

``make clock-tree`` on the routed layout gave:

::

   parasitics: extracted, build/flow/8_finish.spef
   clock      registers    min ps   mean ps    max ps   skew ps  limit ps  skew lim
   clk_core       12775     302.4     309.5     315.3      13.0     318.0      25.0
   clk_recon        294     223.2     226.7     228.9       5.7     241.0      12.0
   clock tree check: PASS

The macro leads moved with the feeds. Still 11 of 23 pins miss their lead
by more than 20 ps. The largest miss, at the read clock of engine 0's
context RAM B, fell from 197 to 166 ps, while the write clock of engine 1's
context RAM A now comes 52 ps after its registers instead of 23 ps, 92 ps
from its wanted lead. Setup and hold still pass at both corners.

4 Before and after
==================

The table compares the routed layouts at SS (insertion and skew with the
extracted route) with hold at FF.

.. table:: Routed layouts before and after

   ==========================  ====================  ====================  ==========  ==========
   Layout                      ``clk_core``          ``clk_recon``         Setup (SS)  Hold (FF)
   ==========================  ====================  ====================  ==========  ==========
   ``layout-3``                304.9 to 329.4 ps,    221.6 to 229.0 ps,    +15.9 ps    +7.8 ps
                               skew 24.5 ps          skew 7.4 ps
   ``clk_recon`` pin moved     304.5 to 329.0 ps,    206.8 to 210.8 ps,    +7.6 ps     +9.9 ps
                               skew 24.5 ps          skew 4.0 ps
   Macro feeds, in the flow    302.4 to 315.3 ps,    223.2 to 228.9 ps,    +16.2 ps    +9.6 ps
                               skew 13.0 ps          skew 5.7 ps
   ==========================  ====================  ====================  ==========  ==========

For the integration notes, the routed layout of this run has an insertion
delay of 302.4 to 315.3 ps (mean 309.5 ps) on ``clk_core`` and 223.2 to
228.9 ps (mean 226.7 ps) on ``clk_recon`` at SS, with 13.0 and 5.7 ps of
skew.

5 Checks of the new layout
==========================

``make own-checks CHECK_STAGE=8_finish CHECK_SPEF=build/flow/8_finish.spef``
passed every check on the routed layout of section 3.3: 16 of 16 chains
shift exactly (13,069 flops), both reset simulations pass, the hold buffers
take 2.02% of the cell area, 28.00% of the cells are SLVT, and the clock
tree check passes as shown above.

``signoff run signoff/cabac_top.toml --only slack,electrical -j 4 --out
build/signoff/feed`` on the same layout ended as below.

::

   PASS  electrical   13 of 13 items passed, 1303 s
   PASS  slack        36 of 36 items passed, 1305 s
   figures: period_ns=1.1765 setup_slack_ns=0.023887 hold_slack_ns=0.009562

``--only equiv`` passed 6 of 6 items, so the routed netlist with the gate
copies beside the macros is equal to the RTL with ``scan_en`` at 0.

``--only clocks,placement,routing`` passed all three (16 of 16, 4 of 4 and
6 of 6 items), the clock audit in 87 minutes. Its figures were a clock skew
of 17.5 ps, a port skew of 8.6 ps and a clock slew of 35.5 ps, and the
clock arrivals below (ns), which the integration notes can take for each
corner.

.. table:: Clock arrivals recorded by sign-off

   =============  ======  ======  ======
   Clock          SS      TT      FF
   =============  ======  ======  ======
   ``clk_core``   0.289   0.218   0.178
   ``clk_recon``  0.214   0.163   0.134
   =============  ======  ======  ======

Sign-off's worst slack per mode and corner was as below (ns), against
+0.0235 ns of setup and +0.0079 ns of hold in ``layout-3``.

.. table:: Worst slack per mode and corner

   ======  ======  ==========  ==========
   Mode    Corner  Setup       Hold
   ======  ======  ==========  ==========
   func    SS      +0.0239     +0.0180
   func    TT      +0.3130     +0.0140
   func    FF      +0.3914     +0.0096
   shift   SS      +0.9242     +0.0180
   shift   TT      +1.0024     +0.0140
   shift   FF      +1.0456     +0.0096
   ======  ======  ==========  ==========

6 Not run and open
==================

No other sign-off check was run on the new layout, the constraint audits
``sdc``, ``constrained`` and ``exceptions``, the IR drop and the DRC deck
among them. The new flow was not run from the
floorplan. Every run here used the placement of ``layout-3``.

The CTS stage alone read -8.5 ps of setup, against -2.0 ps in
``layout-3``, before routing recovered it. A change to the clock tree stage
moves the later repairs, and the pin move of section 3.2 lost 8 ps of
routed setup on the same placement with an unchanged ``clk_core`` tree, so
the setup of single runs differs by that much.

The macro clock leads still miss section 10 by up to 166 ps, at the read
clock of the context RAM B of engine 0, whose only tree net within reach is
the root net above the ``clk_core`` pin.
