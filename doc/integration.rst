=====================================
Tabouret-CABAC integration notes
=====================================

``cabac_top`` is the residual-coding CABAC decoder of the 8K H.266 video
decoder, built as one flat hard block in the ASAP7 kit. It has three
decoding engines, one for each CTU-row syntax engine link, and a shared
front, with 15 memory macros inside. The core clock runs at 850 MHz and the
reconstruction clock at 700 MHz. Two routed databases are delivered:
revision A, and revision B, an ECO on revision A for 10 ps of hold
uncertainty and a 70 ps transition limit. Both have the same outline, pins,
clock trees and macros. The port functions, formats and handshakes are
those of the interface specification.

1 Outline and layers
====================

The block's figures are listed below.

.. table:: Outline

   =========================  ==============================================
   Figure                     Value
   =========================  ==============================================
   Die                        175.932 x 228.150 um (40,139 um2)
   Core                       173.772 x 225.990 um, 1.08 um from each die edge
   Rows                       837 rows of 0.27 um, 3,218 sites of 0.054 um
   Signal layers              M1 to M7
   Power layers               M1, M2 and M5 to M9, the mesh on M8 and M9
   Supplies                   VDD and VSS
   =========================  ==============================================

The block uses every layer from M1 to M9 and nothing above M9, so the
chip's own wiring crosses it above M9 only. Its power mesh connects to the
chip's bumps or to a mesh above M9 at the pad positions of section 6.

2 Pins
======

