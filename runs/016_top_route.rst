Top-level global route
======================

The placed top was routed globally for the first time inside the flow, by
``make route-sf_slice``. The stage reads ``3_place.odb``, derates M2 to M7
by the platform's 0.25, runs pin access and ``global_route`` with the
flow's own arguments (30 congestion iterations), and writes the congestion
report and a map of it (``5_1_grt_congestion.rpt`` and ``.svg`` in the
top's reports). The partitions' views were written again from their placed
databases first, which made the front end 186.3 um wide, as the
specification's floorplan table gives, in place of the 178.0 um of the
older views that run 008 used.

The same settings overflowed::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              868932        204585           23.54%             3 /  0 / 57
  M3             1089225         62856            5.77%             0 /  1 / 68
  M4              841373        234709           27.90%             4 /  0 / 49
  M6              515996         72510           14.05%             2 /  0 / 17
  Total          4628606        588153           12.71%             9 /  1 / 191
  [WARNING GRT-0115] Global routing finished with congestion.

Of the 191, 121 lie in one column of gcells at x = 107.7 to 109.4 um in the
north strip, which is the west edge of the fence of ``u_pt_west``, and 63
lie on one net over the front end. The remaining 7 are single gcells in
the bank row and under the front end.

The hot column is caused by the flops' output inverters. The kit's scan
flop has only QN, so synthesis inverts every pass-through bit after each
stage. The inverters are top-level cells outside the stage's group, so the
placer pushed them out of the fence, and for the west stage most of them
landed against its west side. Each bit then crossed the fence's west edge
three times (into D, out of QN to its inverter, and back east to
``u_pt_east``), about 1,700 wires through 61 gcells with 12 to 26 tracks
each. Typical markers::

  comment: capacity:17 usage:21 overflow:4
  bbox = (108.3000, 185.8200) - (108.8700, 186.3900)
  net _01698_: u_pt_west.data_out[114]/QN (109.3,188.6) -> _06810_/A INVx2 (107.5,187.8)

The east stage's inverters sit on the side towards ``pt_out``, so its
bits cross their fence's edge only once.

The net over the front end is ``scan_en``, whose front-end pin is on the
front end's south edge. Its branch was driven from a buffer in the band
above the front end, so it had to cross the front end on M7, in a column
next to an M7 strap pair where the router gives M7 no capacity, with no
horizontal layer over the front end to step aside. This is the fault that
the placement record expected under the front end's centre. The front
end's ``rst_n`` pin has the same exposure, since its driver (the reset
synchronizer) also sits in the band, although it did not overflow here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
   * - func setup WNS at placement (SS)
     - +49.1 ps (``scan_out[10]``)
   * - func hold WNS at placement
     - +15.6 ps
   * - shift hold WNS at placement, before the tree
     - -6.4 ps
   * - func setup / hold WNS at global route
     - +78.7 ps / +15.9 ps
   * - global-route overflow
     - 191

A global route of run 008's database by hand, with the command's default
of 50 congestion iterations, reached no overflow after 45 of them, so a
figure taken outside the flow depends on its iteration limit. The 2,294 of
the placement record could not be repeated, because its settings were not
kept. Nothing past global route was run.
