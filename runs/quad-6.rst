============================================================
Run quad-6: the derivative with the clock repair at the root
============================================================

This run takes the derivative through ``make quad-layout`` at eight threads
with the flow of this record's commit, which differs from ``quad-5`` in
the finish stage's clock insertion repair alone. Every stage from the
floorplan on reran, since the flow's settings changed, and gave the routed
database of ``quad-5`` again to the byte (the same SHA-256 for
``7_route.odb``). The run took 20 minutes beside the whole sign-off run of
``signoff-11``. The macros have a typical view only, so every timing figure
is an estimate.

1 Cause and change
==================

On ``quad-5`` the repair missed both limits (section 3 of that record).
It swapped the leaf buffer on the latest register's path, up to the first
clock gate, and the latest registers of ``clk_core`` spread over many leaves
of several level assembly gates, so that each swap moved only the next
leaf's registers and 12 swaps took 2.2 ps. The same 12 swaps left nothing
for ``clk_recon``.

With reach ``root``, which the derivative's settings now give, the repair
walks the latest register's path through the clock gates to the port and
swaps the LVT buffer nearest the root first. A trunk buffer moves every
register below it, and the twins keep footprint and pins, so the wires and
extracted parasitics stay. Revision A keeps reach ``gate``, so its layout is
unchanged. The repair's log::

   finish: clk_core at 364.6 ps, clkbuf_0_clk_core to BUFx16f_ASAP7_75t_SL
   finish: clk_core at 359.2 ps, clkbuf_1_0_0_clk_core to BUFx6f_ASAP7_75t_SL
   finish: clk_core at 350.7 ps, clkbuf_2_1_0_clk_core to BUFx12f_ASAP7_75t_SL
   finish: clk_core latest register at 345.5 ps against 349 ps
   finish: clk_recon at 245.9 ps, clkbuf_0_clk_recon to BUFx16f_ASAP7_75t_SL
   finish: clk_recon at 241.4 ps, clkbuf_1_0_0_clk_recon to BUFx16f_ASAP7_75t_SL
   finish: clk_recon latest register at 234.9 ps against 241 ps

2 Results
=========

The figures before and after are listed below, on the extracted route at
SS (setup and the clock trees) and FF (hold).

.. table:: The derivative before and after the repair (flow)

   =====================================  ======================  ======================
   Figure                                 ``quad-5``              This run
   =====================================  ======================  ======================
   ``clk_core`` insertion and skew        363.6 and 19.7 ps       345.5 and 23.5 ps
   ``clk_recon`` insertion and skew       245.9 and 6.7 ps        234.9 and 6.7 ps
   Setup WNS at SS                        +30.4 ps                +24.4 ps
   Hold WNS at FF                         +8.1 ps                 +8.1 ps
   Clock buffers swapped to SLVT          12                      5
   SLVT share of cells                    28.01%                  28.00%
   =====================================  ======================  ======================

The trunk swaps move only the registers below them, so the ``clk_core``
skew rose by 3.8 ps, within its 25 ps. Setup fell by 6 ps on paths whose
capture registers lie below a swapped buffer and whose launch registers do
not. The worst now runs in the front, from ``ctx_init.init_done[0]``
(clock at 337.2 ps) to ``snapshot.started_flags[1]`` (288.0 ps, below
``clkbuf_2_1_0_clk_core``), at +24.4 ps.

3 Own checks
============

``make quad-routed-checks`` passes every check on this layout: the FIFO
bench (3 of 3 runs), the scan shift (16 of 16 chains, 18,201 flops), both
reset simulations, the utilization (55.77% at the floorplan), the
hold-buffer share (2.64%, limit 8%), the SLVT share (28.00%), the clock
tree check and the routed equivalence (EQUIVALENT). The clock tree row of
``signoff/pending`` is removed. ``make quad-views`` writes the views of
this layout.

4 Sign-off timing
=================

The sign-off command's timing and electrical checks alone were run on this
layout, at two threads beside the whole run of ``signoff-11``, in 29
minutes and up to 6.3 GB::

   signoff run signoff/cabac_quad.toml --only slack,electrical -j 2 --out build/signoff/quad-slack
   PASS  electrical   13 of 13 items passed, 1751 s
   PASS  slack        36 of 36 items passed, 1752 s
   figures: period_ns=1.1765 setup_slack_ns=0.0328 hold_slack_ns=0.007791
   SIGNOFF PARTIAL cabac_quad (not signed off): 2 passed; not run: ...

Setup is +32.8 ps at SS on the same front path as in the flow, hold +7.8 ps
at FF with 10 ps of uncertainty, and the worst transition 62.6 ps at SS
against 70 ps. The other checks of a whole run were not run on this layout.

