======================================================
Run mutants-3: mutant checks on the save-replacing RTL
======================================================

The mutant checks of both blocks were run on the RTL of ``fa7895f`` with
the cases of ``7ce833d`` (``repair-2``), each alone at four threads beside
the layouts::

   signoff run signoff/cabac_top.toml --only mutants -j 4 --out build/signoff/mutants-top
   signoff run signoff/cabac_quad.toml --only mutants -j 4 --out build/signoff/mutants-quad

Results
=======

The figures against those of ``mutants-2`` are listed below.

.. table:: Mutant checks, 30 over all modules and 20 in control logic

   ==========================  ====================  ====================  ======
   Block and draw              ``mutants-2``         This run              Time s
   ==========================  ====================  ====================  ======
   ``cabac_top``, all          28 (93.3%)            28 (93.3%), pass      807
   ``cabac_top``, control      15 (75%)              15 (75%), pass
   ``cabac_quad``, all         26 (86.7%)            25 (83.3%), fail      1,209
   ``cabac_quad``, control     17 (85%)              17 (85%), pass
   ==========================  ====================  ====================  ======

The three-engine block's draw is unchanged, with survivors 24, 26, 91, 93,
96, 97 and 105. The derivative's draw leaves 4, 9, 18, 22 and 30 over all
modules and 90, 92 and 98 in control logic.

Survivor 9 of the derivative
============================

Survivor 9 holds ``restore_finish`` at 0 in the snapshot unit's
``tag_ended``::

   survivor 9 (all): rtl/cabac_snapshot.sv:154: block.front.snapshot.restore_finish stuck at 0
     in 'restore_finish && (tag_row[bank] == row_held - 8'd1)', in the logic of block.front.snapshot.tag_ended

In ``mutants-2`` it was caught by the row that saves twice, because both
stores then held that row's snapshot and a restore had to empty the store
that it did not read. Since ``fa7895f`` a second save replaces the first
in the same store, so no two full stores share a tag, and the term that the
mutant removes only repeats the clear that the restore makes of its own
store in its last cycle. No stimulus can then show it, the check's prover
left it undecided, and the derivative's bar over all modules (26 of 30) is
missed by one. ``make proof-tag-ended`` proves that the mutant changes no
output of the snapshot unit under any inputs from a reset, with three and
four links (``tb/formal/README.rst``, section 17). The other four survivors of that bar are proved to change
no output (18, 22 and 30), or proved in part (4), in ``tb/formal``. The
miss stands in ``signoff/pending`` as ``cabac_quad:mutants:all``.

The derivative's survivor 92 is now proved to change no output
(``make proof-ts-second``, ``tb/formal/README.rst``, section 16).
