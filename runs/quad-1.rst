===========================================================
Run quad-1: first synthesis and placement of the derivative
===========================================================

This run takes the four-engine derivative ``cabac_quad`` through synthesis,
the floorplan and placement with scan stitching (``make quad-place``), twice:
once from a synthesis at high effort, the effort of the three-engine block,
and once from a synthesis at maximum effort. Both use the derivative's
constraints (10 ps of hold uncertainty, 70 ps of transition on every net).
The macros have a typical view only, so every timing figure is an estimate.

1 Synthesis and outline
=======================

The two syntheses are listed below with that of the three-engine block
(``make synth`` on the same RTL). The miss is the synthesis tool's own
estimate of the layout. A third synthesis at high effort, with revision A's
constraints (90 ps of transition), was run to see whether the transition
limit made the difference.

.. table:: Syntheses

   ==========================  ========  =========  ===============  =================
   Build                       Cells     Registers  Area with        Estimated miss of
                                                    macros (um2)     the clock (ps)
   ==========================  ========  =========  ===============  =================
   Three engines, high effort  103,527   13,069     19,445.6         40
   Four engines, high effort   141,969   17,337     25,916.9         78
   Four engines, high effort,  141,199   17,337     25,878.5         85
   revision A's constraints
   Four engines, max effort    143,130   17,337     26,070.7         39
   ==========================  ========  =========  ===============  =================

The transition limit does not explain the worse estimate. Synthesis varies
by a few percent with the order in which it meets the gates, and of four
copies of the engine the worst decides. Maximum effort, which also builds
at high and keeps the better, brings the miss back to that of the
three-engine block, for 0.6% more area, so the derivative is synthesized at
maximum effort (``SYNTH_EFFORT`` in the Makefile). Its synthesis then takes
about 27 minutes on four threads on a loaded machine, against 4 minutes at
high effort on six.

The outline follows from the synthesis that the flow uses, by the rule of
the specification (section 15): 19,101.8 um2 of cells with scan flops and
8,403.5 um2 of macros at 54%, plus the keep-out, at 1.3:1, give 3,680 sites
by 957 rows and a die of 200.88 x 260.55 um (52,339 um2, within the goal
of 52,700 um2). The first synthesis had given 3,670 by 955. The floorplan
record reads a starting utilization of 53.99%.

2 Placement
===========

The placed and stitched figures are listed below, with those of the
three-engine block's placement of the same flow (the clean rebuild of
``layout-5`` made by ``make signoff`` on commit ``857dff0``).

.. table:: Placed figures at SS (setup) and FF (hold), ideal clocks

   ==========================  ===========  ============  =========  ========  ===============
   Placement                   Setup WNS    Setup TNS     Failing    Hold WNS  Cell area growth
                               (ps)         (ps)          endpoints  (ps)      over synthesis
   ==========================  ===========  ============  =========  ========  ===============
   Three engines               -16.9        not recorded  13 regs    not read  +17.6%
   Four engines, high effort   -61.5        -55,247       2,449      -11.1     not recorded
   Four engines, max effort    -53.1        -17,685       1,094      -0.4      +32.5%
   ==========================  ===========  ============  =========  ========  ===============

Every failing endpoint of the derivative is in the regular-bin loop of an
engine: the residual sequencer's ``cur_q`` into the sequencer itself and
into level assembly. Engine 3 meets it (+0.8 ps), engines 0, 1 and 2 miss
by 41, 40 and 53 ps.

3 Where the time goes
=====================

The layout tool's breakdown of the worst path of each failing register
(``report_failing_paths`` on the stitched placement) is compared below for
the worst eight registers of each block.

.. table:: Worst failing paths, placed

   ======================  ==============  ============  ============  ==========  ===========  ==========
   Block                   Slack (ps)      Logic (ps)    Buffers (ps)  Wire (ps)   Buffers on   Detour
                                                                                   the path
   ======================  ==============  ============  ============  ==========  ===========  ==========
   Three engines           -16.9 to -1.9   866 to 906    84 to 131     58 to 82    4 to 8       2.1 to 6.9
   Four engines, max       -53.1 to -41.6  811 to 888    157 to 229    62 to 77    9 to 13      2.7 to 5.9
   ======================  ==============  ============  ============  ==========  ===========  ==========

::

   block.engines[2].engine_unit.seq.cur_ready  slack -53.1  logic 838.8  buffer 202.6  wire 71.5
       gates 40  buffers 11  distance 41.9 um  length 186.8 um  detour 4.46

