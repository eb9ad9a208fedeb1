===========================================================
Run signoff-12: make signoff from a clean clone of 665cb90
===========================================================

This run is ``make signoff`` in a fresh clone of ``665cb90`` whose build
folder was empty, with the locked folder beside it, on a machine with no
other work at its start. Later commits during the run added the property
proofs to CI and changed no input of the layout or the sign-off. Beside it
ran a CI run (30 minutes, during revision A's run), the property proofs, a
proof search of two threads, and the documents. The memory macros have a
typical view only, so timing, power and IR drop are estimates.

1 Result
========

The target printed its verdicts after 4 hours 17 minutes (exit status 0)::

   ==== verdicts, 257 minutes
   cabac_top: SIGNOFF PASS cabac_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   cabac_top_revb: SIGNOFF PASS cabac_top_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   routed-checks: PASS
   revb-checks: PASS
   views: PASS
   peak 34.0 GiB at minute 36 of 258

Synthesis and both layouts took 19 minutes, so revision A's whole run
started at 13:01 UTC, 19 minutes after the target. The own checks of both
layouts and the views of both revisions had passed by 13:05, while revision
A's run went on. Revision B's run started when revision A's ended.

.. table:: Parts of the run (UTC, 23 December 2026)

   ==========================  ========  ========  ===========  =================
   Part                        Start     End       Wall time    Largest process
   ==========================  ========  ========  ===========  =================
   Synthesis                   12:42     12:47     5 min        1.5 GB
   Revision A layout           12:47     13:00     13 min       4.0 GB
   Revision B ECO              13:00     13:01     28 s         2.8 GB
   Revision A whole run        13:01     14:51     1 h 50 min   24.2 GB
   Revision B whole run        14:51     17:00     2 h 9 min    24.8 GB
   ==========================  ========  ========  ===========  =================

The machine's used memory, logged by the target every 30 seconds, peaked at
34.0 GiB at minute 36, while the CI run shared the machine with revision
A's run. The ``rtl`` check was the longest check of each run (6,588 s of
revision A's 6,605 s, and 7,716 s of revision B's 7,738 s), so each run's
wall time is that of its ``rtl`` check. Revision B's run took 19 minutes
longer than ``signoff-11``, with the property proofs and a 40-minute
bounded search running beside it.

2 Rebuilt databases
===================

The routed DEF and netlist of revision A (``build/flow/8_finish``) and of
revision B (``build/flow/revb/9_eco``) are byte for byte those of
``layout-11`` and ``eco-4``, on which ``signoff-10`` and ``signoff-11`` ran.
The layout stages printed the figures of those records (routed setup
+5.8 ps and hold +9.4 ps at FF in the flow for revision A, and +5.9 ps and
+5.1 ps for revision B, with 28 cells added, 21 resized and 3 moved). The
picture is that of ``layout-11``.

3 Figures
=========

Both whole runs gave the figures of ``signoff-10`` and ``signoff-11``, and
``--record`` wrote the same values into ``runs/signoff.csv``, which did not
change.

.. table:: Sign-off figures of both revisions

   ======================================  ==============  ==============
   Figure                                  Revision A      Revision B
   ======================================  ==============  ==============
   Checks passed                           28              29
   Setup WNS at SS                         +13.0 ps        +13.1 ps
   Hold WNS at FF                          +8.9 ps         +4.5 ps
   Worst transition at SS, limit           83.6 ps, 90 ps  66.8 ps, 70 ps
   Static IR drop, VSS                     2.49%           2.49%
   Power at SS on the workload             80.27 mW        80.27 mW
   Mutants caught, all and control         93.3%, 75.0%    93.3%, 75.0%
   Compare points left to random cycles    188 of 43,345   188 of 43,345
   ======================================  ==============  ==============

4 Not run
=========

``make release`` was not run: its release runs of both revisions need about
the same four hours again, after this record is committed. The derivative's
whole run (``make signoff-quad``) was not run either. The DRC deck ran on 83
of the die's 414 windows, and the ``rtl`` check left the compare points above
to 64 random runs of 20,000 cycles.
