Clock tree of both partitions with delay cells for hold
=======================================================

Hold repair now runs as a pass of its own, after setup repair, with the HB delay cells freed
(``SF_HOLD_CELLS`` in ``flow/asap7.mk``). Both partitions were rebuilt from their placed
databases with ``make -f flow/flow.mk redo-cts-LEVEL`` and timed per mode with
``make -f flow/flow.mk timing-cts-LEVEL``, scan enable held by case analysis.

::

   sf_frontend: final | 0 | 8 | 0 | +13.3% | 10.268 | 0.000 | u_ingress.bank_hint_data[163]$_DFF_P_/D
   sf_frontend: [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   sf_frontend: After repair: setup WNS -2.7 ps, hold WNS 11.0 ps, 7 setup and 0 hold endpoints
   sf_bank:     final | 0 | 1789 | 0 | +2.2% | 15.008 | 0.000 | s2_presence_q[196]$_DFF_P_/SI
   sf_bank:     After repair: setup WNS -5.3 ps, hold WNS 14.3 ps, 3 setup and 0 hold endpoints

.. list-table:: After repair, functional mode (shift mode in brackets), estimated parasitics
   :header-rows: 1

   * - Level
     - Insertion (ps, SS)
     - Skew (ps, SS)
     - Setup WNS SS (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Cell area (um2)
   * - ``sf_bank``
     - 324.0
     - 50.6
     - -2.8
     - 20.8 (42.4)
     - 14.3 (15.7)
     - 3,170 (2,793 placed)
   * - ``sf_frontend``
     - 262.2
     - 33.9
     - -6.1
     - 25.8 (37.4)
     - 11.0 (15.0)
     - 4,544 (3,707 placed)

Hold is met at both corners in both modes, but the front end's fast-corner hold ends 4 ps
inside the 15 ps margin (RSZ-0064), and its hold cells cost 13% of area: the front end grew
from 3,707 to 4,544 um2 through the tree, the hold cells and the repair. That is the main open
item, together with the enable paths of the clock gates, which keep the remaining setup
misses. The figures rest on placement estimates of the wires and on typical-only macro views,
so they are estimates. Routing, and sign-off with extracted parasitics, were not run.
