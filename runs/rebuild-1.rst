==============================================================
Run rebuild-1: revisions A and B with the derivative's scripts
==============================================================

This run rebuilds revisions A and B from a fresh clone of commit
``d7674d6`` with ``make layout revb``, at eight threads, beside the
derivative's layout (``quad-3``) and two mutant check runs. That commit
holds the layout scripts in the form that the derivative uses: the settings
file of a configuration read after the common one, the relaxed data
transition of placement and the clock tree stage, the far macro clock feed,
the closing repair of the clock tree stage, the transition margin on global
routes, the feed tolerance, and a transition repair on the extracted route.
Revisions A and B leave every one of them off or at its release 1.0 value,
and the transition repair on the extracted route found no pin over its limit
(``route: 0 pins over their transition limit on extracted wires``), so it
did not run.

1 Result
========

Both databases equal those of ``layout-5`` and ``eco-2`` byte for byte. The
checksums below are those that ``signoff-5`` recorded for the same files.

::

   5f621d9515d659e0ae9391947b6d13dfed1967d5b201ae0c78b7d16a8c6c0c2f  build/flow/8_finish.def
   bde44f9e65f65ec15238844710b4d807f6e990d63201794d52cc7bf22380b6fe  build/flow/8_finish.v
   72d4545aa03c6bab90696dc1592e7d9bbabe2c6b20d544deb21c411cd76222e9  build/flow/revb/9_eco.def
   5c1fd3234a0f6439194c2f97387f8bf88f4cc79773909a6bf6878b3ad64d79b8  build/flow/revb/9_eco.v

The recorded figures follow, as the stage records of this build give them.

.. table:: Rebuilt figures against the signed-off databases

   ==============================  ==================  ==================
   Figure                          ``layout-5``,       This run
                                   ``eco-2``
   ==============================  ==================  ==================
   Setup WNS at SS, routed (A)     +13.6 ps            +13.6 ps
   Hold WNS at FF, routed (A)      +9.7 ps             +9.7 ps
   Cells (A)                       137,026             137,026
   Setup and hold after the ECO    +10.9 and +5.1 ps   +10.9 and +5.1 ps
   Cells added, resized, moved     11, 6, 0            11, 6, 0
   Hold-buffer share (B)           2.11%               2.11%
   ==============================  ==================  ==================

The build took 41 minutes, of which the clock tree stage took 14. The
sign-off command was not run on these databases, since they equal those
that ``signoff-3``, ``signoff-4`` and ``signoff-5`` passed. Later changes of
the shared scripts call for this comparison again.
