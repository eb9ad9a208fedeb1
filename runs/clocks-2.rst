=========================================================
Run clocks-2: clk_recon pin under the FIFO column
=========================================================

``clk_recon`` misses its derived insertion delay on ``layout-5`` by 0.8 ps
(241.8 ps against 241 ps, specification section 12.6), because its pin lies
at x = 149.6 um, under the level RAM of engine 0 and 20 um west of the FIFO
column that holds its registers (``clocks-1``). This run moves the pin to
where the specification's floorplan section puts it, below the FIFOs, and
builds three layouts of the same netlist from the floorplan on. Each was
built by ``make layout`` with six threads in a separate work tree, on the
RTL and synthesized netlist of ``layout-5`` (103,527 cells). None of the
three was taken into the flow, for the reason given in section 4. The
macros have a typical view only, so every figure is an estimate.

1 Attempts
==========

The changes of each attempt are listed below. Each adds to the one before.

.. table:: Attempts

   ============  ==================================================================
   Layout        Change against ``layout-5``
   ============  ==================================================================
   ``layout-6``  ``clk_recon_x_fraction`` 0.85 to 0.95 in the floorplan settings:
                 the pin goes to x = 165.3 um and ``rst_recon_n`` to 162.6 um
   ``layout-7``  a macro clock feed that stands more than ``macro_clock_reach``
                 (50 um) from its macro is a BUFx12f instead of a BUFx4
   ``layout-8``  such a feed also gets a BUFx8 repeater halfway along its branch
   ============  ==================================================================

The placement is the same in all three, since the clock tree stage is the
first that changed after ``layout-6``.

2 Results
=========

The table gives the routed figures of the flow (extracted, setup at SS,
hold at FF) and of ``make routed-checks`` where it was run.

.. table:: Routed figures

   ==========================  ================  ================  ================  ================
   Figure                      ``layout-5``      ``layout-6``      ``layout-7``      ``layout-8``
   ==========================  ================  ================  ================  ================
   Setup WNS at SS, CTS stage  +0.2 ps           -5.2 ps           -11.9 ps          -25.0 ps
   Setup WNS at SS, routed     +13.6 ps          +16.8 ps          +9.8 ps           +0.9 ps
   Hold WNS at FF, routed      +9.7 ps           +9.3 ps           +8.7 ps           +9.5 ps
   Cells                       137,026           140,666           139,875           141,299
   Router violations           0                 0                 0                 0
   Clock transition over 70    none              102.6 ps          71.4 ps           none
   ``clk_recon`` insertion     234.8 to 241.8    209.9 to 215.5    not run           210.3 to 215.8
   ``clk_recon`` skew          7.1 ps            5.7 ps            not run           5.5 ps
   ``clk_core`` insertion      293.8 to 310.5    287.9 to 304.8    not run           287.7 to 306.3
   ``clk_core`` skew           16.7 ps           16.9 ps           not run           18.6 ps
   Hold buffers, SLVT share    2.11%, 28.00%     1.99%, 28.00%     not run           2.29%, 24.70%
   ==========================  ================  ================  ================  ================

With the pin under the FIFOs, ``clk_recon`` comes 26 ps inside its derived
figure, as ``clocks-1`` had found on the placement of ``layout-3``. The
scan shift, both reset simulations, the utilization and the shares passed
on ``layout-6`` and ``layout-8``.

``layout-6`` broke the 70 ps limit of clock nets, which the flow reports
at its finish stage but does not stop on:

::

   engines[2].engine_unit.store.ram_a.macro_wclk_clock_gate/CLK   70.00  102.64  -32.64 (VIOLATED)
   engines[2].engine_unit.store.ram_a.macro_wclk_clock_feed/Y     70.00   80.34  -10.34 (VIOLATED)

The feed buffer of that macro clock stood at (84.5, 75.9) um and the copy
of the unit's clock gate beside the macro at (85.7, 222.5) um. The clock
tree stage chooses each feed's tree net by the arrival that the macro wants,
and near the context RAMs of engine 2 no tree net outside the units' clock
gates arrives early enough, so a level-2 trunk net 147 um away was taken.
A BUFx4 cannot drive that wire into the gate's 2.1 fF clock pin. The
estimate of the clock tree stage passed, so its repair of clock nets did
not act. The read clock of the same RAM had a feed 176 um away, which
stayed within the limit. ``layout-5`` has no such feed and no clock
transition over the limit (sign-off's ``electrical`` check passed).

The BUFx12f of ``layout-7`` left the wire's own delay: 71.4 ps at the gate.
The repeater of ``layout-8`` cleared it. The ECO of revision B on
``layout-6`` and ``layout-8`` cleared every other transition over 70 ps
(40 and 24 before); on ``layout-6`` the two clock pins above remained,
since the ECO leaves the clock tree alone.

3 Setup
=======

The worst setup paths of ``layout-8`` are those of ``layout-5``: the
residual sequencer of engine 0 into level assembly, through the regular-bin
loop.

::

   (0.93) engines[0].engine_unit.seq.cur_q[21]  ->  engines[0].engine_unit.assembly.level[90]
   (1.81) engines[0].engine_unit.seq.cur_q[21]  ->  engines[0].engine_unit.assembly.level[87]
   (3.55) engines[0].engine_unit.seq.cur_q[21]  ->  engines[0].engine_unit.assembly.level[252]

The two repeaters sit on engine 2's clocks and touch none of these paths.
The setup after the clock tree stage moved from -5.2 to -25.0 ps with them,
and the repair then ended 16 ps lower after routing. The repair keeps a
20 ps margin, yet on one placement of one netlist the routed setup came to
+16.8, +9.8 and +0.9 ps as the clock tree stage changed in ways that do not
touch the worst paths. This is the spread that the margin was set against
(``layout-4``); it is larger than the margin.

``layout-6`` is also the first second placement of one netlist: the pin
move alone changed the placement, and the routed setup came to +16.8 ps
against +13.6 ps on ``layout-5``.

4 Decision
==========

``layout-8`` meets every target and every own check, but with 0.9 ps of
routed setup in the flow against 13.6 ps on ``layout-5``. The derived
insertion delay of ``clk_recon`` is the project's own estimate with a 5%
allowance, and no requirement limits it; the chip balances its clocks with
the routed figures of the integration notes. Taking ``layout-8`` would give
up 12.7 ps of setup margin for 0.8 ps of insertion delay, and would void the
whole sign-off runs of both revisions made on ``layout-5`` (``signoff-3``
and ``signoff-4``, three hours each, one at a time for memory). So
``layout-5`` stays the layout of revision A, and the ``clock-tree`` row
stays in ``signoff/pending`` with the three attempts above.

The change of the far feeds is still needed before any new layout: the
flow can produce a clock net over the limit whenever a macro's feed lands
far from it. The difference of ``layout-8`` against the flow was:

::

   flow/settings.tcl   set macro_far_feed_buffer  BUFx12f_ASAP7_75t_L
   flow/cts.tcl        after the feed passes, for each feed farther than
                       macro_clock_reach from its macro: swapMaster to the
                       far feed buffer, then a BUFx8 repeater at the midpoint
                       of the branch, driving the branch's former loads

5 Not run
=========

No sign-off check was run on any of the three layouts. ``layout-7`` got no
own checks, and no picture was kept of ``layout-6`` or ``layout-7``. The
picture below is ``layout-8``, routed.

.. image:: clocks-2.png
   :width: 320
   :alt: Routed layout-8, the same floorplan as layout-5
