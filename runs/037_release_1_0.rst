Release 1.0: the release run completes
======================================

Run 037 (2026-12-25, from 17:36 UTC) follows run 036. The release run (``make signoff`` from a
clean clone of ``fa33982`` with an empty build folder, started at 09:25 UTC; its record and the
label of its hand-off views stay run 035) had been stopped at the end of run 036's session in
revision B's bank's sixth round. It went on from its stamps in the same clone
(``/var/cache/sf_release``) with the same command, and finished at 19:43 UTC.

The release run's last steps
----------------------------

Read from its two logs of this session and from its databases:

=================================  ==========  ====================================================
Step                               Minutes     Result
=================================  ==========  ====================================================
``sf_bank_b-eco6``                 37.6        netlist identical to the preview's (run 036) and to
                                               run 033's
``sf_bank_b-eco7``                 1.7         netlist identical to the preview's
``sf_slice_b``                     12.0        B's top (A's ``eco9`` finished on B's ``eco7``
                                               views, one round with B's ID code); netlist
                                               identical to the preview's
``signoff-sf_bank_b``              17.4        **SIGNOFF PASS**, 29 checks, recorded (rows
                                               unchanged)
``frozen-sf_bank_b``               0.1         passed: macros and grid identical to A's ``eco5``;
                                               ``frozen-bad`` finds both planted faults
``handoff-*`` (B's bank, A's top,  5.7, 13.8,  views written; the manifest joins 50 views of 5
B's top)                           12.3        levels
``signoff-sf_slice_b``, first      36.3        SIGNOFF FAIL on ``levels`` alone (below)
``signoff-sf_slice_b``, again      33.9        **SIGNOFF PASS**, 30 checks incl. DRC and LVS,
                                               recorded
``signoff-verdicts``               0           every one of the seven steps passed
=================================  ==========  ====================================================

B's top's first sign-off started at 18:28, while B's bank's sign-off (18:16 to 18:33) was still
running, and its check ``levels`` failed::

    FAIL  levels       1 of 2 items passed, 0 s
            fail sf_bank: no run of its own has judged this GDS; see 'signoff help levels'

``levels`` needs each partition's own sign-off run to have said PASS on the same GDS. The release
graph started a top's sign-off as soon as the top was built, not after its partitions' sign-offs; A's
top had passed only because its partitions' sign-offs had ended two hours earlier. The step left no
stamp, and ``make signoff`` was run again in the same clone at 19:08 UTC: every other step was skipped
on its stamp, B's top's sign-off ran again (every other check as before) and passed, and the verdicts
step listed::

    signoff: signoff-sf_bank passed (commit fa33982)
    signoff: signoff-sf_frontend passed (commit fa33982)
    signoff: signoff-sf_slice passed (commit fa33982)
    signoff: signoff-sf_bank_b passed (commit fa33982)
    signoff: signoff-sf_slice_b passed (commit fa33982)
    signoff: frozen-sf_bank_b passed (commit fa33982)
    signoff: own-checks passed (commit fa33982)

The graph is corrected after the release (each top's sign-off follows its partitions' sign-offs;
see the last section).

The release's verdicts
----------------------

All from the release's own ``report.json`` files (``build/signoff/route_LEVEL``), commit ``fa33982``:

================  =====================  ===========  ==========  ===============  ==================
Level             Verdict                Setup (SS)   Hold (FF)   Port registers   IR drop (worst
                                                                  from mean        rail)
                                                                  (worst corner)
================  =====================  ===========  ==========  ===============  ==================
``sf_frontend``   **SIGNOFF PASS** (27)  +3.7 ps      +10.4 ps    27.9 ps (FF)     0.53% (VDD)
``sf_bank``       **SIGNOFF PASS** (28)  +21.6 ps     +19.7 ps    42.1 ps (SS)     0.90% (VSS)
``sf_slice``      **SIGNOFF PASS** (29)  +7.6 ps      +8.7 ps     19.0 ps (SS)     1.31% (VDD)
``sf_bank_b``     **SIGNOFF PASS** (29)  +12.7 ps     +5.3 ps     44.4 ps (FF)     1.43% (VSS)
``sf_slice_b``    **SIGNOFF PASS** (30)  +20.7 ps     +7.7 ps     19.0 ps (SS)     1.31% (VDD)
================  =====================  ===========  ==========  ===============  ==================

The port register limit is 45.45 ps at every corner.
The counts differ by level because ``--record`` writes a level's figures rather than comparing them
(``record`` not applicable), ``levels`` applies only at the tops, and ``frozen`` only to revision B.
Every level's netlist is identical to its preview's (runs 035 and 036). The top's and B's top's
recorded rows replace the superseded working build's in ``runs/signoff.csv``; the partitions' rows
came out unchanged.

The project's own checks
------------------------

On revision A, ``make signoff``'s ``own-checks`` step had passed in run 036 (census, four-state reset,
gated resets, scan shift, flat timing with setup +6.62 ps and hold +5.68 ps, the clock report at 40.47,
37.97 and 43.11 ps, ``make targets`` with 24 checks, and each ``-bad`` target failing on its faults).

