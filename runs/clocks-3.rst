=====================================================
Run clocks-3: the clock tree stage and the bin loop
=====================================================

In ``clocks-2`` the routed setup of the regular-bin loop came to +16.8,
+9.8 and +0.9 ps on one placement as only the clock tree stage changed,
a spread wider than the 20 ps margin of the repair. This run finds where
that spread comes from. Every run here starts from one stitched placement,
a fresh build of the released RTL and netlist (103,527 cells). The clock
tree stage on it gave the figures of ``layout-5`` exactly (+0.2 ps setup,
+10.0 ps hold, 135,467 cells), as the flow repeats itself to the bit
(``layout-5``, section 3). The stages ran with four threads, two at a time,
on a machine shared with a whole sign-off run. The macros have a typical
view only, so every figure is an estimate.

1 Runs
======

The perturbation had to change the clock tree stage and touch no register
of the loop. Five macro clock passes instead of six gave the same feeds to
the bit, and the far feed buffer of ``clocks-2`` finds no feed beyond
``macro_clock_reach`` on this placement, so neither changes anything here.
A macro clock lead of 35 ps instead of 40 ps was taken instead: it moves
the feeds of 15 macro clock pins and leaves the tree itself as it was built.
The runs are listed below.

.. table:: Runs on the placement of layout-5

   ======  ================================================  ==================================
   Run     Clock tree stage                                  Taken to
   ======  ================================================  ==================================
   A       as the flow                                       global route and its repair
   B       ``macro_clock_lead`` 35                           global route and its repair
   A2, B2  A and B, then setup and hold repair once more     global route and its repair
   C       repair without rebuilt logic                      setup repair of the tree stage
   D       as C, ``macro_clock_lead`` 35                     setup repair of the tree stage
   ======  ================================================  ==================================

Global route and its repair ran as in ``flow/route.tcl`` up to the fill,
and were timed on the global routes. No run was routed in detail.

2 Clock arrivals at the loop
============================

The residual sequencer (``seq``) and the arithmetic decoder sit behind
``decode_gate`` of their engine, 1,108 registers, and level assembly behind
``assembly_gate``, 878 registers. The tree stage moves each gate beside its
registers. In engine 0 ``decode_gate`` stands at (38.6, 58.2) um against
their centroid at (41.6, 58.9) um, and ``assembly_gate`` at (87.8, 13.1) um
against (78.4, 13.0) um. The late arrivals at SS of the two branches of
each engine, as the mean of their registers, are given below for run A.

.. table:: Branch arrivals of run A at SS, late, in ps

   ======  ===========  ===========  ===========  ===========  ===========  ============  ============
   Engine  Decode gate  Decode       Assembly     Assembly     Assembly     Assembly      Common point
           clock pin    registers    gate clock   registers    less         less decode,
                                     pin                       decode       global route
   ======  ===========  ===========  ===========  ===========  ===========  ============  ============
   0       159.7        303.7        158.4        304.7        +1.0         +9.5          105.4
   1       149.3        304.1        179.7        304.9        +0.8         -1.1          59.9
   2       153.3        303.7        181.4        304.0        +0.3         -0.2          148.7
   ======  ===========  ===========  ===========  ===========  ===========  ============  ============

The tree builder balances the two branches of each engine to within 1 ps on
its estimates, although it reaches them through different depths and gate
sizes (in engine 0 an ICGx1 with three buffer levels behind it against an
ICGx4 with four). On global routes the assembly branch of engine 0 comes
9.5 ps after the decode branch. The branches part at a level-2 trunk buffer
in engine 0 and at the first branch of the tree in engine 1, so 155 to
245 ps of each clock path lies behind the split and takes the late derate
at launch and the early one at capture. Run B has the same tree, and its
branch means differ from those of run A by at most 0.5 ps after the tree stage and
2.3 ps after global route.

3 The 50 worst paths
====================

The 50 worst setup endpoints at SS of runs A and B, after the tree stage
and after global route, all start in the residual sequencer of one engine.
They are grouped by units below, as endpoints and worst slack.

.. table:: The 50 worst setup endpoints at SS, by units

   =====================  =====================  ==========  ==========  ==========  ==========
   Start                  End                    A, tree     B, tree     A, global   B, global
                                                 stage       stage       route       route
   =====================  =====================  ==========  ==========  ==========  ==========
   ``seq`` of engine 0    level assembly         15, +13.1   12, -4.8    35, +7.1    33, -12.3
   ``seq`` of engine 0    context store          6, +1.9     14, -15.0               7, -10.8
   ``seq`` of engine 0    link                                           1, +10.7
   ``seq`` of engine 1    link                   26, +0.2                10, +8.3
   ``seq`` of engine 1    context store          3, +11.3    12, -13.5               7, -11.3
   ``seq`` of engine 2    level assembly                                 1, +15.2    2, -9.3
   ``seq`` of engine 2    link                                           3, +14.8
   ``seq`` of engine 2    context store                      12, -13.3               1, -9.3
   =====================  =====================  ==========  ==========  ==========  ==========

