Every level rebuilt from an empty build folder, and the top's ECO in two rounds
==============================================================================

The build folder was empty at the start of this run, so every level was built again from the
committed sources: ``make final-partitions`` (bank on four threads, front end on eight), then the
top, then revision B's bank beside it. The flow of the machine names constraint files that only
an earlier step writes (``2_1_floorplan.sdc``, ``5_1_grt.sdc``), so under the parallel make of
``final-partitions`` its first attempt stopped at once. Every call of the flow's make now runs
with ``-j 1`` (``flow/flow.mk``, ``flow/top.mk``, ``flow/top_b.mk``, ``flow/handoff.mk``).

To save time, the top's tree and routing ran on views written from the bank's routed database
before its ECO (``FINAL_VARIANT_sf_bank=base`` on the command line) and the front end's final
database, and every view was written again from the final databases before the top's ECO rounds.
``make signoff`` writes them from the final databases from the start.

Partitions
----------

The front end came out as in run 023: routed -30.9 ps of setup on 30 endpoints, and +1.8 ps after
its threshold-voltage round (33 cells swapped). The bank did not repeat run 019:

.. list-table::
   :header-rows: 1

   * - Bank stage
     - Flow, on its own extraction
     - After the round's repair (estimate)
   * - routed (``base``)
     - setup -28.7 ps (5 endpoints), hold +7.8 ps
     - setup +26.7 ps, hold +20.0 ps
   * - first round (``eco``)
     - setup -49.9 ps (7 endpoints), hold +14.4 ps
     - setup +25.3 ps, hold +20.0 ps
   * - second round (``eco2``)
     - setup -78.2 ps (12 endpoints), 4 slew pins at 335.6 ps
     - (no repair)
   * - flavour round (``eco3``, new)
     - setup -7.1 ps (2 endpoints), hold +17.0 ps
     -

Sign-off on ``eco2`` read the same -78.2 ps (``s1_bypass_q`` to ``s2_match_q[1]``). The second
round's new nets carry no wire in its repair, so it read +25.3 ps. A third round that swaps
flavours alone (``ECO_KIND_sf_bank_eco3 = vt`` in ``flow/route.mk``) took it to -7.1 ps with 50
cells; the paths that remain are already on the fastest flavour. An attempt to delay the capture
registers' clock by a slower flavour of their leaf buffer found no buffer to try and was taken
out again.

Top, first round
----------------

The routed top read +82.8 ps of setup and -49.0 ps of hold on 704 endpoints. A first round on
views from the bank's routed database (``eco_x``, not kept) showed three causes:

1. Hold at the west pass-through inputs. The round read +10.0 ps there and its routed top -21.0 ps
   at FF (``pt_in[556]`` to ``u_pt_west.data_out[556]``). The routed clock arrivals of every group
   matched the round's within 2 ps, so the clock was not the cause. The ports count from the
   register nearest the mean, which the constraints choose when they are read, before the trim.
   The trim then delayed four taps by 27 ps each and moved that register with them, so the repair
   timed the ports from a register that sign-off no longer chooses. The trim now leaves the taps
   as routed (``flow/scripts/top_clock_trim.tcl``).
2. Partition pins. One BUFx4 moved a pin by 22 to 27 ps, so the banks went from 10 to 18 ps early
   to 8 to 16 ps late. A finer trim (the nearest of four smaller cells, then flavour swaps on the
   feed) put every pin within 1 ps of its target on the estimates, but the round's hold repair
   then stopped on a Tcl error ("missing close-bracket"), which the same repair without the trim
   did not give. The finer trim stays in the scripts but is not used; its cause is not found.
3. Slew after the full reroute: 30 pins, worst 746 ps at ``place4078/A`` on a retiming group's
   scan enable. The net is 48 um of M2 and M3 with single resistors of 2.7 kohm in the SPEF, and
   the resizer judges its slew at the driver, so a repair with no margin found 3 violations.

The partitions' offsets from the top's registers are now chosen so that every register sits
nearest the slice's mean (``SF_CLOCK_CENTRE``). With the bank's slow-corner view (registers 51.8
ps before and 44.8 ps after its mean, 96.6 ps in all), the best that any offset gives is 49.0 ps,
which is over the clock report's 45.45 ps.

The first round on the final views::

   routed: setup WNS 82.8 ps TNS 0.0 ps (0 endpoints), hold WNS -49.0 ps (704 endpoints)
   Centring: sf_bank registers 12.0 ps from the top registers' mean
   Centring: sf_frontend registers 3.5 ps from the top registers' mean
   after repair: setup WNS 69.0 ps TNS 0.0 ps (0 endpoints), hold WNS 10.0 ps (0 endpoints)
   changed cells: 907, nets to reroute: 2930

It routed every net again with no marker.

Top, second round
-----------------

The second round (``ECO_ROUNDS_sf_slice = base:eco eco:eco2``) reads the first round's extracted
parasitics, repairs hold and slew without margins and without setup repair, gives a buffer at the
centre of the slow loads to each net with a load over 250 ps, and routes incrementally. A
neighbour's clock net keeps its wires: in a trial on ``eco_x`` a pass-through leaf that was
rerouted beside the round's cells came out 20 ps later and missed hold by 34 ps.

::

   routed: setup WNS 75.1 ps TNS 0.0 ps (0 endpoints), hold WNS -1.7 ps (1 endpoints)
   nets with a load over 250 ps: 86
   after repair: setup WNS 75.1 ps TNS 0.0 ps (0 endpoints), hold WNS 9.3 ps (0 endpoints)
   changed cells: 95, nets to reroute: 450

The incremental route ended with no marker.
