The top signed off on the repaired partitions, and revision B's bank in new rounds
==================================================================================

Run 041 (2026-12-27, one session) carries on run 039's ``make signoff`` in its clone
(``/var/cache/sf_rel039``), brought to each later commit of ``main``, whose changes reach only the
steps named below. Each chain ran as a ``make`` of its own in that clone (``final-top``,
``final-sf_bank_b``, ``final-sf_slice_b``, the sign-off steps with ``SIGNOFF_RECORD=--record``, and
``own-checks``), so that their stamps serve the whole graph.

The top (``sf_slice``)
----------------------

Run 040 had stopped in the seventh round. ``make final-top`` ran the seventh to ninth rounds again
from the sixth round's stamp (14.5, 10.0 and 11.4 minutes); the seventh round's corner trim read the
sixth round's flat clock report (a register 48.79 ps from the mean at FF) and swapped two feed
buffers, for an estimate of 47.78 ps.

Flow figures of the rounds (``6_eco.txt``; "routed" is the round's source on its own extraction,
"after" the round's repair on estimated new nets):

=====  ==========================  ===========================  ======================
Round  Routed source                After the repair             Changed cells, nets
=====  ==========================  ===========================  ======================
eco    -12.7 ps, hold -54.9 ps      +51.5 ps, hold +10.1 ps      1,410, 4,169
eco2   -11.3 ps, hold +1.2 ps       -57.2 ps, hold +5.0 ps (*)   125, 669
eco3   -158.8 ps, hold +4.4 ps      +11.8 ps, hold +5.1 ps       23, 135
eco4   -19.9 ps, hold +5.5 ps       +15.3 ps, hold +8.3 ps       23, 108
eco5   -3.8 ps, hold +6.1 ps        +15.0 ps, hold +8.0 ps       30, 178
eco6   +12.2 ps, hold +7.9 ps       +12.2 ps, hold +8.1 ps       1, 16
eco7   +12.2 ps, hold +8.1 ps       +12.2 ps, hold +8.0 ps       49, 284
eco8   +13.6 ps, hold +7.9 ps       +19.5 ps, hold +8.5 ps       5, 51
eco9   -1.9 ps, hold -3.6 ps (**)   +8.2 ps, hold +8.4 ps (**)   49, 122
=====  ==========================  ===========================  ======================

(*) The second round repairs hold and slew only. (**) Against port budgets 10 ps (setup) and 13 ps
(hold) tighter than the constraints' (``SF_ECO_PORT_MARGINS``).

Sign-off of the ninth round (``make signoff-top SIGNOFF_RECORD=--record``): **SIGNOFF PASS**, 28
checks, DRC and LVS included, recorded. Setup +12.1 ps at SS (``pt_in[334]`` to the west
pass-through group), hold +8.7 ps at FF (``u_bank2/snp_data[55]`` to its retiming flop), port
registers 29.9 ps from their mean, clock skew 51.7 ps, IR drop 1.28% (VDD), 1.23% (VSS).

Revision A's own checks (``make own-checks``) on the top's ninth round, the bank's fifth and the front
end's second round: census, four-state reset, gated resets (bank 686, front end 0, top 480 flops, all
forced open), scan shift at all three levels, and flat timing (setup +1.71 ps at SS, hold +2.06 ps at
FF, both modes) pass, and each ``-bad`` target fails on its planted faults. Two checks fail:

- The flat clock arrival report: 49.41 ps at SS, 42.85 ps at TT and 48.17 ps at FF from the mean,
  against 45.45 ps. At SS the front end's registers lie 18.4 ps after the top's, and its latest
  (623.1 ps against a mean of 573.7 ps) is the one outside; at FF the banks' latest (403.9 ps, their
  own registers spread over 73.7 ps) and the top's latest (399.1 ps) both lie high against a mean of
  355.7 ps. Moving the front end earlier mends SS but, at FF, lowers the mean under the banks' and the
  top's latest; the trim would need the front end earlier at SS and later at FF. Pending row
  ``a_clock_arrival``.
- ``make targets``, 22 of 24: the bank places at 52.2% of the room beside the macros (window 48% to
  52%) and the front end at 58.3% (54% to 58%), both with the repairs' cells. Pending row
  ``a_utilization``.

The IR split passes: bank plus top 2.121% (VDD) and 1.950% (VSS).

Revision B's bank
-----------------

Run 040 left B's bank after its first round, which had routed every net again: setup -18.9 ps on 34
endpoints, hold -15.7 ps at FF on two write-data pins of ``u_tag_high``, and 71 pins over the 320 ps
slew limit at SS on seven nets (sign-off). Its repair had estimated +7.5 ps and +5.1 ps on the
base's wires.

Second round (``eco2``). The round repairs on the first round's own extraction and keeps its wires.
An incremental route of 31 cells and 980 nets in B's dense south strip had not converged in run 040,
so ``flow/rounds/sf_bank_b_swaps.tcl`` first swaps cells to faster flavours of the same footprint,
which the round does not route again: the drivers of the slow nets (9 swapped, 3 already SLVT) and,
on the paths short of setup, each cell whose swap raises the worst or total negative slack without
adding a hold endpoint short of the margin (21 kept of 127 tried). The swaps alone took setup from
-18.9 ps to +1.9 ps. A first version guarded hold with each cell's output pin's ``slack_min``
property; read around a swap, that left the timing graph at -902 ps of setup, which the swap's undo
did not restore (reproduced in a five-line script), so the guard counts hold endpoints by
``find_timing_paths``. The repairs then buffered seven nets' loads over 300 ps and mended setup and
hold: +7.6 ps and +4.4 ps on estimates, 16 changed cells, 526 nets to route. The incremental route
ran 44 minutes: 3,873 violations after the first pass, 425 after the second, 0 at the end.

