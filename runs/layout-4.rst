==============================================
Run layout-4: setup repair with a 20 ps margin
==============================================

This run is ``make layout`` on commit ``fa08514`` with six threads, from the
synthesis of the frozen RTL (the netlist of ``layout-3``) to the GDS. Its
only changes against ``layout-3`` are the outline, now held as fixed figures
in the flow's settings (the same 3,218 sites by 837 rows), and a setup
margin of 20 ps in every repair. The memory macros have a typical view only,
so the timing figures are estimates.

1 Cause and change
==================

Routed setup at SS came out between +0.1 and +18.8 ps across single
placements of one netlist (``placement-7``, ``layout-3``), and sign-off read
+23.5 ps on ``layout-3``. The 50 worst setup endpoints of that sign-off run
at func SS all lie in the regular-bin loop of one engine's residual
sequencer or next to it, as grouped below. The worst path runs from
``engines[2].engine_unit.seq.cur_q[25]`` to ``cur_q[45]`` through 50 cells,
almost all of them SLVT, with no wire over 15 fF. It is logic depth, and
nothing in the floorplan or the clock feeds shortens it.

.. table:: The 50 worst setup endpoints of ``layout-3`` at func SS, by units

   =====================  =====================  =========  ===========
   Start unit             End unit               Endpoints  Worst slack
   =====================  =====================  =========  ===========
   residual sequencer     residual sequencer     40         +23.5 ps
   residual sequencer     level assembly         7          +30.5 ps
   residual sequencer     context store (RAM B)  2          +28.3 ps
   level buffer           context store          1          +30.9 ps
   =====================  =====================  =========  ===========

The repair had aimed at 0 ps, so a placement that happened to leave the loop
a little longer closed with almost nothing in hand. Every repair now aims at
20 ps (``setup_margin``), a little more than the spread seen, so that a
second placement of the same netlist also closes.

2 Result
========

The table gives each stage. Setup is timed at SS and hold at FF, on
extracted wires after routing.

.. table:: Stages of the run

   ==========  ======  =======  ============  =========  ========  =============================
   Stage       Wall s  Peak GB  Setup WNS     Hold WNS   Cells     Other figures
   ==========  ======  =======  ============  =========  ========  =============================
   Place       793     3.0      -32.5 ps                           utilization 61.8%
   Stitch      195     2.4      -2.0 ps                            utilization 62.2%
   CTS         1,190   4.6      +0.1 ps       +9.6 ps    138,830
   Route       229     3.5      +29.1 ps      +8.8 ps    140,511   DRC 0, antenna 0
   Finish      19      2.1      +29.1 ps      +9.1 ps    140,511   hold buffers 1.98%
   ==========  ======  =======  ============  =========  ========  =============================

Against ``layout-3`` the routed setup slack rose from +15.9 to +29.1 ps,
with 1,391 fewer cells, since the repair at the tree stage rebuilt logic
cones instead of upsizing. The SLVT recovery after routing returned 11,529
cells to LVT and stopped at its 28.0% share. The own checks of utilization
(62.62% routed), hold-buffer share (1.98%) and SLVT share (28.00%) pass.
The run times are those of a machine shared with other runs. No sign-off
check was run on this layout, since the RTL changes after freeze followed
(``layout-5``).
