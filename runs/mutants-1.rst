======================================================
Run mutants-1: the derivative's mutant check survivors
======================================================

This run is a set of partial sign-off runs, made while the bench gained the
drain timing comparison of ``test=late_bits`` (commit ``9d631b7``) and the
property proofs of the derivative's survivors were written (``4f5772e``).
Each run's command and figures are listed below; the report folders were
not kept, so the figures are those that the runs printed.

.. table:: Runs and figures

   ===============  ==============================================  ==========================================
   Run              Command                                         Figures
   ===============  ==============================================  ==========================================
   ``mutq-0``       ``signoff/cabac_quad.toml --only mutants``,     25 of 30 (83.3%, fail), 16 of 20 (80%)
                    on ``03330ef``
   ``mutq-2``       ``signoff/cabac_quad.toml --only                bench 16 of 16 items, mutants 26 of 30
                    bench,mutants``, on ``4f5772e``                 (86.7%) and 16 of 20 (80%)
   ``mutq-top``     ``signoff/cabac_top.toml --only bench``         pass
   ``mutq-cov``,    ``--only coverage`` of both configurations      99.284% of lines and 98.204% of
   ``mutq-topcov``                                                  branches in both, as before
   ``mutq-topmut``  ``signoff/cabac_top.toml --only mutants``       27 of 30 and 15 of 20, the same
                                                                    survivors as before
   ===============  ==============================================  ==========================================

Every run used four threads, beside other work. The derivative's draw left
the five survivors 3, 14, 18, 22 and 27 in ``mutq-0``. With ``clk_recon`` at
the ``clk_core`` period the two clocks keep one phase, and the
``late_bits`` run then compares across engines the ``clk_recon`` edges from
a block's state word to its first coefficient word, for blocks that find
their engine's coefficient path empty. Survivor 14, bit 0 of the first
stage of engine 2's write pointer synchronizer stuck at 0, delays that word
by one edge and is caught::

   11 clk_recon edges after the state word, 10 on the engine that ran it first

The other four are covered by proofs (Formal proofs, sections 12 and 13),
27 of them in part. The derivative's 12 bench runs took 44 to 49 s
together on the loaded machine, against the 40 s aimed at, before and after
the change.
