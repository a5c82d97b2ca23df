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
``base-sf_bank``            101.5         bank to GDS
==========================  ============  ==========================================

The table is updated as steps finish. The run had not finished when this record was written.
