Partition placement at 909 ps
=============================

Both partitions were placed with the project's floorplan, macro, pin and
grid scripts, scan flops swapped and chains stitched after global
placement, and one setup repair after resizing. Timing was read from the
placed database with ``make timing-<level>``: the slow corner, 5% derate
on cells and nets, 10% on the macros, 27 ps setup uncertainty and scan
enable held low.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Setup WNS / TNS
     - Hold WNS (before the tree)
     - Worst path
   * - ``sf_bank``
     - 92.0 x 129.3
     - 49.1%
     - +12.7 ps / 0
     - -9.8 ps
     - ``write_way_q[5]`` to ``s0_op_q[29]``
   * - ``sf_frontend``
     - 186.3 x 36.2
     - 57.0%
     - +13.4 ps / 0
     - -7.3 ps
     - ``u_ingress`` hint lane register to ``bank_hint_data[155]``

The bank's height is set by its macro column (84 um, the 1.08 um gap and
42 um), not by its cell area, so its cells fill 49%. The front end at the
planned 175 x 30 um would have filled about 74%, so its outline was
derived from the placed cell area at 56% instead. Both outlines are
larger than the plan's first estimate, and the top's floorplan takes the
new sizes.

The floorplan check (``make check-<level>``) passes on both databases and
fails, as it should, on ``tests/cases/check_floorplan_bad.tcl`` with seven
failures. Early sign-off on the placed databases passes lock, placement,
exceptions, constrained and sdc.

Not checked here: hold, which waits for the clock tree, and every figure
that rests on the macros' typical-only Liberty, which is an estimate.
