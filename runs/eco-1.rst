==============================================================
Run eco-1: revision B, hold and transition ECO on layout-3
==============================================================

This run is ``make revb`` with four threads on the routed database of run
``layout-3``, which was built from commit ``065a667``, with the ECO script,
constraints and settings of ``f5e2c59``. The memory macros have a typical
view only, so all timing here is an estimate.

1 Cause
=======

Revision B raises the hold uncertainty from 5 to 10 ps and lowers the
transition limit of nets other than clocks from 90 to 70 ps. Read with the
revision B constraints and revision A's extracted parasitics, the layout of
``layout-3`` still met hold at both corners, because its hold repair had
aimed 10 ps above the old uncertainty. The worst endpoint at FF fell from
+7.8 ps to +2.8 ps, and 2 endpoints were under +5 ps. The transition limit
failed on 58 pins of 32 nets, none of them a macro input. The worst lines of
the flow's report on revision A were:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   rebuffer8916/A                         70.00   84.78  -14.78 (VIOLATED)
   _109813_/Y                             70.00   84.73  -14.73 (VIOLATED)
   _132806_/A                             70.00   81.71  -11.71 (VIOLATED)

2 Rounds
========

A trial of the script before its first commit ran the hold repair with the
layout tool's defaults. Asked for 5 ps of margin, it found the same 2
endpoints but padded every endpoint that met the margin narrowly as well:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
   --------------------------------------------------------------------------------------
           0 |       0 |       0 |            0 |    +0.0% |   2.817 |   0.000 | ...word_tail[29]$_DFFE_PP_/D
       final |     399 |    1863 |            0 |    +0.6% |   7.814 |   0.000 | ...word_tail[22]$_DFFE_PP_/D

That layout met every target, but with 1,883 cells added, 385 resized and
4,348 nets routed again, and a hold-buffer share of 2.79% where 1.99% was
enough. The committed hold repair pads only the endpoints under the margin,
and the run below repaired 2 endpoints with 1 buffer and 1 resized cell.
The transition repair added 20 buffers and resized 16 cells on the 32 nets.
The legalizer moved none of the locked cells. The one moved cell
(``_159256_``) is a driver that the transition repair sized up from
``AO21x1`` to ``AO21x2`` and set one site to the left. The router ended with no violation after two
iterations, and the stop on pins without access that an ECO route can meet
did not occur.

3 Results
=========

The table gives the flow's figures before and after the ECO, with setup
timed at SS and hold at FF and SS on extracted wires. Transitions are read
with ``scan_en`` free, as sign-off reads its pins in both modes. The trial
round is given for comparison.

.. table:: Revision B before and after the ECO (flow)

   =====================================  ===============  ===============  ===============
   Figure                                 Before           Trial round      After
   =====================================  ===============  ===============  ===============
   Hold WNS at FF, endpoints under 0      +2.8 ps, 0       +7.8 ps, 0       +5.2 ps, 0
   Hold WNS at SS, endpoints under 0      +11.9 ps, 0      +23.6 ps, 0      +12.8 ps, 0
   Transition violations over 70 ps       58               0                0
   Worst transition                       84.8 ps          66.3 ps          66.3 ps
   Setup WNS and TNS at SS                +15.9 ps, 0      +15.7 ps, 0      +15.9 ps, 0
   Hold-buffer share of cell area         1.99%            2.79%            1.99%
   SLVT share of cells                    28.00%           27.63%           28.00%
   Cells added, resized, moved            none             1,883, 385, 1    21, 17, 1
   Nets routed again                      none             4,348            84
   Router violations                      0                0                0
   =====================================  ===============  ===============  ===============

The one moved cell is 0.0007% of revision A's 141,902 standard cells,
against the 3% allowed.

4 Own checks
============

``make revb-checks`` judged the DEF and netlist of the ECO.

.. table:: Own checks of revision B

   ===================  =====================================================  =======
   Check                Figure                                                 Verdict
   ===================  =====================================================  =======
   Hold-buffer share    1.99% of 17,844.5 um2 (4,287 buffers), limit 10%       pass
   SLVT share           28.00% (39,737 of 141,923 cells), limit 32%            pass
   Macros unmoved       15 macros, none changed against ``layout-3``           pass
   Scan shift           16 of 16 chains shift exactly (13,069 flops)           pass
   ===================  =====================================================  =======

