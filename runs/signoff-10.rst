=========================================================
Run signoff-10: whole sign-off of revision A on layout-11
=========================================================

This run is ``signoff run signoff/cabac_top.toml -j 4 --record --out
build/signoff/whole-cabac_top`` on the routed layout of ``layout-11``,
started on commit ``a75a232``. Later commits during the run added records,
documents, a proof and the derivative's outline and pending rows, and no
input of revision A's layout. It shared the machine with the derivative's
layout, the own checks of all three layouts, both mutant checks, a CI run
and the proofs. The memory macros have a typical view only, so timing,
power and IR drop are estimates.

1 Verdict
=========

::

   PASS  rtl          7 of 7 items passed, 7260 s
           note: not a full proof: 188 of 43345 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command passes revision A on ``layout-11``. The run took
2 hours 1 minute, and its main process held up to 24.0 GB. Its figures
went to ``runs/signoff.csv``. With every own check of ``layout-11``
passing, revision A is signed off on the RTL of ``fa7895f``.

2 Checks
========

The table gives every check with its finishing time and main figure.

.. table:: Checks of the run

   ===========  =======  ======  ==========================================================
   Check        Verdict  Time s  Figure
   ===========  =======  ======  ==========================================================
   lock         PASS     0       locked limits equal
   size         PASS     68      105,089 cells synthesized, 13,717 registers
   placement    PASS     78
   design       PASS     87
   grid         PASS     106
   structure    PASS     112
   crossings    PASS     243     1,814 crossings
   lvs          PASS     571     metal and vias traced to the cells' pins
   equiv        PASS     1,096   every compare point proved
   bench        PASS     1,342   12 of 12 runs, 859.1 Mbin/s per engine, 96.4% regular
   coverage     PASS     1,956   99.3% of lines, 98.1% of branches
   electrical   PASS     2,024   worst transition 83.6 ps (limit 90), at a scan enable pin
   parasitics   PASS     2,028
   slack        PASS     2,030   setup +13.0 ps at SS, hold +8.9 ps at FF
   corners      PASS     2,030
   macros       PASS     2,247
   power        PASS     2,645   80.27 mW at SS on the workload, 61.7 mW in macros
   ir           PASS     3,235   VDD 1.89%, VSS 2.49% (limit 3%)
   routing      PASS     3,896   862,251 um of wire, no router violation
   gatesim      PASS     3,958   every run from three random starts and all ones
   drc          PASS     4,129   83 of 414 windows, no judged marker
   constrained  PASS     4,194
   clocks       PASS     4,195   port skew 8.2 ps (``clk_core``) and 6.5 ps (``clk_recon``)
   exceptions   PASS     4,195
   sdc          PASS     4,195
   mutants      PASS     4,711   28 of 30 and 15 of 20 caught
   rtl          PASS     7,260   188 of 43,345 compare points on random cycles
   goals        PASS     0
   ===========  =======  ======  ==========================================================

The worst setup path runs from ``cur_q[18]`` to ``next_q[138]`` of engine
1's sequencer, as in the flow's report of ``layout-11``, and the worst hold
path at FF ends on a scan input of engine 1's level buffer. The mean clock
arrivals at the registers were 291.8, 218.5 and 177.0 ps on ``clk_core``
and 203.0, 152.9 and 124.1 ps on ``clk_recon`` at SS, TT and FF. Against
``signoff-8`` on ``layout-10``, setup fell from +28.9 to +13.0 ps, as the
flow's routed setup fell from +19.3 to +5.8 ps, and hold rose from +8.7 to
+8.9 ps.

3 Not checked
=============

The DRC deck ran on 83 of the die's 414 windows. The ``rtl`` check left
188 compare points (registers of level assembly among them) to random runs
of 20,000 cycles, with no difference found. The macros' power and timing
are what their typical views and the specification's macro power give.