Its sign-off: setup -5.0 ps at one endpoint (``u_hint_queue.head_q[0]`` to ``s0_op_q[12]``, through
the load buffer put on the queue head's net), hold +6.1 ps at FF, electrical passes (no slew pin
over), DRC, LVS, IR, mutants, bench and coverage pass; the port registers' clock arrivals fail: 6 of
270 over 45.45 ps from their mean, ``event_pulse[2]`` at +67.9 ps (SS).

Third round (``eco3``, flavours only, ``flow/scripts/eco_vt.tcl``). Its hold guard is absolute, and
the flow reads hold +4.1 ps on the second round (sign-off +6.1 ps at FF), so at 5 ps it kept none of
24 swaps; at 4 ps it kept 4: setup +9.5 ps, hold +4.1 ps in the flow.

Fourth round (``eco4``, ``flow/scripts/bank_port_clocks.tcl``, as revision A's fifth round). Of the
port registers (mean 337.2 ps in the flow), two moved to a near leaf and four leaves with late port
registers (up to +72.5 ps) now skip one buffer of their branch (35 to 37 ps); hold then read -7.9 ps
on one endpoint, mended by 2 delay cells; 94 nets routed again.

Its sign-off: the port registers now pass (clocks 10 of 10), but setup missed by 0.3 ps at the S0
gate's enable: the move put two more registers on the write gate's first buffer, which launched
``write_way_q[2]`` 12 ps later (0.3574 ns against 0.3454 ns).

Fifth round (``eco5``, flavours only). Every data cell on that path is SLVT already, so the round
swaps the leaf buffer that launches it (``clkbuf_leaf_35_u_write_gate.gated_clk``, 18 internal
registers, no port register) to SLVT by name: the flow reads setup +6.6 ps and the same hold (+1.4 ps
with both corners loaded, one endpoint under 4 ps as before). A trial script on the fourth round's
database had read the same figures before the round was written.

Sign-off of the fifth round (``make signoff-sf_bank_b SIGNOFF_RECORD=--record``): **SIGNOFF PASS**,
28 checks, ``[frozen]`` against A's fifth round included, recorded. Setup +6.6 ps at SS (the S0
gate's enable), hold +3.5 ps at FF (``scan_in[1]`` to a request-queue flop), port registers 34.4 ps
from their mean (SS), IR drop 0.96% (VDD), mutants 27 of 30 and 20 of 20.

Revision B's top (``sf_slice_b``)
---------------------------------

``make final-sf_slice_b``: revision A's ninth-round top with one round on B's fifth-round views, in
17.1 minutes (routed hold -26.9 ps on 115 endpoints before the round, 177 cells changed, 793 nets
routed again). Its sign-off: **SIGNOFF PASS**, 29 checks, DRC and LVS included, recorded. Setup
+10.7 ps at SS (``pt_in[315]``), hold +6.1 ps at FF (``u_bank3/rsp_data[0]`` to its retiming flop),
port registers 29.9 ps from their mean, IR drop 1.28% (VDD), mutants 28 of 30 and 18 of 20.

Revision B's own checks (``make own-checks-b``, run alone): census, four-state reset with B's ID code,
gated resets, scan shift (B's bank: two chains of 1,874 and 1,873 flops; the front end; the slice)
and flat timing (setup +5.97 ps at SS, hold +5.34 ps at FF) pass. The flat clock arrival report puts
a register 51.69 ps from the mean at SS (TT 44.00 ps, FF 40.22 ps): B's bank registers spread over
85.2 ps at SS, and the latest of bank 1 (635.2 ps against a mean of 583.5 ps) is the one outside.
Pending row ``b_clock_arrival``. ``make targets-b``: 23 of 24; B's bank places at 55.6%, inside its
window (52% to 56%), and the miss is the shared front end's utilization.

The whole graph
---------------

``make signoff`` then ran in the clone. Every layout and sign-off step was skipped on its stamp;
revision A's and revision B's own checks ran side by side under ``-j 4``, and both ran the
scan-shift check of ``sf_bank`` and ``sf_frontend`` in the same work folder
(``build/own_sim/scan_LEVEL``), so two of those checks stopped with a Verilator error. Run alone,
each passed (revision A's own checks earlier in this run, revision B's afterwards). The hand-off
views were written from each level's final database with the run record 039: 50 views of 5 levels
and their manifest. ``make signoff-verdicts``: every sign-off step and ``frozen-sf_bank_b`` passed;
``own-checks``, ``own-checks-b`` and ``targets-b`` did not, for the misses above.

``macro_power`` was tried again (signoff 1.6d, the bank's fifth round, ``--only ir``, -0.606 and
-2.106 mW): the same refusal.

The layout picture was drawn again by ``make picture`` from the final databases of ``main``.
