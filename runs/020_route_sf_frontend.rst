Routing and ECO of the front end
================================

The front end was routed from its tree database (run 014) with ``make route-sf_frontend`` on
eight threads, finished with ``make finish-sf_frontend`` and repaired with the ECO rounds of
run 019.

Global routing ended with no overflow after four extra iterations, M2 being the busiest layer
at 58% of its derated tracks. Repair on global-route parasitics took setup from -49.8 ps to
+0.1 ps with 49 resizes. Detailed routing took 63 minutes and ended with no marker::

   iteration 0: 13,229, 1: 2,713, 2: 206, then the stubborn-tile passes to 0

On the extracted parasitics the routed front end read -26.9 ps of setup on 25 endpoints and
+8.1 ps of hold.

.. list-table:: Front end after each ECO round
   :header-rows: 1

   * - Round
     - Changed cells, rerouted nets
     - Flow after repair
     - Sign-off at SS
   * - 1
     - 224, 4,838
     - setup +3.8 ps, hold +10.1 ps
     - output setup -183 ps (``bank_hint_data[145]``), setup -42 ps (``bank_rsp_data[6]``),
       8 pins over the slew limit (650 ps at ``output748/A``), 2 over the capacitance limit
       (33.2 fF at ``wire9080/Y``)
   * - 2
     - 1,229, 15,719
     - setup +1.6 ps, hold +9.0 ps
     - not run: the incremental route still had 16,912 markers after its first iteration when
       it was stopped, and the first round's database is the one signed off

The first round's misses are all on long output and lane wires that the incremental route
took round the wires it kept, well past the estimate that the repair saw. The front end stands
at 70% after its hold cells, so there is little room for such detours. The second round,
on the first round's own extracted parasitics, rerouted 15,719 nets and had not converged when
it was stopped.

Sign-off run
------------

``signoff run signoff/sf_frontend.toml --record`` on the final database, both modes, in short::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 12 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  lvs          7 of 7 items passed, 75 s
   PASS  crossings    2 of 2 items passed, 200 s
   OPEN  electrical   0 of 13 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 239 s
   OPEN  slack        27 of 30 items passed, 239 s
   PASS  corners      11 of 11 items passed, 239 s
   PASS  routing      6 of 6 items passed, 242 s
   PASS  equiv        5 of 5 items passed, 242 s
   PASS  exceptions   3 of 3 items passed, 474 s
   PASS  clocks       10 of 10 items passed, 474 s
   PASS  constrained  19 of 19 items passed, 474 s
   PASS  sdc          20 of 20 items passed, 475 s
   PASS  bench        12 of 12 items passed, 558 s
   PASS  coverage     3 of 3 items passed, 604 s
   PASS  rtl          5 of 5 items passed, 707 s
   PASS  power        3 of 3 items passed, 775 s
   PASS  gatesim      18 of 18 items passed, 852 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  drc          3 of 3 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1003 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

   SIGNOFF OPEN sf_frontend (not signed off): 24 passed; open: slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, recor
