Top clock structure of its own
==============================

Run 022's routed top failed hold by -160.5 ps on 1,278 endpoints, and its registers spread by
up to 180 ps inside the east pass-through fence. The stock tree builder had clustered sinks of
the north strip and the south band into shared branches, and the partitions' clock pins had
been aligned to placement estimates of that tree. The top now builds its trunk itself
(``flow/scripts/top_clock_trunk.tcl`` before the builder, ``top_clock_balance.tcl`` after it),
as the specification's Top clock tree section describes: a root beside ``clk``, a buffered trunk
to a hub above the front end and one under the north strip, spines to a tap at the centre of
each of the seven register groups, local trees from the builder below each tap and each clock
gate, and partition feeds from the root.

First trial
-----------

On run 022's placed top, with run 022's views, the builder found its nets by name only once
the list was passed as one string (CTS-0056 before). Balancing the taps then ran away::

   Clock taps, round 4: latest at 741.1 ps, 52 taps delayed
   Clock taps, round 8: latest at 3615.6 ps, 448 taps delayed

The delay cells were named after their tap and were then taken for taps themselves. With that
fixed, the taps still overtook each other round after round, because one BUFx4 delay cell
(about 25 ps) was larger than twice the tolerance. A tap now takes a cell only while it is
early by more than half a cell's measured delay, against the target of the first round. The
builder's dummy loads (``clkload*``) had kept the leaf balance from touching the free flops of
the retiming groups, which came out 130 ps before their gated neighbours, and are now allowed
on a leaf. With these fixes the seven taps ended at 445 to 458 ps, and hold before repair
was -12.5 ps on 335 endpoints on placement estimates.

Top rebuilt
-----------

The top was then floorplanned and placed again (``make clean-sf_slice``, ``make
synth-sf_slice``, ``make place-sf_slice``) with the bank's final views, the front end's views of
its tree database (run 023), the abstracts that obstruct each partition's whole outline, the
new M7 grid (commit ``cb123f7``) and the scan ports of banks 2 and 3 moved east of the front
end, whose chain ends had been 300 um wires (-57.2 ps of setup in the trial).

The first route of the new tree ended with no marker, but on the extracted parasitics the
partitions' registers came out about 100 ps before the top's, and hold failed by -107.8 ps at
FF on 1,672 endpoints. The trunk's first net, from the registers' root under the front end to
the hub above it, was drawn straight over the front end, and the router took it round the
front end's west end on M2 and M3::

   - clock_register_net ( clock_trunk_south_1 A ) ( clock_register_root Y ) + USE CLOCK
     + ROUTED M2 ( 106497 3699 ) ( 195525 * ) ... NEW M3 ( 106569 3969 ) ( * 40725 ) ...
   5  32.3  24.7  127.8  162.8 ^ clock_trunk_south_1/Y (BUFx16f_ASAP7_75t_L)

The trunk now takes that path itself, round the nearer end of the partition over the port with
a buffer at most every 80 um, so that the estimate and the routed tree agree. This costs about
125 ps of insertion at SS, since the registers' branch is that much longer than a straight
crossing.

.. list-table:: Top after the tree and after routing (the front end's views of its tree database)
   :header-rows: 1

   * - Build
     - Register insertion, SS
     - Setup WNS
     - Hold WNS
     - Hold endpoints
   * - run 022, stock tree, routed
     - 634 ps (port registers)
     - -112.2 ps
     - -160.5 ps (SS)
     - 1,278
   * - trial on run 022's placement, tree
     - 463 ps
     - -57.2 ps
     - -12.5 ps
     - 335
   * - rebuilt, straight trunk, routed
     - 
     - -37.8 ps
     - -107.8 ps (FF)
     - 1,672
   * - rebuilt, trunk round the front end, tree
     - 586 ps
     - +5.7 ps
     - -27.6 ps
     - 628
   * - rebuilt, trunk round the front end, routed
     - 
     - +37.4 ps
     - -57.7 ps (FF)
     - 1,184

Hold repair is left to the routed top's ECO. The worst hold endpoints after routing are
pass-through inputs into ``u_pt_west``, whose leaves came out about 85 ps later at FF than the
retiming groups on the routed wires of the fence. The ECO therefore balances the leaves and
taps again on the extracted parasitics before it repairs hold (run 025).
