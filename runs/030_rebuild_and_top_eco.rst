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

Sign-off
--------

``signoff run`` on each level's final database of this run:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Misses
   * - ``sf_bank`` (``eco3``)
     - FAIL, 26 checks pass
     - setup -7.1 ps at SS on 2 endpoints; 4 slew pins at 335.6 ps; record (run 019's figures)
   * - ``sf_frontend`` (``eco``)
     - SIGNOFF PASS, 28 checks
     - none; setup +3.7 ps, hold +10.4 ps, as run 023
   * - ``sf_slice`` (``eco2``)
     - FAIL
     - setup -52.7 ps at SS (``u_csr.cfg_policy[1]`` to ``u_bank0/cfg_policy[1]``, 2 endpoints);
       removal -19.0 ps in shift at SS (``rst_n`` to ``u_rst_sync``); slew 540.6 ps at
       ``_10484_/A`` and 463.7 ps at ``eco_load_split_15143/A``. Hold met at every corner.
   * - ``sf_bank_b`` (``eco``)
     - FAIL
     - setup -87.5 ps on 68 endpoints (``write_way_q[7]`` to ``u_held_gate.u_icg/ENA``); 3 slew
       pins; ``scan_out[1]`` without a buffer; port skew 56.1 ps. Frozen passes.

Before and after for the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 030
   * - setup at SS
     - met
     - -52.7 ps (2 endpoints)
   * - hold at FF
     - -25.0 ps (21 endpoints)
     - met (+9.1 ps in the flow)
   * - removal, shift, SS
     - met
     - -19.0 ps (2 endpoints)
   * - slew pins at SS
     - 33 (908.8 ps)
     - 2 (540.6 ps)
   * - flat setup at SS
     - -1.9 ps
     - -209.8 ps
   * - flat hold at FF
     - -34.8 ps (233)
     - -17.4 ps (501)
   * - clock report at SS
     - 51.9 ps
     - 52.75 ps

The second round's splits cause the new setup and removal misses: the buffer that it put on
``cfg_policy[1]`` for a slow far load drives 77 fF through the routed wire (225.7 ps in the
flat report), and ``rst_n``'s net was split the same way. The round repairs no setup, so nothing
took these back. In the flat clock report the banks' registers spread 69.1 ps (24.6 ps before
their mean and 44.5 ps after) and sit 16 to 25 ps after the top's registers. The trim's
centring had read the bank's range from its view with the macros included (51.8 ps before the
mean), and chose +12.0 ps for the banks where about -10 ps was needed. The views now leave the
macros out of the range. Neither fix has been run on the top yet.

``make scan-shift`` passed on this run's netlists (every chain shifts). Revision B's frozen
compare of macros and grid against this run's bank found no difference. Not run in this run:
``make targets`` on the final databases (it needs the top's sign-off report, which had not
ended), the four-state and census checks (their inputs did not change), and ``make handoff``.

Top, third round
----------------

The second round repairs no setup, so a third round from its database (``ECO_ROUNDS_sf_slice``
now ends with ``eco2:eco3``) repairs setup with a 10 ps margin, hold with 5 ps, and splits only
loads over 320 ps::

   routed: setup WNS -52.7 ps TNS -71.2 ps (2 endpoints), hold WNS 9.1 ps (0 endpoints)
   nets with a load over 320 ps: 4
   after repair: setup WNS 75.2 ps TNS 0.0 ps (0 endpoints), hold WNS 9.1 ps (0 endpoints)
   changed cells: 4, nets to reroute: 21

It routed with no marker. Only ``signoff run signoff/sf_slice.toml --only slack,electrical`` ran
on it: setup and hold met at every corner, reset removal -18.5 ps in the shift mode at SS (2
endpoints), and one slew pin (473.0 ps at ``eco_load_split_45240/A``). ``make flat-timing`` on it:
setup -3.9 ps at SS on 5 endpoints, hold -17.4 ps at FF on 501 endpoints. DRC, LVS, IR and the
other checks were not run on this database; revision B's top of this run was made from the
second round's database.
