Bank fifth round, steps keyed by the steps they follow, and the release run again
================================================================================

Run 035 (2026-12-25) follows from run 034, whose release run found that the bank that the current flow
builds from an empty folder is not the bank that the working build had signed off in run 031.

The bank's port skew
--------------------

Sign-off of the release's bank (run 034, ``eco4`` built from nothing on the flow of commit ``400e955``)
gave SIGNOFF FAIL on one item, read from its ``report.json``::

  port_skew/func/SS/clk  0.047021 ns (at most 0.04545), event_pulse[2]$_SDFF_PP0_/CLK at 0.3478,
                         mean 0.3008; 3 of 264 port registers over
  port_skew/func/TT/clk  0.041102 ns ... 0 of 264 port registers over
  port_skew/func/FF/clk  0.037339 ns ... 0 of 264 port registers over

Setup was +20.3 ps and hold +19.7 ps. The three late registers are ``event_pulse[0]``, ``[1]`` and
``[2]`` (0.3478 ns each at SS; the next, ``s2_presence_q[165]``, 0.3393 ns). A timing session
(OpenROAD, the sign-off's SS Liberty, its layout database and its SS parasitics, the bank's functional
constraints, propagated clocks) gave their clock path::

  clk (in) -> delaybuf_14..19_clk -> clkbuf_regs_0_clk -> clkbuf_0_clk_regs -> clkbuf_2_3_0_clk_regs
           -> clkbuf_4_15__f_clk_regs -> eco_clock_split_15109 (BUFx12f_ASAP7_75t_L, 35.4 ps, 3 loads)
           -> event_pulse[2]$_SDFF_PP0_/CLK

``eco_clock_split_15109`` is a clock load split made by an earlier ECO round, and these three registers
are its only loads. In the same session, ``replace_cell`` to ``BUFx12f_ASAP7_75t_SL`` took their clock
5.2 ps earlier (derated, 371.77 to 366.55 ps), their hold slack at D from +116.6 to +122.0 ps and left
their output setup at +159.0 ps.

Fix: a fifth bank round of the flavour kind (``flow/scripts/eco_vt.tcl``) with that one named swap
(``flow/rounds/sf_bank.mk``: ``ECO_SETTINGS_sf_bank_eco5 = SF_ECO_VT_CELLS="eco_clock_split_15109:SL"``).
It moves no cell and changes no wire. The round was run on a copy of the release's ``eco4`` (the
release's bank folder copied into the working build) with ``make eco-kind-round-sf_bank ECO_FROM=eco4
ECO_VARIANT=eco5``: the flow read setup +21.2 ps and hold +19.7 ps before and after; the slack-driven
swaps after the named one made none (no path within the 10 ps margin).

``signoff run signoff/sf_bank.toml -j 4`` on that ``eco5`` (working build, without ``--record``):

=====================  ===================================  =================================
Item                   run 034, release ``eco4``            run 035, ``eco5``
=====================  ===================================  =================================
Verdict                SIGNOFF FAIL (clocks)                **SIGNOFF PASS**, 29 checks
Port skew SS           47.02 ps, 3 of 264 over              42.15 ps, 0 over
Port skew TT           41.10 ps                             37.91 ps
Port skew FF           37.34 ps                             35.58 ps
Setup (worst corner)   +20.3 ps                             +21.6 ps
Hold (worst corner)    +19.7 ps                             +19.7 ps
Cell area              3294.3 um2                           3294.2 um2
=====================  ===================================  =================================

The sign-off files (``signoff/sf_bank.toml``, ``sf_bank_b.toml``'s start, ``sf_slice.toml``'s bank
GDS) and the own checks' default databases now name the bank's ``eco5``.

Steps keyed by the steps they follow
------------------------------------

