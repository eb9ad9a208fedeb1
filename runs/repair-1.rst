===============================================================
Run repair-1: bench on the repaired snapshot and level assembly
===============================================================

Three faults were found at the ports of ``cabac_top`` and ``cabac_quad``
after release 1.0. This record gives the failing runs, the causes, the
repairs and the bench before and after. The repaired RTL is that of
``ad65f27``; the old RTL is that of ``15fc73a``.

Snapshot rules
==============

Four packet orders that the interface specification allows hung or took a
stale snapshot. The case file ``tests/cases/snapshot.txt`` (five phases,
each after a core reset, three and four engines) holds them. On the old
snapshot unit both runs that read it stop at the watchdog in the first
phase, where the restore of row 0 waits for ever::

   test=config,file=config.txt,snapshot.txt,rotations=3   FAIL  ERROR at 54127.236 ns: watchdog:
                                                                 no transfer on any se_* link for 20000 cycles
   test=stalls,seed=3,file=config.txt,snapshot.txt,rotate=2  FAIL  ERROR at 55907.280 ns: watchdog: ...

Each case was also run alone in every rotation. The first three hang, and
the fourth (a snapshot 256 rows old) decodes with the wrong contexts::

   engine 0 phase 1 packet 6 (0241581308000000): state word 322f71c0, expected 3002355c (range offset differ)

The causes were in ``cabac_snapshot``. The first start after a core reset
made every row up to 128 below it count as started, so a save of a lower
row wrote nothing. A save wrote store s mod 2 whatever it held once row
s - 1 had started, so a later or a late save overwrote a snapshot that a row
still needed. A full flag lasted until a restore or an overwrite and was
compared through an 8-bit tag. The repair lets a save take whichever store
is empty, empties a store when the row after its snapshot starts, and keeps
the record of started rows relative to the highest row started (interface
specification, section 3.4; review rows R37 to R39).

Transform-skip predictors and the level range
=============================================

``tests/cases/levels.txt`` holds transform-skip blocks whose predictors
cross group edges with levels from 4,095 to 32,767, and levels from 32,767
to 262,278 with and without dependent quantization, each followed by an
initialization and a normal block. On the old RTL both runs that read it
fail::

   test=errors,file=errors.txt,levels.txt,...   FAIL  engine 0 phase 2 packet 87 (01b1fe9f12000000):
                                                      state word 2a5881fc, expected 1c000000
   test=stalls,seed=4,file=errors.txt,levels.txt,...  FAIL  engine 2 phase 2 block 88 word 7:
                                                      coefficient 1000000000000fff info 304, expected 1000000000001000

The level buffer's edge stores held the mapped column 3 and row 3 of
transform-skip groups as 12-bit magnitudes saturated at 4,095, and level
assembly carried them in 12 bits. They now hold 15 bits, which covers every
level that can be stored, since a larger one ends the block with error code
3. The overflow compare under dependent quantization doubled bits 16:0 of
the level and so lost bit 17; it now doubles the whole level in 19 bits.
The longest ``abs_remainder`` of H.266 (17 prefix ones with a 15-bit escape)
is 65,567 at Rice parameter 3, so a level reaches 131,139, or 262,278 under
dependent quantization.

Bench and size
==============

The bench before and after, on ``ad65f27`` (``make bench`` and ``make
DESIGN=design_quad.json bench``):

.. table:: Bench runs

   ===============================  ==================  ==================
   Configuration                    Old RTL             Repaired RTL
   ===============================  ==================  ==================
   Three engines, 12 runs           8 pass, 4 fail      12 pass, 17.9 s
   Four engines, 12 runs            8 pass, 4 fail      12 pass, 26.5 s
   ===============================  ==================  ==================

The snapshot cases share the two ``config`` runs with ``config.txt``, and
``levels.txt`` the two ``errors`` runs with ``errors.txt``, since sign-off
takes at most 12 runs. The testbench takes up to 32 phases a run for it.

The model now also counts the cycle after the last-position suffixes
(specification, section 4), so every case file was generated again. The
four-engine workload set balances its links by that count and changed by
three blocks: its block figure is 3,408.3 Mbin/s against 3,438.9 before,
and the per-engine figure 862.3. The three-engine workload figure is
unchanged at 859.1 Mbin/s.

The build that keeps every module (``make units``) gave 13,717 registers and
103,484 cells for three engines, against 13,069 and 101,982 before: the
level buffer's edge stores take 192 more flip-flops per engine and level
assembly 8.
