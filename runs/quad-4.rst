===========================================================
Run quad-4: clock trees with leaf clusters of 60 um
===========================================================

This run takes the derivative through ``make quad-layout`` on commit
``9261b62`` (the flow of ``750f893``), which differs from ``quad-3`` in two ways. The tree builder
gets leaf clusters of at most 60 um (``clock_cluster_diameter`` in the
derivative's settings), which on the stitched placement of ``quad-3`` took
one level out of the ``clk_recon`` tree and 18 ps out of ``clk_core``
(``quad-3``, section 5). The net behind a far macro clock feed's repeater is
named without the brackets of the instance name. In ``quad-3`` the name kept
their escapes, and the sign-off command's extraction wrote a SPEF that its
timer could not read back (``signoff-6``). Synthesis and the stitched
placement equal those of ``quad-3`` to the byte. The build ran at eight
threads beside the whole sign-off run of ``signoff-6``. The macros have a
typical view only, so every timing figure is an estimate.

1 Stages
========

The flow's figures after each stage are listed below, with those of
``quad-3``.

.. table:: Figures by stage

   ======================  ==============  ==============  =============  ========  ===============  ==========
   Stage                   Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Cells     Cell area (um2)  Time (min)
   ======================  ==============  ==============  =============  ========  ===============  ==========
   Placement and stitch    -4.0            not read        not read       not read  not read         13.5
   Clock tree stage        +18.5           0               +10.0          193,266   25,038.2         43
   ``quad-3``              +7.5            0               +10.0          192,700   25,077.3         42
   Routing and extraction  +9.9            0               +8.7           195,084   25,214.9         7.5
   ``quad-3``              +7.7            0               +7.8           194,410   25,238.9         7
   ======================  ==============  ==============  =============  ========  ===============  ==========

The tree builder's report matches the study of ``quad-3``::

   Clock net "clk_core"   Path depth 8 - 9
   Latency 315.4 - 329.1 ps, skew 13.7 ps, largest slew at a register 41.8 ps
   Clock net "clk_recon"  Path depth 6 - 7
   Latency 217.9 - 219.7 ps, skew 1.8 ps, largest slew at a register 39.9 ps

The edges at the registers are sharper than in ``quad-3`` (41.8 ps against
53.3 ps at most), and the clock tree stage ended 11 ps better in setup.
Routing took two pins over 70 ps, and the transition repair on the extracted
route, which this run is the first to use, brought them under it::

   route: 2 pins over their transition limit on extracted wires
   route: 0 pins over their transition limit, setup at SS 9.9 ps, hold at FF 8.7 ps after repair

The router left no violation and no antenna net. Eight macro clock feeds
took a farther tree net, each with a BUFx12f and a BUFx8 repeater.

2 Clock trees
=============

The own clock tree check now passes on both clocks. The figures are late
arrivals at SS with the 5% late derate, on the extracted route.

.. table:: Clock trees against the limits of the specification (section 15.5)

   =============  ==================  =========  ==================  =========  ============
   Clock          This run (ps)       Skew (ps)  ``quad-3`` (ps)     Skew (ps)  Limits (ps)
   =============  ==================  =========  ==================  =========  ============
   ``clk_core``   327.1 to 347.9      20.8       337.2 to 361.0      23.8       349 and 25
   ``clk_recon``  217.5 to 225.5      8.0        245.1 to 254.0      8.9        241 and 12
   =============  ==================  =========  ==================  =========  ============

``clk_core`` meets its insertion delay by 1.1 ps only.

3 Setup, hold and macro clocks
==============================

The 50 worst setup paths at SS lie between +9.9 and +22.0 ps, and are
grouped by unit below.

.. table:: The 50 worst setup paths at SS, by unit

   ===========================================  =====
   Start and end unit                           Paths
   ===========================================  =====
   Residual sequencer to level assembly, eng 3  31
   Residual sequencer to level assembly, eng 2  15
   Residual sequencer to itself, eng 0          2
   Residual sequencer to link, eng 2 and eng 3  2
   ===========================================  =====

The hold slack at FF of the 37,061 endpoints is listed below. None fails,
and the 60 under 10 ps are scan inputs (``SI``).

.. table:: Hold slack at FF, by endpoint

   ==============  =========
   Slack (ps)      Endpoints
   ==============  =========
   8.7 to 10       60
   10 to 20        13,997
   20 to 50        17,622
   50 to 100       3,328
   100 and over    2,054
   ==============  =========

The 21 macro clock pins that the specification places 40 ps ahead of their
registers lead by 24.1 to 62.9 ps, and the eight read clocks of the context
RAMs lie between 6.7 ps behind and 14.7 ps ahead of theirs.

4 Own checks
============

``make quad-routed-checks`` ran on the routed layout.

.. table:: Own checks of the routed derivative

   ======================  ======================================================  =======
   Check                   Figure                                                   Result
   ======================  ======================================================  =======
   FIFO bench              3 of 3 runs                                              pass
   Scan shift              16 of 16 chains shift, 17,337 flops                      pass
   Reset, RTL and netlist  no control output unknown after reset                    pass
   Utilization             53.99% at the floorplan, 65.99% routed                   pass
   Hold-buffer share       2.89% of cell area (limit 8%)                            pass
   SLVT share              28.00% of cells (limit 32%)                              pass
   Clock tree              section 2                                                pass
   Routed equivalence      routed netlist equal to the RTL                          pass
   ======================  ======================================================  =======

.. image:: quad-4.png
   :width: 320
   :alt: Routed and filled cabac_quad, four bands, the front's macros on the west side at mid-height