Revision B's own checks are not steps of the release's graph. They ran after the release on the
release's own B databases, with the checks as added after the release (commit after ``v1.0``, last
section): a scratch clone whose build folder links the release's ``flow``, ``flow_b``, ``flow_top``,
``flow_top_b`` and sign-off reports, ``make own-checks-b-run`` and ``make targets-b-run``::

    census: PASS sf_bank          (B's bank against the RTLIL of B's own synthesis)
    census: PASS sf_frontend
    census: PASS sf_slice
    GATED RESETS PASS (686, 0 and 480 reset flops behind gates, every gate forced open)
    SCAN SHIFT PASS (B's bank, front end, B's slice)
    func   SS   setup WNS   6.81   hold WNS 18.87
    func   FF   setup WNS 174.50   hold WNS  4.49
    PASS flat timing of sf_slice: 4 sessions, 0 problems, 182 s
    clk largest distance from the mean: 36.63 ps (SS), 38.91 ps (TT), 45.37 ps (FF)
    PASS flat clock arrival of sf_slice: 6 sessions, 0 problems, 99 s
    fourstate: ID reads 0x5f51000b after 6 clk_csr cycles
    FOURSTATE PASS
    utilization  sf_bank place   56.7% (3231 of 5694 um2)   52% to 56%   FAIL
    ir           sf_bank + sf_slice VSS   1.431% + 1.218% = 2.649%   at most 3%   PASS
    check_targets: FAIL (1 of 24 checks failed: utilization sf_bank place)

These are the preview's figures of run 036. The one miss is B's placed utilization, the pending row
``b_utilization`` (run 026: the patch adds 17% of synthesized cell area where the plan expected 8%,
inside A's frozen outline); the window is now B's own (54% with two points either way) rather than
A's. The clock report at FF passes by 0.08 ps.

Hand-off
--------

``build/handoff/manifest.csv`` of the release names 50 views of 5 levels (for each: GDS, LEF,
Liberty at SS, TT and FF, two netlists, SPEF, and the SDC of both modes), each with its source
database, commit ``fa33982``, a clean tree and run 035.

Layout picture
--------------

``make picture`` in the release clone, from the release's final databases (top ``eco9``, bank
``eco5``, front end ``eco``), wrote a PNG identical, byte for byte, to the one committed in run 036
from the preview's databases.

The macro power tool row
------------------------

Tried again with signoff 1.6d on the working build's bank ``eco5`` (``--only ir``, own ``--out``,
``power.macro_mw`` of -0.606 and -2.106 mW): ``power.macro_mw: fakeram_256x128 must be a macro of the
layout, with a power above zero``. The row stays.

After the release
-----------------

