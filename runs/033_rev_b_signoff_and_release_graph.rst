Revision B signed off, and Own checks on revision B's top
------------------------------

Flat timing and the clock arrival report ran on revision B's top with B's bank netlist and
parasitics in all four bank instances (``make -k flat-timing clock-report OWN_STA_DIR=build/own_sta_b``
with ``FINAL_NETLIST_sf_slice``, ``FINAL_SPEF_sf_slice``, ``FINAL_NETLIST_sf_bank`` and
``FINAL_SPEF_sf_bank`` set to B's final files; B's constraints are revision A's, which ``make rev-b``
leaves unchanged)::

    Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS  Crossing setup  Crossing hold
    func   SS           6.81       0.00      22.69       0.00           10.75          32.58
    func   FF         170.02       0.00       6.06       0.00          170.02           6.06
    shift  SS         656.12       0.00      22.69       0.00         3096.58          32.58
    shift  FF         793.83       0.00       6.06       0.00         3480.58           6.06
    PASS flat timing of sf_slice: 4 sessions, 0 problems, 201 s

    clk largest distance from the mean: 38.04 ps (SS), 38.33 ps (TT), 44.37 ps (FF), both modes
    PASS flat clock arrival of sf_slice: 6 sessions, 0 problems, 107 s

Scan shift (``scripts/scan_shift.py``) on B's final netlists: the bank's two chains (3,547 flops)
and the slice's twelve chains (23,138 flops, B's bank in all four instances) shift every bit through
(``SCAN SHIFT PASS`` at both levels).

``make targets`` with B's databases and sign-off reports (``TARGETS_BANK_*`` and ``TARGETS_TOP_*`` set
to B's, ``TARGETS_OUT=build/own_targets_b``)::

    utilization  sf_bank place         56.7% (3231 of 5694 um2)     48% to 52%    FAIL
    ir           sf_bank + sf_slice VDD  0.878% + 1.268% = 2.146%   at most 3%    PASS
    ir           sf_bank + sf_slice VSS  1.431% + 1.218% = 2.649%   at most 3%    PASS
    check_targets: FAIL (1 of 24 checks failed: utilization sf_bank place)

The utilization check holds revision A's window for the bank (48% to 52%); revision B's plan is 54%,
and B's bank's 56.7% is the miss that the pending row ``b_utilization`` already carries. The other
23 checks (channels, SLVT shares, the IR split) pass.

make signoff as a graph of stamped steps
===================================================================

Run 033 continues on the databases of run 032 (same machine, same flow). Revision B's bank had missed
the port-register bound at FF by 0.5 ps, and revision B's top read revision A's ID code. Both are
closed here. ``make signoff`` is rebuilt so that its release run can go on across sessions, and that
run was started from a clean clone (run 034).

Revision B's bank: a seventh round of two flavour swaps
--------------------------------------------------------

Run 032's sign-off of ``eco6`` gave::

    FAIL  clocks   port registers 45.96 ps from their mean at FF against 45.45 ps, 4 of 268
                   (event_pulse[0], [1], [2], [5])

A timing session on ``eco6``'s parasitics had found that swapping two LVT BUFx24 delay buffers of
the register tree (``delaybuf_13_clk``, ``delaybuf_14_clk``) to SLVT gives 44.4 ps at FF. The
threshold-voltage ECO (``flow/scripts/eco_vt.tcl``) swaps only cells on paths short of setup and
never a clock driver, so it now first makes the swaps that a round names (``SF_ECO_VT_CELLS``,
``cell:flavour``), and stops on a name that it cannot find. The seventh round (``eco7`` in
``flow/rev_b.mk``) makes those two swaps and nothing else; the script's own check confirms that no
cell moved and no wire changed. Its log::

    named swap: delaybuf_13_clk from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
    named swap: delaybuf_14_clk from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
    after the named swaps: setup WNS 12.7 ps TNS 0.0 ps (0 endpoints), hold WNS 5.6 ps (0 endpoints)
    Swapped the flavour of 2 cells; no cell moved and no wire changed

The round took 7 minutes. Sign-off (``signoff run signoff/sf_bank_b.toml -j 4 --record``)::

    SIGNOFF PASS sf_bank_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  =====================  =====================
Figure                         ``eco6`` (run 032)      ``eco7`` (run 033)
=============================  =====================  =====================
Setup, SS                      +12.7 ps                +12.7 ps
Hold, FF                       +5.1 ps                 +5.3 ps
Port registers from mean, FF   45.96 ps (4 of 268)     44.45 ps (0)
IR drop                        --                      1.43%
Verdict                        OPEN (clocks, record)   **SIGNOFF PASS**
=============================  =====================  =====================

The first sign-off run of ``eco7`` failed only because the pending rows ``sf_bank_b:clocks`` and
``sf_bank_b:record`` still stood with nothing failing under them; they were taken out and the level
was signed off again in full, with its figures recorded in ``runs/signoff.csv``.

Revision B's top: the ID code as a functional ECO
-------------------------------------------------

Revision B's patch changes ``BLOCK_ID`` in ``sf_pkg`` from ``0x5F51_000A`` to ``0x5F51_000B``. The
top's register port reads it, and B's top is revision A's routed top, so gate-level simulation read
A's code and the RTL compare found ``u_csr.read_data_q[0]`` different (run 032). In ``sf_csr`` the
register loads ``access_write_q ? 0 : read_word`` while ``pending_q`` is set, and only word 0 decodes
to the ID, so the one bit that B sets takes::

    D_B = D_A | (pending_q & ~access_write_q & (access_word_q == 0))

