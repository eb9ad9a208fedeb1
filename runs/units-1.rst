==============================================
Run units-1: unit sizes of the frozen RTL
==============================================

This run is ``make units`` on commit ``341390d`` with two threads
(``SYNTH_THREADS=2``), which synthesizes the frozen RTL of ``fda3095`` with
every module kept. The synthesis script, constraints and libraries are those
of ``layout-3`` (commit ``065a667``). Beside it ran ``make synth``, the flat
synthesis that the layout takes, the same unit build with the core clock
relaxed to 3,000 ps (``SYNTH_PERIOD=3000``), and the floorplan stage on the
flat netlist, for the band record of the specification (section 12.2).
``make unit-sizes`` wrote the unit tables of the specification (section
2.1) from the unit build and the flat build. No placement, equivalence check
or sign-off check was run on these netlists, and their timing figures are
the synthesis estimates only.

1 Cause
=======

The specification still gave the plan's estimates per unit, about 10,600
cells per engine, while an engine synthesizes to about 33,000. The layout
uses a flat netlist, which does not say which unit a logic cell belongs to,
so the sizes per unit need a build that keeps every module.

2 Results
=========

The three builds are compared below. Cells are standard cells. The
synthesis reports count the 15 macros as cells as well, and give 102,554,
108,002 and 92,952. The missed period is the synthesis tool's estimate of the
layout for ``clk_core``.

.. table:: Builds of the frozen RTL

   ===========================  ========  ==========  ==================  ==========  =====
   Build                        Cells     Flip-flops  Area with scan      Missed      CPU s
                                                      flops (um2)         period
   ===========================  ========  ==========  ==================  ==========  =====
   Every module kept            102,539   13,069      13,892.3            138 ps      175
   Flat                         107,987   13,069      14,448.2            22 ps       518
   Every module kept, 3,000 ps  92,937    13,069      12,840.7            none        63
   ===========================  ========  ==========  ==================  ==========  =====

The flat build gives the same cell count, flip-flops and area as the
synthesis of ``layout-3`` (108,002 cells with the macros, 14,448.2 um2 with
scan flops), so the flat figures of the specification stand.

3 Kept modules against the flat build
=====================================

The cell mix of the two builds at 850 MHz differs as below.

.. table:: Cell mix

   =====================================  ===========  ======  ======
   Cells                                  Every        Flat    Change
                                          module kept
   =====================================  ===========  ======  ======
   Buffers and inverters                  23,433       23,546  +113
   Other cells                            79,106       84,441  +5,335
   SLVT cells                             27,062       34,186  +7,124
   SLVT share                             26.4%        31.7%
   AO32, AO331, AO332                     17,158       12,959  -4,199
   AND2, OR2, AO21, OA21, NAND2           19,270       25,687  +6,417
   =====================================  ===========  ======  ======

With every module kept, each module is mapped apart, so a path that
crosses a unit border cannot be restructured as a whole. Both builds report
the same latest path, from the sequencer's descriptor register
(``seq.block_q``) through level assembly into its working levels
(``assembly.level``). The flat build shortens its paths by splitting wide
AND-OR cells into two-input cells and by taking SLVT cells, and ends 116 ps
nearer the clock with 5.3% more cells. The flat netlist names its registers
by unit but not its logic cells, so the extra cells were not assigned to
units.

4 Relaxed clock
===============

At 3,000 ps the unit build gives 29,948 cells per engine against 33,129 at
850 MHz, so the clock costs about 3,200 cells per engine. Level assembly
falls from 9,030 to 4,742 cells and context selection from 4,730 to 4,303,
while the engine's own level, outside every unit, rises from 98 to 1,960
cells. That build thus moved logic out of the units, most likely out of
level assembly, so its units compare with those of the 850 MHz build only
roughly. Its SLVT share is 4.3%.

5 Open
======

The unit tables give the build with every module kept. The flat netlist of
the layout has 5.3% more cells and 4.0% more area with scan flops, and the
split of that difference over the units is not known.
