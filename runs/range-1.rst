=========================================================
Run range-1: workload throughput over the clk_recon range
=========================================================

This run measures the workload of both configurations at five
``clk_recon`` periods, with ``clk_core`` at 1,176.5 ps, on commit
``861f46c``::

   make bench-range BENCH_JOBS=4
   make DESIGN=design_quad.json bench-range BENCH_JOBS=4

The three-engine case set is ``tests/cases/workload.txt`` (79 blocks) and
the four-engine set ``tests/cases/quad/workload.txt`` (104 blocks). The
specification describes their content in section 14. The figures are
cycle counts of the RTL simulation and do not depend on the corner.

.. table:: Workload figures against the ``clk_recon`` period (Mbin/s)

   ===================  ===================  ===================  ===================
   ``clk_recon`` (ps)   Three engines,       Four engines,        Four engines,
                        per engine           per engine           block
   ===================  ===================  ===================  ===================
   1,176.5              862.3                866.6                3,437.0
   1,428.6              859.1                862.3                3,408.3
   1,850                850.8                851.2                3,343.1
   1,900                849.9                850.0                3,336.8
   2,350                839.7                837.4                3,265.1
   ===================  ===================  ===================  ===================

A level buffer drains one word per ``clk_recon`` cycle, four words for
every coded group, whatever the number of bins in the group. Once a block
takes longer to drain than the next block takes to decode, both level
buffers fill and the engine waits to accept its next packet. The
three-engine set keeps 850 Mbin/s per engine up to 1,850 ps and falls
below it at 1,900 ps, which sets the limit of the interface specification,
section 9. The four-engine set keeps its engine figure up to 1,900 ps, but
its block figure, which spans the busiest link, falls below 3,400 Mbin/s
between 1,428.6 and 1,850 ps.

The limit depends on the content. Blocks with many coded groups and few
bins, such as large transform-skip blocks, drain longest, and neither case
set has transform skip in a block larger than 16x16. No other workload was
run, so the figures and the 1,850 ps limit hold for these two sets only.
The reset and stall runs of the same targets passed at 1,176.5 and 2,350 ps.
