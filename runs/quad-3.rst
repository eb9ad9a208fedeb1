===========================================================
Run quad-3: transition margin and macro clock feeds
===========================================================

This run takes the derivative through ``make quad-layout`` on commit
``d7674d6``, with the two changes that ``quad-2`` led to. The transition
repair on global routes keeps 10% of the 70 ps limit in hand, since routing
took nine pins that had met the limit on global routes up to 4.5% over it,
and a transition repair on the extracted route runs wherever a pin is still
over. A macro clock pin whose nearest near feed misses its target arrival
by more than 20 ps, half the 40 ps lead, takes a farther tree net, with the
far feed's strong buffer and repeater. In ``quad-2`` only trunk nets stood
near engine 2's context RAMs, which were clocked 117 to 118 ps ahead of
their registers. Synthesis and the stitched placement equal those of
``quad-2``. The build ran at eight threads beside the rebuild of
``rebuild-1`` and two mutant check runs. The macros have a typical view
only, so every timing figure is an estimate.

1 Stages
========

The flow's figures after each stage are listed below, with those of
``quad-2`` (setup at SS, hold at FF, estimated wires up to the clock tree
stage, extracted wires after routing).

.. table:: Figures by stage

   ======================  ==============  ==============  =============  ========  ===============  ==========
   Stage                   Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Cells     Cell area (um2)  Time (min)
   ======================  ==============  ==============  =============  ========  ===============  ==========
   Placement and stitch    -4.0            not read        not read       not read  not read         12.5
   Clock tree stage        +7.5            0               +10.0          192,700   25,077.3         42
   ``quad-2``              -16.6           -24.0           +10.0          191,107   25,004.1         55
   Routing and extraction  +7.7            0               +7.8           194,410   25,238.9         7
   ``quad-2``              +5.7            0               +8.9           192,974   25,179.1         9
   ======================  ==============  ==============  =============  ========  ===============  ==========

The router left no violation and no antenna net, and the transition repair
on the extracted route found no pin over 70 ps, so it did not run::

   route: setup at SS 7.7 ps, hold at FF 7.8 ps on extracted wires
   route: 0 pins over their transition limit on extracted wires

The finish stage's report lists no pin over a transition, capacitance or
fanout limit, with ``scan_en`` free. Nine macro clock feeds took a farther
tree net, at 59 to 159 um from their pins, each with a BUFx12f and a BUFx8
repeater. The clock tree stage came out 24 ps better in setup than in
``quad-2``; its paths in ``quad-2`` were not kept, so the share of the new
feeds in that gain is not known.

2 Setup and hold
================

The 50 worst setup paths at SS of the routed layout lie between +7.7 and
+16.4 ps. They are grouped by unit below.

.. table:: The 50 worst setup paths at SS, by unit

   ===========================================  =====
   Start and end unit                           Paths
   ===========================================  =====
   Residual sequencer to level assembly, eng 2  44
   Residual sequencer to level assembly, eng 0  1
   Residual sequencer to itself, eng 0          5
   ===========================================  =====

Of the 50, 45 are the regular-bin loop into level assembly, 44 of them in
engine 2, whose band holds the front beside it, and five run within engine
0's residual sequencer. The hold slack at FF of the 37,061 endpoints is
distributed as listed below. None fails, and the 43 under 10 ps are scan
inputs (``SI``) of engine registers.

.. table:: Hold slack at FF, by endpoint

   ==============  =========
   Slack (ps)      Endpoints
   ==============  =========
   7.8 to 10       43
   10 to 20        13,729
   20 to 50        18,115
   50 to 100       3,072
   100 and over    2,102
   ==============  =========

3 Macro clocks
==============

On the routed layout the 21 macro clock pins that the specification places
40 ps ahead of their registers lead by 29.7 to 64.1 ps, and the eight read
clocks of the context RAMs, which the specification balances with their
registers, lie between 3.1 ps behind and 17.1 ps ahead. In ``quad-2`` the
leads spread from 1.0 to 118.3 ps.

.. table:: Macro clock leads of the routed layout, ps

   =====================================  =====  ======  =============  ==============
   Pins                                   Count  Wanted  This run       ``quad-2``
   =====================================  =====  ======  =============  ==============
   Level RAMs, init table, snapshot       21     40      29.7 to 64.1   1.0 to 118.3
   stores and context RAM write clocks
   Context RAM read clocks                8      0       -3.1 to 17.1   -9.7 to 118.3
   =====================================  =====  ======  =============  ==============

4 Own checks
============

``make quad-routed-checks`` ran on the routed layout. Every check passed
except the clock tree check.

.. table:: Own checks of the routed derivative

   ======================  ======================================================  =======
   Check                   Figure                                                   Result
   ======================  ======================================================  =======
   FIFO bench              3 of 3 runs                                              pass
   Scan shift              16 of 16 chains shift, 17,337 flops                      pass
   Reset, RTL and netlist  no control output unknown after reset                    pass
   Utilization             53.99% at the floorplan, 66.03% routed                   pass
   Hold-buffer share       2.85% of cell area (limit 8%)                            pass
   SLVT share              28.00% of cells (limit 32%)                              pass
   Clock tree              ``clk_core`` 337.2 to 361.0 ps, skew 23.8 ps             miss
                           (limits 349 and 25); ``clk_recon`` 245.1 to 254.0 ps,
                           skew 8.9 ps (limits 241 and 12)
   Routed equivalence      routed netlist equal to the RTL                          pass
   ======================  ======================================================  =======

5 Clock tree
============

Neither this run nor ``quad-2`` changed the trees themselves, and both miss
the insertion delays derived in the specification (section 15.5). The tree
builder's report of this run shows the cause for ``clk_recon``: its 391
registers hang on 72 leaf buffers of four to five registers each, at a path
depth of 7 to 8, where the derivation counts leaves of 16 registers and four
levels to the gate::

   Clock net "clk_recon"  Sinks 391  Leaf buffers 72  Path depth 7 - 8
   Latency 246.9 - 248.5 ps, skew 1.6 ps, largest slew at a register 31.9 ps

The tree builder alone was then run on this run's stitched placement with
the largest span of a leaf cluster set, to find what bounds the leaves. The
figures below are the tree builder's own (estimated wires, no derate).

.. table:: Tree builder on the stitched placement of quad-3, by cluster span

   ===============  ================  ==========  =================  ==========
   Cluster span     ``clk_core`` ps   Depth       ``clk_recon`` ps   Depth
   ===============  ================  ==========  =================  ==========
   builder's own    334.7 to 346.8    8 to 9      246.9 to 248.5     7 to 8
   40 um            326.6 to 341.3    8 to 10     249.6 to 251.3     7 to 8
   60 um            315.4 to 329.1    8 to 9      217.9 to 219.7     6 to 7
   80 um            315.4 to 322.3    8 to 10     230.8 to 232.5     6 to 7
   ===============  ================  ==========  =================  ==========

A span of 60 um, about the height of one engine's FIFO column in its band,
takes one level out of the ``clk_recon`` tree and 18 ps out of the
``clk_core`` tree. The next run (``quad-4``) builds the trees with it.

6 Sign-off
==========

A whole sign-off run was started on this layout (``signoff-6``).

.. image:: quad-3.png
   :width: 320
   :alt: Routed and filled cabac_quad, four bands, the front's macros on the west side at mid-height
