The repaired layout's three misses: causes, the area mend, and a new layout
===========================================================================

Run 042 (2026-12-27, from 11:37 UTC, one session) takes the three misses of run 041's layout of
``main``: the placed utilization of revision A's bank and of the front end, the flat clock arrival
of both revisions, and ``make signoff``'s own-check steps, which shared a work folder. It finds the
cause of each, mends the utilization and the shared folder, and starts a new ``make signoff`` from a
clean clone. The clock arrival is not mended in this run.

Placed utilization
------------------

What was read. Release 1.0's RTL (``094a445``) was synthesized and placed again in a work tree of its
own (``/var/cache/sf_v10``) on the present tools, beside run 041's databases of ``main``:

========================  ====================  ====================
                          Release 1.0 RTL       ``main`` before this run
========================  ====================  ====================
Bank, synthesized         8,408.2 um2           8,596.0 um2 (+187.8)
Front end, synthesized    3,253.7 um2           3,277.8 um2 (+24.1)
Front end, placed         57.7% (3,754 um2)     58.3% (3,791 um2)
========================  ====================  ====================

The bank's placement adds almost nothing to its synthesized cells (``repair_design`` found two slew
violations), so the bank's growth is synthesis's, all from the four new back-invalidation entries: 47
um2 an entry. Synthesized alone in a generic Yosys run on the kit's Liberty, the table takes 294.7 um2
at 8 entries and 439.3 um2 at 12. Each entry's 37 line bits sat behind the entry's clock gate, which
opens on a fill, on every ``BackInvAck`` to the entry and in reset, and they kept the fill as an
enable, so synthesis put a multiplexer on each bit: the cause that the specification's Size section
records for revision B's queues after release 1.0 (about 0.21 um2 a bit). With the line on a gate of
its own that opens on a fill (and in reset) and loads on every edge of it, the same generic run gives
381.0 um2 at 12 entries.

The front end's placed figure was already 57.7% on release 1.0's RTL with the present tools (release
1.0's records give 57.0%); its credit repair (two flops) moved synthesis's mapping by 24 um2 and
placement's repair buffers by 37 um2 more. A Yosys census of the front end's registers with an enable
(``$dffe``) finds one wide group: the four hint lanes, 196 bits, which load only on dispatch so that
synthesis does not merge them into one register. Each lane now has a clock gate of its own (enable
the lane's dispatch, or reset), which removes the multiplexers and still keeps the lanes apart.

Synthesized and placed in the working build (``make place-sf_bank``, ``make place-sf_frontend``,
``make place-sf_bank_b`` on run 039's revision A floorplan database, which has the same pins and
macros), then read by ``scripts/check_targets.py --only utilization``:

=====================  ==================================  ==============
Level                  Placed                              Window
=====================  ==================================  ==============
Revision A bank        50.9% (2,895 of 5,694 um2)          48% to 52%
Front end              57.7% (3,751 of 6,501 um2)          54% to 58%
Revision B bank        54.5% (3,104 of 5,694 um2)          52% to 56%
=====================  ==================================  ==============

Revision A's request queue, hint queue and held slot keep their enables, as in release 1.0;
revision B's patch already loads them on every edge of their gates. Removed in A as well, by the
Size section's figure of about 0.21 um2 a bit (783 bits), A's bank would place at about 48.1%, at
the floor of its window. They were left as they are.

The testbench's rate test (``+test=backinv_rate``) now runs at a round trip of 34 cycles, the bound
that the specification states, instead of 29. On the new RTL (``signoff run signoff/sf_slice.toml
--only lock,design,bench``): 1,000 requests in the fewest 1,000 cycles, 3,000 in 3,000, round trip at
the pins 34 cycles; the bench step passes (15 of 15 items, its 11 runs with ``+test=credits``
among them).

Own checks side by side
-----------------------

``tests/own/own_sim.mk`` passed no work folder to ``scripts/scan_shift.py`` or to the four-state
check, so both revisions' checks used ``build/own_sim/scan_LEVEL``. Each now takes
``OWN_SIM_BUILD`` (``build/own_sim`` for revision A, ``build/own_sim_b`` for revision B, which
``tests/own/own_b.mk`` already set). Run side by side on run 041's databases, revision A's scan shift
of the bank and the front end (``build/own_sim``) and revision B's (``build/own_sim_b``) each passed
(``SCAN SHIFT PASS``, 77 to 84 s each); in run 041's ``make signoff`` the same pair had shared one folder
and two of them stopped with a Verilator error.

Clock arrival: causes
---------------------

What was read: run 041's flat clock report, and each partition alone in OpenSTA on its final netlist
and extracted parasitics at SS and FF (``/tmp/ck``, a script that lists every register's clock
arrival and the clock cells above it), and the bank's tree as built and estimated at the tree step.

1. The banks' own spread. Revision A's bank registers span 79.3 ps at SS on their own (294.3 to 373.5
   ps); the late tail is the gated tree of the S2 registers (``u_s2_gate``, 792 registers, 310 to 373
   ps) and the 139 free registers (342 to 354 ps). In the S2 tree every leaf is three buffers below
   the gate, but the leaves of one level-2 buffer (``clkbuf_2_1_0_s2_clk``) reach 338 to 373 ps: that
   buffer drives 19 leaf buffers over 144 um of routed wire, and its farthest leaf input is 56 ps
   after its output where the tree step's estimate gave 13 ps. Over all 3,301 clock pins the routed
   arrival differs from the tree step's estimate by -13 to +59 ps (standard deviation 13 ps). The
   routed clock wires read 27 to 31 ohm/um on the long nets (40.5 ohm/um over all clock nets, vias
   included) against the 19.3 ohm/um of M5 that the tree step estimates with, but an estimate at 30
   ohm/um and 0.160 fF/um still leaves errors up to 57 ps: the routed topology of those nets, not
   the resistance alone, puts their far leaves late.
2. The tree builder's own options do not narrow it. From the same placed bank, the tree step was run
   again with sink clusters of 10 within 20 um, of 16 within 30 um, and with ``-balance_levels``
   (alone and with the small clusters): the estimated register spread was 67.3, 99.7, 72.5 and 67.3 ps
   against 72.5 ps as built.
3. The front end's feed at the top. The front end's own tree is 63 ps shorter than a bank's at SS and
   42 ps at FF, and the top makes up the difference with a chain of eleven ``BUFx4`` cells, mostly
   LVT, ahead of the front end's clock pin, which a bank's feed lacks. That chain is pure cell delay,
   which scales with the corner far more than the banks' wire-laden trees: the top's feed to the front
   end is 99.8 ps longer than to a bank at SS and 38.5 ps at FF. So the front end sits 18.4 ps after
   the top's registers at SS and 17.1 ps before them at FF, which is why a flavour trim of the feed
   mends one corner and breaks the other.

Clock arrival: what changed
---------------------------

A trim of a partition's clock cells on the routed parasitics
(``flow/rounds/partition_clock_trim.tcl``, sourced by ``eco.tcl`` as a round's clock script) swaps
the flavours of clock buffers and gates while the registers' spread narrows over both corners. In a
dry run on run 041's bank (``eco5``), it read the spread as the flat report does (68.8 ps at SS,
73.7 ps at FF) and eight swaps took it to 63.8 and 64.6 ps, with hold falling from 15.1 to 9.3 ps. It
is not in any round: a flavour moves a buffer by a few picoseconds, too little for the tails above.

The banks' trees are built anew instead (``flow/sf_bank/``, read by both revisions' bank configs).
Experiments from run 039's placed revision A bank (the RTL before this run's gates), each through the
tree step and the flow's global route, judged on global-route parasitics at SS, which on run 041's
routed bank read every register 17 ps later than the routed extraction, within 4 ps (one standard
deviation), where the tree step's own estimate was off by up to 59 ps:

