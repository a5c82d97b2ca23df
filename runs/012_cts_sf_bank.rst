Clock tree of the bank with the three fixes
===========================================

The flow now estimates clock wires on M5 (``SF_CLOCK_LAYER``), gives each macro a clock
buffer of its own beside its clock pin on the tap of the free tree that lands 50 ps ahead of
the mean register arrival (``flow/scripts/cts_macro_clocks.tcl``), and reads the constraints
again with ``clock_tree_built`` set before repair, so that port delays count from the mean
register arrival. The builder's own balance of gated against free branches is kept.

::

   Register clock arrival 321.5 ps, macro target 271.5 ps
   Macro u_tag_low.u_macro clocked from delaynet_6_clk at 273.0 ps
   registers 3096: insertion delay 324.0 ps (min 296.7, max 347.4), skew 50.7 ps
   Before repair: setup WNS -36.6 ps, hold WNS -55.3 ps, 34 setup and 628 hold endpoints
   [INFO RSZ-0046] Found 1910 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2977 hold buffers.
   After repair: setup WNS -12.8 ps, hold WNS 14.3 ps, 2 setup and 0 hold endpoints

The worst setup path before repair ran from ``write_way_q[5]`` to the enable of
``u_held_gate``: a clock gate's clock pin arrives about 100 ps ahead of the registers, so
each enable path has that much less of the cycle. Most hold endpoints are scan inputs and lane
inputs, which must hold by 15 ps of margin against a port that may change at the mean
arrival. Hold repair with plain buffers took 2,977 cells. Run 014 frees the kit's delay cells
for it.

.. list-table:: Bank, SS
   :header-rows: 1

   * - Run
     - Skew (ps)
     - Insertion (ps)
     - Setup WNS before / after repair (ps)
     - Hold WNS after repair (ps)
     - Hold cells
   * - stock (011)
     - 104.7
     - 365.6
     - -284.9 / stopped (RSZ-0060)
     - not reached
     - 4,459
   * - this run
     - 50.7
     - 324.0
     - -36.6 / -12.8
     - 14.3
     - 2,977
