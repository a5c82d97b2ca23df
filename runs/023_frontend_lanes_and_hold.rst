Front end rebuilt: lane registers and hold cells
================================================

Run 020 left the front end open on output setup (-183.2 ps on six lane ports) and on slew,
and its hold cells had filled it from 57.0% placed to 70.3%, so that a second ECO round could
not converge. Both causes were found in the synthesized netlist and the tree database, and the
front end was rebuilt from synthesis with ``make place-sf_frontend``, ``make
redo-cts-sf_frontend``, ``make route-sf_frontend``, ``make finish-sf_frontend`` and ``make
eco-sf_frontend``, on eight threads.

Merged lane registers
---------------------

The worst output path of run 020 was launched by ``u_ingress.bank_hint_data[194]`` and ended
at ``bank_hint_data[145]``, a port of another lane. Every lane's hint data register loaded
``hint_lane_data_next`` every cycle, so the four lanes always held the same value and Yosys
merged them into one flop per bit, which then drove four lane edges. The new register census
(``make census``, ``doc/own_checks_census.rst``) counts each RTL register's flops in the
netlist::

   sf_frontend (run 020)  u_ingress.bank_hint_data: 49 of 196 flops, 0/0/1/48 per lane  FAIL
   sf_frontend (new)      62/49/1/1 flops in every lane of the four lane registers    PASS

Each hint lane now loads only when it is dispatched (commit ``759dadd``). The census found no
other merge across lanes at any level. It found three merges that join no lanes: the bank's
``event_q[6]`` with ``s2_hold_q``, and nine equal bits of the top's ``u_csr.read_data_q`` and
of its copy ``rdata_q``.

The same commit moves the front end's ``rst_n`` pin to its north edge, where the top's reset
synchronizer sits.

Hold cells
----------

Run 020's final database holds 5,572 hold cells (563.7 um2). Traced to their endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Cells
     - Area (um2)
   * - scan input, from the previous flop of the chain
     - 4,348
     - 441.5
   * - flop D from an input port
     - 988
     - 99.3
   * - flop output feeding both a scan input and logic
     - 136
     - 13.5
   * - other flop D
     - 97
     - 9.1
   * - scan input from ``scan_in``
     - 3
     - 0.3

Chain neighbours were only 1.6 um apart at the median, but the chains had been stitched by
place before the tree, and 4,140 of the 6,037 links joined flops under different clock gates.
On such a link the derates of the two unshared clock paths are not given back, which costs
about 24 ps at FF, so nearly every one needed a cell. ``flow/scripts/scan_restitch_cts.tcl``
now stitches each chain again after the tree, leaf by leaf (``SF_SCAN_RESTITCH_CTS``), which
cut the leaf changes per chain from 2,435 and 2,563 to 264 and 259.

.. list-table:: Front end after the tree, placement estimates
   :header-rows: 1

   * - Build
     - Hold endpoints before repair
     - Hold cells
     - After repair
   * - run 020's order (tree of run 014)
     - 1,630 under 0 ps
     - 5,254
     - setup -2.7 ps, hold +11.0 ps
   * - new RTL, old order
     - 1,539
     - 4,330, stopped at the resizer's limit (RSZ-0060)
     - not reached
   * - new RTL, restitched by leaf
     - 561
     - 1,182
     - setup +3.4 ps, hold +15.0 ps

The 860 or so cells left on port inputs come from the minimum input delay of zero at the mean
clock arrival, which the budgets keep (``doc/budgets.rst``).

Routing
-------

Global routing ended with no overflow, M2 at 58% of its derated tracks. Detailed routing ended
with no marker after its stubborn-tile passes::

   iteration 0: 13,941, 1: 2,731, 2: 2,213, 3: 107, 4: 12, then 12, 1, 1 and 0

The routed front end missed setup by 24.0 ps on 18 endpoints, all inputs from the bank response
and snoop lanes into ``g_bank[0].u_result``, with hold at +7.3 ps.