The logic of the loop is no slower in the derivative, and its paths are no
longer; the difference is the buffering that the repair puts on them,
about 90 ps more. The repair also grew the cell area by 32.5% over the
synthesis, against 17.6% in the three-engine block, so the stitched
placement stands at 66.2% of the core less the keep-out against 60.5%.

To find what drives that buffering, the same netlist and floorplan were
placed once more under revision A's constraints (90 ps of transition on
data nets, 5 ps of hold uncertainty), in a build folder of its own. The
layout tool's repair then ended as for the three-engine block::

   derivative's constraints  worst -62.1 ps placed, -53.1 ps stitched
   revision A's constraints  worst  -5.9 ps placed,  -9.4 ps stitched

So the derivative's constraints, and not its netlist or outline, cost the
loop about 44 ps: repair under a 70 ps limit on every net buffers the loop
from the start. A third placement, with the derivative's constraints but
90 ps of transition on data nets (10 ps of hold uncertainty kept), and with
the 32 ps setup margin that the derivative takes from ``clocks-3``, placed
the loop at -4.0 ps. The transition limit is the cause, not the hold
uncertainty.

4 Testbench, coverage and mutants
=================================

The sign-off command's function checks were run on the derivative's
configuration at commit ``0d903e9``, where the testbench gained its
four-engine build::

   signoff run signoff/cabac_quad.toml --only lock,design,bench -j 4
   signoff run signoff/cabac_quad.toml --only coverage,mutants -j 4

The lock check was not applicable in that work tree. The design and bench
checks passed, the bench with all 16 items, and coverage passed at 99.28% of
lines and 98.20% of branches. The workload printed these figures::

   FIGURE engine_mbin_per_s 863.7        (854.2, 868.5, 864.3, 867.8 by engine)
   FIGURE block_mbin_per_s 3438.9
   FIGURE regular_bin_efficiency_pct 96.3

The mutant check failed its first bar: 25 of 30 mutants over all modules
were caught (83.3%, against 85%), one was proved equivalent and one set
aside; 16 of 20 in control logic were caught (80%, against 70%). The
survivors of the first draw are listed below, with the reason found so far
that no stimulus of the interface specification shows them. None has a test
or a proof yet.

.. table:: Survivors of the derivative's draw, all modules

   ====  ============================  ===============================  ==========================================
   No.   Place                         Change                           Reason, by reading the RTL
   ====  ============================  ===============================  ==========================================
   3     ``cabac_ctx_select``, line    bit 4 of the next group's view   a candidate two steps ahead never reads
         323, engine 2                 row 0 stuck at 1                 that neighbor (a one-off proof on the
                                                                        view, not committed)
   14    ``cabac_sync``, FIFO write    first stage of bit 0 stuck at 0  the reader runs ahead only if the writer
         pointer, engine 2                                              pauses at a pointer of 2 mod 4, which the
                                                                        drain of whole groups never does
   18    ``cabac_snap_ram``, store 0   write clock inverted             only a read in the cycle after a write to
                                                                        the same address differs, which the front
                                                                        never makes
   22    ``cabac_coef_out``, line      answer and cleared term stuck    the handshake settles within the minimum
         188, engine 2                 at 1                             reset width
   27    ``cabac_ctx_select``, line    out-of-group valid term stuck    the next group's edges are always valid
         543, engine 0                 at 1                             there; 1,200 random blocks showed no
                                                                        difference
   ====  ============================  ===============================  ==========================================

5 Decision
==========

The derivative keeps maximum effort in synthesis and the outline above. The
placement under its own constraints misses by 53 ps, which is not near
enough to take to the clock tree and routing. Following section 3, the
flow now repairs data paths in placement and at the clock tree against
revision A's 90 ps (``repair_data_transition`` in the derivative's
settings), and reads the constraints' 70 ps again at global routing, whose
transition repair meets it, as revision B's ECO met it on the three-engine
block's routed layout with 11 added and 6 resized cells and none moved,
hold buffers included (``eco-2``). The sign-off constraints stay the
derivative's.

6 Not run
=========

No clock tree, routing or sign-off check was run on the derivative's
layout. The early check, the equivalence check and the floorplan check run
in CI. The picture shows the stitched placement of the maximum-effort
netlist.

.. image:: quad-1.png
   :width: 320
   :alt: Stitched placement of the derivative: four bands, the front at mid-height on the west side
