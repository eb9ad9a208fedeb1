==============================================================
Run rebuild-2: revisions A and B with the final layout scripts
==============================================================

This run repeats ``rebuild-1`` on a fresh clone of commit ``9261b62``, whose
layout scripts add the leaf cluster span of the clock trees and the naming
of the far feeds' repeater nets (``quad-4``). Revisions A and B leave the
span unset and have no far feed. ``make layout revb`` ran at eight threads
beside the whole sign-off run of ``signoff-7``; the first start was ended by
the kernel for lack of memory during synthesis, beside ``signoff-6``, and
was started again.

Both databases again equal those of ``layout-5`` and ``eco-2`` byte for
byte::

   5f621d9515d659e0ae9391947b6d13dfed1967d5b201ae0c78b7d16a8c6c0c2f  build/flow/8_finish.def
   bde44f9e65f65ec15238844710b4d807f6e990d63201794d52cc7bf22380b6fe  build/flow/8_finish.v
   72d4545aa03c6bab90696dc1592e7d9bbabe2c6b20d544deb21c411cd76222e9  build/flow/revb/9_eco.def
   5c1fd3234a0f6439194c2f97387f8bf88f4cc79773909a6bf6878b3ad64d79b8  build/flow/revb/9_eco.v

The routed stage record reads setup +13.6 ps at SS, hold +9.7 ps at FF and
no pin over its transition limit on the extracted route, and the ECO added
11 cells, resized 6 and moved none, as in ``eco-2``. The stages took 30
minutes together.
