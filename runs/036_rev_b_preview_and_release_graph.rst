Revision B on the current flow, B's chain beside A's rounds, and the release run again
======================================================================================

Run 036 (2026-12-25, from 09:22 UTC) follows run 035. The release run (its record stays run 035, the
label of its hand-off views) was stopped when run 035's session ended, in the bank's and front end's
flows to GDS, and had left no stamp.

Revision B's chain beside revision A's rounds
---------------------------------------------

In run 035's graph revision B's bank started from revision A's *final* bank, so B's seven rounds
(about 7 hours) waited for A's bank flow and all five of A's rounds (about 4 hours). B's floorplan
script (``flow/scripts/rev_b_floorplan.tcl``) takes only the die and core, every signal pin's shapes
and every macro's master, orientation and place from A's database; A's ECO rounds move no pin and no
macro. Commit ``fa33982``:

- ``flow/rev_b.mk``: B's floorplan reads A's routed base bank (``REV_A_FLOORPLAN_ODB``, the ``base``
  variant), and B's base step follows ``base-sf_bank`` (``BASE_AFTER_sf_bank_b``). The frozen compare
  (``scripts/compare_frozen.py``, macros and grid) and sign-off's ``[frozen]`` table still read A's
  final bank (``REV_A_BANK_ODB``), and would fail if a round had moved a pin or a macro.
