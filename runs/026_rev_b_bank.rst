Revision B bank in revision A's floorplan
=========================================

The revision B bank (``sf_bank_b``) was built with ``flow/sf_bank_b/config.mk`` from the
patched RTL in ``build/rev_b/rtl`` (``make rev-b``, patch ``eco/rev_b_rtl.patch`` at SHA-1
``374d864``). Its floorplan takes the outline, the pins and the macros of revision A's final
bank database (``build/flow/sf_bank/results/asap7/sf_bank/eco2/6_final.odb``, rebuilt by
``make eco-sf_bank`` just before this run) by name in ``flow/scripts/rev_b_floorplan.tcl``, and
A's ``flow/scripts/pdn.tcl`` builds the grid again on the same core and macros. Placement, the
clock tree, routing and the ECO rounds then ran afresh with A's hooks, on four threads, in
``build/flow_b/sf_bank_b`` (``make synth-``, ``floorplan-``, ``place-``, ``cts-`` and
``base-sf_bank_b``, then ``make eco-sf_bank_b``).

An earlier build of the same flow, on a machine since replaced, reached the first ECO round.
This build repeated it from synthesis. Synthesis, placement and the tree gave the same figures to
the last digit, and the routed figures differ by one endpoint and 19 ps of TNS.

The build reached the routed database (``base``) in the time set for it. The first ECO round
was still running when this record was written, so the ECO rounds, the sign-off run and the
views for the revision B top have no figures here, and the sign-off verdict of revision B's bank
is still unknown.

Floorplan against revision A
----------------------------

``make frozen-sf_bank_b FROZEN_STAGE=6_final`` compares the macros (name, master, location,
orientation) and every shape of the special nets of the routed database with A's final
database::

   compare_frozen: 5 macros in the reference, 0 differences
   compare_frozen: grid shapes in the reference: VDD 10524, VSS 10660; 0 differences
   compare_frozen: PASS (0 differences)

``make frozen-bad FROZEN_STAGE=6_final`` applies ``tests/cases/compare_frozen_moved_macro.tcl`` and
``compare_frozen_changed_strap.tcl`` to the same database, and the compare fails on each with
exactly the planted difference::

   DIFF macro u_recency.u_macro: at (0.540 2.220), reference (0.540 1.680)
   DIFF grid VDD: missing M5 (87.372 0.787 87.492 42.413)
   DIFF grid VDD: extra M5 (87.426 0.787 87.546 42.413)

Sign-off's own ``[frozen]`` table (ports, pins, pin order and outline against A's final database)
was run on the routed database with a copy of ``signoff/sf_bank_b.toml`` whose files name the
``base`` variant::

   PASS  frozen       4 of 4 items passed, 40 s

Both compares still have to be run on the final (``eco2``) database, which is what ``make
signoff`` does through ``signoff-sf_bank_b``.

Placement
---------

``make timing-sf_bank_b`` on the placed database, at SS with the flow's constraints (27 ps setup
uncertainty, 5% derate, 10% on the macros, ideal clocks)::

   setup WNS 2.0 ps
   hold WNS -10.5 ps
   cells 22359, area 3230.7 um2, LVT 5855, RVT 12681, SLVT 3823 (17.1%)


.. list-table:: Placed bank, revision A (run 002) and revision B
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Synthesized cells, cell area
     - 19,953, 2,439 um2
     - 22,732, 2,863 um2
   * - Scan flops
     - 3,096
     - 3,547
   * - Placed cells, cell area
     - 19,800, 2,793.0 um2
     - 22,359, 3,230.7 um2
   * - Utilization (5,694 um2 beside the macros)
     - 49.1%
     - 56.7%
   * - Setup WNS, TNS
     - +12.7 ps, 0
     - +2.0 ps, 0
   * - Hold WNS before the tree
     - -9.8 ps
     - -10.5 ps
   * - SLVT share
     - 15.0%
     - 17.1%

