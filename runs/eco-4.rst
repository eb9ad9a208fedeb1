===========================================================
Run eco-4: revision B, hold and transition ECO on layout-11
===========================================================

This run is ``make revb`` with four threads on the routed database of run
``layout-11`` (commit ``a75a232``), with the ECO script, constraints and
settings of ``eco-3``. It is the revision B database that the whole
sign-off run ``signoff-11`` judges. The memory macros have a typical view
only, so all timing here is an estimate.

1 Cause
=======

Read with the revision B constraints and revision A's extracted
parasitics, ``layout-11`` met hold at both corners with 10 ps of
uncertainty, the worst endpoint at FF at +4.4 ps, nine endpoints under the
ECO's 5 ps margin. The 70 ps transition limit failed on 85 pins. The worst
lines of the flow's report before the ECO were:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   load_slew802400/A                      70.00   80.31  -10.31 (VIOLATED)
   _145457_/A                             70.00   79.86   -9.86 (VIOLATED)
   remap666169/A                          70.00   79.24   -9.24 (VIOLATED)

2 Repair
========

The transition repair resized 21 cells and added 18 buffers on 18 nets.
The hold repair added 10 hold buffers:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
   --------------------------------------------------------------------------------------
           0 |       0 |       0 |            0 |    +0.0% |   4.359 |   0.000 | ...buffer.row_store[93]/SI
       final |       0 |      10 |            0 |    +0.0% |   5.057 |   0.000 | ...coef_out.entries[0].stored[53]/SI

The legalizer placed the 51 new and resized cells with 140,412 cells
locked, and three resized cells moved to fit their larger masters. The
router rewired 112 nets with no violation. The stage took 47 s at a peak
of 2.9 GB.

3 Results
=========

The table gives the flow's figures before and after the ECO, with setup
timed at SS and hold at FF and SS on extracted wires.

.. table:: Revision B before and after the ECO (flow)

   =====================================  ===============  ===============
   Figure                                 Before           After
   =====================================  ===============  ===============
   Hold WNS at FF, endpoints under 0      +4.4 ps, 0       +5.1 ps, 0
   Hold WNS at SS, endpoints under 0      +15.8 ps, 0      +18.7 ps, 0
   Transition violations over 70 ps       85 pins          0
   Worst transition slack                 -15.3 ps         +3.5 ps
   Setup WNS and TNS at SS                +5.8 ps, 0       +5.9 ps, 0
   Hold-buffer share of cell area         1.86%            1.87%
   SLVT share of cells                    28.00%           28.01%
   Cells added, resized, moved            none             28, 21, 3
   Nets routed again                      none             112
   Router violations                      0                0
   =====================================  ===============  ===============

Three of revision A's 141,931 cells moved, against the 3% allowed.

4 Own checks
============

``make revb-checks`` on the ECO's DEF and netlist passed every check: the
hold-buffer share (1.87%, limit 10%), the SLVT share (28.01%), the 15
macros unmoved, the scan shift (16 of 16 chains, 13,717 flops), the
equivalence of the ECO's netlist to revision A's, register by register, and
to the RTL (both EQUIVALENT).
