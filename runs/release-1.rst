==================================================
Run release-1: release runs of revisions A and B
==================================================

These are the release runs of both configurations, made one after the
other on commit ``5c45a3c``::

   signoff run signoff/cabac_top.toml --release -j 4 --out build/signoff/release-cabac_top
   signoff run signoff/cabac_top_revb.toml --release -j 4 --out build/signoff/release-cabac_top_revb

``make release`` now runs the same two commands. A release run makes
every check of a whole run, applies the release bars, under which an open
item fails, and compares the run's main figures with ``runs/signoff.csv``,
where ``signoff-3`` and ``signoff-4`` wrote them. The databases are those
of ``layout-5`` and ``eco-2``. The run of revision A read the same 33 input
files as ``signoff-3``, with equal checksums (``report.json``, section
``inputs``), and the run of revision B the same 34 as ``signoff-4``.
The memory macros have a typical view only, so timing, power and IR drop
are estimates.

1 Verdicts
==========

Both runs say SIGNOFF PASS under the release bars.

::

   SIGNOFF PASS cabac_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_top_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 is therefore commit ``5c45a3c``. The commits after it add this
record, the ``make release`` target, the README's text, and the tests and
proofs of section 4. The new cases in ``tests/cases/blocks.txt`` and the
new check of the FIFO bench change the testbench's inputs, so the bench at
the head is not the one that the release runs judged. No input of either
layout changes.

2 Revision A
============

The run took 2 hours 2 minutes and passed 29 checks, and a local CI run
shared the machine with it for 22 minutes. Its checks and their times are
listed below, and every figure that ``signoff-3`` recorded was measured
again within its 2% band.

.. table:: Checks of the release run of revision A

   ===========  =======  ======  ===================================================
   Check        Verdict  Time s  Figure
   ===========  =======  ======  ===================================================
   lock         PASS     0
   size         PASS     60
   placement    PASS     62
   design       PASS     86
   structure    PASS     98
   grid         PASS     113
   lvs          PASS     356
   crossings    PASS     1,057   6 of 6 items
   equiv        PASS     1,406   routed netlist equal to the RTL with ``scan_en`` at 0
   power        PASS     1,438   80.2 mW at SS on the workload (estimate)
   coverage     PASS     1,445   3 of 3 items
   bench        PASS     1,708   16 of 16 items
   ir           PASS     1,911   2 of 2 items
   electrical   PASS     2,008   13 of 13 items
   parasitics   PASS     2,015
   slack        PASS     2,019   36 of 36 items, setup +21.0 ps at SS, hold +9.1 ps
                                 at FF
   corners      PASS     2,021
   routing      PASS     2,272
   macros       PASS     2,321   19 of 19 items
   gatesim      PASS     3,438   24 of 24 items
   drc          PASS     4,143   on 83 of 414 windows
   mutants      PASS     5,205   27 of 30 and 15 of 20 caught
   clocks       PASS     5,981   16 of 16 items
   constrained  PASS     5,981   19 of 19 items
   exceptions   PASS     5,981   3 of 3 items
   sdc          PASS     5,982   23 of 23 items
   rtl          PASS     7,303   192 of 41,402 compare points on random cycles only
   goals        PASS     0       bench 859.1 Mbin/s an engine, die 40,139 um2
   record       PASS     0       17 of 17 figures within 2% of ``signoff-3``
   ===========  =======  ======  ===================================================

The record check compared these figures, among others.

::

   setup_slack_ns    0.021007, recorded as 0.021007 (within 0.0235)
   hold_slack_ns     0.009134, recorded as 0.009134 (within 0.0235)
   power_mw          80.217, recorded as 80.217 (within 1.6)
   synth_cells       1.0351e+05, recorded as 1.0351e+05 (within 2.07e+03)
   wire_length_um    8.1143e+05, recorded as 8.1143e+05 (within 1.62e+04)

The mutant check drew the same 50 mutants as ``signoff-3``, and the same
eight survive (README, section 2).

3 Revision B
============

The run took 2 hours 7 minutes, beside the runs of section 4, the work
on their survivors and a local CI run, and passed 30 checks, the 29 of
``signoff-4`` and the record check, which compared its 18 figures with
those of ``signoff-4``. The checks and their times are listed below.