The placed utilization of 56.7% is above the specification's 54% for revision B. The patch adds
17% to the synthesized cell area where the plan expected 8%, and placement added 13% more, as
it did in revision A. The outline is frozen, so nothing in the flow can bring the figure under
the target without a smaller patch. In the earlier build ``scripts/check_floorplan.py`` (revision A's bounds of 45
to 56%) reports the same figure and passes everything else: macros, keep-outs, pin sides and
both scan chains (1,774 and 1,773 flops).

The loop from read data to write data fits in the 909 ps period. ``make loop-timing-sf_bank_b``
was not run again in this build, whose placed database has the same cells, area and slack as the
earlier one. The earlier report lists the worst path of each segment at SS::

   S0 same-set compare        slack   555.7 ps, s2_op_q[15]$_DFF_P_/QN to s1_bypass_q$_SDFF_PP0_/D
   S1 read data to S2         slack   196.2 ps, u_tag_high.u_macro/rd_out[57] to s2_match_q[5]$_DFF_P_/D
   S1 bypass from S3 to S2    slack     2.0 ps, write_way_q[4]$_SDFF_PP0_/QN to s2_requester_q[4]$_DFF_P_/D
   S2 update to S3            slack   133.0 ps, s2_byte_counts_q[98]$_DFF_P_/QN to write_way_q[6]$_SDFF_PP0_/D
   S3 merge to write data     slack   152.6 ps, write_way_q[4]$_SDFF_PP0_/QN to u_presence_high.u_macro/wd_in[4]
   S0 parking match           slack   183.5 ps, s2_match_q[2]$_DFF_P_/QN to s1_park_match_q[4]$_SDFF_PN0_/D
   S1 parking match to S2     slack   441.8 ps, s1_park_match_q[7]$_SDFF_PN0_/QN to s2_park_lru_q[3]$_DFF_P_/D
   into the parking buffer    slack   214.9 ps, s2_match_q[2]$_DFF_P_/QN to u_park_buffer.before_q[12]$_SDFFE_PP1P_/D
   parking buffer to S2       slack   375.3 ps, u_park_buffer.valid_q[0]$_SDFF_PP0_/QN to s2_park_lru_q[3]$_DFF_P_/D

The parking match leaves at least 183 ps. The binding segment is the bypass, as in revision
A: the way select ``write_way_q`` reaches the merged row through three placement buffers
(172.9, 53.6 and 142.0 ps) before the byte counts, and arrives at 855.8 ps against a required
857.8 ps.

Clock tree and routing
----------------------

The tree (``make cts-sf_bank_b``) reached an insertion delay of 342.2 ps with 99.5 ps of skew
over 3,547 registers, against 324 ps and 51 ps in revision A (run 015). Repair after the tree
left the bypass at -16.7 ps::

   Before repair: setup WNS -127.4 ps, hold WNS -79.0 ps, 110 setup and 1107 hold endpoints
   After repair: setup WNS -16.7 ps, hold WNS 13.9 ps, 8 setup and 0 hold endpoints

Global routing needed its extra iterations and ended without overflow. Repair on global-route
parasitics took setup from -147.1 ps (195 endpoints) to +0.8 ps, and left hold at -10.7 ps on 3
scan inputs (RSZ-0064). Detailed routing took 92 minutes on four threads (72 in the earlier
build, with fewer other runs on the machine) and peaked at 20.06 GB::

   violations by iteration: 11942, 2253, 1832, 73, 12, 11, 11, 2 (six times), 1 (four times), 0
   [INFO DRT-0198] Complete detail routing.

.. list-table:: Routed bank, flow figures at SS and FF on the extracted parasitics
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - Router markers
   * - tree, func
     - -16.7
     - -37.9
     - -3.8
     -
     -
   * - routed, func
     - -62.2 (54 endpoints)
     - -1,231.8
     - -23.1 (2 endpoints)
     - 0
     - 0
   * - routed, shift
     - 3,593.9
     - 0.0
     - 16.1
     - 0
     - 0