The ends in the context store are the read address and enable pins of the
context RAMs, clocked by the macros' read clocks, and those in the link are
its ungated word registers. The worst path into level assembly of run A
after the tree stage shows the split (engine 0, setup time 23.0 ps):

::

   clkbuf_2_0__f_clk_core/Y                      105.4   common point
   engines[0].engine_unit.decode_gate.gate/GCLK  188.7   launch branch
   engines[0].engine_unit.seq.cur_q[20]/CLK      304.1
   engines[0].engine_unit.assembly.level[233]/D  1378.4  data arrival, 47 cells
   clock reconvergence pessimism                 15.4
   slack                                         13.9 (MET)

4 What moved
============

For each endpoint among the 50 worst of either run, the change of slack
from A to B was split into the change of the clock (capture less launch
arrival), of the data path from the launching clock pin, of the setup time
and of the pessimism given back. The means by group are given below, in ps.

.. table:: Change of slack from run A to run B, by cause

   ==================  ======  =========  ======  =====  ==========  ======  =====
   Group               Stage   Endpoints  Slack   Clock  Data path   Setup   CRPR
   ==================  ======  =========  ======  =====  ==========  ======  =====
   ``seq`` 0 to        tree    21         -19.9   -0.1   -18.1       -1.7    0.0
   assembly            global  47         -24.6   -3.2   -22.7       +1.3    0.0
   ``seq`` 0 to store  tree    14         -28.4   +0.6   -28.9       0.0     0.0
                       global  7          -34.6   -1.3   -33.3       0.0     0.0
   ``seq`` 1 to link   tree    26         +64.2   -1.5   +73.4       -7.7    0.0
                       global  10         +35.3   -1.9   +43.5       -6.3    0.0
   All                 tree    85         +0.7    -0.3   +3.9        -2.8    -0.1
                       global  79         -17.1   -2.1   -15.0       0.0     0.0
   ==================  ======  =========  ======  =====  ==========  ======  =====

Over all 85 endpoints after the tree stage the slack changed by 38.5 ps on
average, the clock by 0.9 ps (4.7 ps at most) and the data path by 41.0 ps.
After global route the figures are 28.1, 2.6 (6.1 at most) and 28.1 ps.
The worst path of each endpoint often starts at another register of the
same sequencer in B, since the repair rebuilt the logic in between.

5 Cause
=======

The clock arrivals at the loop's registers hardly moved. The tree is built
before the macro clock feeds, so both runs have the same tree, and the
repair after it leaves the tree as it is (the tool says so in its log). The
slack moved with the data paths. The setup repair after the tree aims at
20 ps plus an allowance for the wires, which the loop cannot reach. It
rebuilds some 40,000 logic cones (run A: 41,907 and then 21,860), and
where it stops on the loop depends on every timing that it started from.
By its own report it ended 0.61% and 2.09% of the period under the margin in
A and B (7.2 and 24.6 ps). The macro input buffers and the hold repair that
follow it then took about 12.6 and 10.4 ps more by these figures, with no
setup repair after them, which left the stage at +0.2 and -15.0 ps. The repair on global routes aims at the same margin
and did not close the gap: A came to +7.1 ps, and in B it took back its own
round, which had ended worse, and left -12.3 ps. ``layout-5``, with the
tree stage of run A, came to +13.6 ps routed.

The clock adds two smaller parts, which are the same in A and B because the
tree is. The builder balances the gated branches on its estimates, and on
global routes they part again by up to 9.5 ps (engine 0). Where the two
branches part is also the builder's choice: at 60 ps in engine 1 against
105 and 149 ps in engines 0 and 2, so that a path between the sequencer and
level assembly of engine 1 gets 9.2 ps of pessimism back against 15.4 ps in
engine 0. Once A2 (section 6) had repaired the sequencer's own ends, 45 of
its 50 worst ends after the tree stage were paths from level assembly into the sequencer of
engine 1, at +7.7 ps. Another tree can give either part with the other
sign.

6 Fix
=====

Between the two trees the clock moved the loop's ends by 3.2 ps or less on
average, so the fix goes to the repair of the tree stage, and the tree is
left as it is. Two changes were tried on both trees.

