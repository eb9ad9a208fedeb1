============================================================
Run placement-5: edge stores, review fixes and three engines
============================================================

This run is ``make place`` on commit ``5b93540``, with four threads. Against
``placement-4`` the RTL has the level buffer's edge stores in place of the RAM
prefetch sets, registered group positions and a pipelined transform-skip level
mapping, template sums of the current group in registers, the LFNST and MTS
flags, the SBT zero-out rule, the snapshot rules with continuous row numbers,
the new FIFO reset handshake, and ``ENGINES`` = 3. The macros have a typical
view only, so all timing here is an estimate. Equivalence and the early
sign-off check were not run for this record.

1 Engine count
==============

Synthesis of this RTL gave 107,634 cells for three engines (``make trial-3``)
and 147,366 for four (the same RTL before the engine count changed, in a
placement of its own). Three engines lie nearest to the planned 48,000 cells,
so the sizing rule sets ``ENGINES`` to 3. Four engines would also fail the
sign-off size check, whose bar is 1.5 times the 96,000-cell ceiling of the
locked limits (144,000 cells).

2 Results
=========

The table gives the figures beside those of ``placement-4``. Setup is timed
at SS with scan flops, clock gates, 5% derates, the 10% macro derate and
35 ps uncertainty, on ideal clocks and placement parasitics.

.. table:: Before and after

   =====================================  ================  ================
   Figure                                 placement-4       placement-5
   =====================================  ================  ================
   Engines                                4                 3
   Synthesized cells                      149,645           107,634
   Cell area with scan flops (um2)        18,995            14,389
   Core (um)                              198.34 x 257.85   173.56 x 225.72
   Starting utilization                   54.00%            53.95%
   clk_core setup WNS (SS)                -847 ps           -539 ps
   clk_core setup TNS (SS)                -5,936,969 ps     -1,782,118 ps
   clk_core failing endpoints             11,247            5,278
   clk_recon setup WNS (SS)               +362 ps           +399 ps
   clk_core hold WNS (FF, ideal)          -11 ps            -12 ps
   =====================================  ================  ================

The bench passed all 12 runs on this RTL with four engines before the engine
count changed (``engine_mbin_per_s`` 866.7, regular-bin efficiency 96.4%).
The mutants check passed there too, with 9 survivors noted.

3 Failing paths
===============

The worst ``clk_core`` groups are below (bit indexes and engines folded).

.. table:: Worst clk_core path groups

   =========  =========  ===============================  ===============================
   Worst ps   Endpoints  Start                            End
   =========  =========  ===============================  ===============================
   -539       169        ``select_unit.file_level``       ``seq.cur_q``
   -539       2          ``seq.cur_q``                    ``buffer.sbf_inc_next2``
   -516       170        ``seq.cur_q``                    ``seq.next_q``
   -515       6          ``buffer.held_y``                ``store.context_high``
   -510       85         ``seq.cur_q``                    ``seq.cur_q``
   -502       1          ``buffer.next_x``                ``seq.next_avail``
   =========  =========  ===============================  ===============================

The level RAM inputs no longer fail. What remains is the regular-bin loop:
the sequencer's step registers through context selection and back, and the
group change into the level buffer's prepared positions.

.. image:: placement-5.png
   :width: 400
   :alt: Placed cabac_top with three engine bands and the front at mid-height on the west side