Four changes follow the tag on ``main``. They change files that every step's key reads, so they are
not part of release 1.0, and ``make signoff`` has not been run on them from a clean checkout. Their
previews ran in a scratch clone (``/var/cache/sf_v11``) whose build folder began as a copy of the
release's partitions, views and routed top (``base`` and ``eco``), at the release's thread counts.

**The ECO's list of cells.** ``flow/scripts/eco.tcl`` keeps every cell's master and place in a dict,
and sources the level's clock and preparation scripts at the same scope. The top's feed trim
(``flow/scripts/top_clock_feed_trim.tcl``, the clock script of the top's second and fourth rounds)
set a variable of the same name, ``before``, so that every cell counted as new, none was locked
around detailed placement, and every net on them was routed again (run 036). The dict is now
``sf_eco_cells_before`` and the trim's variable ``pin_before``. No other sourced script sets a
variable that ``eco.tcl`` reads later, but for ``block``, which each sets to the same block. No
partition round sources the trim, so the partitions' rounds are unchanged; the top's rounds from the
second on, and B's top, change.

The top's rounds ``eco2`` to ``eco9`` ran again on the release's ``eco``
(``make eco-round-sf_slice`` for each), then sign-off, the own checks, B's top and its sign-off:

========  ===========================  ===========================  =========================
Round     Changed cells / nets to      Release (before)             Round's repair (after,
          reroute (after)                                           flow)
========  ===========================  ===========================  =========================
``eco2``  159 / 977                    20,426 / 14,506              setup -342.1 ps on the 6
                                                                    nets that ``eco3``
                                                                    repairs, hold +5.0 ps
``eco3``  32 / 325                     25 / 247                     +22.2 ps, +5.1 ps
``eco4``  12 / 45                      20,450 / 14,530              +12.4 ps, +9.3 ps
``eco5``  1 / 4                        2 / 16                       -3.9 ps (one endpoint),
                                                                    +9.2 ps
``eco6``  0 / 0                        1 / 4                        +12.4 ps, +9.2 ps
``eco7``  49 / 233                     50 / 242                     +12.4 ps, +9.2 ps
``eco8``  4 / 36                       4 / 33                       +7.8 ps, +9.2 ps
``eco9``  19 / 46                      8 / 41                       -2.2 ps against ports 10
                                                                    ps tighter, +8.0 ps
========  ===========================  ===========================  =========================

The second and fourth rounds took 6.8 and 6.9 minutes (release: 12.3 and 12.1). Results (not
recorded):

=========================================  ======================  ======================
Figure                                     Release 1.0             After the change
=========================================  ======================  ======================
``sf_slice`` sign-off                      **SIGNOFF PASS** (29)   **SIGNOFF PASS** (30,
                                                                   ``record`` compared)
Setup (SS), hold (FF)                      +7.6 ps, +8.7 ps        +7.8 ps, +9.1 ps
Flat timing, setup SS / hold FF            +6.62 ps, +5.68 ps      +6.81 ps, +2.14 ps
Clock report SS / TT / FF                  40.47, 37.97, 43.11 ps  43.21, 37.51, 43.00 ps
A's own checks (``own-checks-run``)        pass                    pass (24 targets)
``sf_slice_b`` sign-off                    **SIGNOFF PASS** (30)   **SIGNOFF PASS** (31,
                                                                   ``record`` compared)
B's top setup (SS), hold (FF)              +20.7 ps, +7.7 ps       +16.0 ps, +8.6 ps
B flat timing, setup SS / hold FF          +6.81 ps, +4.49 ps      +6.81 ps, +6.46 ps
B clock report SS / TT / FF                36.63, 38.91, 45.37 ps  39.24, 37.46, 44.00 ps
B's own checks (``own-checks-b-run``)      pass                    pass
B's targets (``targets-b-run``)            23 of 24                23 of 24 (B's
                                                                   utilization)
=========================================  ======================  ======================

The flat hold margin of A's top falls from +5.68 to +2.14 ps at FF and B's clock report at FF gains
1.4 ps; both still pass.