Runs C and D kept the setup repair after the tree from rebuilding logic
(``repair_timing -skip_pin_swap``). Sizing and buffering alone gained
nothing on the loop: the repair took back every step in both runs and ended
where it began, less than 0.1 ps apart in its own table. The tree stage
then no longer depends on the tree, but the loop keeps the slack of the
unrepaired tree and every rebuild moves to the repair on global routes.
Both runs were ended by the machine's memory limit after their setup
repair, so neither was taken further. This change was not kept.

Runs A2 and B2 repair setup once more at the end of the stage, with the
macro input buffers and hold buffers in place, and hold after it. They ran
these commands in a session of their own on the saved database of A and B.
The flow takes them as ``cts_closing_repair`` in the settings of the clock
tree stage, 0 by default, so that the three-engine layout stays as it is:

::

   flow/settings.tcl   set cts_closing_repair 0
   flow/cts.tcl        after the hold repair, if cts_closing_repair is set:
                       estimate_parasitics -placement
                       repair_timing -setup -setup_margin $setup_margin
                       repair_timing -hold -hold_margin $hold_margin
                       repair_scan_enable, detailed_placement

The figures of the four runs are given below. Setup is the worst slack at
SS and hold at FF, on placement estimates after the tree stage and on
global routes after their repair.

.. table:: Tree stage with and without the closing repair

   ===========================  =========  =========  =========  =========
   Figure                       A          B          A2         B2
   ===========================  =========  =========  =========  =========
   Setup, tree stage            +0.2 ps    -15.0 ps   +7.7 ps    -4.7 ps
   Hold, tree stage             +10.0 ps   +10.0 ps   +10.0 ps   +10.0 ps
   Cells, tree stage            135,467    137,600    135,511    137,673
   Setup, global route          +7.1 ps    -12.3 ps   +11.8 ps   -10.9 ps
   Hold, global route           +10.0 ps   +10.0 ps   +10.0 ps   +10.0 ps
   ===========================  =========  =========  =========  =========

The closing repair gains 7.5 and 10.3 ps at the tree stage, but only 4.7
and 1.4 ps on global routes. The distance between the two trees stays at
12.4 ps at the tree stage and 22.7 ps on global routes, against 15.2 and
19.4 ps without it. On global routes the worst ends of A2 and B2 are again
the sequencer of engine 0 into level assembly (38 and 46 of the 50), and of
the 24.6 ps between them on these ends 1.8 ps is clock and 23.5 ps data
path. The closing repair lifts both trees a little and is kept as a setting
for the derivative, but it does not remove the spread, which comes with the
logic that the first repair after the tree builds.

Two parts were left open. A tree stage that builds the decode and assembly
gates of each engine from one tree net, or balances their branches after
the tree, would give engine 1 back about 6 ps of pessimism and tie the
branches' drift on routing together. It would not have changed the spread
measured here, in which the clock moved no worst end by more than 6.1 ps.

7 Margin
========

Across the runs of one placement the loop's worst slack moved by 15.2 ps
(A against B) and 12.4 ps (A2 against B2) after the tree stage, 19.4 and
22.7 ps on global routes, and 15.9 ps routed (``clocks-2``). The repair
moves it, not the tree, and moves it as much for a change that touches no
path of the loop. The clock adds the drift of the gated branches on
routing, 9.5 ps in engine 0, which came with the same sign in every run
here because the tree was the same, but can come with either sign on
another tree or placement. A layout whose routed setup stands at S so
stands for another run of the same placement only at S less about 23 ps,
and less 9.5 ps more where the branch drift turns.

The setup margin for the derivative should therefore be 32 ps (22.7 +
9.5), with ``cts_closing_repair`` set. A margin acts only where the repair
reaches it. With 20 ps the loop ended 7 to 25 ps under the margin at the
tree stage, so the larger margin asks more of the repair around the loop
but does not by itself lift a loop that is out of reach. The 32 ps were not
run. Until a layout of the derivative has been routed with them, a routed
setup under about 23 ps on one run should be taken as a possible miss on
the next.

8 Not run
=========

No run was routed in detail, so this record has no routed figure of its
own, no picture and no sign-off check, and the routed figure of run A is
that of ``layout-5``. Global route and its repair ran on A, B, A2 and B2.
C and D were ended by the machine's memory limit after their setup repair,
as was a first attempt at A2 and B2, which was run again. The margin of
32 ps was not tried, and the four-engine derivative was not built. The
figures were read with the timer at SS, on placement estimates after the
tree stage and on global routes, in sessions of the layout tool on the
saved databases.