Every signal pin lies on the die edge. The pins of engine n lie within the
height of engine n's band, engine 0 in the south. The west pins alternate
between M4 and M6 and the east pins likewise; the south pins alternate
between M5 and M7. The table gives the ranges from the placed pins of the
routed layout (y from the die's lower edge, x from its left edge).

.. table:: Pin placement

   ======  ========================================  =====  ======================
   Edge    Pins                                      Count  Position
   ======  ========================================  =====  ======================
   West    engine 0 ``se_*``                         166    y 29.9 to 71.7 um
   West    engine 1 ``se_*``                         166    y 86.3 to 142.7 um
   West    engine 2 ``se_*``                         166    y 156.4 to 203.5 um
   East    engine 0 ``iq_*``                         76     y 9.2 to 42.7 um
   East    engine 1 ``iq_*``                         76     y 73.8 to 95.4 um
   East    engine 2 ``iq_*``                         76     y 182.3 to 212.5 um
   South   ``scan_in[0:3]``, ``scan_in[10:14]``      9      x 9.8 to 10.3 um
   South   ``scan_out[0:14]``                        15     x 37.6 to 39.5 um
   South   ``scan_in[4:9]``                          6      x 77.2 to 77.5 um
   South   ``rst_core_n``                            1      x 84.4 um, M7
   South   ``clk_core``                              1      x 87.2 um, M5
   South   ``scan_en``                               1      x 94.1 um, M7
   South   ``rst_recon_n``                           1      x 145.3 um, M7
   South   ``clk_recon``                             1      x 149.6 um, M7
   South   ``scan_out[15]``, ``scan_in[15]``         2      x 152.3 um
   ======  ========================================  =====  ======================

Within an engine's range the west pins run from the bitstream bus through
the descriptor bus to the state bus and their handshakes, and the east pins
from the coefficient data through ``iq_coef_info`` to ``iq_coef_ready`` and
``iq_coef_valid``. The abstract (LEF) gives every pin's exact shape.

3 Clocks
========

Both clocks enter on the south edge and each drives its own tree. The table
gives the routed trees of revision A at SS with the late derate, from
``make routed-checks`` on the layout of ``layout-11`` (clock tree check,
extracted parasitics). The insertion delay is the latest arrival at a register clock
pin, and the skew is that less the earliest. Revision B keeps the trees.

.. table:: Clock trees

   ==============  ==========  =========  ======================  ========  =================
   Clock           Period      Registers  Insertion, min to max   Skew      Derived limit
   ==============  ==========  =========  ======================  ========  =================
   ``clk_core``    1,176.5 ps  13,423     296.4 to 315.1 ps       18.6 ps   318 ps, 25 ps
   ``clk_recon``   1,428.6 ps  294        207.8 to 218.6 ps       10.8 ps   241 ps, 12 ps
   ==============  ==========  =========  ======================  ========  =================

The macro clock pins are fed ahead of their registers on purpose and are
not counted. The whole sign-off run
``signoff-10`` recorded the mean arrival at the registers of each clock at
each corner, given below for the chip's clock balancing.

.. table:: Mean clock arrival at the registers (``signoff-10``)

   ==============  ========  ========  ========
   Clock           SS        TT        FF
   ==============  ========  ========  ========
   ``clk_core``    291.8 ps  218.5 ps  177.0 ps
   ``clk_recon``   203.0 ps  152.9 ps  124.1 ps
   ==============  ========  ========  ========

The port registers of each domain are balanced to within 30 ps of the mean
arrival of that domain. The input and output delays of the delivered SDC
are taken at the clock pin of a register near that mean arrival
(``-reference_pin``). The chip's clock tree should therefore reach each
clock pin of the block earlier than the chip's own registers by about the
block's insertion delay, so that the port budgets hold. The syntax-engine links have
530 ps of external delay at ``clk_core``, and the coefficient links 700 ps
at ``clk_recon``, with 35 ps of setup uncertainty and 5 ps (revision A) or
10 ps (revision B) of hold uncertainty. The block works with ``clk_recon``
periods from 1,176.5 ps up to 2,353 ps (interface specification, section
9), but it is timed only at 1,428.6 ps.

4 Resets
========

``rst_core_n`` and ``rst_recon_n`` are asynchronous, active low, and each
enters a two-flop synchronizer of its own domain. Each must be held low for
at least 8 cycles of ``clk_recon`` (11.5 ns at 700 MHz). The two resets may
be asserted and released in either order and each may be applied alone. The
edges at which the ports close and reopen at each reset are given in the
interface specification, section 7. In brief, the ``se_*`` outputs close at
the third ``clk_core`` edge after ``rst_core_n`` falls and reopen at the
fourth edge after it rises, and ``iq_coef_valid`` closes at the third
``clk_recon`` edge after ``rst_recon_n`` falls. A transform block may follow
``rst_core_n`` on a link without an initialization and decodes with the
contexts that the link left. A restore that comes before the link's first
initialization after the reset ends with error code 5. Both clocks must run
while a reset is low, since the coefficient FIFOs clear through a handshake
between the domains.

5 Scan
======

Every flip-flop is a scan flop (``SDFH``), and every clock gate takes
``scan_en`` as its test enable. There are 16 chains. Each stays within one
clock domain, so no chain needs a lockup latch. The chains are listed below
with the lengths of ``layout-11``.

.. table:: Scan chains

   =========================  ======================  ==============  ===============================
   Chains                     Clock                   Flops           Load at 100 MHz
   =========================  ======================  ==============  ===============================
   ``scan_in/out[0:14]``      ``clk_core``            894 or 895      8.95 us for the longest
   ``scan_in/out[15]``        ``clk_recon``           294             2.94 us
   =========================  ======================  ==============  ===============================

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz from the tester
and both resets are held high. The SDC of mode ``shift`` times this. The
scan flops have an inverting output only, so a chain whose count of flops
and inverters is odd delivers its pattern inverted at ``scan_out``. All
chains but 7, 14 and 15 invert in both revisions, as the scan shift
simulation of each routed netlist shows (``make scan-shift``, column
``inverting``). In
functional mode ``scan_en`` must be 0. Each chain ends in an AND gate with
``scan_en``, so ``scan_out`` is 0 while ``scan_en`` is 0. Both modes' SDC
give ``scan_out`` an output delay against its chain's clock.

6 Power
=======

The grid has rails on M1 and M2, straps on M5, M6 and M7, M5 straps at a
1.08 um pitch over every macro, and a mesh of 1.6 um M8 and M9 straps of
each rail every 10.8 um. The bump pads sit on the M9 straps, one pad per
rail every 50 um in both directions, 16 um wide, at the positions below
(centres, from the die's lower-left corner). The sign-off IR-drop analysis
feeds the grid at three points on the strap under each pad.

.. table:: Bump pad centres

   ======  ===================================  ===================================
   Rail    x (um)                               y (um)
   ======  ===================================  ===================================
   VDD     17.1, 60.3, 114.3, 168.3             14.1, 64.1, 114.1, 164.1, 214.1
   VSS     35.5, 89.5, 132.7                    39.1, 89.1, 139.1, 189.1
   ======  ===================================  ===================================

The power and the static IR drop of revision A, from the whole sign-off run
``signoff-10`` at the activity of the sustained workload, are given below.
They rest on the macros' typical views and on the macro power of the
specification, so both are estimates.

.. table:: Power and IR drop

   ================================  ==================
   Figure                            Revision A
   ================================  ==================
   Power at SS, 850 MHz              80.3 mW
   Of it, in the 15 macros           61.7 mW
   Of it, in the clock tree          3.5 mW
   Leakage, all cells                6.4 mW
   Static IR drop, VDD               1.89%
   Static IR drop, VSS               2.49%
   Limit, each rail                  3%
   ================================  ==================

The power is the sign-off power check's total over every instance at the
sustained workload's activity, without glitches. Revision B's run
(``signoff-11``) gives the same power to 0.01 mW and the same drop.
The 3% is the block's own share. The chip's grid and package add their drop
to it.

7 Keep-out
==========

A 20 x 20 um keep-out for the chip's process and voltage monitor lies in the
southwest quadrant, at x 53.19 to 73.17 um and y 44.01 to 63.99 um of the
die (52.11 to 72.09 um and 42.93 to 62.91 um of the core, snapped to the
placement grid). It holds no cell of the block and no signal wire on M1 to
M7, and the floorplan check holds the placed layout to that. The block's M8
and M9 power mesh crosses it. The monitor's own connections must reach it
on the chip's layers above M9 or through the mesh's gaps, since the block
surrounds it on every side.

8 Views
=======

``make views`` builds the views below into ``build/flow/views/``, in one
folder for each revision. None of them is kept in the repository.

.. table:: Hand-off views

   ==========================  ============================  =====================================
   File                        Content                       Revision folders
   ==========================  ============================  =====================================
   ``cabac_top.gds``           layout, cells merged          ``revision_a``, ``revision_b``
   ``cabac_top.lef``           abstract with pins and        ``revision_a``, ``revision_b``
                               blockages
   ``cabac_top_ss.lib``        timing model at SS            ``revision_a``, ``revision_b``
   ``cabac_top_ff.lib``        timing model at FF            ``revision_a``, ``revision_b``
   ``cabac_top.v``             routed netlist                ``revision_a``, ``revision_b``
   ``cabac_top_ss.spef``       parasitics, SS                ``revision_a``, ``revision_b``
   ``cabac_top_ff.spef``       parasitics, FF                ``revision_a``, ``revision_b``
   ``cabac_top_func.sdc``      constraints, mode ``func``    ``revision_a``, ``revision_b``
   ``cabac_top_shift.sdc``     constraints, mode ``shift``   ``revision_a``, ``revision_b``
   ==========================  ============================  =====================================

The kit has one extraction corner, so the SS and FF parasitics are one
extraction. Each Liberty view is written in a session with only its corner
loaded, from the SDC of mode ``func`` without the driving cells. The SDC
files are written by the timer with every object and clock reference
resolved, so they read without the project's scripts.

9 What was run
==============

The figures of revision A come from the layout of run ``layout-11`` and the
whole sign-off run ``signoff-10`` on it, which says SIGNOFF PASS, and every
own check of revision A passes on that layout. The DRC deck ran on 83 of the
die's 414 windows, and 188 of the 43,345 compare points of the RTL check
rest on random simulation, not on proof.

Revision B's figures come from run ``eco-4``, and every own check of
revision B passes. Its whole sign-off run ``signoff-11`` says SIGNOFF PASS
at revision B's targets. Both routed
netlists are proved equal to the RTL by the equivalence tool, with the
copies of clock gates ahead of the macro clock pins merged into their units'
gates, and revision B's netlist is proved equal to revision A's register by
register. No release run has been made on these layouts. Release 1.0
(commit ``5c45a3c``) was built from the RTL before the repairs.

Every timing, power and IR-drop figure rests on the macros' typical views
and on the macro power of the specification, so all of them are estimates.
No silicon has been measured.

10 Four-engine derivative
=========================

``cabac_quad`` is the four-engine build of the same RTL, with 19 memory
macros, for all four syntax engines of the chip. Its ports are those of
``cabac_top`` with four links on each side (interface specification,
section 1), and its clocks, resets, modes, scan chains and port budgets are
the same. It is built to revision B's hold uncertainty and transition limit
from its first layout. Its routed layout on the RTL of this repository is
that of run ``quad-6``, on which every own check passes. No whole sign-off
run has been made on it, so the derivative is not signed off. The figures
known so far are listed below.

.. table:: Derivative, figures so far

   =========================  ==================================================
   Figure                     Value
   =========================  ==================================================
   Die                        201.312 x 261.630 um (52,669 um2)
   Core                       199.152 x 259.470 um, 1.08 um from each die edge
   Rows                       961 rows of 0.27 um, 3,688 sites of 0.054 um
   Bands of engines 0 to 3    y 0 to 62.5, 62.5 to 129.7, 129.7 to 197.0 and
                              197.0 to 259.5 um of the core
   Keep-out                   (60.80, 50.49) to (80.78, 70.47) um of the die
   ``clk_recon`` pin          south edge at x = 191.2 um, under the FIFO column
   Clock tree limits          ``clk_core`` 349 ps and 25 ps, ``clk_recon``
                              241 ps and 12 ps (specification, section 15.5)
   Power (estimate)           about 105 mW at SS, 22.5 mW of it in macros, on
                              the layout of ``quad-4`` and the RTL before the
                              repairs (run ``signoff-7``)
   IR drop (estimate)         VDD 2.26%, VSS 2.57% at SS, on the same layout
   =========================  ==================================================

The routed layout of run ``quad-6`` is the one that ``make quad-layout``
builds from this repository. Its clock trees reach the registers at SS, with
the 5% late derate, from 322.0 to 345.5 ps on ``clk_core`` and from 228.2 to
234.9 ps on ``clk_recon`` (``make quad-routed-checks``, extracted
parasitics). Its arrivals at FF and its early arrivals were not measured on
this layout.

Resets, scan and modes are those of the three-engine block: 16 chains, 15 on
``clk_core`` and one on ``clk_recon``, shift through all 18,201 flops, and
no control output is unknown after the four-state reset simulation of the
RTL and of the routed netlist (``quad-6``). ``make views`` writes the
derivative's views into ``build/quad/views/derivative``: GDS, LEF, Liberty at
SS and FF, netlist, SPEF per corner and the SDC of each mode.