**Revision B's own checks in make signoff.** ``tests/own/own_b.mk`` runs revision A's own checks on
B's databases: census (B's bank against the RTLIL of B's own synthesis), gated resets on B's
synthesized netlists, scan shift, flat timing and the clock report with B's bank and top, the
four-state reset with B's RTL patch, and ``make targets`` with B's files and B's window
(``scripts/check_targets.py --revision b``: 52% to 56%). ``make signoff`` gains two steps,
``own-checks-b`` and ``targets-b``, after B's sign-offs, and the verdicts step lists both. Since B's
bank is placed at 56.7%, ``targets-b`` fails, and with it the verdicts step, until the
``b_utilization`` miss is closed. Three checks changed on the way:

- ``scripts/register_census.py`` passed B's bank against revision A's RTL with 438 netlist flops
  matching no register. A flop that matches no register now fails the census; on that input it
  gives ``census: FAIL 438 netlist flops match no register of the RTL read, first
  applied_pending_q[0]``, and with B's RTLIL ``sf_bank: 139 registers, 3553 bits expected, 3544
  flops found ... 0 flops matching no register``, PASS. A's three levels still pass.
- The four-state bench expected A's ID code and failed on B's RTL (``FAIL ID read 0x5f51000b,
  expected 0x5f51000a``). ``scripts/fourstate.py`` now reads ``BLOCK_ID`` from the ``sf_pkg.sv``
  of the RTL it simulates and sets the bench's parameter: A reads 0x5f51000a and B 0x5f51000b, both
  PASS; ``fourstate-bad`` and ``fourstate-gates`` still fail as they must (A's own checks above).
- ``make targets`` holds B's bank to its own window with ``--revision b``; A's window is unchanged.

**Each top's sign-off follows its partitions' sign-offs** (``release-signoff-top`` and
``release-signoff-top-b`` wait for them, and the steps follow their stamps), the cause of B's top's
first failure above.

Revision B's area
-----------------

Release 1.0's B bank places at 56.7% against the specification's 54% (pending row ``b_utilization``).
The stage databases of the release, summed by cell type without fill, taps and end caps, give:

====================================================  ===========  ===========  ==========
um2                                                   A            B            B - A
====================================================  ===========  ===========  ==========
Synthesized standard cells                            2,560.5      2,984.5      +424.0
Scan flops swapped in at floorplan (+0.0729 a flop)   +225.7       +258.6
Placement                                             +6.8         -12.4
Placed                                                2,793.0      3,230.7      +437.7
====================================================  ===========  ===========  ==========

The synthesized areas quoted until now (2,439 and 2,863 um2) are each 120.8 um2 low: they take
Yosys's total less the macros' LEF footprint, where Yosys had counted the macros' Liberty area. So
placement adds nothing to B: ``repair_design`` inserted 3 buffers, ``repair_timing`` found no
violation, and no flow setting inflates B. A synthesis that keeps the hierarchy (the flow's settings)
puts B's extra area in the parking buffer (296.0 um2, of which 120.1 um2 in its 412 flops and 78.1 um2,
measured by synthesizing without them, in the enable multiplexers of its 376 entry flops), in the bank
body (+130.5 um2, of which 86.2 um2 is the pending-fill check's ten 42-bit compares) and in the request
queue's slot outputs (+11.0 um2).

Cause: each entry register behind its own clock gate also carries ``if (entry_write)``. The gate's
enable is ``entry_write | reset``, so synthesis must keep the data enable as a multiplexer, about
0.21 um2 a bit. Revision B's patch now loads these registers on every edge of their gated clock in the
parking buffer, the request queue, the hint queue and the held slot (``eco/rev_b_rtl.patch``). The
only difference in behaviour is that they also load while reset is asserted, when every slot is
invalid, since the same reset clears ``valid_q``, ``count_q`` and ``held_valid_q``, and each slot is
written before it is read. Gates, reset and scan are unchanged. Revision A's RTL is frozen and keeps
its enables. Changing the parking buffer alone placed at 55.2% with setup -4.1 ps at ``held_entry_q``,
whose D goes through the held slot's multiplexer, so all four were changed.

B's bank through placement (``make rev-b place-sf_bank_b timing-sf_bank_b loop-timing-sf_bank_b``, in
a scratch clone; the unchanged patch reproduced the release's placement exactly):

==============================================  ====================  ====================
Figure                                          Release 1.0           Changed patch
==============================================  ====================  ====================
Placed utilization (``check_targets.py``        56.7%, FAIL           **52.5%, PASS**
``--revision b``, 52% to 56%)
Cells, cell area                                22,359, 3,230.7 um2   19,968, 2,990.3 um2
Setup WNS / TNS at SS, placement                +2.0 ps / 0           +17.2 ps / 0
Hold before the clock tree                      -10.5 ps              -10.1 ps
SLVT share                                      17.1%                 19.4%
Tightest loop segment (S1 bypass)               2.0 ps                47.0 ps
==============================================  ====================  ====================

On the changed RTL and its netlists: B's testbench 14 of 14 runs (``parking``, ``parking_traffic`` and
the workload at 1,000 requests and 501 hints per 1,000 cycles among them), mutants 26 of 30 and 20 of
20 (``--only mutants``), ``equiv`` 6 of 6 on the synthesized and placed netlists (a copy of the
configuration pointed at ``3_place.odb``), gated resets (686 flops), census, ``fourstate-b`` and the
floorplan check (chains of 1,774 and 1,773 flops) pass. Not run: the clock tree, routing, B's ECO
rounds, gate-level simulation, coverage, scan shift, flat timing and the clock report, and B's top.
Those come with B's chain in ``make signoff`` (run 038). The ``b_utilization`` row stays until then.

The same scratch clone then took the changed bank on through the clock tree and routing (``make
cts-sf_bank_b route-sf_bank_b finish-sf_bank_b timing-route-sf_bank_b``, B's base without its ECO
rounds). Detailed routing ended with 0 violations. Flow timing on its extracted parasitics, against
release 1.0's B base at the same steps:

==========================================  ====================  ====================
Figure (flow, mode func)                    Release 1.0 B base    Changed patch
==========================================  ====================  ====================
Tree, before its repair: setup / hold       -127.4 / -79.0 ps     +2.8 / -77.3 ps
Tree, after its repair: setup (TNS) / hold  -16.7 (-72.7) /       -37.9 (-551.9) /
                                            +13.9 ps              +12.8 ps
Global route, clock slack                   -82.0 ps              -56.4 ps
Routed: setup SS (endpoints) / hold FF      not read              -40.2 ps (28) /
                                                                  -16.3 ps (6)
==========================================  ====================  ====================

B's seven ECO rounds (``flow/rounds/sf_bank_b.mk``) were written for release 1.0's B bank; the
seventh swaps two named clock buffers, which need not exist in the new tree. Whether they close the
changed bank is for run 038 to show; a round that fails stops B's chain there, and a change to that
scoped file reruns only B's steps.

The first three rounds, as written, then ran on that base in the scratch clone. The first round's
repair read setup +12.7 ps and hold +5.0 ps on its estimates (198 cells changed, 4,175 nets routed
again, 0 markers); the routed bank after the second, flavour-only round read setup -43.7 ps on 80
endpoints and hold -30.8 ps on 85 at FF (``make timing-eco-sf_bank_b``). The third round's repair read
+10.4 ps and +5.2 ps, and its routed bank reads setup +3.1 ps and hold +5.1 ps at FF in the flow
(``make timing-eco-sf_bank_b``, 124 cells changed). Rounds four to seven were not run on it, and no
sign-off ran on the changed bank. In run 038 the front end (27 checks) and the bank (``eco5``, netlist
identical to release 1.0's, 28 checks) gave SIGNOFF PASS again on ``f973a88``.
