=================================================
Run layout-3: routed layout at the frozen RTL
=================================================

This run is ``make layout views`` on commit ``065a667`` with eight threads,
from the synthesis at high effort of ``placement-7`` to the GDS and the
hand-off views. The RTL is the frozen RTL of ``fda3095``. The memory
macros have a typical view only, so all timing, power and IR drop here are
estimates.

1 Changes since layout-2
========================

Beyond the placement changes of ``placement-7``, five changes came in after
routing results and sign-off reports on the way:

* The scan outputs get a buffer at their pins after port buffering, which
  passes them over as constants of the functional mode (``electrical``
  flagged ``scan_out[15]`` in ``layout-2`` and ``signoff-1``).
* After routing, the SLVT cells with the most setup slack go back to their
  LVT twins until 28% of the cells are SLVT, each keeping 30 ps of slack.
  Without it the routed layout of run E had 34.5% SLVT cells, against the
  specification's 32%.
* Setup and hold are repaired on the extracted route, in rounds, where
  either fails.
* The M8 and M9 mesh has half the pitch (10.8 um), and the bump pads of both
  rails are centred on the die (``signoff-1`` measured 5.3% and 5.6% of
  static drop). The layout of ``51c24fb`` with this grid gave 2.77% on VDD
  and 3.02% on VSS in sign-off, both at the context RAMs.
* Every macro gets M5 straps of both rails at a 1.08 um pitch, so that its
  M4 supply pins reach the grid through more than the one strap of each
  rail that the core grid's 5.4 um pitch left over a context RAM.

2 Stages
========

The table gives each stage's run time, peak memory and figures. Setup is
timed at SS and hold at FF, on extracted wires after routing.

.. table:: Stages of the run

   ==========  ======  =======  =========  ========  ========  ==============================
   Stage       Wall s  Peak GB  Setup WNS  Hold WNS  Cells     Other figures
   ==========  ======  =======  =========  ========  ========  ==============================
   Synthesis                                         108,002   19,894 um2 with macros
   Floorplan   3       0.5                                     core 173.77 x 225.99 um, 54.0%
   Place       49      2.0      -1.0 ps                        overflow 0.099
   Stitch      39      1.7
   CTS         299     3.2      -2.0 ps    +9.4 ps   140,282
   Route       144     3.5      +15.9 ps   +7.6 ps   141,902   DRC 0, antenna 0
   Finish      13      2.1      +15.9 ps   +7.8 ps   141,902   hold buffers 1.99% of cell area
   GDS merge   20      1.1
   ==========  ======  =======  =========  ========  ========  ==============================

The place figure is the report stage's, after stitching, with one endpoint
at -1.0 ps. After routing, the recovery returned 9,089 cells to LVT, and the
extracted route then met setup by 15.9 ps and hold by 7.6 ps, so no repair
on extracted wires was needed. The layout of ``51c24fb``, with the same
flow but the grid without macro straps, had read -4.6 ps there and was
repaired to +0.1 ps, which shows how far single placements of the same
netlist spread.

3 Own checks
============

``make own-checks CHECK_STAGE=8_finish CHECK_SPEF=build/flow/8_finish.spef``
gave the figures below. On the layout of ``51c24fb`` the scan shift check
first stopped, because repair had sized a chain inverter up to a clock
inverter cell (``CKINVDCx20``), which its tracer did not follow. It follows
such cells now (``bf7a224``), and the floorplan check of CI likewise follows
chains through the buffers that repair puts between chain flops
(``b6ada98``).

.. table:: Own checks on the routed layout

   =====================  ==========================================  =======
   Check                  Figure                                      Verdict
   =====================  ==========================================  =======
   Utilization            53.97% at the floorplan, 62.70% after fill  pass
   Hold-buffer share      1.99% of 17,843 um2 (4,286 buffers)         pass
   SLVT share             28.00% (39,732 of 141,902 cells)            pass
   Reset, RTL             no unknown control output                   pass
   Reset, routed netlist  no unknown control output                   pass
   Clock insertion        clk_core 305 to 329 ps, clk_recon 222 to    miss
                          229 ps, against 300 and 150 ps expected
   Scan shift             16 of 16 chains shift exactly (13,069       pass
                          flops)
   =====================  ==========================================  =======