The scan shift was run because the transition repair put a buffer on the
``scan_en`` tree, in front of eight scan enable pins.

5 Sign-off checks
=================

``signoff run signoff/cabac_top_revb.toml --only frozen,slack,electrical,
goals,placement,routing -j 3`` judged the layout of the ECO in 34 minutes.

.. table:: Sign-off checks of revision B

   ==========  =======  ==============================================================
   Check       Verdict  Figure
   ==========  =======  ==============================================================
   placement   PASS     4 of 4 items
   frozen      PASS     5 of 5 items: ports, pins, outline, logic and clock trees kept;
                        21 cells added, 17 resized, 1 moved, none removed, 79 nets
                        rerouted
   electrical  PASS     13 of 13 items, worst transition 65.8 ps at SS
   slack       PASS     36 of 36 items, worst slack in the table below
   routing     PASS     6 of 6 items, no violation
   goals       ERROR    2 of 3 items: the moved share (0.0007%) and the die area pass,
                        and the throughput goal has no figure, because ``bench`` was
                        not in the run
   ==========  =======  ==============================================================

Sign-off's worst slack per mode and corner is below (ns). Setup is that of
revision A, and each hold figure is revision A's less about the 5 ps of
added uncertainty, with the 2 repaired endpoints no longer the worst.

.. table:: Worst slack per mode and corner, revision B

   ======  ======  ==========  ==========
   Mode    Corner  Setup       Hold
   ======  ======  ==========  ==========
   func    SS      +0.0235     +0.0133
   func    TT      +0.3063     +0.0101
   func    FF      +0.3991     +0.0050
   shift   SS      +0.9223     +0.0133
   shift   TT      +1.0017     +0.0101
   shift   FF      +1.0451     +0.0050
   ======  ======  ==========  ==========

The worst hold endpoints at FF are scan paths from one flop's output to the
next flop's scan input, which the ECO did not touch. In the flow it runs from
``front.ctx_raddr[13]`` to ``front.ports[1].write_data[32]`` (+5.2 ps), and
in sign-off from ``coef_out.entries[3].stored[57]`` to
``coef_out.entries[2].stored[57]`` of engine 2 (+5.0 ps), two registers
behind different clock gates.

6 Equivalence
=============

The routed netlist of the ECO was proved equal to that of ``layout-3``,
register by register, in 4 s (``make revb-eco-equivalence``). The same job
found a copy of the netlist with one ``AND2x2`` changed to ``OR2x2``
not equivalent, and named the changed cell. Sign-off's ``equiv`` check
passed 6 of 6 items against the synthesized netlist, with ``scan_en`` at 0,
in 150 s.

The equivalence check of the routed netlist against the RTL
(``make revb-equivalence``) gave no answer. It ended with status 2 after
16.6 minutes on four threads, and again after about 18 minutes with copies
of clock gates allowed and every clock gate read as an enable. Each time it
named the 18 clock gates that the clock tree stage copies ahead of the macro
clock pins as registers without a partner, and 14,048 points at the macro
pins as different without a trace:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate
     engines[0].engine_unit.buffer.buffer[0].ram.macro_clk_clock_feed, ... and 14 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The routed netlist of ``layout-3`` gave the same answer (14,147 points), so
the miss comes from revision A's clock tree stage and not from the ECO. It
stands in ``signoff/pending``. CI proves the placed netlist, which has no
such copies.

7 Run time
==========

The ECO stage took 53 s of wall time at a peak of 2.7 GB in the run of this
record, and 44.5 s in a second run on the same database with the script of
``c0df11d``, whose change only moved code. The second run gave the same DEF
and netlist to the bit. The GDS merge took 17 s.

8 Not checked
=============

The ECO's figures rest on the flow's extraction and the sign-off checks
named above. Sign-off's ``rtl`` check ran beside ``equiv``
(``--only equiv,rtl -j 2``) and has no result: the machine ran out of memory
while other runs shared it, and the kernel ended the sign-off process after
an hour, at 16.8 GB. The sign-off checks not listed above were not run on revision
B, so it has no SIGNOFF PASS: among them ``drc``, ``lvs``, ``grid``,
``ir``, ``power``, ``gatesim``, ``crossings`` and the constraint audits. No
hand-off views were built for revision B.
