=====================================================
Run layout-9: revision A laid out on the repaired RTL
=====================================================

This run is ``make layout revb`` on commit ``669897a`` with eight threads,
from synthesis to both GDS files, on the RTL with the repaired snapshot
unit and level assembly (``repair-1``). It took 21 minutes. The memory
macros have a typical view only, so all timing here is an estimate.

1 Results
=========

The table gives each stage's run time, peak memory and figures. Setup is
timed at SS and hold at FF, on extracted wires after routing.

.. table:: Stages of the run

   ==========  ======  =======  ==========  =========  ========  ===================================
   Stage       Wall s  Peak GB  Setup WNS   Hold WNS   Cells     Other figures
   ==========  ======  =======  ==========  =========  ========  ===================================
   Synthesis                                           108,243   13,717 registers
   Floorplan   2       0.5                                       fixed outline, starting at 54.5%
   Place       118     2.6
   Stitch      77      2.1
   CTS         559     4.0      +14.4 ps    +10.0 ps   141,489
   Route       94      4.1      +19.3 ps    +9.4 ps    143,154   DRC 0, antenna 0, 570 cells to LVT
   Finish      9       2.1      +19.3 ps    +9.4 ps    143,154   hold buffers 2.09% of cell area
   ==========  ======  =======  ==========  =========  ========  ===================================

The repaired RTL synthesizes to 108,243 cells with 13,717 registers, 648
more than before, almost all in the level buffers' 15-bit edge stores. The
fixed outline therefore starts at 54.5%, against 52.8% in ``layout-5``.

``make routed-checks`` passed the scan shift (16 of 16 chains), the
four-state reset simulations of the RTL and the netlist, utilization, the
hold-buffer share (2.09%), the SLVT share (28.00%) and the equivalence of
the routed netlist to the RTL (EQUIVALENT). The clock tree check failed::

   clock      registers    min ps   mean ps    max ps   skew ps  limit ps  skew lim
   clk_core       13423     295.8     306.8     318.2      22.5     318.0      25.0
   clk_recon        294     225.5     227.2     228.7       3.2     241.0      12.0
   FAIL clk_core: insertion delay 318.2 ps over 318.0 ps

2 Diagnosis
===========

The five latest registers, 318.1 to 318.2 ps, and the next 38 above
316 ps all belong to the snapshot unit, whose clock gate feeds a tree of its
own (``clkbuf_0__014689_`` and its four leaves, ``BUFx12f`` and ``BUFx6f``
in LVT). The ``clk_recon`` tree, which missed its figure by 0.8 ps in
``layout-5``, now meets it with 12 ps to spare.

3 Fix
=====

The finish stage now repairs the insertion delay on the extracted route:
while a clock's latest register lies within 2 ps of its derived figure, the
LVT buffer nearest that register on its clock path takes its SLVT twin,
which has the same footprint and pins, so that no wire changes (at most 12
swaps). ``layout-10`` runs the flow with it. A whole sign-off run started on
this layout was stopped after 20 minutes for it, with the checks that had
ended passing (``size``, ``design``, ``placement``, ``structure``,
``grid``).

``make revb`` on this layout added 15 cells, resized 14 and moved 2, and
took 25 transition misses (worst 81.2 ps) to none; ``layout-10`` makes that
ECO again on the repaired database.
