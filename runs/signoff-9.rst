====================================================
Run signoff-9: whole sign-off of revision B on eco-3
====================================================

This run is ``signoff run signoff/cabac_top_revb.toml -j 4 --record --out
build/signoff/cabac_top_revb`` on the ECO database of ``eco-3``, started on
commit ``ea0e9fb``, after revision A's run ``signoff-8`` had ended. Later
commits during the run added records and documents, and no input of the
layout. It shared the machine with a CI run, the property proofs and the
views. The memory macros have a typical view only, so timing, power and IR
drop are estimates.

1 Verdict
=========

::

   PASS  rtl          7 of 7 items passed, 6508 s
           note: not a full proof: 251 of 43345 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_top_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off command passes revision B on ``eco-3`` at revision B's
targets. The run took 1 hour 49 minutes, and its main process held up to
24.8 GB. With every own check of ``eco-3`` passing, revision B is signed
off on the repaired RTL.

2 Figures
=========

The table gives the main figures, before the ECO from ``signoff-8`` on
revision A's database where that run measured them at revision A's
targets, and after it from this run.

.. table:: Revision B against revision A (sign-off)

   ======================================  ==========================  ========================
   Figure                                  Revision A (``signoff-8``)  Revision B
   ======================================  ==========================  ========================
   Setup WNS at SS                         +28.9 ps                    +28.9 ps
   Hold WNS at FF                          +8.7 ps, 5 ps uncertainty   +3.7 ps, 10 ps uncertainty
   Worst transition, limit                 83.3 ps, 90 ps              69.2 ps, 70 ps
   Transition violations                   none at 90 ps               none at 70 ps
   Cells placed                            143,154                     143,169
   Cells moved (goal at most 3%)           none                        2 (0.0014%)
   Power at SS on the workload             80.75 mW                    80.75 mW
   Static IR drop, VDD and VSS             1.91% and 2.54%             1.91% and 2.54%
   ======================================  ==========================  ========================

``frozen`` found no change of ports, pins, outline, logic or clock tree
against revision A's database. The worst hold path at FF runs from
``held_ctx[105]`` to the scan input of ``held_ctx[264]`` in engine 1's
context store, and the worst transition is at the input of an ECO buffer
(``load_slew694455/A``). The checks' finishing times are those of
``signoff-8`` to within a few minutes, ``rtl`` last at 6,508 s.

3 Not checked
=============

The DRC deck ran on 83 of the die's 414 windows. The ``rtl`` check left
251 compare points to 64 random runs of 20,000 cycles, with no difference
found. The macros' power and timing are what their typical views and the
specification's macro power give.
