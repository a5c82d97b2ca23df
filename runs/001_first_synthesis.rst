First synthesis and the queue depth
===================================

Both partitions were synthesized at 909 ps from the first run, with the
slow corner's Liberty, the LVT, RVT and SLVT flavours, no adder map and
Yosys without ABC (``flow/asap7.mk``). The bank was built with
``BANK_QUEUE_DEPTH`` at 8.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - SLVT share
   * - ``sf_bank``
     - 19,953
     - 3,096
     - 28
     - 2,439 (8,408 with macros)
     - 22.0%
   * - ``sf_frontend``
     - 19,523
     - 6,039
     - 66
     - 3,204
     - 16.2%

The bank is 47 cells short of its planned 20,000. The same synthesis on
copies of the RTL at the other ends of the allowed range gave:

.. list-table::
   :header-rows: 1

   * - ``BANK_QUEUE_DEPTH``
     - Bank cells
     - Off the plan
   * - 4
     - 18,441
     - -1,559
   * - 8
     - 19,953
     - -47
   * - 12
     - 21,212
     - +1,212

Depth 8 is nearest the plan and is kept. The testbench's depth study
(``make depths``) gives the same sustained rate at all three depths.

The front end is 1,523 cells above its planned 18,000. Its flop count is
set by the 12 and 6 ingress entries, the 48 result FIFO entries and the
registered compare matrices, none of which can shrink without losing
function, so the planned size in the specification is corrected instead.

Source: ``build/flow/<level>/reports/asap7/<level>/base/synth_stat.txt``
of the flow run described in run 002.
