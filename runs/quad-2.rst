=======================================================
Run quad-2: first routed layout of the derivative
=======================================================

This run takes the derivative through ``make quad-layout`` on commit
``a4d8f94``, with the three changes that ``quad-1`` and ``clocks-3`` led to:
placement and the clock tree stage repair data paths against 90 ps of
transition, and the constraints' 70 ps hold from global routing on; the
setup repair keeps a 32 ps margin; and the clock tree stage repairs setup
and hold once more at its end. The build ran on eight threads beside a
whole sign-off run and a CI run. The macros have a typical view only, so
every timing figure is an estimate.

1 Stages
========

The flow's figures after each stage are listed below (setup at SS, hold at
FF, estimated wires up to the clock tree stage, extracted wires after
routing).

.. table:: Figures by stage

   ======================  ==============  ==============  =============  ========  ===============  ==========
   Stage                   Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Cells     Cell area (um2)  Time (min)
   ======================  ==============  ==============  =============  ========  ===============  ==========
   Placement and stitch    -4.0            not read        not read       not read  not read         15
   Clock tree stage        -16.6           -24.0           +10.0          191,107   25,004.1         55
   Routing and extraction  +5.7            0               +8.9           192,974   25,179.1         9
   ======================  ==============  ==============  =============  ========  ===============  ==========

The stitched placement equals that of the diagnosis run of ``quad-1`` with
90 ps of data transition, to the byte. The router left no violation and no
antenna net. Hold buffers take 2.92% of the cell area, within the 8%
target. No macro clock feed stood farther than 50 um from its pin, so the
far feed buffer and repeater were not used.

2 Transitions
=============

The finish stage's report of the routed layout against the constraints'
70 ps lists nine pins over the limit: seven scan enable pins of level buffer
registers of engine 3 at 70.04 to 70.07 ps, and one net at 73.1 ps::

   _225907_/A                                                       70.00   73.15   -3.15 (VIOLATED)
   block.engines[3].engine_unit.buffer.wr_info[9]$_DFFE_PP_/SE     70.00   70.07   -0.07 (VIOLATED)

The transition repair on global routes met the limit there, and routing
moved these nine above it. A transition repair on the routed layout, as in
revision B's ECO, is the next step; the sign-off ``electrical`` check will
fail until then.

3 Macro clocks
==============

Of the 21 macro clock pins that the specification places 40 ps ahead of
their registers, 6 reach that lead, and the rest lie between 1.0 and
38 ps ahead, as in the three-engine block (``clocks-1``). The four clock
pins of engine 2's context RAMs, which stand beside the front at mid-height,
are fed from trunk nets and arrive 117 to 118 ps ahead of their registers,
the read clocks included, which the specification balances with the
registers. Setup and hold met on the routed layout with them, but the feeds
of these four pins need a later tree net.

.. table:: Macro clock leads of the routed layout, ps

   =====================================  =====  ========  ==========
   Pins                                   Count  Wanted    Lead
   =====================================  =====  ========  ==========
   Level RAMs, init table, snapshot       21     40        1.0 to 118.3
   stores and context RAM write clocks
   Context RAM read clocks                8      0         -9.7 to 118.3
   =====================================  =====  ========  ==========

4 Own checks
============

``make quad-routed-checks`` ran on the routed layout. The four-state reset
simulation, in the first run, simulated the three-engine top from the RTL
and found no top module in the derivative's netlist, so the check was made
to take the design's own top and run again on both; the figures below are
those of the second run.

.. table:: Own checks of the routed derivative

   ======================  ======================================================  =======
   Check                   Figure                                                   Result
   ======================  ======================================================  =======
   FIFO bench              3 of 3 runs                                              pass
   Scan shift              16 of 16 chains shift, 17,337 flops                      pass
   Reset, RTL and netlist  no control output unknown after reset, 4 engines         pass
   Utilization             53.99% at the floorplan, 65.92% routed                   pass
   Hold-buffer share       2.92% of cell area (limit 8%)                            pass
   SLVT share              28.00% of cells (limit 32%)                              pass
   Clock tree              ``clk_core`` 337.3 to 352.8 ps, skew 15.5 ps             miss
                           (limits 349 and 25); ``clk_recon`` 246.7 to 255.7 ps,
                           skew 8.9 ps (limits 241 and 12)
   Routed equivalence      routed netlist equal to the RTL                          pass
   ======================  ======================================================  =======

The clock tree misses its derived insertion delay on both clocks, by 3.8 ps
on ``clk_core`` and 14.7 ps on ``clk_recon``, whose pin now stands under
the FIFO column. The miss stands in ``signoff/pending`` as the first
attempt. The derivation of the specification (section 15.5) counts three
100 um stages for ``clk_recon``, which has 264 um to its farthest register
here.

5 Not run
=========

No whole sign-off run and no release run were made on this layout. A run of
the sign-off command's ``parasitics``, ``electrical``, ``slack``, ``power``
and ``ir`` checks was started beside it; its verdicts are given below where
it ended before this record. The IR drop of the derivative's grid is
therefore not yet known, and the power and IR figures of the specification
(section 15.4) remain an estimate. The macro clock leads of section 3 and
the nine transition misses of section 2 are the next work.

.. image:: quad-2.png
   :width: 320
   :alt: Routed and filled cabac_quad, four bands, the front's macros on the west side at mid-height