``flow/scripts/top_b_block_id.tcl`` builds the term in the routed database from the registers' QN
outputs (the scan flops have no Q): two AND4, two AND3, an inverter for ``pending_q`` and an AO21
ahead of the register's D pin. It reads both revisions' ``BLOCK_ID`` and ``WORD_ID`` from the RTL,
and stops on a bit that B clears, equal codes, or a register or pin that it cannot find. It runs as
the preparation of B's one top ECO round (``SF_ECO_PRE_SCRIPT`` in ``flow/top_b.mk``), so the round's
own legalization and incremental route place and wire the six cells. ``scripts/patch_block_id.py``
makes the same change in revision A's synthesized netlist, which sign-off reads as B's
(``files.synth``), so that the RTL compare and the equivalence check compare like with like::

    block ID: revision A 0x5F51000A, revision B 0x5F51000B, bits to set: 0
      u_csr.read_data_q[0]: D from _03297_ through eco_id_bit0 (eco_id_bit0_y)
    before repair: setup WNS -26.5 ps TNS -71.5 ps (3 endpoints), hold WNS 3.9 ps (0 endpoints)
    after repair: setup WNS 11.6 ps TNS 0.0 ps (0 endpoints), hold WNS 8.2 ps (0 endpoints)
    changed cells: 16, nets to reroute: 120

Given equal ID codes, or a B code that clears a bit (``0x5F51_0008``), ``scripts/patch_block_id.py``
stops with exit status 1 and writes no netlist (tried by hand in this run).

The setup miss before the repair is the one of run 032 (``cfg_policy[1]`` into bank 1 on B's bank
views), now on ``eco7``'s views. Sign-off of B's top (``signoff run signoff/sf_slice_b.toml -j 6
--record``), with the three pending rows of run 032 (gatesim, rtl, levels) taken out::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  levels       2 of 2 items passed
    SIGNOFF PASS sf_slice_b: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================  ==========================  ==========================
Figure                         run 032 (``eco6`` views)     run 033 (``eco7`` views)
=============================  ==========================  ==========================
Setup, SS                      +10.5 ps                    +11.6 ps
Hold, FF                       +8.2 ps                     +8.2 ps
Port registers from mean       --                          28.8 ps
IR drop                        --                          1.27%
ID register (``+test=csr``)    0x5F51_000A                 0x5F51_000B
Verdict                        FAIL (gatesim, rtl, levels) **SIGNOFF PASS**
=============================  ==========================  ==========================


make signoff as a graph of stamped steps
----------------------------------------

A release run builds every level from an empty build folder. From the stage times of runs 030 to 033
its longest chain is about 12 hours on this machine: revision A's bank to its fourth round (about
4 hours), revision B's bank from it through seven rounds (about 6 hours), B's top, its sign-off and
its hand-off. A session lasts at most eight hours and stops every run when it ends. ``make
signoff`` therefore now:

- runs every long step through ``scripts/stage.py``, which skips a step that has already run to
  completion on the same sources. Its key is a SHA-256 over the step's name, its command and the
  content of every tracked file that the build reads (all but the README, ``doc/``, ``runs/``,
  ``.ci/``, ``signoff/pending`` and the generated power-source list), not over file dates, since a
  later session gets the build folder back with the checkout laid anew. A step that fails or is
  stopped leaves no stamp and runs again. Under ``make -n`` no stamp is written or removed.
  ``tests/unit/test_stage.py`` (in ``make unit``, so in CI) checks six cases; with the skip taken out
  it failed five of them, and with the failure status ignored it failed three.
- runs as a graph, four steps at a time (``RELEASE_JOBS``): both partitions, then the top and B's
  bank side by side, then B's top; each level's sign-off starts as soon as its level is built, and
  the partitions' hand-off views once the partitions are built. A level that is not signed off stops
  nothing; the last step (``signoff-verdicts``) lists every sign-off step and fails unless each
  left its stamp.
- records the sign-off figures (``--record``) and labels the hand-off manifest with the release's
  run (``RELEASE_RUN``, 034).

The release run was started at 21:15 UTC from a clean clone of commit ``400e955`` with an empty
build folder (``/var/cache/sf_release``). Its record is run 034.

Hand-off
--------

``make handoff`` (``HANDOFF_RUN_sf_bank_b=033 HANDOFF_RUN_sf_slice_b=033``) wrote the views of all
five levels from their final databases (bank ``eco4``, front end ``eco``, top ``eco9``, B's bank
``eco7``, B's top ``eco``) and joined the manifest::

    Wrote build/handoff/manifest.csv: 50 views of 5 levels

Each level has its GDS, LEF, three Liberty models, two netlists, one SPEF (the kit's extraction rules
hold one process model, so it serves every corner) and the SDC of both modes. The manifest's tree
column reads ``modified``, since the checkout held uncommitted documents when it ran.

Tool row
--------

``macro_power`` was tried again (signoff 1.6d, the bank's ``eco4``, ``--only ir``, with
``macro_mw.fakeram_256x128 = -0.606`` and ``macro_mw.fakeram7_256x32 = -2.106``)::

    ERROR ir  0 of 1 items passed
          error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The row stays.
