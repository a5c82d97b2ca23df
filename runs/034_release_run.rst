Release run: make signoff from a clean clone (in progress)
==========================================================

Run 034 is the release run of ``make signoff``: every level of both revisions built from an empty
build folder, ECO rounds included, each level signed off with ``--record``, the ``[frozen]``
compare, the project's own checks and the hand-off views (run 033 describes the graph of stamped
steps that it runs as).

- Clone: a clean clone of commit ``400e955`` in a folder of its own, with an empty build folder,
  started at 21:15 UTC on 2026-12-24 (``make signoff``, ``RELEASE_JOBS=4``). Later commits that change
  only files that no step reads (the README, ``doc/``, ``runs/``, ``signoff/pending``) were pulled
  into it; the content key of a step was compared before and after each pull and did not change.
- The first sign-off of the front end ran before the clone could find the specification's locked
  limits beside it, so its ``lock`` check read not applicable. That was mended and the step was run
  again by hand with the same command through ``scripts/stage.py``, so that its stamp stands for a run
  with the lock compared.

Steps finished, with their times (this machine, under load from other runs of run 033):

==========================  ============  ==========================================
Step                        Minutes       Result
==========================  ============  ==========================================
``base-sf_frontend``        92.9          front end to GDS
``sf_frontend-eco``         2.9           flavour round
``signoff-sf_frontend``     18.6          SIGNOFF PASS (26 checks; lock not applicable, see above);
                                          recorded figures equal to those already in ``runs/signoff.csv``
``signoff-sf_frontend``     18.7          run again with the lock in reach: SIGNOFF PASS (27 checks)
``base-sf_bank``            101.5         bank to GDS
``sf_bank-eco``             75.5          first ECO round
``sf_bank-eco2``            42.0          second round
``sf_bank-eco3``            2.4           flavour round
``sf_bank-eco4``            43.2          fourth round
``signoff-sf_bank``         18.7          **SIGNOFF FAIL**: clocks (see below); 27 checks pass
``handoff-sf_bank``         6.1           hand-off views of this bank
``views``                   21.9          the top's partition views from this bank and front end
==========================  ============  ==========================================

At 02:10 UTC revision B's bank (``base-sf_bank_b``, from 01:40), the top's tree (from 02:02) and the
front end's hand-off were running. The front end rebuilt from the empty folder gives the same sign-off
figures as the working build's (``--record`` left ``runs/signoff.csv`` unchanged).

The bank does not repeat the working build
------------------------------------------

The release's bank fails one sign-off item::

    FAIL  clocks  port_skew/func/SS/clk: 0.047021 ns (at most 0.04545),
                  event_pulse[2]$_SDFF_PP0_/CLK at 0.3478, mean 0.3008; 3 of 264 port registers over
    SIGNOFF FAIL sf_bank (not signed off): 27 passed; failed: clocks

with setup +20.3 ps, hold +19.7 ps and cell area 3,294.3 um2, against the working build's +12.5 ps,
+17.0 ps and 3,299.6 um2. The final netlists of each stage were compared by checksum: those of the
placed, tree, routed and first-round databases are identical to the working build's, and the second
round's is the first that differs. The working
build's second round was run at 03:50 UTC on 2026-12-24, and commit ``257e7e0`` (04:22) then changed
the ECO's reroute for every level (a neighbour's clock net keeps its wires); the working bank's later
rounds were run on top of that older second round. So the current flow does not rebuild the signed-off
bank, and the bank needs closing again on the current flow (a round that brings the three late port
registers back, as revision B's seventh does), which changes the flow and so every step's key: the
release run starts again after that. Revision B's bank, the top and everything after them build on
this bank, so their figures in this run will not be the release's either.


How long the rest takes
-----------------------

Revision B's bank starts from revision A's final bank, and its chain of seven rounds took about
8.8 hours in the working build (runs 026 to 033, from the logs' times: base about 95 minutes, the
rerouted rounds 41 to 116 minutes of detailed routing each). With A's bank at about 5 hours, the run's
longest chain is about 15 hours, not the 12 estimated in run 033, so the run needs two more sessions
after this one. The top's chain is shorter (see below: its rounds took 8 to 15 minutes each).

A preview of the top on the current flow
----------------------------------------

The working build's top ran its first six rounds on views of an earlier writer, so the release run's
top takes a path that no earlier run has taken. To see it a session early, the top was built in the
working build's folder beside the release run, in a folder of its own (``make final-top
TOP_BUILD=.../preview_top`` with ``FINAL_NETLIST_sf_slice`` and ``FINAL_SPEF_sf_slice`` pointed there and
stamps of its own), from the working build's final bank (``eco4``) and front end (``eco``). Its views
are byte for byte those that the working build's seventh to ninth rounds used. Each round's report
(``6_eco.txt``; "routed" is the round's input on its extracted parasitics, "after repair" the
round's own estimate):

=======  ======================================  ===========================  ==============
Round    Routed input: setup, hold               After repair: setup, hold    Changed cells
=======  ======================================  ===========================  ==============
eco      -10.7 ps (1), -51.0 ps (1,327)          +47.3 ps, +10.0 ps           1,797
eco2     -11.5 ps (2), -28.5 ps (15)             -363.0 ps (6), +5.5 ps       20,280
eco3     -414.2 ps (6), +4.0 ps                  +23.6 ps, +5.1 ps            22
eco4     -133.4 ps (5), +5.1 ps                  +16.0 ps, +8.1 ps            20,304
eco5     +14.4 ps, -22.0 ps (1)                  +14.4 ps, +9.3 ps            13
eco6     +15.9 ps, +9.3 ps                       +15.9 ps, +9.3 ps            0
=======  ======================================  ===========================  ==============

The preview read the working build's bank (``eco4``), which the current flow does not rebuild (see
above), so it shows the top's rounds on the current views but not on the release's bank. The second
round's load splits left six endpoints at -363 ps (estimated) and -414 ps (routed), and the
third and fourth rounds repaired them, as they were written to; by the sixth round the flow reads
setup +15.9 ps and hold +9.3 ps, against +38.9 and +9.2 ps in the working build's sixth round. The
preview's seventh round (the corner trim from its own flat clock report) read +15.9/+9.3 ps and
changed 38 cells; its eighth read +11.4/+8.1 ps routed and +33.2 ps after its repair, and its ninth
started at 02:00 UTC. No sign-off has been run on the preview; its figures are the flow's.

