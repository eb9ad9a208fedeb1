===========================================================
Run eco-3: revision B, hold and transition ECO on layout-10
===========================================================

This run is ``make revb`` with four threads on the routed database of run
``layout-10`` (commit ``09c9a89``), with the ECO script, constraints and
settings of ``eco-2``. It is the revision B database that the whole sign-off
run ``signoff-9`` judges. The memory macros have a typical view only, so all
timing here is an estimate.

1 Cause
=======

Read with the revision B constraints and revision A's extracted
parasitics, ``layout-10`` met hold at both corners with 10 ps of
uncertainty, the worst endpoint at FF at +4.4 ps, one endpoint under the
ECO's 5 ps margin. The 70 ps transition limit failed on 25 pins of 19 nets.
The worst lines of the flow's report before the ECO were:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   rebuffer15997/A                        70.00   81.17  -11.17 (VIOLATED)
   _132865_/SN                            70.00   81.16  -11.16 (VIOLATED)
   rebuffer26342/A                        70.00   76.47   -6.47 (VIOLATED)

2 Repair
========

The transition repair resized 14 cells (two scan output gates and two scan
output buffers among them) and added 12 buffers on 12 nets. The hold repair
added 3 hold buffers:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
   --------------------------------------------------------------------------------------
           0 |       0 |       0 |            0 |    +0.0% |   4.401 |   0.000 | ...coef_out.entries[1].stored[5]/SI
       final |       0 |       3 |            0 |    +0.0% |   5.050 |   0.000 | ...seq.next_q[114]/SI

The legalizer placed the 29 new and resized cells with the other 141,644
cells locked. Two resized cells (``rebuffer26346`` and
``scan_out_buffer342940``) moved to fit their larger masters. The router
rewired 67 nets with no violation. The stage took 43 s at a peak of
2.8 GB.

3 Results
=========

The table gives the flow's figures before and after the ECO, with setup
timed at SS and hold at FF and SS on extracted wires.

.. table:: Revision B before and after the ECO (flow)

   =====================================  ===============  ===============
   Figure                                 Before           After
   =====================================  ===============  ===============
   Hold WNS at FF, endpoints under 0      +4.4 ps, 0       +5.0 ps, 0
   Hold WNS at SS, endpoints under 0      +19.9 ps, 0      +20.1 ps, 0
   Transition violations over 70 ps       25 pins          0
   Worst transition                       81.2 ps          66.4 ps
   Setup WNS and TNS at SS                +19.3 ps, 0      +19.3 ps, 0
   Hold-buffer share of cell area         2.09%            2.09%
   SLVT share of cells                    28.00%           28.00%
   Cells added, resized, moved            none             15, 14, 2
   Nets routed again                      none             67
   Router violations                      0                0
   =====================================  ===============  ===============

Two of revision A's 143,154 cells moved, against the 3% allowed.

4 Own checks
============

``make revb-checks`` on the ECO's DEF and netlist passed every check: the
hold-buffer share (2.09%, limit 10%), the SLVT share (28.00%), the 15
macros unmoved, the scan shift (16 of 16 chains, 13,717 flops), the
equivalence of the ECO's netlist to revision A's, register by register, and
to the RTL (both EQUIVALENT).