ECO
---

Three incremental routes of a repair round stopped on pins without access (DRT-1231), so the
front end's ECO (``flow/scripts/eco_vt.tcl``, ``make eco-sf_frontend``) changes no wire. It swaps
cells to a faster threshold-voltage flavour of the same cell, whose layout differs only in its
implant layers. Three versions were run on the same routed database.

The resizer's own swap (``repair_timing -setup -match_cell_footprint`` with every other move
skipped) met setup but took hold to -13.0 ps on 18 endpoints. Undoing the swaps on paths within
3 ps of hold and swapping again gave setup -2.4 ps and hold +3.5 ps, and single swaps then gave
+1.6 ps. Sign-off of that database failed on routing, LVS and parasitics with 110 open nets, and on
hold::

   fail opens: 110 of 22513 nets open: bank_snp_data[48] (hold4179/A on M1 at 48.151 28.422 um
     does not reach port bank_snp_data[48]), ...
   fail hold/func/FF: -0.018473 ns (at least 0), bank_snp_data[48] to g_bank[0].u_result.snp_in[48]$_DFF_P_/D

Two causes were found. The footprint match had traded hold cells (``HB4xp67_ASAP7_75t_R``) for
buffers of the same size (``BUFx4_ASAP7_75t_SL``), whose input pin lies elsewhere in the cell, so
the routed wire no longer reached it and the hold delay was gone. And the ECO had read the SDC
before the parasitics, so the port budgets counted from another register than sign-off's
(``at_mean_arrival`` picks the register nearest the mean arrival), 14 ps earlier at SS.

The ECO now reads the parasitics first and swaps one cell at a time itself, to the next faster
flavour of the same cell, on every path short of its 10 ps setup margin. A swap is kept only where
it improves setup and hold keeps 3 ps, and cells that drive a clock net are left alone. The script
stops with an error if a cell was added, moved or changed in anything but its flavour::

   routed: setup WNS -30.9 ps TNS -287.9 ps (30 endpoints), hold WNS 10.4 ps (0 endpoints)
   Tried 196 swaps and kept 33
   after the swaps: setup WNS 1.8 ps TNS 0.0 ps (0 endpoints), hold WNS 10.4 ps (0 endpoints)

.. list-table:: Front end ECO, flow against sign-off on the same database (SS setup, worst hold)
   :header-rows: 1

   * - Database
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
   * - routed, SDC read before the parasitics
     - -24.0 ps
     - +7.3 ps
     - not run
     - not run
   * - resizer swap, undo, single swaps
     - +1.6 ps
     - +3.5 ps
     - met
     - -18.5 ps (FF), 110 open nets
   * - own swap, parasitics first
     - +1.8 ps
     - +10.4 ps
     - +3.7 ps
     - +10.4 ps (FF)

Sign-off of the final database (``build/signoff/route_sf_frontend``, commit ``6cd6074`` with the
two closed rows taken out of ``signoff/pending``) gives SIGNOFF PASS with 28 checks::

   SIGNOFF PASS sf_frontend: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table:: Front end, run 020 against this run, at sign-off
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 023
   * - Setup WNS, SS
     - -183.2 ps
     - +3.7 ps
   * - Hold WNS, FF
     - +13.3 ps
     - +10.4 ps
   * - Slew and capacitance pins over limit
     - 8 and 2
     - 0 and 0
   * - Final cell area
     - 4,573.5 um2
     - 4,183.4 um2
   * - Final utilization
     - 70.3%
     - 64.7%
   * - Clock insertion (mean, SS), skew
     - 262 ps, 34 ps
     - 241.3 ps, 42.2 ps
   * - IR drop
     - 0.40%
     - 0.53%
   * - Mutants caught
     - 28 of 30
     - 28 of 30, 19 of 20 in control logic

The two surviving mutants are listed in the README.