The clock insertion delays exceed the plan's expected figures, as in
``layout-2``. They are estimates of the plan, not limits of the
specification, and stand in ``signoff/pending``.

4 Sign-off checks
=================

``signoff run signoff/cabac_top.toml --only lock,design,bench,coverage,size,
structure,crossings,placement,macros,grid,routing,antenna,parasitics,corners,
slack,electrical,power,ir,drc,lvs,equiv,rtl,gatesim --record -j 4`` judged
this layout. The constraint audits (``sdc``, ``constrained``, ``exceptions``,
``clocks``), which took about 72 minutes a mode in ``signoff-1``, and
``mutants``, which CI runs on the same RTL, were left out, so this is no
sign-off. The verdicts are below.

.. table:: Sign-off checks of the routed layout

   ============  =======  =============================================================
   Check         Verdict  Figure
   ============  =======  =============================================================
   lock          PASS     locked limits equal
   design        PASS     14 of 14 items
   bench         PASS     16 of 16 items on the RTL
   coverage      PASS     3 of 3 items
   size          PASS     2 of 2 items
   structure     PASS     6 of 6 items
   crossings     FAIL     4 of 6 items: the qualified crossing still named the FIFO's
                          old ``entry`` array; with ``fae7e78`` a run of ``crossings``
                          alone passed 6 of 6 items
   placement     PASS     4 of 4 items
   macros        PASS     19 of 19 items
   grid          PASS     7 of 7 items
   routing       PASS     6 of 6 items
   antenna       N/A      the kit has no antenna rules
   parasitics    PASS     3 of 3 items
   corners       PASS     11 of 11 items
   slack         PASS     36 of 36 items, worst slack in the table below
   electrical    PASS     13 of 13 items, every scan output buffered
   power         PASS     4 of 4 items, 80.0 mW at SS for the IR drop
   ir            PASS     VDD 1.94% (12.2 mV), VSS 2.52% (15.9 mV), limit 3%
   drc           PASS     3 of 3 items, on 83 of the die's 414 windows
   lvs           PASS     7 of 7 items, metal and vias traced to the cells' pins
   equiv         PASS     6 of 6 items, routed netlist equal to the RTL with
                          ``scan_en`` at 0
   rtl           PASS     7 of 7 items, RTL registers matched to the netlist's
   gatesim       PASS     24 of 24 items
   ============  =======  =============================================================

Sign-off's worst slack per mode and corner was as below (ns).

.. table:: Worst slack per mode and corner

   ======  ======  ==========  ==========
   Mode    Corner  Setup       Hold
   ======  ======  ==========  ==========
   func    SS      +0.0235     +0.0156
   func    TT      +0.3063     +0.0108
   func    FF      +0.3994     +0.0079
   shift   SS      +0.9223     +0.0156
   shift   TT      +1.0017     +0.0108
   shift   FF      +1.0451     +0.0079
   ======  ======  ==========  ==========

The run took 1 hour 52 minutes, most of it in ``rtl``, and wrote its
figures to ``runs/signoff.csv``. The layout of ``51c24fb`` (the same flow with the grid before the macro
straps) had read +8.8 ps of setup at SS in sign-off, 2.77% of drop on VDD
and 3.02% on VSS, and no other miss in ``slack``, ``electrical`` and ``ir``.
The DRC deck samples windows of the die, so most of the die was not checked
by it, and the macros are black boxes in LVS and DRC.

.. image:: layout-3.png
   :width: 400
   :alt: Routed and filled cabac_top with three engine bands
