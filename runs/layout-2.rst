===========================================
Run layout-2: three engines to routed GDS
===========================================

This run is ``make layout views`` on commit ``94f0bbd`` with eight threads,
from synthesis to the GDS and the hand-off views, on the RTL of
``placement-6`` with the two level-unit fixes (a level buffer freed only when
its last word has left, and the transform-skip sign pairing). It is the first
routed layout with three engines. The memory macros have a typical view only,
so all timing and power here is an estimate.

1 Stages
========

The table gives each stage's run time, peak memory and figures. Setup is
timed at SS and hold at FF, on extracted wires after routing.

.. table:: Stages of the run

   ==========  ======  =======  =========  ========  ========  ==============================
   Stage       Wall s  Peak GB  Setup WNS  Hold WNS  Cells     Other figures
   ==========  ======  =======  =========  ========  ========  ==============================
   Synthesis                                         108,823   19,920 um2 with macros
   Floorplan   4       0.4                                     core 173.88 x 226.26 um, 53.9%
   Place       40      1.5                                     overflow 0.099
   CTS         70      2.4
   Route       81      3.3                                     DRC 0, antenna 0
   Finish      18      2.0      -369 ps    +1.0 ps   147,851   hold buffers 2.95% of cell area
   GDS merge   29      1.1
   ==========  ======  =======  =========  ========  ========  ==============================

Timing repair after the tree and after routing added about 39,000 cells to
the 108,823 of synthesis, most of them on the failing setup paths, since the
RTL still misses the core clock. The setup TNS at SS is -1,101,319 ps.

2 Own checks on the routed layout
=================================

``make own-checks CHECK_STAGE=8_finish CHECK_SPEF=build/flow/8_finish.spef``
gave the figures below.

.. table:: Own checks

   =====================  ==========================================  =======
   Check                  Figure                                      Verdict
   =====================  ==========================================  =======
   Utilization            53.94% at the floorplan, 62.3% after fill   pass
   Hold-buffer share      2.95% of 17,728 um2 (6,256 buffers)         pass
   SLVT share             0% (every cell LVT)                         pass
   Reset, RTL             no unknown control output                   pass
   Reset, routed netlist  no unknown control output                   pass
   Clock insertion        clk_core 304 to 338 ps, clk_recon 223 to    miss
                          229 ps, against 300 and 150 ps expected
   Scan shift             16 of 16 chains shift exactly (13,069       pass
                          flops, 260 s)
   =====================  ==========================================  =======

The insertion delays exceed the plan's expected figures (250 to 300 ps and
about 150 ps); they are estimates of the plan, not limits of the
specification, and stand in ``signoff/pending``. The scan shift check first
failed to trace the chains of the routed netlist, because the scan enable
tree reaches the chain end gates through inverter pairs, which the tracer did
not follow. It follows them now.

3 Sign-off checks
=================

``signoff run signoff/cabac_top.toml --only size,structure,crossings,placement,
macros,grid,routing,antenna,slack,electrical,corners,parasitics,sdc,constrained,
exceptions -j 3`` judged this layout. It was stopped after 67 minutes, while
the audit for the last three checks was still running, and a whole run was
not made (see below). Its verdicts are below.

.. table:: Sign-off checks of the routed layout

   ============  =======  =============================================================
   Check         Verdict  Figure
   ============  =======  =============================================================
   size          PASS     108,823 synthesized cells, under 1.5 times the 96,000 ceiling
   structure     PASS     6 of 6 items
   crossings     PASS     6 of 6 items (structure only, in func mode)
   placement     PASS     4 of 4 items, taps on all 136,303 row cells
   macros        PASS     19 of 19 items
   grid          PASS     7 of 7 items
   routing       PASS     6 of 6 items
   antenna       N/A      the kit has no antenna rules
   parasitics    PASS     3 of 3 items
   corners       PASS     11 of 11 items (one set of RC rules serves SS and FF)
   slack         FAIL     35 of 36 items; setup in func at SS -357 ps, 4,697 of 27,683
                          endpoints; hold met in both modes at every corner
   electrical    FAIL     12 of 13 items; ``scan_out[15]`` has no port buffer
   sdc           none     not finished: the run was stopped during the audit
   constrained   none     not finished, as for sdc
   exceptions    none     not finished, as for sdc
   ============  =======  =============================================================

The audit of the func mode, which the last three checks share, had run for
33 minutes when the run was stopped. The early check on the placed DEF passed
all three in CI (23, 19 and 3 items).

The report's worst setup path runs from ``seq.cur_q`` to level assembly's
``qs_high`` in engine 2, the regular-bin loop of ``placement-6``. Both misses
stand in ``signoff/pending``. The port buffering of the flow left
``scan_out[15]`` out, which the flow's own checks did not notice; the cause
has not been analysed.

The checks ``clocks``, ``power``, ``ir``, ``drc``, ``lvs``, ``equiv``, ``rtl``
and ``gatesim`` were not run. On the four-engine layout of ``layout-1`` the
``clocks`` audit had not finished after an hour, and a whole run of about
150,000 cells has been seen to exhaust the 48 GB of this kind of machine, so
a whole run was not tried on these 147,851 cells. It waits for a smaller and
faster RTL. The hand-off views were built by
``make views`` (GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC) and
were not read by any check here.

.. image:: layout-2.png
   :width: 400
   :alt: Routed and filled cabac_top with three engine bands