In run 034 every step's key covered every file that the build reads, so any change to the flow, even
one round added to one level, would start the whole 15-hour release again. Each level's ECO rounds and
final variant now live in a file of their own (``flow/rounds/sf_bank.mk``, ``sf_frontend.mk``,
``sf_slice.mk``, ``sf_bank_b.mk``, ``sf_slice_b.mk``; moved unchanged from ``flow/route.mk``,
``flow/top.mk``, ``flow/rev_b.mk`` and ``flow/top_b.mk``, but for the bank's new round), and
``scripts/stage.py`` takes three options:

- ``--note TEXT``: a round's kind and settings (expanded from those files) enter its key;
- ``--after STEP``: the key in the stamp of each step that it starts from (``none`` without a stamp);
- ``--input PATH``: a scoped file that the step reads (a sign-off configuration).

Files under ``flow/rounds/`` and the sign-off configurations (``signoff/*.toml`` but the locked limits)
are scoped: they reach a key only through those options. Every other file the build reads still
reaches every key. So a round added to revision B's bank leaves every key of revision A, and every
earlier round of B's bank, as it was, and a changed round or configuration reruns what follows from it.

``tests/unit/test_stage.py`` (in ``make unit``, so in CI) now makes 17 checks, 8 of them on keys in a
scratch git checkout. It failed on two planted faults of ``scripts/stage.py`` (scoped files counted as
common; a followed step's key left out): the first attempt did not see the second fault, since the
scratch stamps lay inside the scratch checkout and counted as a new file there; they now lie beside it.

Release run
-----------

``make signoff`` was started again at 02:45 UTC from a clean clone of commit ``0d821e8`` in a folder of
its own, with an empty build folder (``RELEASE_JOBS=4``, the release's run record 035). Steps finished
by 07:50 UTC, with their times on this machine (under load from the previews below):

==========================  ============  ==========================================================
Step                        Minutes       Result
==========================  ============  ==========================================================
``base-sf_frontend``        81.7          front end to GDS
``sf_frontend-eco``         2.7           flavour round; netlist identical to the working build's
``signoff-sf_frontend``     17.6          **SIGNOFF PASS**, 27 checks, ``--record`` (figures unchanged)
``base-sf_bank``            89.4          bank to GDS; netlist identical to run 034's
``sf_bank-eco``             69.9          first round
``sf_bank-eco2``            40.5          second round; netlist identical to run 034's
``sf_bank-eco3``            2.1           flavour round
``sf_bank-eco4``            35.9          fourth round
``sf_bank-eco5``            1.5           the named swap; netlist identical to the working build's
``signoff-sf_bank``         14.7          **SIGNOFF PASS**, 28 checks, ``--record`` (the record check
                                          reads not applicable while it writes the figures)
``handoff-sf_bank``         3.6           hand-off views
``handoff-sf_frontend``     21.6          hand-off views
``views``                   17.8          partition views for the top, every file identical to the
                                          preview's below
``tree-sf_slice``           10.2          the top's tree
==========================  ============  ==========================================================

The top's route (``route-sf_slice``, from 07:12) and revision B's bank (``base-sf_bank_b``, from 06:44)
were running at 07:50. The figures that ``--record`` wrote for the bank (setup +21.6 ps, hold +19.7
ps, cell area 3,294.25 um2) replace run 031's in ``runs/signoff.csv``.

Previews
--------

Both previews ran in the working build's folder from a second clone of ``0d821e8`` at the release's
thread counts, on the bank's ``eco5`` (identical to the release's) and the front end's ``eco``
(identical to the release's), without ``--record``. Their purpose is to find a miss of the top or of
revision B hours before the release reaches it; their databases are not the release's.

Revision B's bank (from 03:00 UTC): ``base-sf_bank_b`` 110.3 min, ``sf_bank_b-eco`` 86.9 min,
``eco2`` 3.1 min, ``eco3`` 51.1 min (repair: setup +8.2 ps, hold +6.6 ps). The netlists of the base and
of the first three rounds are identical to run 033's, whose seventh round gave SIGNOFF PASS; the fourth
round was running at 07:50.

The top (from 04:25 UTC): ``views`` 13.5, ``tree-sf_slice`` 9.0, ``route-sf_slice`` 17.8 min, then
its nine rounds in 8.0 to 14.9 min each. Flow timing, each round's routed input, setup and hold at
SS (the ninth round's against port budgets 10 ps and 13 ps tighter):

========  ==========================================  ===================
Round     Routed input, setup / hold                  Its repair, setup / hold
========  ==========================================  ===================
eco       (after the tree and route)                  +44.3 / +10.0 ps
eco2      clock trim: -45.9 / -21.8 ps                -342.1 / +5.0 ps (6 endpoints, load splits)
eco3      -723.9 / -0.4 ps                            +19.5 / +5.1 ps
eco4      -41.2 / +5.4 ps                             
eco5      -37.1 / +9.4 ps                             
eco6      -39.0 / +9.4 ps                             
eco7      +1.8 / +9.3 ps                              
eco8      +10.1 / +8.7 ps                             
eco9      +0.1 / -0.9 ps (tightened ports)            +0.1 / +8.1 ps
========  ==========================================  ===================

``signoff run signoff/sf_slice.toml -j 4`` on the preview's ``eco9``: **SIGNOFF PASS**, 30 checks
(not applicable: frozen, antenna, rebuilt, faults), not recorded: lock, size, structure, design, equiv, grid, crossings, placement, routing, parasitics, electrical,
slack with 39 items, corners, macros, bench, coverage, clocks with 16 items, constrained, exceptions,
sdc, LVS, power, IR, gatesim, rtl, mutants, DRC (2,784 s), levels, goals and record all pass; worst
setup +7.6 ps (func, SS), worst hold +8.7 ps (FF).

On the preview's ``eco9`` and the ``eco5`` bank, ``make flat-timing clock-report`` (working build):
flat timing PASS (4 sessions; setup +6.62 ps func SS, hold +5.68 ps FF, both modes), flat clock
arrival PASS (``clk`` 40.83, 38.26 and 44.03 ps from the mean at SS, TT and FF against 45.45 ps).
Scan shift and ``make targets`` were not run on the preview.

CI
--

Dry run of ``.ci/run`` on a clean clone of ``0d821e8`` with an empty HOME: 15 of 15 passed in 26m17s,
under load from the release run and both previews. A second dry run at ``ac37d0b`` (after the
multi-goal fix) passed 15 of 15 in 32m15s.

The release's top stopped, and the release started again
--------------------------------------------------------

At 07:32 UTC the release's ``route-sf_slice`` step failed after 19.2 min: its command,
``make route-sf_slice finish-sf_slice``, ran inside ``make signoff``'s ``-j 4`` jobserver, so the two goals
ran side by side, and the finish's ``density_fill.tcl`` found no ``5_route.odb`` (ORD-0007). The
previews had run ``make final-top`` without ``-j``, so they did not meet it. Such steps now pass
``-j 1`` (the top's route and finish, the own checks, and B's two compares; commit ``3e00997``). The
run was stopped, since the fix changes a file that every key covers, and started again at 08:20 UTC
from a clean clone of ``3e00997`` with an empty build folder. The first attempt's log is kept beside
the release folder on this machine. Of the second attempt, ``base-sf_bank`` and ``base-sf_frontend`` had
started when this was written.

Revision B's preview had reached its fifth round (from 08:06 UTC) by then; its fourth round (54.8 min) gave a netlist identical to run 033's too.
