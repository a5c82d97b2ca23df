Top-level global route without overflow
=======================================

Run 017 took the two faults of run 016 out of the placement and routed the
top again with the same stage and settings: M2 to M7 at the platform's
derate of 0.25, and the flow's 30 congestion iterations. The outline
(400.464 by 214.11 um), the north strip (36.18 um), the channels
(8.208 um), the front end's place and the pass-through pins on every M4
track of the strip's ends are all as in run 016.

The output inverter of each pass-through flop is now a member of its
stage's fence group, found by following each flop's QN net to the
inverter that it drives. The floorplan log shows the fences::

  Fenced 1152 cells of u_pt_west (576 output inverters) in x 108.000 to 131.976 um, y 179.010 to 213.570 um
  Fenced 1152 cells of u_pt_east (576 output inverters) in x 268.488 to 292.464 um, y 179.010 to 213.570 um

Each bit now crosses the west fence's edge once, on its way in.

The top's ``clk``, ``rst_n``, ``scan_en``, ``scan_in[9:8]`` and
``scan_out[9:8]`` ports now follow the front end's own row on its south
edge, so that each lies under the front-end pin that it feeds
(``scan_*[9:8]`` are the front end's chains). The front end's scan enable
is then fed from below, and the scan ports no longer reach it by 120 um
wires along the 4.3 um gap under it. The other test ports stay at 10% to
20% of the south edge.

The global route finished clean::

  M2              868867        217159           24.99%             0 /  0 /  0
  M4              841373        220872           26.25%             0 /  0 /  0
  M6              515996         87765           17.01%             0 /  0 /  0
  M7              509067            74            0.01%             0 /  0 /  0
  Total          4628541        593595           12.82%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 362502 um

A second run of the stage on the same database gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017
   * - global-route overflow
     - 191
     - 0
   * - of it, at the west pass-through fence
     - 121
     - 0
   * - of it, over the front end
     - 63
     - 0
   * - func setup WNS at placement (SS)
     - +49.1 ps
     - +136.5 ps
   * - func hold WNS at placement
     - +15.6 ps
     - +13.8 ps
   * - shift setup / hold WNS at placement
     - +686.6 / -6.4 ps
     - +640.3 / -10.1 ps
   * - func setup / hold WNS at global route
     - +78.7 / +15.9 ps
     - +53.5 / +14.2 ps
   * - top cells, cell area
     - 10,632, 1,633.9 um2
     - 10,152, 1,595.4 um2

The shift hold misses are the removal checks from ``rst_csr_n`` to the two
stages of ``u_rst_csr_sync``, as in run 008. They come before the tree
and are left to hold repair after it. The worst func path at global route
is ``scan_in[7]`` to bank 3's ``scan_in[1]``, a 300 um wire from the test
ports on the west part of the south edge, with a 1,026 ps slew at the
bank pin. The early sign-off run on the synthesized netlist passed
(SIGNOFF PARTIAL, lock, constrained, exceptions and sdc).

The route still needed 27 of its 30 iterations. Before the first of them,
the overflow lies where block-edge pins sit in a gcell row inside the
block (the banks' ``cfg_policy`` pins at y = 177.7 um) and on nets that
cross a partition on M7 in a column next to a strap pair. Taking the
derate off M7 over the partitions left that first overflow unchanged, so
it was not kept. The front end's ``rst_n`` is still driven from the band
above it and crosses it to reach its pin on the south edge, so that pin
belongs on the front end's north edge, beside ``banks_ready``. Detailed
routing was not run, so the pass-through pins on every M4 track of the
strip's ends are not yet shown to route.
