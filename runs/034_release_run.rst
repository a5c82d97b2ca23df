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
==========================  ============  ==========================================

``sf_bank-eco4`` started at 00:57:01 UTC. The front end rebuilt from the empty folder gives the same
sign-off figures as the working build's (``--record`` left ``runs/signoff.csv`` unchanged).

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

The second round's load splits left six endpoints at -363 ps (estimated) and -414 ps (routed), and the
third and fourth rounds repaired them, as they were written to; by the sixth round the flow reads
setup +15.9 ps and hold +9.3 ps, against +38.9 and +9.2 ps in the working build's sixth round. The
preview's seventh round (the corner trim from its own flat clock report) started at 01:31 UTC. No
sign-off has been run on the preview; its figures are the flow's.

