============================================================
Run signoff-5: make signoff from a clean checkout
============================================================

This run is ``make signoff`` as a new user makes it: a fresh clone of commit
``857dff0``, with no build folder and no locked folder beside it, started at
15:21 UTC. That commit is the first at which the target makes its own
``build/signoff`` folder, and runs the whole sign-off command on revisions A
and B side by side, revision B 25 minutes after revision A, at four threads
each, with the own checks of both revisions beside them. It has the scripts
and RTL of release 1.0 (``5c45a3c``) for both layouts. The machine was shared
with other work throughout: the derivative's syntheses and placements, and
testbench, mutant and property runs, at a load average of 17 to 38 on 15
cores.

1 Layout
========

``make layout revb views`` rebuilt both databases from the empty folder. The
routed figures equal those of ``layout-5`` and ``eco-2`` to the last digit
recorded there, as listed below.

.. table:: Rebuilt databases

   ==============================  ==================  ==================
   Figure                          ``layout-5``,       This run
                                   ``eco-2``
   ==============================  ==================  ==================
   Setup WNS at SS, routed (A)     +13.6 ps            +13.6 ps
   Hold WNS at FF, routed (A)      +9.7 ps             +9.7 ps
   Cells (A)                       137,026             137,026
   Hold-buffer share (A)           2.11%               2.11%
   Setup and hold after the ECO    +10.9 and +5.1 ps   +10.9 and +5.1 ps
   Cells added, resized, moved     11, 6, 0            11, 6, 0
   ==============================  ==================  ==================

The checksums of the routed DEF and netlist of both revisions are kept
below, so that a later rebuild can be compared byte for byte.

::

   5f621d9515d659e0ae9391947b6d13dfed1967d5b201ae0c78b7d16a8c6c0c2f  build/flow/8_finish.def
   bde44f9e65f65ec15238844710b4d807f6e990d63201794d52cc7bf22380b6fe  build/flow/8_finish.v
   72d4545aa03c6bab90696dc1592e7d9bbabe2c6b20d544deb21c411cd76222e9  build/flow/revb/9_eco.def
   5c1fd3234a0f6439194c2f97387f8bf88f4cc79773909a6bf6878b3ad64d79b8  build/flow/revb/9_eco.v

The build took 77 minutes at eight threads on the loaded machine, of which
the clock tree stage took 35 minutes, placement 7, scan stitching 6 and
routing 10.

2 Own checks
============

Both sets of own checks ran beside the sign-off runs. Every own check of
revision A passed but the clock tree check, whose ``clk_recon`` insertion
delay read 241.8 ps against 241.0 ps, as listed in ``signoff/pending``, so
the set reads OPEN. Every own check of revision B passed.

::

   FAIL clk_recon: insertion delay 241.8 ps over 241.0 ps
   clock-tree: failed, listed as pending
   routed-checks: OPEN
   revb-checks: PASS

3 Sign-off runs
===============

Revision B's run passed its first checks (design, placement, size,
structure, grid, crossings, frozen and lvs, the last at 1,698 s) and was
then ended by the kernel for lack of memory at 17:38, after 34 minutes:

::

   Out of memory: Killed process 1537 (python3) total-vm:15272204kB, anon-rss:11381232kB, ... oom_score_adj:0
   Command terminated by signal 9
   wall_s 2067.67 peak_kb 15406940

The machine's used memory, logged by the target, was 40 to 47 GB from the
19th minute of the sign-off runs on. Revision A's run then held 9 to 10 GB
in its main process and five layout sessions of 3.2 to 4.3 GB each, and
revision B's main process reached 15.4 GB. The other work on the machine
held the rest, and some of its runs were ended by the kernel before
revision B's.

Revision A's run went on alone at four threads, beside the other work:

::

   SIGNOFF PASS cabac_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed, 13849 s
           note: not a full proof: 13761 of 41402 compare points rest on 20000 random cycles
   wall_s 13873.27 peak_kb 25105236

It took 3 hours 51 minutes and its main process held up to 25.1 GB. Its
record wrote 15 figures into ``runs/signoff.csv``, with the values that
``signoff-3`` had written there, so the file did not change. Its
``rtl`` check left 13,761 of 41,402 compare points to random cycles,
against 192 in ``signoff-3``, on the same layout and RTL; the check ran
its proofs on a loaded machine, and that part of it is not a full proof in
either run. The mutant check left the same eight survivors.

The target then printed its verdicts and failed, as it must, after 5 hours
9 minutes::

   cabac_top: SIGNOFF PASS cabac_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   cabac_top_revb: no verdict (see build/signoff/whole-cabac_top_revb.log)
   routed-checks: OPEN
   revb-checks: PASS
   peak 47.2 GiB at minute 44 of 231

4 Plan that followed
====================

The target's plan was changed from these figures: revisions A and B at two
threads each, 30 minutes apart, and the derivative at four once revision
A's run has ended. Revision A's main process reached 25.1 GB late in its
run, so even this plan may run short of memory where the two runs' peaks
meet, and it needs a machine with no other work (``Makefile``, ``SIGNOFF_JOBS_NAME`` and
``SIGNOFF_DELAY_NAME``). That plan has not been run whole. Revision B's
whole run on the rebuilt layout was not made again in this run.

5 Make release
==============

``make release`` has the same recipe as ``make signoff`` for its runs and
makes ``build/signoff`` itself too; it was not run here. The other targets
that write under ``build/`` were read: the layout stages, the views, the
checks, the proofs and the CI steps make their own folders, and the early
check and the CI runs give the sign-off command an output folder of their
own, which it makes.
