Partition port budgets
======================

Every port of the bank and the front end is registered inside the partition, next to its
edge. A path that crosses a partition edge is therefore a single-cycle path between two
flops: one in the partition, the other in the top (a lane retiming flop, a register of
``sf_csr`` or the top's own pin budget). The cycle of that path is shared between the two
levels, and the partition's share is what its SDC leaves free after the input or output
delay. Delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival``), so the top must deliver ``clk`` to each partition pin earlier by that
partition's insertion delay.

Core clock paths
----------------

The core clock period is 909 ps, with 27 ps of setup uncertainty and 5% derate on cells and
nets. A flop-to-flop path keeps about 720 ps of logic and wire after clock-to-output, setup,
uncertainty and derate.

Lane, status and reset ports
   A front-end-to-bank lane passes one top retiming flop, so each half of the lane is a
   top-level path from a partition flop to a retiming flop, or back. The top's half carries the
   longest wires of the slice: from a retiming flop in the south row or in the band above the
   front end to a bank's south edge, with repeaters, plus the retiming flop's own
   clock-to-output or setup. The top takes 60% of the cycle (545 ps) and the partition 40%
   (364 ps, of which 337 ps remain after uncertainty). The partition's share covers its port
   flop, its port buffer and the wire to its pin, and the S2 output registers of the bank,
   which sit in the macros' pin channels, far from the south edge. The
   configuration, status and synchronous reset ports to and from ``sf_csr`` and the top's
   reset synchronizer take the same split.

Mesh ports
   The front end's mesh ports sit on the slice's south edge, under the top's mesh pins. The
   top adds only its port buffer and a few microns of wire, for which it keeps 10% of the
   cycle (91 ps). The front end's input delay is the top's 364 ps plus 91 ps, and its output
   delay the top's 410 ps plus 91 ps.

Pass-through and register port
   ``pt_in``, ``pt_out`` and the ``csr_*`` ports end in the top's own flops and do not
   reach a partition.

.. list-table:: Port delays in the functional mode (ps, from the mean clock arrival)
   :header-rows: 1

   * - Level
     - Ports
     - Input delay (max / min)
     - Output delay (max / min)
     - Left inside the partition
   * - ``sf_bank``
     - request and hint lanes, response and snoop lanes, credits
     - 545 / 0
     - 545 / 0
     - 337
   * - ``sf_bank``
     - ``cfg_way_mask``, ``cfg_policy``, ``init_done``, ``event_pulse``, ``rst_n``
     - 545 / 0
     - 545 / 0
     - 337
   * - ``sf_frontend``
     - mesh inputs, mesh outputs
     - 455 / 0
     - 501 / 0
     - 427 in, 381 out
   * - ``sf_frontend``
     - bank lanes and credits, ``banks_ready``, ``event_pulse``, ``rst_n``
     - 545 / 0
     - 545 / 0
     - 337
   * - both
     - ``scan_in``, ``scan_out``
     - 545 / 0
     - 545 / 0
     - 337

The minimum delays are zero. A partition's input flop must then hold against data that
changes right at the mean clock arrival, which covers a top flop with no clock-to-output and
no wire, and an output path holds by its own clock-to-output.

Scan shift
----------

In the shift mode every clock runs at 10 ns and ``scan_en`` is held high. The scan chain
ends get 2 ns for the tester's skew and the top's wiring, and the functional ports keep the
60% share of the functional mode (6 ns), so that every port stays constrained.

Power and IR drop
-----------------

Static IR drop is shared out between the levels, because a partition's drop adds to the top's
at the partition's supply pins. Each partition and the top get 1.5% of the supply on each
rail, so that the sum stays within the 3% target. The sign-off limits of every level hold
1.5%, and ``scripts/check_targets.py`` adds each partition's figure to the top's.

The specification draws 2.5 mW for each ``fakeram_256x128`` and 1.0 mW for each
``fakeram7_256x32``. The macros' Liberty gives 3.106 mW for either macro at 1.1 GHz at the
typical corner: 2.977 mW of internal power from the clock pin, clocked every cycle, and
0.129 mW of leakage. Sign-off can only add power to a macro (``power.macro_mw`` must be above
zero), so the setting that the specification asks for, 2.5 - 3.106 = -0.606 mW and
1.0 - 3.106 = -2.106 mW, is refused. The analysis therefore draws 3.106 mW for each macro, 0.6
and 2.1 mW more than the specification, and the bank's drop is an upper bound. The top takes
each partition's power from the partition's own sign-off run.

