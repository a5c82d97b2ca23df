The front end's slew, revision B's routing, and the layout going on
===================================================================

Run 040 (2026-12-26 23:52 UTC to 2026-12-27, one session) carries on run 039's ``make signoff`` in its
clone (``/var/cache/sf_rel039``, brought to each later commit of ``main``, whose changes reach only the
steps named below) and mends the two levels that had stopped it: the front end's sign-off failed on
slew, and revision B's bank did not route.

How the run went on
-------------------

The session began with run 039's clone at ``2d01f96``, its stamps for both partitions' bases, the front
end's first round and the bank's first round, and ``make -k signoff`` started again from them. A
``pkill`` meant for a front-end preview here matched the command line of run 039's own second bank
round as well, and stopped its make processes after the round had routed (0 markers) but before its
report, GDS and stamp; the graph went no further. From then on each level's chain ran as a ``make`` of
its own in the same clone (``final-sf_bank``, ``final-sf_frontend``, ``base-sf_bank_b`` and
``final-sf_bank_b``, and each sign-off with ``SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record``, the command that
``make signoff`` gives it, so that its stamp serves the whole graph). The bank's second round ran again
from its stamp; its netlist, and those of the first and third rounds, are identical (md5 of
``6_final.v``) to the preview's of run 039.

Revision B's bank: why it did not route
---------------------------------------

