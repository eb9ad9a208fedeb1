==============================================================
Run eco-2: revision B, hold and transition ECO on layout-5
==============================================================

This run is ``make revb`` with four threads on the routed database of run
``layout-5`` (commit ``1e442a6``), with the ECO script, constraints and
settings of ``eco-1`` as merged in ``19b8131``. It is the revision B
database of this release candidate. The memory macros have a typical view
only, so all timing here is an estimate.

1 Cause
=======

Read with the revision B constraints and revision A's extracted
parasitics, ``layout-5`` met hold at both corners with 10 ps of
uncertainty: the worst endpoint at FF was +4.7 ps, and 3 endpoints were
under the ECO's 5 ps margin. The 70 ps transition limit failed on 10 pins.
The worst lines of the flow's report before the ECO were:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   load_slew797144/A                      70.00   79.48   -9.48 (VIOLATED)
   scan_out_gate_9/Y                      70.00   73.88   -3.88 (VIOLATED)
   _148830_/A                             70.00   73.22   -3.22 (VIOLATED)

The first is a buffer that revision A's repair on the extracted route put
on a long net, and the second the port buffer of ``scan_out[9]``, which
drives the pin's load.

2 Repair
========

The transition repair resized 6 cells (the port buffer of ``scan_out[9]``
and three scan output buffers among them) and added 5 buffers on 5 nets.
The hold repair found 3 endpoints under the margin, all scan inputs, and
added 6 hold buffers:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
   --------------------------------------------------------------------------------------
           0 |       0 |       0 |            0 |    +0.0% |   4.741 |   0.000 | ...assembly.map_above[39]/SI
       final |       0 |       6 |            0 |    +0.0% |   5.060 |   0.000 | ...coef_out.entries[4].stored[1]/SI

The legalizer placed the 17 new and resized cells with the other 135,524
cells locked, and moved none of them. The router rewired 35 nets with no
violation, and the antenna check found none. The stage took 44 s at a peak
of 2.6 GB.

3 Results
=========

The table gives the flow's figures before and after the ECO, with setup
timed at SS and hold at FF and SS on extracted wires.

.. table:: Revision B before and after the ECO (flow)

   =====================================  ===============  ===============
   Figure                                 Before           After
   =====================================  ===============  ===============
   Hold WNS at FF, endpoints under 0      +4.7 ps, 0       +5.1 ps, 0
   Hold WNS at SS, endpoints under 0      +19.4 ps, 0      +19.4 ps, 0
   Transition violations over 70 ps       10               0
   Worst transition                       79.5 ps          66.0 ps
   Setup WNS and TNS at SS                +13.6 ps, 0      +10.9 ps, 0
   Hold-buffer share of cell area         2.11%            2.11%
   SLVT share of cells                    28.00%           28.00%
   Cells added, resized, moved            none             11, 6, 0
   Nets routed again                      none             35
   Router violations                      0                0
   =====================================  ===============  ===============

No cell of revision A moved, against the 3% allowed.

4 Own checks
============

The own checks of revision B judged the DEF and netlist of the ECO.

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
   ===================  ======================================================  =======

5 Sign-off checks
=================

``signoff run signoff/cabac_top_revb.toml -j 2 --only lock,frozen,design,
size,structure,placement,grid,macros,crossings,routing,parasitics,corners,
slack,electrical,equiv`` was started beside the sign-off run of revision A
(``signoff-2``). A watch on the machine's free memory ended it after 40
minutes, when less than 7 GB was left, to keep revision A's run alive. By
then the checks below had passed; ``macros``, ``routing``, ``parasitics``,
``corners``, ``slack`` and ``electrical`` had not finished.

.. table:: Sign-off checks of revision B

   ==========  =======  ==============================================================
   Check       Verdict  Figure
   ==========  =======  ==============================================================
   lock        PASS     locked limits equal
   design      PASS     14 of 14 items
   size        PASS     2 of 2 items
   structure   PASS     6 of 6 items
   grid        PASS     7 of 7 items
   placement   PASS     4 of 4 items
   crossings   PASS     6 of 6 items
   frozen      PASS     5 of 5 items: ports, pins, outline, logic and clock trees kept
                        against the routed database of ``layout-5``
   equiv       PASS     6 of 6 items, with ``scan_en`` at 0
   ==========  =======  ==============================================================

Sign-off's timing of revision B was therefore not read on this database,
and the table of section 3 gives the flow's timing only. On ``eco-1``
sign-off read setup 7.6 ps better and hold 0.2 ps worse than the flow.

6 Not checked
=============

The equivalence check of the ECO's netlist against the RTL was not run
again here. On ``eco-1`` it gave no answer, as it does for revision A's
routed netlist, on the copies of clock gates ahead of the macro clock pins
(``signoff/pending``, ``revb-equivalence``). No whole sign-off run of
revision B was made, so revision B has no SIGNOFF PASS. Its ``drc``,
``lvs``, ``ir``, ``power``, ``gatesim``, ``rtl`` and constraint audits were
not run on this database.
