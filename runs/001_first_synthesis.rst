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

The bank is 47 cells short of its planned 20,000. One request-queue entry
holds a 62-bit lane word, so moving the depth by four entries moves the
bank by several hundred cells, and depth 8 stays nearest the plan. The
depth is therefore kept at 8. The testbench's depth study
(``make depths``) gives the sustained rate at depths 4 and 12 as well.

The front end is 1,523 cells above its planned 18,000. Its flop count is
set by the 12 and 6 ingress entries, the 48 result FIFO entries and the
registered compare matrices, none of which can shrink without losing
function, so the planned size in the specification is corrected instead.

Source: ``build/flow/<level>/reports/asap7/<level>/base/synth_stat.txt``
of the flow run described in run 002.
