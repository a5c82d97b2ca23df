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
