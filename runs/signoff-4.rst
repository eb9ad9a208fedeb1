=========================================================
Run signoff-4: whole sign-off of revision B on eco-2
=========================================================

This run is ``signoff run signoff/cabac_top_revb.toml -j 3 --record --out
build/signoff/whole-cabac_top_revb`` on the revision B database of run
``eco-2``, the ECO on the routed layout of ``layout-5`` that ``signoff-3``
passed. ``make revb`` builds it from the head commit, and no later
commit changes its inputs. The run judged revision B's constraints (10 ps
of hold uncertainty, 70 ps transition on every net) and its ``[frozen]``
table against ``layout-5``. It shared the machine with the last 25 minutes
of ``signoff-3``, the own checks and, for 23 minutes, a release run of
revision A (section 4), and a memory watch stopped it
twice, for 2 and 0.5 minutes, while ``signoff-3`` needed the memory. The
memory macros have a typical view only, so timing, power and IR drop are
estimates.

1 Verdict
=========

::

   PASS  rtl          7 of 7 items passed, 8251 s
   PASS  constrained  19 of 19 items passed, 8321 s
   PASS  clocks       16 of 16 items passed, 8321 s
   PASS  exceptions   3 of 3 items passed, 8321 s
   PASS  sdc          23 of 23 items passed, 8322 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_top_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off command passes revision B on the database of ``eco-2``. The
run took 2 hours 19 minutes, and its figures went to ``runs/signoff.csv``.

.. table:: Checks of the run

   ===========  =======  ======  ==========================================================
   Check        Verdict  Time s  Figure
   ===========  =======  ======  ==========================================================
   lock         PASS     0
   placement    PASS     77
   size         PASS     84
   grid         PASS     107
   structure    PASS     108
   design       PASS     126
   frozen       PASS     519     ports, pins, outline, logic and clock trees unchanged;
                                 11 cells added, 6 resized, none moved or removed
   lvs          PASS     627
   equiv        PASS     1,140   routed netlist equal to the RTL with ``scan_en`` at 0
   crossings    PASS     1,738   6 of 6 items, 1,814 crossing registers
   power        PASS     2,138   80.2 mW at SS on the workload, 61.7 mW of it in macros
   electrical   PASS     2,216   no pin over 70 ps, worst ``scan_out[2]`` at 65.7 ps (SS)
   parasitics   PASS     2,219
   slack        PASS     2,222   36 of 36 items, table below
   corners      PASS     2,223
   bench        PASS     2,577   16 of 16 items
   macros       PASS     2,710   19 of 19 items
   ir           PASS     3,405   VDD 1.91%, VSS 2.50% (limit 3%)
   routing      PASS     3,452
   coverage     PASS     4,013   lines 99.3%, branches 98.2%
   gatesim      PASS     4,578   24 of 24 items
   drc          PASS     5,205   on 83 of 414 windows; 63,589 markers in 13 rules that
                                 stock blocks break too
   mutants      PASS     6,260   27 of 30 and 15 of 20 caught, the survivors of ``signoff-3``
   rtl          PASS     8,251   7 of 7 items; 192 of 41,402 compare points on random
                                 cycles only
   constrained  PASS     8,321   19 of 19 items
   clocks       PASS     8,321   16 of 16 items, skew 14.5 ps, port skew 6.8 ps
   exceptions   PASS     8,321   3 of 3 items
   sdc          PASS     8,322   23 of 23 items
   goals        PASS     8,322   bench, die area, and the moved share at 0 (at most 3%)
   ===========  =======  ======  ==========================================================

.. table:: Worst slack per mode and corner (ns), revision B against revision A

   ======  ======  ===========  ===========  ===========  ===========
   Mode    Corner  Setup, B     Setup, A     Hold, B      Hold, A
   ======  ======  ===========  ===========  ===========  ===========
   func    SS      +0.0180      +0.0210      +0.0201      +0.0251
   func    TT      +0.2646      +0.2646      +0.0094      +0.0144
   func    FF      +0.3394      +0.3394      +0.0046      +0.0091
   shift   SS      +0.9272      +0.9272      +0.0201      +0.0251
   shift   TT      +1.0034      +1.0034      +0.0094      +0.0144
   shift   FF      +1.0448      +1.0448      +0.0046      +0.0091
   ======  ======  ===========  ===========  ===========  ===========

Hold at every corner reads 5 ps below revision A's, the added uncertainty,
and stays positive (+4.6 ps at FF). Setup at SS lost 3.0 ps to the ECO's
cells, as the flow had said (``eco-2``: +13.6 to +10.9 ps). The clock
arrivals are those of revision A, since the trees are frozen.

2 Own checks
============

``make revb-checks`` ran on the same database beside ``signoff-3``.

.. table:: Own checks of revision B

   ===================  ======================================================  =======
   Check                Figure                                                  Verdict
   ===================  ======================================================  =======
   Hold-buffer share    2.11% of cell area, limit 10%                           pass
   SLVT share           28.00% of cells, limit 32%                              pass
   Macros unmoved       15 macros, none changed against ``layout-5``            pass
   Scan shift           16 of 16 chains shift exactly (13,069 flops)            pass
   ECO equivalence      equal to revision A's routed netlist, register by       pass
                        register
   Equivalence to RTL   equal to the RTL, the 18 clock gate copies merged       pass
   ===================  ======================================================  =======

3 Before and after
==================

The table gives revision B's targets before the ECO (``layout-5`` read
with revision B's constraints in the flow) and after it, from the flow
(``eco-2``) and from this run.

.. table:: Revision B before and after the ECO

   =====================================  ===============  ===============  ===============
   Figure                                 Before (flow)    After (flow)     After (sign-off)
   =====================================  ===============  ===============  ===============
   Hold WNS at FF                         +4.7 ps          +5.1 ps          +4.6 ps
   Transition violations over 70 ps       10               0                0
   Worst transition                       79.5 ps          66.0 ps          65.7 ps
   Setup WNS at SS                        +13.6 ps         +10.9 ps         +18.0 ps
   Hold-buffer share of cell area         2.11%            2.11%            2.11% (own)
   Cells added, resized, moved            none             11, 6, 0         11, 6, 0
   =====================================  ===============  ===============  ===============

4 Not run
=========

No release run (``signoff run --release``) was made: it compares every
figure with ``runs/signoff.csv``, so it can follow only the committed
records of both runs. A release run of revision A started beside this run
was ended by a memory watch after 23 minutes, to keep this run alive. The
DRC deck ran on a fifth of the die, and the other seeds were not run.
