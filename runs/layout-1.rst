==================================================
Run layout-1: first routed database of cabac_top
==================================================

This run takes the netlist of ``placement-4`` (149,645 cells, 4 engines)
through the new stages after scan stitching: port buffers, clock trees with
the macro clocks, timing repair, global and detailed routing, a hold repair
on extracted wires, the GDS merge and the hand-off views. It is ``make
layout views`` with ``FLOW_THREADS=6``, from the floorplan onwards, and took
7 minutes. The RTL still misses its clock by far, so this run judges the
stages and not the slack. The memory macros have a typical view only, so all
timing here is an estimate.

1 Results
=========

The table gives each stage's run time, peak memory and figures. Setup is
timed at SS and hold at FF, with the clocks propagated after the tree,
placement or global route estimates up to routing, and extracted wires from
the end of routing on.

.. table:: Stages of the run

   =========  ======  =======  =========  =============  ========  ========  ===========================
   Stage      Wall s  Peak GB  Setup WNS  Setup TNS      Hold WNS  Cells     Other figures
   =========  ======  =======  =========  =============  ========  ========  ===========================
   Floorplan  4       0.4
   Place      43      1.8      -847 ps    -5,936,969 ps                      overflow 0.0996
   Stitch     8       1.0
   CTS        133     2.9      -844 ps    -5,293,822 ps  +1.8 ps   193,771   skew 9.8 ps at SS
   Route      129     4.2      -830 ps    -5,232,143 ps  +2.4 ps   198,095   overflow 0, DRC 0
   Finish     24      2.5      -830 ps    -5,232,143 ps  +2.4 ps   198,095   hold buffers 3.1% of area
   GDS merge  31      1.3
   =========  ======  =======  =========  =============  ========  ========  ===========================

The placed figures are those of ``placement-4``. Cells and macros take
31,474 um2 after routing, without taps and fill. Global routing began with
8,817 tracks of overflow on 4,777 gcell edges and ended with none, the
fullest spot at 119% of what detailed routing can fill. Detailed routing went
from 11,745 violations in its first pass to none. Hold on the extracted wires
then read -3.5 ps at FF. The repair that follows, with the fill taken out
and the touched nets routed again, brought it to +2.4 ps. The kit's
technology LEF has no antenna rules, so ``check_antennas`` found nothing to
judge.

2 Clock trees and macro clocks
==============================

The ``clk_core`` tree reaches its registers at 313 to 323 ps at SS, and the
``clk_recon`` tree at 244 to 249 ps. The trunk (389 nets) keeps twice the
spacing on M6 and M7, and 77 um of it is tapered at pins. The scan enable
tree holds 2,300 buffers and inverters with a largest fanout of 32. Every
one of the 1,928 macro inputs that switch is driven by its own BUFx2 outside
the halo, and 508 input and 456 output ports have a buffer at the pin.

Each of the 29 macro clock pins has a feed cell beside a tree buffer and a
BUFx8 beside the pin. The feed is the tree net whose arrival comes nearest
to the nearby registers' mean less the pin's lead (40 ps, or 0 ps on the
read clocks of the context RAMs). Behind a clock gate the feed cell is a
copy of that gate. At placement estimates the lead misses its aim by -26 to
+10 ps.

3 What failed and what was changed
==================================

The stages were first tried on the placed database of ``placement-2``
(setup -1,380 ps at placement). The first three figures of the table below
come from those tries.

Hung directly on the tree nets of their own clock gate, the macro clock pins
arrived up to 398 ps after their registers, because the gates stand far from
the macros and drove them over long unbuffered wires. Hold repair then added
27,480 buffers at the macro inputs. A driver of its own at each pin, with a
copy of the clock gate where there is one, brought that down to 4,078.

The trunk rule was first twice the width and twice the spacing. The kit's
width tables hold no twice-minimum width (M6 allows 0.032, 0.16, 0.288 um
and up), so the router wrote 10,214 um of trunk as taper at the least width
and spacing:

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are written
   as taper, without the rule's spacing, ...
   [INFO DRT-9922] 10214 um of the wire of nets with a non-default rule are written as TAPER.

With twice the spacing alone, 52 um were tapered, all at pins, and the trunk
rule is now that. The macro input buffers were first added before setup
repair, which rebuilt and moved the logic at the pins, and the final check
found 250 macro inputs without a strong driver within 8 um. They now go in
after setup repair and are held in place once legal.

Sign-off, run on the routed database of an earlier pass of this run, failed
its electrical check on 7,334 scan enable pins at up to 310 ps of transition
and on 191 ports without a buffer. Timing repair had shrunk the scan enable
tree freely, since case analysis holds that net constant and hides its
slews. The scan enable tree is now repaired with the case lifted after every
timing repair, and ``buffer_ports`` runs before the tree. That pass also had
40 clock transition violations at extraction, from macro clock feeds hung on
trunk nets with long wires. The two-cell macro clock driver of section 2
leaves a short stub on the tree and took them to 4.

.. table:: Before and after

   =====================================  ============  ===========
   Figure                                 Before        After
   =====================================  ============  ===========
   Hold buffers after the tree            27,480        4,078
   Trunk wire written as taper            10,214 um     52 um
   Macro inputs without a driver          250           0
   Scan enable pins over 90 ps            7,334         0
   Clock pins over 70 ps (SS, extracted)  40            0
   Ports without a buffer                 191           0
   =====================================  ============  ===========

Sign-off's electrical check passed on this run, so the scan enable, clock
transition and port buffer figures after the change are its own. The flow's
own report, on its own extraction, still shows 4 clock pins of the engine 3
context RAMs at 77 to 86 ps.

4 Sign-off checks
=================

``signoff run signoff/cabac_top.toml --only slack,electrical,clocks -j 4
--out build/signoff/layout`` was run on the routed DEF of this run. Its
verdicts are below.

.. table:: Sign-off checks of the run

   ============  =======  =================================================================
   Check         Verdict  Figure
   ============  =======  =================================================================
   slack         FAIL     34 of 36 items; setup -812 ps at SS (10,898 of 32,124 endpoints)
                          and -263 ps at TT, hold met in both modes at every corner
   electrical    PASS     13 of 13 items
   clocks        ERROR    its audit had not finished after 60 minutes
   ============  =======  =================================================================

5 Open points
=============

Setup misses by 812 ps at SS, on the level RAM write data of the engines,
which is the RTL's to fix. The lead of the macro clocks misses its 40 ps aim
by up to 26 ps, and the flow's extraction reads 4 macro clock pins over the
transition limit where sign-off reads none.

The ``clocks`` check (port registers against the mean arrival, clock pin
slew) could not be judged, since its audit ran out of time, and
``patience = 3`` now stands in the configuration for the next run. The run
took 98 minutes, with four timing sessions of about 4.7 GB each.

Not run: the whole sign-off (the design at this size is expected to exceed
the machine's memory), DRC and LVS on the GDS, the equivalence check of the
routed netlist, and the scan shift simulation. The macros have no layout in
the kit, so they stay empty cells in the GDS.
