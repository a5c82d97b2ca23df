Clock tree of the bank with the stock builder
=============================================

The stock flow builds the tree from the placed bank (``make -f flow/flow.mk redo-cts-sf_bank``)
with the macro clock pins taken off before the builder and hung on the root of the register
tree after it. The tree was judged at the clock tree report, before timing repair, with the
arrival report of ``flow/scripts/cts_report.tcl`` (late rise arrival at SS, derate included).

What the tool said
------------------

::

   [INFO CTS-0011]  Clock net "clk" for macros has 28 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 131 sinks.
   [INFO CTS-0036]  inserted 27 delay buffers
   registers 3096: insertion delay 365.6 ps (min 311.9, max 416.5), skew 104.7 ps
   macro clock pins 5: min 440.1, mean 492.5, max 536.4 ps
   worst slack max -284.9   (register to event_pulse[6], an output port)
   worst slack min -380.9   (1,599 hold endpoints)

Repair then stopped at the resizer's buffer limit (RSZ-0060) with 2,614 hold endpoints left.

Diagnosis
---------

Four causes were found, in order of their effect on the figures.

1. The constraints were not read again after the tree. Port delays therefore counted from the
   ideal clock edge while every register clocked about 366 ps later, so each output port
   missed setup by about that much and each input port missed hold by as much. Most of the
   hold endpoints, and all of the setup failure, came from this.
2. The macro clock pins were joined to the root net of the register tree, 33 to 81 um away.
   Each added 25 fF of pin and a long wire to the root, so the macros clocked 75 to 170 ps
   after the registers and not ahead of them, and the root slowed every free register.
3. The clock wires were estimated at the platform's 51 ohm/um. The builder places the
   branches of each gated tree for that estimate, and a branch buffer that drove 14 leaf
   buffers over 30 um saw 84 ps of wire delay and a slow edge at the far leaves. The spread
   inside the two large gated trees (``s2_clk``, 788 registers, and the write row, 716)
   was 98 and 63 ps.
4. The builder treats the 28 clock gates as macro sinks and balances their clock pins,
   not the registers behind them, against the free registers with delay buffers. That
   balance held to within about 30 ps of the group means once causes 2 and 3 were removed,
   so no trunk of our own was needed.

Trials at the clock tree report
-------------------------------

.. list-table:: Bank, SS, before repair
   :header-rows: 1

   * - Change
     - Skew (ps)
     - Insertion (ps)
     - Macros (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - stock
     - 104.7
     - 365.6
     - 440 to 536
     - -284.9
     - -380.9
   * - clock wires on M5
     - 78.7
     - 322.4
     - 399 to 504
     - port bound
     - port bound
   * - and a macro clock buffer each, on a tap 50 ps ahead
     - 50.7
     - 324.0
     - 273 to 282
     - -253.6
     - -340.1
   * - and the constraints read again after the tree
     - 50.7
     - 324.0
     - 273 to 282
     - -36.6
     - -55.3
   * - cluster size 12, diameter 20 um
     - 64.1
     - 328.7
     - 274 to 288
     - -55.8
     - -59.7
   * - sink clustering levels 2
     - 50.7
     - 324.0
     - 273 to 282
     - -36.6
     - -55.3

Smaller clusters made the leaf level worse and were dropped, and two clustering levels
changed nothing. The first three changes went into the flow (run 012).