- ``Makefile``: ``release-base-sf_bank`` and ``release-base-sf_frontend`` run the base flows;
  ``release-partition-*`` follow them (``final-`` finds the base's stamp and skips it); B's bank
  follows ``release-base-sf_bank``; B's sign-off step follows A's final bank as well, for the frozen
  compare.

``make -n signoff-build`` lists B's base step with ``--after base-sf_bank`` and the floorplan from
``sf_bank/base/6_final.odb``, and the frozen compare against ``sf_bank/eco5/6_final.odb``. In the
release run, B's base started at 10:49 UTC, 84 minutes after the run began, beside A's first round.
From run 035's stage times the longest chain is now about 10 hours (A's base, then B's base and
seven rounds, then B's top and its sign-off), down from about 13.

The release run (record run 035)
--------------------------------

Its recorded rows for the top replace run 032's in ``runs/signoff.csv`` (copied from the release clone).

Started again at 09:25 UTC from a clean clone of ``fa33982`` (``/var/cache/sf_release``) with an empty
build folder, ``make signoff``. Read from its log and its databases while it ran:

=================================  ====================  ==============================================
Step                               Time                  Result
=================================  ====================  ==============================================
``base-sf_frontend``               76.7 min              
``sf_frontend-eco``                 2.6 min               netlist identical to the working build's
``signoff-sf_frontend``            17.9 min              **SIGNOFF PASS**, 27 checks, recorded; the
                                                         recorded rows came out unchanged
``base-sf_bank``                   83.9 min              netlist identical to the working build's
``sf_bank-eco``                    79.9 min              netlist identical to the working build's
``sf_bank-eco2`` to ``eco5``       about 85 min          ``eco5`` netlist identical to the working build's
``signoff-sf_bank``                13.8 min              **SIGNOFF PASS**, 28 checks, recorded; the
                                                         recorded rows came out unchanged
``handoff-*`` (both partitions)    3.9 and 18.0 min      partition hand-off views written
``views``                          15.4 min              all 20 files identical to the preview's
``tree-sf_slice``                  9.1 min
``route-sf_slice``                 16.5 min
``sf_slice-eco`` to ``eco9``       about 94 min          ``eco`` and ``eco9`` netlists identical to the
                                                         preview's
``signoff-sf_slice``               31.5 min              **SIGNOFF PASS**, 29 checks incl. DRC and LVS,
                                                         recorded (setup +7.6 ps, hold +8.7 ps: the
                                                         preview's figures)
``own-checks``                     13.7 min              passed (stamp): census, four-state, gated
                                                         resets, scan shift, flat timing, clock report,
                                                         targets (24), and every ``-bad`` target
``base-sf_bank_b``                 115.6 min             started at 10:49 UTC
``sf_bank_b-eco`` to ``eco3``      85.4, 3.3, 52.6 min   ``eco2`` netlist identical to the preview's
``sf_bank_b-eco4`` onwards         from 15:06 UTC        running
=================================  ====================  ==============================================

Revision B on the current flow (preview)
----------------------------------------

In the working build's folder, from the preview clone of ``0d821e8`` that run 035 used (the same
flow files as the release for every step below; its thread counts are the release's), B's rounds went
on from ``eco4``:

=========  ==========  =====================================================================
Round      Minutes     Result
=========  ==========  =====================================================================
``eco5``   68.6        netlist identical to run 033's (``changed cells: 54``, setup +5.7 ps)
``eco6``   42.9        netlist identical to run 033's (setup +12.7, hold +5.7 ps)
``eco7``   2.6         two named flavour swaps; netlist identical to run 033's ``eco7``, which
                       was signed off
=========  ==========  =====================================================================

So B's bank on the current flow is run 033's bank, netlist for netlist. Its sign-off
(``signoff run signoff/sf_bank_b.toml -j 4``, not recorded, ``[frozen]`` against A's ``eco5``)::

    PASS  frozen       4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS sf_bank_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +12.7 ps (SS), hold +5.3 ps (FF), port registers 44.45 ps from their mean, IR drop 1.43%:
run 033's figures.

B's top (``make final-sf_slice_b``: A's current-flow ``eco9`` top finished on B's ``eco7`` views,
with B's ID code) took 18.9 minutes. Its round::

    after repair: setup WNS 8.2 ps TNS 0.0 ps (0 endpoints), hold WNS 8.0 ps (0 endpoints)
    changed cells: 35, nets to reroute: 252

Its netlist differs from run 033's, since A's top does. Sign-off (``signoff run
signoff/sf_slice_b.toml -j 6``, not recorded)::

    PASS  lvs          7 of 7 items passed, 747 s
    PASS  drc          3 of 3 items passed, 2336 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sf_slice_b: 31 passed; not applicable: antenna, rebuilt, faults

=============================  ==========================  ==========================
Figure                         run 033 (superseded top)    run 036 (current flow)
=============================  ==========================  ==========================
Setup, SS                      +11.6 ps                    +20.7 ps
Hold, FF                       +8.2 ps                     +7.7 ps
Port registers from mean       28.8 ps                     19.0 ps
IR drop                        1.27%                       1.31%
DRC beyond stock markers       0                           0
Verdict                        SIGNOFF PASS (30)           **SIGNOFF PASS** (31)
=============================  ==========================  ==========================

The project's own checks on the previews
----------------------------------------

Revision A's top (``eco9`` on the ``eco5`` bank, preview clone, ``make -j 1 -k census census-bad
fourstate fourstate-bad fourstate-gates gated-resets gated-resets-bad scan-shift scan-shift-bad targets
targets-bad``): census PASS at all three levels, FOURSTATE PASS, GATED RESETS PASS at all three
levels, SCAN SHIFT PASS at all three levels, ``check_targets: PASS (24 checks)`` (bank plus top
2.083% on VDD and 2.113% on VSS against 3%); each ``-bad`` target failed on its planted faults, as it
must. Run 035 had run flat timing and the clock report on the same top; with these, every own check
has now run on the current flow's revision A.

Revision B's top (``make -k flat-timing clock-report scan-shift OWN_STA_DIR=build/own_sta_b`` with
``FINAL_NETLIST_*``, ``FINAL_SPEF_*`` and ``SCAN_NETLIST_*`` set to B's bank ``eco7`` and B's top
``eco``)::

    func   SS   setup WNS   6.81   hold WNS 18.87
    func   FF   setup WNS 174.50   hold WNS  4.49
    PASS flat timing of sf_slice: 4 sessions, 0 problems, 224 s
    clk largest distance from the mean: 36.63 ps (SS), 38.91 ps (TT), 45.37 ps (FF)
    PASS flat clock arrival of sf_slice: 6 sessions, 0 problems, 126 s
    SCAN SHIFT PASS (B's bank, 3,547 flops), SCAN SHIFT PASS (front end), SCAN SHIFT PASS (slice)

The clock report at FF passes by 0.08 ps (45.37 against 45.45 ps).

``make targets`` with B's databases and sign-off reports (``TARGETS_BANK_*``, ``TARGETS_TOP_*`` and the
limits files set to B's, ``TARGETS_OUT=build/own_targets_b``): 23 of 24 checks pass, bank plus top at
most 2.649% (VSS). The one miss is run 033's: B's bank placed at 56.7% against the window of 48% to
52% that the check holds for revision A's bank (pending row ``b_utilization``; B's own figure is 54%).

``make signoff``'s own-checks step runs on revision A only: revision B's flat timing, clock report,
scan shift and targets are not in the release graph, and were run by hand here and in run 033.
Adding them changes the Makefile, which every step's key reads, and would start the release run
again; it is left for after the release.

A cause found: the top's second and fourth rounds
-------------------------------------------------

Runs 031 to 035 saw the top's second and fourth rounds report about 20,000 changed cells and route
about 14,500 nets again, where an odb compare of their input and output found a few hundred changed
cells. Cause: both rounds run ``flow/scripts/top_clock_feed_trim.tcl`` as their clock script, which
``flow/scripts/eco.tcl`` sources at global scope, and which sets ``before`` (a pin's arrival) on line
24. ``eco.tcl`` keeps every cell's master and place in a dict of the same name, taken before the
clock script runs; after it, no cell is found in that dict, so every cell counts as new: none is
locked around ``detailed_placement`` and every net on every cell is routed again. A compare of the
preview's ``eco`` and ``eco2`` placed databases (an odb script, ``openroad -python``): 153 cells
added, 6 resized, 134 moved (the legalizer moved neighbours, since none was locked); the round
reported 20,426.

Not fixed in this run: ``eco.tcl`` and the trim script are read by every step's key, so a fix starts
the release run again, and it changes what the top's second and fourth rounds route, so the top's
nine rounds would need to be run and signed off again. Both rounds routed with 0 violations, and the
top signs off as built. The fix is to rename the trim script's variable.

The macro power tool row
------------------------

Tried again with signoff 1.6d on the bank's ``eco5`` (``--only ir``, ``power.macro_mw`` of
-0.606 and -2.106 mW): ``power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power
above zero``. The row stays.

The layout picture
------------------

``make picture`` redrew ``doc/images/sf_slice_placed.png`` from the preview's final databases (the
top's ``eco9``, the bank's ``eco5``, the front end's ``eco``); run 032's picture showed the superseded
bank.

Revision A's own checks in the release run
------------------------------------------

From the release log (``own-checks`` step, on the release's own databases)::

    func   SS   setup WNS   6.62   hold WNS 13.03
    func   FF   setup WNS 129.05   hold WNS  5.68
    PASS flat timing of sf_slice: 4 sessions, 0 problems, 155 s
    clk largest distance from the mean: 40.47 ps (SS), 37.97 ps (TT), 43.11 ps (FF)
    PASS flat clock arrival of sf_slice: 6 sessions, 0 problems, 77 s
    check_targets: PASS (24 checks)

Flat timing gives the preview's figures (run 035: +6.62 and +5.68 ps). The clock report reads 0.4 to
0.9 ps less than run 035 recorded for the preview (40.83, 38.26 and 44.03 ps) on an identical top
netlist and identical partition views; the cause of that difference was not looked into.
