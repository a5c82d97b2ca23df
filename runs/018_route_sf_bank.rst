Routing and first sign-off run of the bank
==========================================

The bank was routed from the tree database of run 015 with ``make route-sf_bank``, finished
and streamed with ``make finish-sf_bank``, timed per mode on the extracted parasitics with
``make timing-route-sf_bank``, and then judged once in full with ``make signoff-route-sf_bank``.
Signals route on M2 to M6 and clocks on M4 to M6, the layers that the tree's wire estimate
assumed (``flow/scripts/route_layers.tcl``). Filler and decap cells are placed before the
detailed router runs (``flow/scripts/route_fill.tcl``), so that the router sees their M1.

Global and detailed route
-------------------------

Global routing needed its extra rip-up iterations but ended clean, so there was nothing to fix
before detailed routing::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   congestion-5.rpt: 66 overflowing gcell edges, all vertical
   congestion-10.rpt: 3
   Total            899772        332435           36.95%             0 /  0 /  0

The overflow at iteration 5 lay in the 10 um pin channel between the presence macros
(``u_presence_high.rdata`` among the nets) and along the lower edge of the macro row at
y = 45 um, where the macro pin nets turn down into the logic band. M3 is the busiest layer
(65% of its derated tracks in the final global route). Repair on global-route parasitics took setup from -81.9 ps over
194 endpoints to +0.3 ps with 72 resizes and 3 buffers. Hold took 2 buffers and ended at
6.7 ps, short of the 15 ps margin (RSZ-0064). Antenna checks found nothing, since the
kit has no antenna rules.

Detailed routing took 61 minutes on four threads and peaked at 16 GB, most of it in the first
three iterations (12, 16 and 12 minutes) and in stubborn-tile passes for the last ten markers
(eight M5 spacing markers)::

   iteration 0: 8678, 1: 1344, 2: 1154, 3: 46, then 10, 10, 4, 1, 0
   [INFO DRT-0198] Complete detail routing.

Sign-off
--------

The whole run took 11 minutes, the longest checks being mutants (11 minutes), drc (10) and
gatesim (9), which ran side by side. It ended ``SIGNOFF FAIL``. Placement, grid, macros,
routing (0 markers), lvs, drc (12,915 stock markers in 14 rules, none judged), ir (0.89%),
power, crossings, bench, coverage, mutants, sdc, constrained and exceptions passed.

.. list-table:: Failing checks
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup/func/SS -28.7 ps, 7 of 6,814 endpoints, -58.2 ps in all
     - ``write_way_q[2]`` to ``s2_match_q[2]``, the S1 overlay of the S2 row: the way select
       reaches 37 loads through placement buffers, and the stages around them take 120 ps and
       139 ps
   * - electrical
     - slew at SS 332.9 ps against 320 on ``_23101_/A``, 7 pins in each mode
     - an AO21x1 drives ``u_presence_low.wdata[1]`` into the pin channel; repair at global
       route saw the shorter estimated wire
   * - clocks
     - clock pin slew at TT 100.2 ps against 60, 3 of 3,096 pins (``event_pulse[2]``)
     - leaf net ``clknet_4_15__leaf_clk_regs`` reaches port registers strung along the edge
   * - structure
     - constant ``event_pulse[5:3]``, unread ``cfg_policy[2]`` and ``hint_data[0]``
     - revision A by design, not yet listed under ``[[allow]]``
   * - equiv, rtl
     - every register's next state differs, ``scan_out[1:0]`` differ
     - the scan flops and chains added by the flow are not listed under ``[[inserted]]``
   * - gatesim
     - 0 of 18 runs pass, on the synthesized and the final netlist alike
     - the bank netlist answers a request while its line's BackInvalidate is outstanding,
       from cycle 331 (12 cycles after the slice is ready) in every test and every start
   * - record
     - error
     - ``runs/signoff.csv`` has no row for ``sf_bank``

.. list-table:: Bank, routed (flow figures from ``6_final_timing_*.txt``)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - tree (015)
     - -2.8
     - -5.3
     - 14.3
     -
     -
     - 3,170
   * - routed, func
     - -28.7
     - -80.2
     - 7.8
     - 0
     - 0
     - 3,194
   * - routed, shift
     - 3,639.6
     - 0.0
     - 16.0
     - 0
     - 0
     - 3,194

The flow's routed setup slack equals sign-off's to the tenth of a ps, with the parasitics read
into each corner. The flow counts 15 failing endpoints (-80.2 ps) where sign-off counts 7
(-58.2 ps), and that difference was not looked into. The gatesim failure already shows on the synthesized
netlist, so it is not a routing fault. It was not diagnosed further here, and the equivalence
proofs cannot point at it until the scan insertion is listed. The macro figures rest on
typical-only views and are estimates.

After this run, the revision B pins that revision A leaves idle were listed
under ``[[allow]]`` and the scan ports under ``[[inserted]]`` in
``signoff/sf_bank.toml``. On the same routed bank, ``--only structure,equiv``
and ``--only rtl`` then passed (rtl rests 5 of 10,036 compare points on
20,000 random cycles).
