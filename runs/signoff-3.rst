=========================================================
Run signoff-3: whole sign-off of revision A on layout-5
=========================================================

This run is ``signoff run signoff/cabac_top.toml -j 4 --record --out
build/signoff/whole-cabac_top`` on the routed layout of ``layout-5``, which
``make layout`` builds from the head commit (``78afbb5`` when the run
started; later commits change no input of the layout). It shared the
machine with the layout runs of ``clocks-2``, a CI run and, in its last
25 minutes, the whole run of revision B (``signoff-4``). A first start of
that run beside it was ended by the kernel for lack of memory after
8 minutes (section 4). The memory macros have a typical view only, so
timing, power and IR drop are estimates.

1 Verdict
=========

::

   PASS  rtl          7 of 7 items passed, 8397 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command passes revision A on ``layout-5``. The run took 2 hours
20 minutes.
Its figures went to ``runs/signoff.csv``. The table gives every check with
its finishing time.

.. table:: Checks of the run

   ===========  =======  ======  ==========================================================
   Check        Verdict  Time s  Figure
   ===========  =======  ======  ==========================================================
   lock         PASS     0       locked limits equal, the outline goal among them
   placement    PASS     54
   size         PASS     59      103,512 cells synthesized
   structure    PASS     72
   grid         PASS     77
   design       PASS     103
   crossings    PASS     252     6 of 6 items, 1,814 crossing registers
   lvs          PASS     545     metal and vias traced to the cells' pins
   equiv        PASS     1,463   routed netlist equal to the RTL with ``scan_en`` at 0
   coverage     PASS     1,646   lines 99.3%, branches 98.2%
   electrical   PASS     1,879   13 of 13 items, clock slew 33.5 ps
   parasitics   PASS     1,882
   slack        PASS     1,885   36 of 36 items, table below
   corners      PASS     1,885
   power        PASS     2,015   80.2 mW at SS on the workload, 61.7 mW of it in macros
   bench        PASS     2,065   16 of 16 items, 859.1 Mbin/s per engine, 96.4% regular
   macros       PASS     2,157   19 of 19 items
   ir           PASS     2,761   VDD 1.91%, VSS 2.50% (limit 3%)
   routing      PASS     4,299   no router violation, 811 mm of wire
   gatesim      PASS     4,371   24 of 24 items
   drc          PASS     4,830   on 83 of the die's 414 windows; 63,591 markers in 13 rules
                                 that stock blocks break too
   exceptions   PASS     5,544   3 of 3 items, 28 exceptions on 1,036 endpoints
   constrained  PASS     5,545   19 of 19 items, 56,040 timed endpoints
   clocks       PASS     5,546   16 of 16 items, skew 14.5 ps, port skew 6.8 ps
   sdc          PASS     5,547   23 of 23 items
   mutants      PASS     5,665   27 of 30 and 15 of 20 caught; survivors 24, 26, 28, 90,
                                 92, 95, 96 and 105
   rtl          PASS     8,397   7 of 7 items
   goals        PASS     8,397   2 of 2 items, die area 40,139 um2 (at most 40,140)
   ===========  =======  ======  ==========================================================

The run's notes say what it left out. ``rtl`` is not a full proof: 192 of
its 41,402 compare points, registers of the sign counter of level assembly
(``sign_count_q``) and others, rest on 20,000 random cycles. ``equiv`` and
``rtl`` compare with ``scan_en`` at 0 and leave the 16 ``scan_out`` ports
out, which the own scan shift simulation covers. The DRC deck ran on 83
windows, a fifth of the die, and no other seed was run. Power takes its
activity from the workload run without cell delays, so glitch power is left
out, and the macros' power is what their Liberty and the specification's
per-macro figures give.

.. table:: Worst slack per mode and corner (ns)

   ======  ======  ==========  ==========
   Mode    Corner  Setup       Hold
   ======  ======  ==========  ==========
   func    SS      +0.0210     +0.0251
   func    TT      +0.2646     +0.0144
   func    FF      +0.3394     +0.0091
   shift   SS      +0.9272     +0.0251
   shift   TT      +1.0034     +0.0144
   shift   FF      +1.0448     +0.0091
   ======  ======  ==========  ==========

The clock arrivals recorded by the run, for the integration notes, are
283.2 ps (``clk_core``) and 225.0 ps (``clk_recon``) at SS, 217.3 and
172.2 ps at TT, and 180.2 and 141.8 ps at FF.

2 Paths
=======

The layout and the slack are those of ``signoff-2``, so its grouping of the
50 worst setup endpoints holds: all start in the residual sequencer's step
register of one engine and end in level assembly or the link. The worst is
again ``engines[0].engine_unit.seq.cur_q[20]`` to
``engines[0].engine_unit.assembly.level[233]`` at +21.0 ps. At FF no hold
endpoint of the report lies under +5 ps, and the worst, +9.1 ps, is the scan
path from ``engines[0].engine_unit.assembly.map_above[40]`` to
``map_above[39]``.

3 Own checks
============

``make routed-checks`` ran on the same layout while the run went on. Every
check passed but the clock tree check, whose miss stands in
``signoff/pending``.

.. table:: Own checks on layout-5

   ===================  ====================================================  =======
   Check                Figure                                                Verdict
   ===================  ====================================================  =======
   FIFO bench           3 runs                                                pass
   Scan shift           16 of 16 chains shift exactly, 13,069 flops           pass
   Reset, RTL           no unknown control output after reset                 pass
   Reset, netlist       no unknown control output after reset                 pass
   Utilization          52.82% at the floorplan, 62.00% routed                pass
   Hold-buffer share    2.11% of cell area (limit 8%)                         pass
   SLVT share           28.00% of cells (limit 32%)                           pass
   Clock tree           ``clk_core`` 293.8 to 310.5 ps, skew 16.7 ps;         fail,
                        ``clk_recon`` 234.8 to 241.8 ps, skew 7.1 ps,         pending
                        against 318/25 and 241/12 ps
   Routed equivalence   routed netlist equal to the RTL, 18 gate copies        pass
                        merged, in 2.2 minutes on four threads
   ===================  ====================================================  =======

``clk_recon`` misses by 0.8 ps. Three layouts with its pin under the FIFO
column met the figure but gave up setup margin or broke the clock transition
limit (``clocks-2``), so the miss stands, with its cause, as the only row of
``signoff/pending``.

4 Memory
========

The sign-off process held up to 21 GB, and each of its layout sessions
3.5 to 4.2 GB, of which it ran up to five at once. A whole run of revision
B started beside it with the same thread count. When the free memory fell
under 5 GB, a watch script stopped the revision B run, and the kernel then
ended that run's main process, whose score had been raised so that it and
not this run would go first. Revision B was started again once this run
was down to its single ``rtl`` process (``signoff-4``).
