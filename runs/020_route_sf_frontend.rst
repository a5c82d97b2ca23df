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
     - see runs.csv

The first round's misses are all on long output and lane wires that the incremental route
took round the wires it kept, well past the estimate that the repair saw. The front end stands
at 70% after its hold cells, so there is little room for such detours. The second round
repairs on the first round's own extracted parasitics.
