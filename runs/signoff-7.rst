=============================================================
Run signoff-7: whole sign-off run of the derivative on quad-4
=============================================================

This run is ``signoff run signoff/cabac_quad.toml -j 4 --record --out
build/signoff/whole-cabac_quad`` on the routed layout of ``quad-4``, which
``make quad-layout`` builds from commit ``9261b62``, started at 23:58 UTC on
that commit. Later commits change no input of the layout. It shared the
machine with the rebuild of ``rebuild-2`` in its first 40 minutes and with a
CI run from minute 43 to 95. The kernel ended its main process for lack of
memory at minute 99, so the run gave no verdict. The memory macros have a
typical view only, so timing, power and IR drop are estimates.

1 Checks that ended
===================

Every check that ended passed, as listed below. The checks ``ir``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``macros``,
``routing``, ``gatesim``, ``drc``, ``mutants``, ``rtl``, ``goals`` and
``record`` had not ended.

.. table:: Checks of the run

   ===========  =======  ======  ==========================================================
   Check        Verdict  Time s  Figure
   ===========  =======  ======  ==========================================================
   lock         PASS     0
   size         PASS     93      139,719 of the 280,000 cells that the limits allow
   design       PASS     124
   placement    PASS     151
   structure    PASS     192
   grid         PASS     214
   crossings    PASS     459     6 of 6 items
   bench        PASS     1,343   16 of 16 items, ``block_mbin_per_s`` 3,438.9,
                                 ``engine_mbin_per_s`` 863.7
   lvs          PASS     1,422
   equiv        PASS     1,518   6 of 6 items
   coverage     PASS     1,986
   electrical   PASS     2,889   13 of 13 items, worst pin 62.8 ps at SS against 70 ps
   parasitics   PASS     2,898
   slack        PASS     2,907   36 of 36 items, table below
   corners      PASS     2,913   11 of 11 items
   power        PASS     4,382   4 of 4 items
   ===========  =======  ======  ==========================================================

The worst slack of each mode and corner, read from the run's timing
reports, is listed below (ps).

.. table:: Worst slack by mode and corner

   ======  ======  =========  ========
   Mode    Corner  Setup      Hold
   ======  ======  =========  ========
   func    SS      +18.6      +27.6
   func    FF      +366.9     +8.6
   func    TT      +299.4     +15.0
   shift   SS      +890.2     +27.6
   shift   FF      +1,026.6   +8.6
   shift   TT      +977.6     +15.0
   ======  ======  =========  ========

The IR check had written the VDD drop before the run ended, 2.26% (14.2 mV
at worst); its VSS part had not ended. The checks that had not ended passed
on the layout of ``quad-3`` in ``signoff-6`` (``macros``, ``routing``,
``gatesim``, ``drc`` and ``mutants``), whose netlist differs from this one
only in the clock trees and the repairs after them.

2 Memory
========

The machine's used memory stayed between 20 and 42 GB for 98 minutes, then
rose above 41 GB within a minute, while the IR check ran its sessions, and
the kernel ended the run's main process, which held 30.3 GB::

   Out of memory: Killed process 10100 (python3) total-vm:34897916kB, anon-rss:30273156kB

Three layout sessions of the run held 5.2, 5.3 and 8.2 GB at that moment,
and no other work ran: the CI run had ended four minutes before. A whole
run of the derivative at four threads therefore does not fit into the
machine's 47 GB even alone. Its main process reached 30 GB in both
``signoff-6`` and this run, near minute 100, and one IR session holds up to
8 GB, so the run must take one thread (``SIGNOFF_JOBS_cabac_quad``), which
leaves about 38 GB at the peak.

3 IR check alone
================

After the run ended, ``signoff run signoff/cabac_quad.toml --only ir -j 2
--out build/signoff/quad-4-ir`` ran on the same layout in 37 minutes, with
nothing else on the machine but a synthesis of the unit build, and passed::

   PASS  ir           2 of 2 items passed, 2238 s
   drop/VDD  2.2616 % (at most 3), 14.2 mV at block.engines[3].engine_unit.store.ram_b.macro
   drop/VSS  2.5687 % (at most 3), 16.2 mV at block.front.snapshot.stores[0].ram.macro

The VSS drop is 0.07 points above that of the three-engine block (2.50%),
so the grid of release 1.0 with its feed points written for the new outline
keeps 0.43 points of margin, and it was not changed.
