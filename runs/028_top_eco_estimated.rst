Top: one ECO round with its new nets estimated
==============================================

After run 027 the top's ECO went back to one round from the routed base top (``base``, run 025's
routed database, unchanged), with the fixes that run 027 found. Three settings were run from the
same database with ``make eco-round-sf_slice ECO_FROM=base`` on commit ``f3d68b1`` plus the
working-tree changes committed with this record. Variants ``a`` and ``b`` ran side by side on
seven threads each (``TOP_ROUTE_CORES=7``); the committed flow uses eight.

.. list-table::
   :header-rows: 1

   * - Setting
     - ECO report
     - Routing
   * - new nets estimated, hold margin 15 ps
     - setup +69.8 ps, hold +15.0 ps; 1,915 cells changed
     - incremental global route still in maze routing after 22 minutes, stopped
   * - ``a``: new nets without parasitics (as run 025), hold margin 10 ps
     - setup +69.0 ps, hold +10.0 ps; 1,791 cells changed
     - routed; 0 markers after 6 iterations
   * - ``b``: new nets estimated, hold margin 10 ps
     - setup +69.8 ps, hold +10.0 ps; 1,391 cells changed
     - routed; 0 markers after 6 iterations

All three also ran ``top_eco_prepare.tcl`` (no hold cell on a failing path at this stage, three
port buffers, the reset synchronizer's delay cell) and ``-skip_buffer_removal``. With the nets
estimated, the repair needs 400 fewer cells, since it sees the wire that each hold cell drives.
Setting ``b`` became the flow's (``flow/top.mk``), and its database the top's final one
(``eco``).

Sign-off
--------

``signoff run signoff/sf_slice.toml`` on ``b``, and ``--only slack,electrical`` on ``a``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - ``a``
     - ``b``
   * - setup at SS
     - -259.7 ps (95 endpoints)
     - -187.5 ps (79)
     - met at every corner
   * - hold at FF
     - -26.5 ps (22)
     - -24.2 ps (23)
     - -25.0 ps (21), ``pt_in[554]`` to ``u_pt_west.data_out[554]``
   * - removal, shift mode, SS
     - -30.0 ps
     - met
     - met
   * - slew pins at SS
     - 238 (782 ps)
     - 228 (892 ps)
     - 33 (909 ps at ``_10484_/A``; 754 ps on the retiming group's scan enable)
   * - capacitance pins
     - 2
     - 4
     - 0
   * - port buffers
     - ``scan_out[10]`` without
     - (not run)
     - every port buffered

The estimate closes setup: ``a`` repeats run 025's miss at the west pass-through inputs, ``b`` has
none. Hold at the west pass-through inputs still misses by about 25 ps at FF on 21 endpoints in
every setting, while the flow reads +10.0 ps there. In run 025's sign-off the pass-through registers were clocked up to 18 ps after
the mean at FF, and the flow's session, with the slow and fast corners
loaded together, takes another reference register for the port budgets than sign-off does at FF
alone; that is the first thing to check. The remaining slew pins sit on the retiming groups'
scan-enable trees and one input (``_10484_/A``), whose nets the repair saw with their routed
parasitics, so their cause is in the reroute and is not yet found.
