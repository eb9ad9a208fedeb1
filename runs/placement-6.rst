==============================================
Run placement-6: the loop from registers
==============================================

This run is ``make place`` on commit ``5fb7172`` (five threads), the RTL of
``placement-5`` with three changes in the regular-bin loop: the decoder's
stall comes from registers (it waits whenever fewer than 6 window bits remain
and no word is buffered, not only when the next bin needs more), the
sequencer's cycle mode and its next two groups are registers, and the
next group's template sums no longer wait for the coded-group map. The macros
have a typical view only, so all timing here is an estimate.

1 Results
=========

The table gives the figures beside those of ``placement-5``, timed as there.

.. table:: Before and after

   =====================================  ================  ================
   Figure                                 placement-5       placement-6
   =====================================  ================  ================
   Synthesized cells                      107,634           110,581
   Cell area with scan flops (um2)        14,389            14,713
   Core (um)                              173.56 x 225.72   174.85 x 227.34
   Starting utilization                   53.95%            53.98%
   Global placement overflow              0.0989            0.0987
   clk_core setup WNS (SS)                -539 ps           -466 ps
   clk_core setup TNS (SS)                -1,782,118 ps     -1,404,999 ps
   clk_core failing endpoints             5,278             5,224
   clk_recon setup WNS (SS)               +399 ps           +408 ps
   clk_core hold WNS (FF, ideal)          -12 ps            -12 ps
   =====================================  ================  ================

The bench passed 11 of 12 runs on this RTL with ``engine_mbin_per_s`` 859.3
and regular-bin efficiency 96.4%. The run that failed, ``test=stalls`` with
seed 20, shows a level buffer freed before its last word has left, a fault of
the level buffer rework that this run does not touch.

2 Failing paths
===============

The worst ``clk_core`` groups are below (bit indexes and engines folded).

.. table:: Worst clk_core path groups

   =========  =========  ===============================  ===============================
   Worst ps   Endpoints  Start                            End
   =========  =========  ===============================  ===============================
   -466       1          ``arith.position``               ``seq.cur_q``
   -452       170        ``select_unit.file_level``       ``seq.cur_q``
   -448       84         ``seq.cur_q``                    ``seq.cur_q``
   -448       170        ``seq.cur_q``                    ``seq.next_q``
   -446       3          ``arith.position``               ``buffer.next_right_is_cur``
   -435       24         ``arith.position``               ``buffer.row_pick_cur``
   =========  =========  ===============================  ===============================

The bypass bins still pass through level assembly's stretch controls and the
group change into the level buffer, and the sequencer's step logic through
context selection takes about 1.3 to 1.5 ns without wires. Closing the loop
needs the registered next step as the only base of the step logic, lookup
tables for the transform-skip neighbours, and the level buffer's outputs to
context selection from registers. Synthesis relaxes the whole clock to the
worst path, and single placements of near-equal RTL spread by 50 to 100 ps.

.. image:: placement-6.png
   :width: 400
   :alt: Placed cabac_top with three engine bands
