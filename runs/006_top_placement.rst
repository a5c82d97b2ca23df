Top-level placement
===================

The top was synthesized with the partitions as black boxes (7,988 cells
of its own against the planned 10,000) and placed on an outline of
400.5 x 214.1 um, with the partitions' abstracts and timing models written
from their placed databases, one session a corner. Timing was read at SS
with 5% derate and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Func setup WNS
     - Func hold WNS
     - Global-route probe overflow
   * - 006
     - first placement
     - -96.3 ps
     -
     -
   * - 007
     - chain 10 stitched north to south, ``scan_*[11]`` timed on ``clk_csr``
     - +137.2 ps
     - +15.4 ps
     - 4,207
   * - 008
     - pass-through pins on every M4 track of the north strip, 24 um fences
       around the two pass-through stages
     - +122.4 ps
     - +15.5 ps
     - 2,294

In run 006 the only failing path was scan chain 10, whose last flop sat in
the north strip 200 um from ``scan_out[10]`` on the south edge. The chain
now runs from north to south. The same run showed chain 11 timed on
``clk`` instead of ``clk_csr``.

In run 007 the pass-through pins were spread down the west and east edges,
as the plan allows when the strip's edge is too short. The probe (a global
route of the placed top outside the flow, M2 to M7) then overflowed in the
3.9 um margins beside banks 0 and 3, because M6 and below are blocked over
a bank and no horizontal layer runs above it. Putting every pin on an M4
track inside the strip's edges cut the overflow to 2,294, of which about
1,500 lie at the west pass-through stage and about 130 under the centre of
the front end.

The limiting path of run 008 is ``u_pt_east`` to ``pt_out[25]`` at
+122.4 ps, a weak scan flop driving 21 fF. The register read mux of
``sf_csr`` follows at about +171 ps. Shift-mode hold misses by 10.1 ps on
two endpoints before the tree, which the hold repair after the tree is
meant to fix.

Open: the north strip is likely too short for the pass-through's wiring (a
taller strip, about 44 um, is the next trial), the front end's clock,
reset and scan pins should move to its north edge, facing the band where
the top distributes them, and nothing past placement was run.
