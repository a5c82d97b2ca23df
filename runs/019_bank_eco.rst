Bank gate-level simulation and ECO on the routed bank
=====================================================

Gate-level simulation
---------------------

In run 018 every gate-level run failed while the RTL passed. The same bench compiled on the RTL
with ``+verilator+rand+reset+1`` failed the same way, so the netlist was not the cause. The
bank's outputs were identical cycle by cycle between the zero and the random start. A print in a
copy of the bench showed the check reading a back-invalidation record that no snoop had made::

   DBG rec key 00000000 la 7fffffffff waiting ffffffff
   BENCH FAIL cycle 347: response of core 0 tag 2761d for line 02ac0ccc0d left after the line's BackInvalidate, before its acks

Verilator evaluated both sides of ``backinv_at_pins.exists(k) && backinv[backinv_at_pins[k]]``,
and a read of an associative array inserts the key, here with a random record. Three more faults
of the bench showed once that was mended: the design's assertions and the ``csr_ack`` check
judged registers before the power-up reset reached them (the first ``clk_csr`` edge of a random
start does not clear ``ack_q`` in Verilator), and the step that raised ``scan_en`` on an idle
slice expected no change, which a full-scan netlist cannot give. The bench now reads each
associative array under its own ``exists()``, turns the design's assertions on after the
power-up reset, and in that step shifts the chains and then resets both domains. Gate-level
simulation then passed 18 of 18 runs on the synthesized and routed bank netlists (commit
``c93e6cf``). The RTL was not changed.

ECO rounds
----------

``make eco-sf_bank`` reads the routed database with its extracted parasitics and repairs what
they show (``flow/scripts/eco.tcl``, ``eco_route.tcl``). The clock leaf
``clknet_4_15__leaf_clk_regs`` gave 103 ps at the three ``event_pulse`` registers from a
``BUFx24`` already, so a ``BUFx12f`` halfway along the wire now drives them. Only new and changed
cells are legalized, and their nets and those of the cells beside them are routed again. The
first incremental route stopped at DRT-1231 on a scan input next to a moved cell; with the
neighbours' nets included it ran clean.

.. list-table:: Bank after each ECO (sign-off figures at SS unless stated)
   :header-rows: 1

   * - Round
     - Margins (setup, slew, hold)
     - Changed cells, rerouted nets
     - Setup
     - Slew over 320 ps
     - Clock-pin slew at TT
   * - routed (run 018)
     -
     -
     - -28.7 ps, 7 endpoints
     - 7 pins, 332.9 ps
     - 100.2 ps, 3 pins
   * - 1, margins of 10
     - 10 ps, 10%, 15 ps
     - 135, about 4,000
     - -3.7 ps, 2 endpoints; hold -0.004 ps at FF
     - 2 pins, 347.8 ps
     - met
   * - 1, margins of 25
     - 25 ps, 25%, 20 ps
     - 1,022, 13,614
     - -57.6 ps, 6 endpoints (``s2_match_q[4]`` to ``snp_data[42]``)
     - 2 pins, 321.9 ps
     - met
   * - 2, on round 1's parasitics
     - 25 ps, 25%, 20 ps
     - 140, 3,493
     - +22.4 ps; hold +17.8 ps
     - met
     - met

The flow read +10.0 and +14.2 ps after repair in the first two rows, and sign-off -3.7 and
-57.6 ps. The difference is in the rerouted nets: the router keeps the other wires, and a net
that had to go round them came out longer than the estimate that the repair saw, for example
the buffered net through ``wire5142`` to ``snp_data[42]``. The second round starts from the first
round's own extracted parasitics, so that it sees those wires as they are. It closed the bank:
``SIGNOFF PASS`` on 27 checks, recorded in ``runs/signoff.csv``.

Sign-off run
------------

``signoff run signoff/sf_bank.toml --record`` on the final database, both modes, in short::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  lvs          7 of 7 items passed, 68 s
   PASS  crossings    2 of 2 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   13 of 13 items passed, 130 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  corners      11 of 11 items passed, 130 s
   PASS  routing      6 of 6 items passed, 197 s
   PASS  macros       11 of 11 items passed, 301 s
   PASS  bench        12 of 12 items passed, 353 s
   PASS  power        3 of 3 items passed, 401 s
   PASS  exceptions   3 of 3 items passed, 414 s
   PASS  clocks       10 of 10 items passed, 414 s
   PASS  constrained  19 of 19 items passed, 414 s
   PASS  sdc          20 of 20 items passed, 414 s
   PASS  coverage     7 of 7 items passed, 505 s
   PASS  ir           2 of 2 items passed, 521 s
   PASS  gatesim      18 of 18 items passed, 576 s
   PASS  rtl          7 of 7 items passed, 621 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS sf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
