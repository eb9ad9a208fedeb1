========================================================
Run signoff-8: whole sign-off of revision A on layout-10
========================================================

This run is ``signoff run signoff/cabac_top.toml -j 4 --record --out
build/signoff/cabac_top`` on the routed layout of ``layout-10``, started on
commit ``09c9a89``. Later commits during the run added test cases and
records, and no input of the layout. It shared the machine with the own
checks of both revisions, a CI run and the derivative's mutant runs. The
memory macros have a typical view only, so timing, power and IR drop are
estimates.

1 Verdict
=========

::

   PASS  rtl          7 of 7 items passed, 6800 s
           note: not a full proof: 251 of 43345 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command passes revision A on ``layout-10``. The run took 1 hour
54 minutes, and its main process held up to 24.1 GB. Its figures went to
``runs/signoff.csv`` (commit ``ea0e9fb``). With every own check of
``layout-10`` passing, revision A is signed off on the repaired RTL.

2 Checks
========

The table gives every check with its finishing time and main figure.

.. table:: Checks of the run

   ===========  =======  ======  ==========================================================
   Check        Verdict  Time s  Figure
   ===========  =======  ======  ==========================================================
   lock         PASS     0       locked limits equal
   placement    PASS     57
   size         PASS     58      108,228 cells synthesized, 13,717 registers
   design       PASS     66
   structure    PASS     89
   grid         PASS     98
   crossings    PASS     533     1,814 crossings
   lvs          PASS     552     metal and vias traced to the cells' pins
   bench        PASS     878     12 of 12 runs, 859.1 Mbin/s per engine, 96.4% regular
   coverage     PASS     1,384   99.3% of lines, 98.1% of branches
   equiv        PASS     1,487   every compare point proved
   electrical   PASS     1,505   worst transition 83.3 ps (limit 90), at ``scan_out[2]``
   parasitics   PASS     1,505
   slack        PASS     1,509   setup +28.9 ps at SS, hold +8.7 ps at FF
   corners      PASS     1,515
   power        PASS     1,740   80.75 mW at SS on the workload, 61.7 mW in macros
   routing      PASS     1,752   854,438 um of wire, no router violation
   ir           PASS     2,128   VDD 1.91%, VSS 2.54% (limit 3%)
   macros       PASS     3,186
   gatesim      PASS     3,635   every run from three random starts and all ones
   drc          PASS     4,171   83 of 414 windows, no judged marker
   clocks       PASS     4,652   port skew 8.3 ps (``clk_core``) and 1.1 ps (``clk_recon``)
   sdc          PASS     4,652
   constrained  PASS     4,651
   exceptions   PASS     4,652
   mutants      PASS     4,947   28 of 30 and 15 of 20 caught
   rtl          PASS     6,800   251 of 43,345 compare points on random cycles
   goals        PASS     0
   ===========  =======  ======  ==========================================================

The worst setup path runs from ``cur_q[21]`` to ``cur_q[70]`` of engine 1's
sequencer, and the worst hold path at FF ends on a scan input. The mean
clock arrivals at the registers were 286.7, 218.0 and 179.5 ps on
``clk_core`` and 212.0, 162.1 and 133.3 ps on ``clk_recon`` at SS, TT and
FF. Against ``signoff-3`` on ``layout-5``, setup rose from +21.0 to
+28.9 ps and hold fell from +9.1 to +8.7 ps.

3 Not checked
=============

The DRC deck ran on 83 of the die's 414 windows. The ``rtl`` check left
251 compare points (registers of level assembly among them) to 64 random
runs of 20,000 cycles, with no difference found. The macros' power and
timing are what their typical views and the specification's macro power
give.
