=========================================================
Run signoff-2: sign-off of revision A on layout-5
=========================================================

This run is ``make signoff SIGNOFF_JOBS=4`` on commit ``1e442a6``, whose
routed layout is that of ``layout-5``. It rebuilt the views and started the
whole sign-off run of ``signoff/cabac_top.toml`` in both modes. The memory
macros have a typical view only, so timing, power and IR drop are
estimates.

1 Verdict
=========

The whole run has no verdict. After 58 minutes, with 19 checks passed and
none failed, the kernel ended the sign-off process for lack of memory. It
held 22 GB, and a partial sign-off run of revision B (``eco-2``) shared the
machine's 48 GB. ``make signoff`` then ran the own checks. The checks that
the whole run had not finished were run again alone on the same layout with
``--only`` and ``--record`` (section 4). There is therefore no single run
that says SIGNOFF PASS.

.. table:: Checks of the whole run before it ended

   ===========  =======  ======  ==========================================================
   Check        Verdict  Time s  Figure
   ===========  =======  ======  ==========================================================
   lock         PASS     0       locked limits equal, the outline goal among them
   design       PASS     62
   placement    PASS     62
   size         PASS     63
   structure    PASS     90
   grid         PASS     102
   crossings    PASS     235     6 of 6 items, the FIFO entries qualified by their new names
   lvs          PASS     519     metal and vias traced to the cells' pins
   equiv        PASS     1,328   routed netlist equal to the RTL with ``scan_en`` at 0
   electrical   PASS     1,337   13 of 13 items
   parasitics   PASS     1,341
   slack        PASS     1,346   36 of 36 items, table below
   corners      PASS     1,346
   coverage     PASS     1,807
   macros       PASS     1,940   19 of 19 items
   power        PASS     2,088   see the note below the table
   ir           PASS     2,338   VDD 1.91%, VSS 2.50% (limit 3%)
   routing      PASS     2,910   no router violation
   bench        PASS     3,492   16 of 16 items
   ===========  =======  ======  ==========================================================

The power first given here, 62.7 mW with 44.2 mW in macros, was read from
the report's internal, switching and leakage parts, which leave out the
17.5 mW that the specification's per-macro figures add. The whole run
``signoff-3`` on the same layout gives 80.2 mW in all at SS on the
workload, 61.7 mW of it in the macros.

Not finished when the run ended: ``mutants``, ``gatesim``, ``rtl``,
``drc``, the constraint audits (``sdc``, ``constrained``, ``exceptions``,
``clocks``), ``goals`` and ``record``. The audit of mode ``shift`` had
finished, that of mode ``func`` had run 52 minutes.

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

2 Setup paths
=============

The 50 worst setup endpoints at func SS all start in the residual
sequencer's step register (``cur_q``) of one engine. 48 end in level
assembly's working levels and 2 in the link. The worst runs from
``engines[0].engine_unit.seq.cur_q[20]`` to
``engines[0].engine_unit.assembly.level[233]`` with +21.0 ps: about 1.0 ns
of logic in 45 SLVT cells, where no data net carries more than 10 fF. The
limit is the regular-bin loop's depth, from the decoded bin through the
next step to the level write, and not wire, the macros' clock to output or
their input drivers. 74 endpoints have less than 30 ps and 1,447 less than
50 ps. In ``layout-3`` the worst 50 had ended in the sequencer itself
(``layout-4``); the repair with a 20 ps margin rebuilt those cones, and the
next ones in the same loop now lead.

3 Hold at FF
============

No endpoint has less than +5 ps of hold slack at FF, and 14 have less than
+10 ps, the worst +9.1 ps. All 14 are scan paths from one flop's output to
the next flop's scan input, such as ``assembly.map_above[40]`` to
``map_above[39]`` of engine 0. Revision B adds 5 ps of hold uncertainty, and
its ECO pads the endpoints that then fall under its own 5 ps margin
(``eco-2``).

4 Checks run again
==================

The checks that the whole run had not finished were run again on the same
layout, alone on the machine but for CI, with ``signoff run
signoff/cabac_top.toml -j 5 --record --only bench,mutants,gatesim,rtl,drc,
sdc,constrained,exceptions,clocks,goals``. Its results are below.

.. table:: Checks run again

   ===========  =======  ======  ==========================================================
   Check        Verdict  Time s  Figure
   ===========  =======  ======  ==========================================================
   bench        PASS     86      16 of 16 items, 859.1 Mbin/s per engine, 96.4% regular
   gatesim      PASS     2,376   24 of 24 items
   drc          PASS     3,053   3 of 3 items, on 83 of the die's 414 windows; 63,591
                                 markers in 13 rules that stock blocks break too
   mutants      PASS     3,760   27 of 30 and 15 of 20 caught; survivors 24, 26, 28, 90,
                                 92, 95, 96 and 105
   sdc          PASS     4,810   23 of 23 items
   constrained  PASS     4,809   19 of 19 items
   exceptions   PASS     4,809   3 of 3 items
   clocks       PASS     4,809   16 of 16 items
   ===========  =======  ======  ==========================================================

The audit of the constraints took about 75 minutes a mode, both modes side
by side. ``rtl`` had run for more than 85 minutes, most of it in the
sign-off command's own process at one core, when the results were
committed, and ``goals`` waits for it, so neither has a result in this
record. ``rtl`` passed 7 of 7 items on the frozen RTL (``layout-3``) in
6,714 s. Every check of the sign-off command has thus passed on this layout
except ``rtl`` and ``goals``, which were not finished, but in two runs and
not in one, so the verdict SIGNOFF PASS has not been given.

5 Own checks
============

``make routed-checks`` ran after the whole run ended, on the routed layout
with its extracted parasitics.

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
   Clock tree           ``clk_core`` 293.8 to 310.5 ps, skew 16.7 ps;         fail
                        ``clk_recon`` 234.8 to 241.8 ps, skew 7.1 ps,
                        against 318/25 and 241/12 ps
   ===================  ====================================================  =======

``clk_recon`` misses its derived insertion delay by 0.8 ps. The cause lies
in the pin's place under the level RAM of engine 0, 20 um west of the FIFO
column (``clocks-1``), and a layout with the pin under the FIFOs read 207 to
211 ps there. The miss stands in ``signoff/pending``.
