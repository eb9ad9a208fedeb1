===================================================
Run placement-7: SLVT logic and repair at placement
===================================================

This record covers five placements of the three-engine design, each
``make place`` with eight threads (the first at six), that together closed
placed timing on ``clk_core``. The RTL is that of ``layout-2`` except for the
coefficient FIFO's storage, which moved into per-entry generate blocks from
run C on (the sign-off RTL reader took the array for a memory with eight
write clocks). The macros have a typical view only, so all timing here is an
estimate.

1 Cause
=======

Synthesis and layout used LVT cells only, and the placement stage ran global
placement without any timing repair, so the placed figure was that of the
netlist as synthesized. The regular-bin loop through the sequencer, context
selection and level assembly is about 60 cells deep, and at LVT speed it
needed 1.6 to 1.7 ns.

2 Changes
=========

Each run adds one change to the one before it:

* A. The SLVT logic libraries go to synthesis and layout beside the LVT ones
  (flops stay LVT), and the fill takes SLVT fillers as well.
* B. Placement repairs slew, load and setup on placement estimates before
  legalizing.
* C. The layout tool runs at high effort with a higher price of period in
  area (``tools/layout_settings.tcl``), since its repair took a clock missed
  by more than 10% as out of reach and stopped early.
* D. Synthesis maps at high effort. Its own estimate of the miss fell from
  107 ps to 22 ps at the same 108,000 cells.
* E. Setup is repaired once more after scan stitching, on the legal
  placement, since legalizing and stitching took back about 30 ps.

3 Results
=========

The table gives the placed timing at SS with ideal clocks after scan
stitching, from the report stage. The first row is ``make place`` on
``7a035e5`` (LVT only), made at the start of this work.

.. table:: Placed timing, clk_core at SS

   ===========================  ========  ===========  ===========  =========
   Run                          Commit    WNS (ps)     TNS (ps)     Failing
   ===========================  ========  ===========  ===========  =========
   LVT only                     7a035e5   -506.8       -1,479,100   5,274
   A. SLVT libraries            3900b1e   -204.6       -254,516     3,658
   B. Repair at placement       7be81a0   -117.7       -160,776     2,765
   C. Layout tool settings      fda3095   -98.5        -106,198     2,297
   D. Synthesis at high effort  ab86ca5   -28.4        -3,879       729
   E. Repair after stitching    b789cfc   +3.4         0            0
   ===========================  ========  ===========  ===========  =========

Run B was made with the placement repair of ``7be81a0`` on ``3900b1e``,
before the layout tool's settings were added. ``clk_recon`` has over 400 ps
of slack in every run, and hold at FF with ideal clocks misses by up to 12 ps
before the clock trees, which the later stages repair.

In run D the remaining misses all started at the sequencer's current step
(``seq.cur_q``), toward itself, the next steps and level assembly's working
levels, as below.

::

   -28.4   72  seq.cur_q[] -> seq.cur_q[]
   -19.1   17  seq.cur_q[] -> assembly.negative[]
   -18.5  333  seq.cur_q[] -> assembly.level[]
   -16.2    6  buffer.col_store[] -> store.context_high[]
    -9.6  160  seq.cur_q[] -> seq.next_q[]

Run E met the placed target of -59 ps with 62 ps to spare. The placement of
``065a667``, whose power grid has more straps, read -1.0 ps at one endpoint
(``layout-3``). Its synthesis
gave 107,987 cells, 31.7% of them SLVT, and the placement repairs raised the
share to 37.4%. The share is brought under the specification's 32% after
routing (run record ``layout-3``).

4 Not checked
=============

Synthesis at high effort took about 15 minutes at six threads on a loaded
machine, against about 2 minutes before, which lengthens CI. The runs were
made one after the other with other work on the machine, and run E's
placement was not repeated.

.. image:: placement-7.png
   :width: 400
   :alt: Placed cabac_top of run E with three engine bands
