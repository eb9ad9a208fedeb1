=====================================================
Run signoff-1: whole sign-off run in both modes
=====================================================

This run is ``signoff run signoff/cabac_top.toml -j 3`` on the routed layout
of commit ``3900b1e`` (run A of ``placement-7``: SLVT libraries, no repair
at placement), routed with ``make layout views`` at eight threads. It judged
both modes (``func`` and ``shift``) at SS, TT and FF, with the workload run
for power and the bump points of ``signoff/cabac_top.power.toml`` for IR
drop. It took 2 hours 48 minutes and stayed within the machine's 48 GB. The
memory macros have a typical view only, so timing, power and IR drop are
estimates.

1 Verdict
=========

The verdict was SIGNOFF FAIL: 24 checks passed, ``rtl``, ``ir`` and
``record`` failed, and ``slack`` and ``electrical`` failed only in items that
were listed in ``signoff/pending``. The table gives every check.

.. table:: Checks of the whole run

   ===========  =======  ======  ==============================================================
   Check        Verdict  Time s  Figure or failing item
   ===========  =======  ======  ==============================================================
   lock         PASS     0       locked limits equal
   design       PASS     120
   bench        PASS     2,967   engine_mbin_per_s 859.1, regular-bin efficiency 96.4%
   coverage     PASS     3,507   99.3% lines, 98.2% branches
   mutants      PASS     5,758   90% of all, 75% of control mutants caught
   gatesim      PASS     5,162   24 of 24 items
   size         PASS     54      107,981 synthesized cells
   equiv        PASS     3,629   routed netlist equal to the RTL with ``scan_en`` at 0
   rtl          ERROR    1,089   the RTL reader left the FIFO entries as an unmapped memory
   structure    PASS     85
   crossings    PASS     293     1,814 crossings, structure only
   placement    PASS     66
   macros       PASS     2,337   19 of 19 items
   grid         PASS     94
   routing      PASS     3,223   844,733 um of wire, no router violations
   antenna      N/A      39      the kit has no antenna rules
   power        PASS     3,506   79.6 mW at SS (61.7 mW in the macros)
   ir           FAIL     4,475   VDD 5.30% (33.4 mV), VSS 5.55% (35.0 mV), limit 3%
   drc          PASS     5,673   0 violations, 54,809 markers of rules that stock blocks break
   lvs          PASS     423     metal and vias traced to the cells' pins
   corners      PASS     2,534
   parasitics   PASS     2,530
   slack        open     2,533   setup in func at SS -88 ps, 2,381 of 27,683 endpoints
   clocks       PASS     10,097  clock latency 335 ps, skew 20 ps, port skew 7 ps
   electrical   open     2,524   ``scan_out[15]`` without a port buffer
   sdc          PASS     10,098  23 of 23 items
   constrained  PASS     10,097  19 of 19 items
   exceptions   PASS     10,097  28 exceptions on 1,036 endpoints
   goals        PASS     0
   record       ERROR    0       ``runs/signoff.csv`` has no row for ``cabac_top``
   ===========  =======  ======  ==============================================================

Slack per mode and corner was as below (ns).

.. table:: Worst slack per mode and corner

   ======  ======  ==========  ==========
   Mode    Corner  Setup       Hold
   ======  ======  ==========  ==========
   func    SS      -0.0882     +0.0184
   func    TT      +0.2259     +0.0081
   func    FF      +0.3499     +0.0016
   shift   SS      +0.9229     +0.0184
   shift   TT      +1.0020     +0.0081
   shift   FF      +1.0430     +0.0016
   ======  ======  ==========  ==========

The audit of the constraints in both modes, which ``sdc``, ``constrained``,
``exceptions`` and ``clocks`` share, took about 72 minutes a mode on one
core and was most of the run time.

2 Causes and fixes
==================

* ``rtl``: the sign-off RTL reader took the coefficient FIFO's array, whose
  eight entries are written by eight clock gates, for a memory with eight
  write clocks, and left it unmapped. The entries moved into per-entry
  generate blocks in ``fda3095``, the last RTL change before freeze.
* ``ir``: the M8 and M9 mesh had 1.6 um straps of each rail every 21.6 um,
  so a bump pad could lie 10.8 um from the nearest strap of its rail, and no
  VDD pad reached the east side of the die. The mesh pitch was halved and
  the pads centred on the die (``7b1292b``), which gave 2.77% on VDD and
  3.02% on VSS at the context RAMs. Those got M5 straps at a 1.08 um pitch
  over every macro (``065a667``).
* ``slack``: closed by synthesis at high effort and repair at placement
  (``placement-7``).
* ``electrical``: every scan output now gets a port buffer (``b789cfc``).
* ``record``: the figures of a run on the final layout are recorded with
  ``--record`` in ``runs/signoff.csv``.

The run report's figures are in ``build/signoff/whole/report.json`` of the
run, which is not committed. ``layout-3`` gives the checks run again on the
final layout.
