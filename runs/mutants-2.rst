=====================================================
Run mutants-2: two survivors of the derivative's draw
=====================================================

The derivative's mutant check on the repaired RTL (``b3d88a9``) caught 25 of
30 mutants over all modules, one short of the 85% bar, and 16 of 20 in
control logic. Two of its survivors are now caught by new cases, one in
each bar. The commits are ``e613fc2`` (snapshot cases) and ``e51645d``
(error cases).

Snapshot store left full
========================

Survivor 9 holds ``restore_finish`` at 0 in the snapshot unit's
``tag_ended``, so a restore empties only the store that it reads. Nothing in
section 3.4 of the interface specification keeps a row from saving twice.
Both stores then hold that row's snapshot, and when the next row starts both
must be emptied. A sixth phase of ``tests/cases/snapshot.txt`` saves rows
127 and 128 twice each. Row 128 restores after the second save of row 127,
and row 129 restores only after the second save of row 128. With the stale
store left full, that second save finds no empty store, and row 129 never
starts. A copy of the snapshot unit with the mutation hangs both config runs
of either block::

   test=config,file=config.txt,snapshot.txt,rotations=3     FAIL  ERROR at 156101.550 ns: watchdog:
                                                                  no transfer on any se_* link for 20000 cycles
   test=stalls,seed=3,file=config.txt,snapshot.txt,rotate=2  FAIL  ERROR at 161535.803 ns: watchdog: ...

The model's snapshot front already empties every store of the row above, and
a copy of it that empties one store deadlocks in the same phase.

Bitstream window taken as low
=============================

Survivor 108 holds at 1 the value that engine 0's bitstream window level
(``window_low``) takes in a decode cycle without a pop. The engine then waits
for a buffered word before every bin, even with 6 or more bits unread. While
words keep coming this only delays decoding, which the runs with bitstream
gaps do not time. The interface specification (section 2.2) says that of
the words after the last word of slice data the engine needs at most the
first. A third phase of ``tests/cases/errors.txt`` ends every link with a
chroma block whose last bit closes a word and whose last three or more bins
(zero flags of an empty DC group) take no bit. Those bins are decoded with
the next word in the window and none buffered, which is all that the errors
runs offer. A copy of the RTL with the mutation on engine 0 alone, and its
assertions off as in the mutant check, hangs both errors runs of the
derivative::

   test=errors,file=errors.txt,levels.txt,rotations=3,slice_end_words=1  FAIL  ERROR at 31456.081 ns: watchdog: ...
   test=stalls,seed=4,file=errors.txt,levels.txt,rotate=1,...            FAIL  ERROR at 31581.966 ns: watchdog: ...

With the old ``errors.txt`` the same copy passes those runs.

Survivor 92 changes no output
=============================

Survivor 92 inverts ``b && p != 5'd17`` in the copy of the remainder step
that gives ``ts_second``. That copy takes Rice parameter 1, so a step in the
prefix gives a suffix length of 1 to 15 on either branch and never ends the
remainder. Only its end flag is read, and its state only where that flag is
1, which comes from a suffix step that the condition does not reach. No
stimulus can show it.

Results
=======

The check's figures before and after the new cases are listed below.

.. table:: Mutant check of ``cabac_quad`` (30 over all modules, 20 in control logic)

   ==================  ====================  ====================
   Draw                ``b3d88a9``           ``e51645d``
   ==================  ====================  ====================
   All modules         25 (83.3%), fail      26 (86.7%), pass
   Control logic       16 (80%)              17 (85%)
   ==================  ====================  ====================

The check took 1,058 s at four threads. The survivors left are 4, 18, 22
and 30 over all modules and 90, 92 and 98 in control logic. Of these, 18,
22, 30 and 98 are proved to change no output, 4 is proved in part, and 90
has neither a test nor a proof. The 12 runs of each block pass (``make
bench``, 19.8 s, and ``make DESIGN=design_quad.json bench``, 29.9 s), and
the sign-off command's design and bench checks pass for both blocks. Under
the sign-off command, beside other work, the runs took 48 s and 68 s. No
other sign-off check was run.

Default draw of the three-engine block
======================================

The three-engine block's check on the repaired RTL caught 28 of 30 over all
modules (93.3%) and 15 of 20 in control logic (75%), both in its own run on
``f8ec806`` and in the CI run on ``9938a45``, which has the new cases. Its
survivors are 24, 26, 91, 93, 96, 97 and 105. They are the mutants of the
default draw on release 1.0's RTL, renumbered (``tb/formal/README.rst``,
section 1), but for 28, which is not among them. The proofs that cover
them were run again on this RTL and pass, each with its variant that must
fail: ``proof-older-buffer``, ``proof-drain-select``,
``proof-reset-request``, ``proof-table-word``, ``proof-restart-offset`` and,
in part, ``proof-reset-rows``. 91 has neither a test nor a proof.