Placed, B's bank routes globally without overflow: a global route of run 039's ``3_place.odb`` on the
flow's layers and adjustment reads 37.0% usage and no overflow, against revision A's 36.3%. The
overflow came with the tree. After the tree, hold repair put 2,301 delay cells (HB4xp67) into the
bank, 1,637 of them on scan inputs, since the chains, stitched by place before the tree, crossed clock
leaves at 2,368 of their 3,747 links. The south strip under the macros, where B's logic sits, was
placed at 77% to 89% of its free area in 8 um bins (A's: 66% to 76%); the placer's routability mode had
raised its target density from the uniform 0.77 to 0.835. Legalizing the delay cells there moved cells
by 21,104 um in all, up to 37.5 um (A's bank: 4,710 um), the signal wires' half-perimeter grew from
102,469 to 127,979 um (A's: 97,318 to 101,106 um), and global routing stopped with 2,334 overflows,
1,832 of them vertical on M3 and M5 at x 72 to 92 um, y 0 to 16 um, under the snoop and response pins.

A partial placement blockage over that corner (density 60%) was tried first: it emptied the corner to
about 50% but pushed the strip beside it to 85% to 92%, and the detailed placer, which takes any
blockage as full, could not place 45 output buffers (DPL-0036). It was dropped.

The front end had met the same cause in run 020. ``flow/sf_bank_b/config.mk`` now sets
``SF_SCAN_RESTITCH_CTS = 1``, which stitches each chain again after the tree, leaf by leaf. On the same
placed bank (a preview from run 039's ``3_place.odb``): 170 and 172 leaf changes in the two chains in
place of 1,209 and 1,159, 938 hold endpoints in place of 2,431, 1,004 delay cells, 4,565 um of moves,
setup +3.5 ps and hold +5.8 ps after the tree (run 039's B: -173.1 ps), and a global route of the
tree's database with 41.2% usage and no overflow.

In run 039's clone (commit ``b9f5e8e``, the tree and later stages of B's base removed so that the flow
made them again): ``base-sf_bank_b`` routed in 112.7 min, global route 41.27% usage with no overflow,
detailed route to 0 violations. Flow timing of the routed base (``make timing-route-sf_bank_b``):

======  ==========================  ==========  ==========================================
Mode    Setup (SS)                  Hold (FF)   Worst
======  ==========================  ==========  ==========================================
func    -18.2 ps, 10 endpoints      +3.8 ps     ``held_valid_q`` to ``s0_op_q[78]``; the S0
                                                gate's enable -3.3 ps
shift   met                         +15.8 ps
======  ==========================  ==========  ==========================================

Release 1.0's seven B rounds answered a base at -40.2 ps and -16.3 ps with clock moves, hold-cell steps
and named flavour swaps. They are replaced by one round with the settings of release 1.0's third B
round (incremental route, new nets estimated, buffers kept, the scan_out port buffers, the dont-use
list, setup margin 10 ps; commit ``8dee8ac``). Its repair read setup +7.5 ps and hold +5.1 ps with 31
cells changed and 980 nets to route again.

The front end's second round
----------------------------

Run 039's front end failed sign-off's ``electrical`` check: 44 pins over 320 ps at SS, worst 359.3 ps
at the hint entries' clock-gate ``SE`` pins. A probe of its database found the ``scan_en`` tree ten
buffers deep, with one branch (``net3449``) of 87 loads on a BUFx10 (``place3450``). The same sign-off
failed ``port_buffers``: ``scan_out[0]`` and ``[1]`` sat on their chains' last flops, whose outputs
also feed logic, after the restitch by clock leaf.

A second round (``eco:eco2``, ``flow/rounds/sf_frontend.mk``) was previewed twice on copies of run 039's
front end:

1. Port buffers again (``eco_port_buffers.tcl``) and a slew repair with no margin, no setup or hold
   repair: 3 cells changed, 38 nets routed again with no violation. Sign-off (``--only`` the layout
   and timing groups): 9 pins still over at SS (329.1 ps, on ``net2929``, 37 loads on a BUFx6f), which
   the resizer did not see because it judges a net's slew at its driver; and setup -0.2 ps on
   ``bank_rsp_data[31]``, where the round's source read +0.9 ps.
2. Also a buffer before every load over 300 ps (``SF_ECO_LOAD_SLEW=300``: ``_04392_``, ``net2929`` and
   ``net3449``) and setup repair to 5 ps: 24 cells changed, 738 nets routed again, flow setup +5.0 ps
   and hold +4.5 ps before routing.

The second form is the round (commit ``c5b8a04``). In run 039's clone it ran in 40.8 min and routed
with 0 violations. Its sign-off passed every item of ``electrical`` and failed only on the pending row
that no longer matched anything (``sf_frontend:electrical``), which was then removed (``fd5c456``).

Sign-off
--------

Each with ``signoff run signoff/LEVEL.toml -j 4 --record`` (the command that ``make signoff`` gives),
in run 039's clone:

===============  =================  =========  =========  ======================  ===========  ========
Level            Verdict            Setup SS   Hold FF    Port registers          IR drop      Database
===============  =================  =========  =========  ======================  ===========  ========
``sf_frontend``  SIGNOFF PASS (26)  +0.43 ps   +6.71 ps   29.4 ps (FF)            0.49% (VSS)  ``eco2``
``sf_bank``      SIGNOFF PASS (27)  +6.80 ps   +13.56 ps  31.8 ps (SS)            0.84% (VDD)  ``eco5``
===============  =================  =========  =========  ======================  ===========  ========

The front end's worst setup path is an input port from the banks (``bank_rsp_data[26]``); its worst
hold is another (``bank_snp_data[37]``). Mutants: the bank 26 of 30 and 20 of 20 (its four survivors
are the macro-enable, S2-gate and hit-presence terms that the README argues equivalent), the front end
27 of 30 and 19 of 20 (the read pointer and the mark argued equivalent in the README, and the two open
survivors ``sf_fe_ingress.sv:399`` and ``:288``). The bank's netlist is the preview's of run 039,
whose timing checks had passed.

Both runs wrote their figures to the clone's ``runs/signoff.csv``. The clone's file was reset to
``main``'s before a later pull, after the bank's rows had been copied but not the front end's; the
front end's 18 rows in ``main`` were written from that run's ``report.json`` (the same values,
formatted as ``--record`` writes them).

Revision B's round
------------------

The first form of B's round, on an incremental route, stopped on pins without access (DRT-1231) three
times (``u_request_queue.g_entry[5].data_q[58]/SE``, ``hint_in_data_q[22]/SE``,
``u_park_buffer.g_entry[2].line_q[8]/D``), and the fourth detailed route stayed at 5,176 violations,
mostly shorts and end-of-line spacing on M2 to M5, through 64 iterations. It was stopped. The round now
routes every net again from a fresh global route, as release 1.0's first B round did (commit
``19e09f3``). It ran in 83.6 min and routed with 0 violations. Its repair had estimated setup +7.5 ps
and hold +5.1 ps; the routed bank reads (``make timing-eco-sf_bank_b``):

======  ==========================================  =============================
Mode    Setup (SS)                                  Hold (FF)
======  ==========================================  =============================
func    -18.9 ps, 34 endpoints (the S0 gate's       -15.7 ps, 2 endpoints
        enable, ``s0_op_q[12]``, ``[54]`` to
        ``[59]``)
shift   met                                         +16.5 ps
======  ==========================================  =============================

So the paths from ``held_valid_q`` through the S0 gate's enable that the base missed are missed again
after the whole bank is routed anew: B's bank needs a second round, on the first round's own
extracted parasitics. Its sign-off on this database (started 05:25 UTC) fails, as seen in its log at
05:37 UTC, on ``slack`` (setup -18.9 ps on 34 endpoints, ``write_way_q[2]`` to the S0 gate's enable;
hold -15.7 ps at FF on 2 write-data pins of ``u_tag_high``) and ``electrical`` (71 pins over 320 ps at
SS, worst 357.8 ps at ``_31953_/B1``); the rest of its checks had not reported then.

The top
-------

``make final-top`` in the clone wrote the partitions' views (12.5 min), built the top's tree and routed
it (16.6 min), and went on through its rounds: its routed base read setup -12.7 ps and hold -54.9 ps
(899 endpoints) in the first round's timing, and that round's routed database -11.3 ps and +1.2 ps.
The seventh round started at 05:24 UTC. The top's nine rounds were written for release 1.0's
partitions.

Tool rows
---------

``macro_power`` tried again with signoff 1.6d on the repaired bank's first round (``--only ir``,
``power.macro_mw`` -0.606 and -2.106 mW): ``power.macro_mw: fakeram_256x128 must be a macro of the
layout, with a power above zero``. The row stays.