======================================================  ===============================
Tree                                                    Register spread, global route
======================================================  ===============================
As built (stock builder)                                90.8 ps
Wires buffered every 25 um (``CTS_BUF_DISTANCE``)       75.7 ps
Wires buffered every 15 um                              95.3 ps
Wide gates cloned                                       100.1 ps
Wide gates cloned, wires buffered every 25 um           82.3 ps
The same, balanced after the global route (first form)  51.8 ps
======================================================  ===============================

With the gates cloned (``clock_gate_clones.tcl``: the S2 and write gates, each over the whole bank,
get five copies each, one for about 130 registers at their centre), each gate's registers lie within
3 to 19 ps of each other, but the gates' groups land at different times, and the late ones all hang
under one level-1 branch of the register tree that the global route takes much longer than the
estimate. ``clock_balance_grt.tcl`` therefore runs after the flow's global route
(``POST_GLOBAL_ROUTE_TCL``): it puts delay cells ahead of each early gate, and ahead of each leaf of
registers outside the gates, in rounds routed incrementally, onto the first round's latest group,
Run before the flow's global route, the balance was undone by it
(47.2 ps balanced, 65.1 ps after the flow's full route); with the target taken again each round, the
groups overtook each other and the target rose from 353 to 464 ps in eight rounds; a first step of
10 ps assumed for a cell that gives 24 ps pushed groups past the target. ``repair_timing`` after the
balance stopped on EST-0104 (inconsistent parasitics state) in every form tried, so setup and hold
are left to the routed bank's first ECO round.

On ``main``'s own revision A bank (this run's RTL, placed in the working build), the tree step with the
copies and buffered wires and the flow's global route with the balance give, at SS on global-route
parasitics: 83.2 ps of spread as built, 35.5 ps balanced (362.9 to 398.4 ps; 160 delay cells, four
rounds), the same 35.5 ps read again in a fresh session from the database's guides. The balance
delays most groups, so the bank's registers now arrive about 30 ps later on average; with no repair
after it, global-route parasitics read setup -84.1 ps (63 endpoints, the worst through a data net of
286 ps on a cloned buffer from the flow's repair) and hold -6.6 ps (17 endpoints, scan inputs), left
to the routed bank's first ECO round. A flavour trim of the balance's cells, measured after
``swapMaster``, read the groups up to 36 ps earlier and the spread as 54.5 ps, which swaps of a few
picoseconds cannot give, so its readings were not trusted and it was taken out.

On ``main``'s revision B bank, placed in the working build on run 039's revision A floorplan database,
the same steps read 130.7 ps of spread before the balance (271.1 to 401.8 ps; two back-invalidation
line gates and the hint-lane register's gate lie above the target of 370.8 ps) and 77.5 ps after it
(359.7 to 437.1 ps; 205 cells in six rounds). Some cells gave far more than their step: a third BUFx2
ahead of the hint-lane register's gate moved it from 345.7 to 398.6 ps, and the group ended at 435.7
ps; in B's dense south strip a cell put in late is legalized and routed farther from its pin. The
balance keeps every cell it puts in, and the group's target is never lowered. Both are open for
revision B; the scripts stay as they are in this run, since a change in ``flow/sf_bank/`` restarts
revision A's routed chain as well.

The top's delay cells ahead of the front end's pin are now SLVT (``flow/sf_slice/config.mk``). In a
chain of ten of each, loaded by the next, a BUFx4 stage takes 24.1 ps at SS and 14.0 ps at FF in LVT
(1.72 times), 20.5 and 13.2 ps in SLVT (1.56 times), against 1.6 times for a bank's own tree.

The front end's second round
----------------------------

In the new layout's front end (base and first round stamped from 12:21 UTC), the second round
(``eco2``: port buffers, load buffers over 300 ps, repairs) changed 23 cells and routed 541 nets
again, and its detailed route kept 1,004 markers for 60 iterations (34 minutes), then began the
marker passes of ``flow/scripts/eco_route.tcl``. Nearly all markers were spacing between clock nets
and the supply rails on M1 and M2 (271 with VDD, 262 with VSS, the rest among the rerouted nets), on
the 54 clock nets whose double-spacing rule the incremental global route had dropped to reduce
congestion (GRT-0273); the base route of the same front end had ended with none, and its global route
had dropped no rule. The round's preparation now also takes the clock nets' rule off
(``flow/rounds/sf_frontend_eco2_pre.tcl``, 146 nets), and the round was started again at 15:18 UTC
at ``7a7a68a``.

Revision A's routed bank
------------------------

The new layout's revision A bank finished its base at 16:43 UTC (``base-sf_bank`` stamped). Read alone
in OpenSTA on its final netlist and extraction (the same script as above), its registers spread over
39.6 ps at SS (330.9 to 370.5 ps, mean 354.1 ps) and 38.9 ps at FF (202.2 to 241.0 ps), against
80.1 ps at SS on run 039's routed base and 79.3 ps on its fifth round. The latest register is a free
one at 370.5 ps; the gated registers end at 365.2 ps.

With the constraints as the flow reads them once the tree is built, the routed base reads setup
-142.8 ps at SS (65 endpoints) and hold -4.6 ps at FF (20 endpoints), against -22.4 ps and +4.8 ps on
run 039's routed base. The worst paths end at the held slot's registers (``held_op_q``), launched from
the S3 write registers, whose gate the balance delayed by three cells, through a NAND2x2 of 276 ps
that drives the held slot's loads. The bank's first ECO round (``eco``) read the same -142.8 ps and
-4.6 ps on the routed parasitics, and its repair left setup +12.0 ps and hold +17.2 ps on estimated new
wires, changing 1,167 cells and routing 13,807 nets again; it was routing at the end of this session.
Revision B's base took the same balance as in the working build (77.5 ps on global-route parasitics)
and was in detailed routing.

The new layout
--------------

``make -k signoff`` of ``81a79bb`` was started at 12:08 UTC from a clean clone with an empty build
folder (``/var/cache/sf_rel042``) and stopped a minute later, when the banks' trees were found to need
a new flow; the front end's chain, which that flow does not reach, was then run in the same clone
(``make -k release-signoff-sf_frontend SIGNOFF_RECORD=--record``, from 12:21 UTC). The whole run was
started again in that clone, and goes on from the front end's stamps: the banks' chains from 14:28 UTC
at ``ac3bc02`` (``make -k release-signoff-sf_bank release-signoff-bank-b SIGNOFF_RECORD=--record``,
the command that ``make signoff`` gives them), stopped at the bank's global route to take the
balance's flavour trim out, again from 14:46 UTC at ``839fdb2``, and, after a comment in the bank's
configuration changed its key, from 15:05 UTC at ``899f32f``. The whole of ``make -k signoff`` then
carries on from the stamps. It spans sessions.
