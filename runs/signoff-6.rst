=========================================================
Run signoff-6: first whole sign-off run of the derivative
=========================================================

This run is ``signoff run signoff/cabac_quad.toml -j 5 --record --out
build/signoff/whole-cabac_quad`` on the routed layout of ``quad-3``, started
at 22:10 UTC on commit ``594cd7b``, whose bench has the ``late_bits`` run at
one clock period. It shared the machine with the layout of ``quad-4``, the
tree builder study of ``quad-3``, the own checks of both layouts, a partial
sign-off run of ``quad-4``, a rebuild of revisions A and B and the property
proofs. The kernel ended it for lack of memory after 107 minutes, while
only its ``rtl`` check was still running. The memory macros have a typical
view only, so timing, power and IR drop would be estimates.

1 Verdicts
==========

The checks that ended are listed below, in the order of the log.

.. table:: Checks of the run

   ===========  =======  ======  ==========================================================
   Check        Verdict  Time s  Figure or cause
   ===========  =======  ======  ==========================================================
   lock         PASS     0
   size         PASS     99      139,719 of the 280,000 cells that the limits allow
   design       PASS     132
   placement    PASS     132
   structure    PASS     163
   grid         PASS     194
   bench        PASS     229     16 of 16 items
   parasitics   ERROR    250     the timer could not read the extraction's SPEF
                                 (below); the eight timing checks failed with it
   coverage     PASS     279
   crossings    PASS     408     6 of 6 items
   macros       PASS     440     19 of 19 items
   lvs          PASS     1,145
   power, ir    ERROR    1,312   the same SPEF
   equiv        PASS     1,929   6 of 6 items
   routing      PASS     3,227
   gatesim      PASS     3,450   24 of 24 items
   drc          PASS     4,491   114 of 567 windows, no marker in a judged rule
   mutants      PASS     4,891   26 of 30 over all modules, 16 of 20 in control logic
   rtl          none             ended by the kernel at minute 107
   ===========  =======  ======  ==========================================================

The timing, power and IR checks stopped at one line of the SPEF that the
sign-off command extracts from the routed DEF::

   ERROR parasitics   0 of 1 items passed, 250 s
      error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 108517, syntax error

That line names the first of the nine nets behind a far macro clock feed's
repeater, ``block\.engines\_0\_\.engine_unit...macro_wclk_clock_repeated437841``.
The clock tree stage gave that net a name built from the feed's instance
name, and the layout tool dropped the brackets of the name but kept their
escapes. The three-engine block and ``quad-2`` had no far feed, so no such
net. The clock tree stage now names these nets without the brackets
(``quad-4``).

2 Memory
========

The machine's used memory rose from 17 GB at minute 97 to 44 GB at minute
107, when the kernel ended the run's main process, which then held 30.5 GB.
Beside it ran a four-thread partial sign-off run, the routed equivalence
check, a synthesis and the proofs. Revision A's main process reached 25.1 GB
in ``signoff-5``, so a whole run of the derivative holds more than 30 GB in
its last hour, and two whole runs of the derivative, or one of it beside one
of revision A or B, do not fit into 47 GB.

3 What followed
===============

The layout of ``quad-4`` names the repeater nets without brackets and builds
both clock trees with leaf clusters of 60 um. Its whole sign-off run is
``signoff-7``. The figures of this run were not recorded in
``runs/signoff.csv``, since the run did not end.