The top is fed where its M7 supply straps cross the die's M8 straps. These run east-west,
43.2 um apart for each rail (four M7 pitches), with VDD and VSS alternating 21.6 um apart and
the first VDD strap 10.8 um above the south edge. ``make power-sources-sf_slice`` writes the
crossings of the routed top into ``signoff/sf_slice_power.toml`` for sign-off.

The top's grid and the split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's M7 straps carry the supply from the M8 crossings down to the partitions' M6 pins and to
the top's own M5 and M6 grid. Sign-off draws each partition's current at the middle of each of its
M6 supply pins, so the current that enters a pin from an M7 strap runs along the 0.288 um pin to
that point. In run 022 the straps stood 10.8 um apart with no regard to the partitions, and the
nearest strap of a rail was 0.6 to 4.6 um from a partition's middle. The front end came out worst.
Its 13.7 mA enter its pins from 17 straps of each rail, its area holds one feed row of each
rail, and its middle was 2.3 um from a VDD strap and 3.3 um from a VSS strap.

``flow/scripts/top_pdn.tcl`` therefore puts a VSS and a VDD strap on either side of the middle of
every bank and every channel. The banks' middles are 100.224 um apart, and the pitch is a
sixteenth of that, 6.264 um. The front end's middle lies 0.054 um from the pair of the middle
channel. M7 takes no strap wider than 0.544 um, so only a finer pitch lowers the drop further.
pdngen adds a pair in the west and east margins beside banks 0 and 3, and no wire of the top below
M7 enters a partition. The grid of run 022 reached 0.396 um into the west edge of bank 3 on M6.

The table gives each candidate as measured on the routed top of run 022 with its grid taken off
and built again by pdngen, the feed points written again by ``top_power_sources.tcl``, and
sign-off's ``ir`` check run on that database. The macros draw 3.106 mW each, so every figure is an
upper bound. The last column adds the bank's own 0.77% (VDD) and 0.89% (VSS) to the top's figure.

.. list-table:: Static drop of the top with a rebuilt grid, on the routed top of run 022
   :header-rows: 1

   * - M7 straps
     - M7 tracks taken at a bank row
     - VDD
     - VSS
     - Worst place (VDD, VSS)
     - Bank and top (VDD, VSS)
   * - 10.8 um pitch, as in run 022
     - 867 of 6,257 (13.9%)
     - 1.85%
     - 2.16%
     - front end, front end
     - 2.62%, 3.05%
   * - 12.528 um pitch, a pair on every bank and channel
     - 726 (11.6%)
     - 1.69%
     - 1.51%
     - north strip, front end
     - 2.46%, 2.40%
   * - 8.352 um pitch, a pair on every bank and channel
     - 1,078 (17.2%)
     - 1.44%
     - 1.33%
     - north strip, front end
     - 2.21%, 2.22%
   * - 6.264 um pitch, a pair on every bank and channel (chosen)
     - 1,446 (23.1%)
     - 1.29%
     - 1.25%
     - north strip, channel
     - 2.06%, 2.14%
   * - 5.4 um pitch, with no regard to the partitions
     - 1,666 (26.6%)
     - 1.33%
     - 1.41%
     - front end, front end
     - 2.10%, 2.30%

The pairs on the partitions' middles lower the drop at the partitions even at a coarser pitch than
run 022's, and the finer pitch lowers it further and helps the strips. A 5.4 um pitch that ignores
the partitions takes more tracks and still leaves the front end worst, and its M6 straps reach into
the banks. With the chosen grid the banks' nodes read 6.3 to 6.4 mV (VDD) and 6.0 to 6.1 mV (VSS),
and the front end's 8.0 and 8.5 mV. In run 022 the banks read 8.8 to 10.6 mV and 7.6 to 10.1 mV,
and the front end 13.0 and 15.1 mV. The worst VDD node is now among the north strip's output
buffers near (268, 209), 25 um north of the last VDD M8 strap. The worst VSS node belongs to two
BUFx16f repeaters on one M1 rail in the channel between banks 1 and 2, near (197.9, 79.9). They
read 8.7 to 8.9 mV with every grid tried, a drop in the rails below the straps that placement, not
the grid, can lower.

A track counts as taken where a signal wire on it would come within 0.072 um, the spacing of a wide
M7 wire, of a strap. The routed top of run 022 had 129 um of signal wire on M7, all of it in the
north strip, so the chosen grid leaves the top's routing about 4,800 free M7 tracks over the banks.