Every failing endpoint of the routed bank is an S2 register at the end of the bypass
(``s2_requester_q[3]`` -62.2 ps, ``s2_byte_counts_q[10]`` -59.4 ps), as in the earlier build
(53 endpoints, -1,212.4 ps, shift setup 3,599.8 ps). ``make timing-route-sf_bank_b``::

   s2_requester_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1175.39 1237.58  -62.19 (VIOLATED)
   s2_byte_counts_q[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1171.37 1230.81  -59.44 (VIOLATED)

The routed cells take 3,677 um2 (64.6% of the area beside the macros), against 57.9% for revision
A's final bank.

ECO rounds
----------

``make eco-sf_bank_b`` runs A's two rounds (``flow/scripts/eco.tcl`` and ``eco_route.tcl``,
variants ``eco`` and ``eco2``). In the earlier build, with A's hold margin of 20 ps, the first
round repaired setup to +11.4 ps but inserted 889 hold buffers, and the legalizer found no room
for 24 of them beside the locked cells::

   [INFO RSZ-0032] Inserted 889 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

The routed bank misses hold on two endpoints only, and the constraints already carry 8 ps of
hold uncertainty, so B's rounds repair hold to a margin of 5 ps (``SF_ECO_HOLD_MARGIN`` in
``flow/rev_b.mk``). The first round of this build then took 8 hold buffers::

   routed: setup WNS -62.2 ps TNS -1231.8 ps (54 endpoints), hold WNS -23.1 ps (2 endpoints)
   [INFO RSZ-0032] Inserted 8 hold buffers.
   after repair: setup WNS 25.2 ps TNS 0.0 ps (0 endpoints), hold WNS 5.2 ps (0 endpoints)
   changed cells: 239, nets to reroute: 5775

.. list-table:: Routed bank before and after the first round's repair (SS setup, FF hold)
   :header-rows: 1

   * - Database
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - routed (``base``)
     - -62.2 (54 endpoints)
     - -1,231.8
     - -23.1 (2 endpoints)
   * - first round, repaired and legalized, before its route
     - +25.2
     - 0.0
     - +5.2

The after-repair figures rest on the old wires of the 5,775 nets that the round reroutes, so
they are estimates until its route and report have run.

What was not run
----------------

The first round's incremental route was running when this record was written. The second
round, the sign-off run (``signoff run signoff/sf_bank_b.toml``), both compares on the final
database and the views for the revision B top (``make views-sf_bank_b VIEW_SOURCE=final``) are
still to come, so revision B's bank has no sign-off verdict yet. The loop report and
``scripts/check_floorplan.py`` were not run again on this build's placement.

ECO rounds (run 029)
--------------------

The first ECO round was run again to its end in the next session (``make eco-sf_bank_b``, commit
``998ea5f``). It repaired to +25.2 ps of setup and +5.2 ps of hold in the flow, and its route
ended with no marker. On the round's own extraction the second round then read::

   routed: setup WNS -114.5 ps TNS -1104.6 ps (20 endpoints), hold WNS -3.9 ps (1 endpoints)
   after repair: setup WNS 25.1 ps TNS 0.0 ps (0 endpoints), hold WNS 5.1 ps (0 endpoints)
   changed cells: 94, nets to reroute: 2514

The first round's repair saw its new nets without wires, as the top's did (run 027). The second
round's route stopped once on a pin without access (DRT-1231), took the wires off its cell's four
nets, and the route that followed held 523 markers from its 20th iteration on. The run then
stopped with a Tcl error, since ``flow/scripts/eco_route.tcl`` was edited for the top while this
run was reading it. B's bank has no final database, sign-off run or views yet. Its ECO should
estimate its new nets as the top's does (``SF_ECO_ESTIMATE_NEW``) before the rounds are run again.
