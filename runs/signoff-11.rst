=====================================================
Run signoff-11: whole sign-off of revision B on eco-4
=====================================================

This run is ``signoff run signoff/cabac_top_revb.toml -j 4 --record --out
build/signoff/whole-cabac_top_revb`` on the ECO database of ``eco-4``,
started on commit ``54a0ce6`` as soon as revision A's run ``signoff-10`` had
ended. Later commits during the run added records, documents and the
derivative's flow settings, and no input of the layout. It shared the
machine with the derivative's layout and own checks, a partial sign-off run
of the derivative and a CI run. The memory macros have a typical view only,
so timing, power and IR drop are estimates.

1 Verdict
=========

::

   PASS  rtl          7 of 7 items passed, 6573 s
           note: not a full proof: 188 of 43345 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_top_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off command passes revision B on ``eco-4`` at revision B's
targets. The run took 1 hour 50 minutes, and its main process held up to
24.7 GB. With every own check of ``eco-4`` passing, revision B is signed
off on the RTL of ``fa7895f``.

2 Figures
=========

The table gives the main figures, before the ECO from ``signoff-10`` on
revision A's database at revision A's targets, and after it from this run.

.. table:: Revision B against revision A (sign-off)

   ======================================  ===========================  ==========================
   Figure                                  Revision A (``signoff-10``)  Revision B
   ======================================  ===========================  ==========================
   Setup WNS at SS                         +13.0 ps                     +13.1 ps
   Hold WNS at FF                          +8.9 ps, 5 ps uncertainty    +4.5 ps, 10 ps uncertainty
   Worst transition, limit                 83.6 ps, 90 ps               66.8 ps, 70 ps
   Transition violations                   none at 90 ps                none at 70 ps
   Cells moved (goal at most 3%)           none                         3 (0.002%)
   Power at SS on the workload             80.27 mW                     80.27 mW
   Static IR drop, VDD and VSS             1.89% and 2.49%              1.89% and 2.49%
   ======================================  ===========================  ==========================

``frozen`` found no change of ports, pins, outline, logic or clock tree
against revision A's database. The worst setup path is revision A's, in
engine 1's sequencer. The worst hold path at FF runs between two entries of
engine 1's coefficient FIFO, and the worst transition is at ``scan_out[0]``.

3 Not checked
=============

The DRC deck ran on 83 of the die's 414 windows. The ``rtl`` check left
188 compare points to random runs of 20,000 cycles, with no difference
found. The macros' power and timing are what their typical views and the
specification's macro power give.