.. table:: Checks of the release run of revision B

   ===========  =======  ======  ===================================================
   Check        Verdict  Time s  Figure
   ===========  =======  ======  ===================================================
   lock         PASS     0
   placement    PASS     74
   size         PASS     81
   grid         PASS     102
   structure    PASS     110
   design       PASS     128
   crossings    PASS     255     6 of 6 items
   frozen       PASS     504     ports, pins, outline, logic and clock trees unchanged
   lvs          PASS     685
   equiv        PASS     1,134   routed netlist equal to the RTL with ``scan_en`` at 0
   electrical   PASS     1,526   13 of 13 items, against 70 ps on every net
   parasitics   PASS     1,526
   slack        PASS     1,530   36 of 36 items, setup +18.0 ps at SS, hold +4.6 ps
                                 at FF with 10 ps of uncertainty
   corners      PASS     1,530
   macros       PASS     2,091   19 of 19 items
   coverage     PASS     2,239   3 of 3 items
   bench        PASS     2,343   16 of 16 items
   power        PASS     2,710   80.2 mW at SS on the workload (estimate)
   ir           PASS     3,551   2 of 2 items
   routing      PASS     3,724
   gatesim      PASS     4,048   24 of 24 items
   drc          PASS     4,662   on 83 of 414 windows
   exceptions   PASS     5,333   3 of 3 items
   clocks       PASS     5,333   16 of 16 items
   constrained  PASS     5,333   19 of 19 items
   sdc          PASS     5,334   23 of 23 items
   mutants      PASS     5,446   the same draw and survivors as ``signoff-3``
   rtl          PASS     7,649   192 of 41,402 compare points on random cycles only
   goals        PASS     0       bench, die area, and moved share 0 (at most 3%)
   record       PASS     0       18 of 18 figures within 2% of ``signoff-4``
   ===========  =======  ======  ===================================================

The record check compared these figures, among others.

::

   setup_slack_ns    0.01803, recorded as 0.01803 (within 0.0235)
   hold_slack_ns     0.00456, recorded as 0.00456 (within 0.0235)
   moved_share       0, recorded as 0 (within 0)
   power_mw          80.218, recorded as 80.218 (within 1.6)

4 Second draws
==============

The sign-off command draws the DRC windows and the mutants, and ``--seed``
draws others for a review. Two such runs were made on revision A beside the
release run of revision B, each with its own output folder::

   signoff run signoff/cabac_top.toml --only drc --seed 2 -j 4 --out build/signoff/drc-seed2-cabac_top
   signoff run signoff/cabac_top.toml --only mutants --seed 2 -j 4 --out build/signoff/mutants-seed2-cabac_top

The DRC run passed on another 83 of the die's 414 windows, with no
violation outside the rules that stock blocks break too. The overlap of its
windows with the first draw's was not read.

::

   PASS  drc          3 of 3 items passed, 945 s
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
           note: 63293 markers lie in 14 rules that stock blocks break too, and are not judged

The mutant run passed both bars, 27 of 30 (90%) and 16 of 20 (80%), with
two mutants of the whole design and one control mutant proved equivalent
by the command, and two control mutants set aside by its own rule. Seven
survived. Each was applied by hand to a copy of the RTL and run through the
bench, and each passed the 12 runs, as the check said. The table gives
what followed on the RTL of ``5c45a3c``, which is unchanged.

.. table:: Survivors of the second mutant draw

   ========================================  ==========================================
   Mutant                                    Outcome
   ========================================  ==========================================
   ``cabac_resid_seq``, memory A read        caught: 40 new luma 4x4 blocks in
   enable 1 stuck at 1 (engine 1)            ``blocks.txt`` wait for bitstream inside a
                                             regular bin, where the extra read
                                             overwrites the next bin's word
   ``cabac_resid_seq``, ``xs != 0`` stuck    open: the flag is reloaded from the last
   at 0 in the first group's follow flag     position before any group move reads it
   ``cabac_ctx_select``, ``keep_left_next``  open: proved for the view
   inverted for view row 2 (engine 2)        (``make formal-view``), not for the
                                             sequencer's use of it
   ``cabac_ctx_select``, gt3 kind stuck at   open: the offset and valid flag it feeds
   1 in the candidates' group offset         are used only by steps that carry or fix
                                             them
   ``cabac_coef_out``, core reset and        caught by the FIFO bench only, which the
   request left out of the write hold        mutant check does not run
   ``cabac_engine``, decode clock gate       open: every register of the decode domain
   held open (engine 0)                      holds its value while its enables are low
   ``cabac_front``, link 2's init-table      proved to change no output
   word loaded on every edge                 (``make proof-table-word``)
   ========================================  ==========================================

The new cases kill the memory A mutant only through the stall run with long
bitstream gaps, which gives engine 0's cases to engine 1, so another
rotation or seed of that run would lose the kill. The FIFO mutant lets the
write side take one word in the first cycle of a core reset. In the
zero-delay bench both synchronizers pass the pointer and the request at the
same edge, so the read side is held before it can read the word. In
silicon one synchronizer can resolve a cycle later, and no simulation here
shows that. The open survivors rest on the reasoning in
``tb/formal/README.rst`` and in the README, not on proof. The mutant check
set aside a control mutant (a block-start enable of the sequencer) in some
runs of this draw and let it survive in others, so its control figure read
80% here and 75% in other runs of the same draw.

5 Not run
=========

The whole draws of the default seed are those of ``signoff-3`` and
``signoff-4``. No DRC was run with a second seed on revision B, whose
layout differs from revision A's by 11 added and 6 resized cells, and no
third seed was run. Both property proofs run outside CI.
