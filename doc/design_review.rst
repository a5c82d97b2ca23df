Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. Each finding below comes with
the case that fails, and the plan was changed as the fix says. The design as
changed was then reviewed again in the same way, and those cases follow in
`Second review`_. The runs named are the testbench runs (``+test=...``), the
protocol models (``make model``), the placed timing runs and the four-state
reset simulation.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Revision B parks a ``CleanEvict`` whose entry was evicted while the
       hint was in flight, and applies it to the core's later re-read of the
       line, which clears a live presence bit.
     - serious
     - Park only while the hint's own fill is pending, apply it only with
       that request, drop any other missing hint, and empty the buffer when
       ``park_enable`` is cleared.
     - ``+test=directed`` (revision B), ``make model``
   * - R2
     - Hint credits return to the mesh stop, so a core cannot keep its
       ``CleanEvict`` ahead of its re-read, and the late hint clears the bit
       of a core that holds the line.
     - serious
     - The mesh keeps each core's order, the front end holds the request
       behind the hint, both lanes have equal latency, and the bank keeps a
       request behind an older hint to its line.
     - ``+test=random``, ``make model`` with a run that breaks the rule
   * - R3
     - An operation reads its set before the operation ahead writes it and
       acts on a stale tag, sharer count or victim.
     - serious
     - S1 replaces the whole row with the row held in the S2 register when
       the sets match.
     - ``+test=directed``, ``make model``
   * - R4
     - At queue depth 4, one busy bank stalls in-order dispatch, and random
       addresses fall well short of one request per cycle.
     - serious
     - Dispatch up to two requests a cycle out of order across banks, with
       deeper ingress buffers.
     - ``+test=workload`` at depths 4, 8 and 12, ``+test=stress``
   * - R5
     - Result FIFOs of 2 entries limit a bank to 0.2 requests a cycle against
       the 0.25 it must average.
     - serious
     - Deepen the FIFOs to cover the credit loop and release an unused snoop
       credit at S2.
     - ``+test=stress``
   * - R6
     - ``rst_n`` alone while the mesh holds credits lets flits reach logic in
       reset or leaves the sender with more credits than entries.
     - serious
     - The link partners reset with ``rst_n``, output credits count from zero,
       and input credits return only after the sweep.
     - ``+test=resets``
   * - R7
     - Flops behind a closed clock gate miss the synchronous reset, so a
       response can leave without a request.
     - serious
     - Force the clock gates open during reset, run the sweep on the ungated
       clock, and count the gate latch in the reset length.
     - four-state reset simulation, ``+test=resets``
   * - R8
     - A way mask of all zeros leaves a miss with no legal victim.
     - serious
     - The mask resets to all ones, a write of zero is refused and counted,
       and masked ways still hit.
     - ``+test=csr``
   * - R9
     - The last holder's ``CleanEvict`` leaves a valid entry with no holder,
       which can later send a snoop with an empty mask.
     - minor
     - Make the entry invalid in the same update and send no snoop with an empty
       mask.
     - ``+test=directed``
   * - R10
     - A victim's snoop address lacks the bank bits, which one netlist placed
       four times cannot know.
     - minor
     - The front end fills in ``la[1:0]`` from the lane number.
     - ``+test=directed`` in every bank
   * - R11
     - Configuration registers on ``clk_csr`` let a way-mask change from 0xF0
       to 0x0F reach the banks as 0x00.
     - minor
     - Keep the registers on ``clk`` behind a four-phase handshake.
     - ``+test=csr``
   * - R12
     - Resetting the pass-through flops with ``rst_n`` zeroes the
       neighbour's bus and adds 1,152 reset gates.
     - minor
     - No reset and no clock gate on those flops.
     - ``+test=resets``
   * - R13
     - Counting the ingress buffer, bank queue and result FIFO as full stages
       brings the latency past its limit.
     - minor
     - Each is written and read in the same cycle when empty.
     - ``+test=latency``
   * - R14
     - Revision B's cells fill the band below the bank's macros to about 86%,
       without the macros' hold buffers.
     - minor
     - Put the data registers and hold buffers in the pin channels and give
       the macros an earlier clock tap.
     - placed timing runs of ``sf_bank_b``
   * - R15
     - The register-to-register budget left out part of the derate.
     - minor
     - Budget about 720 ps.
     - placed timing runs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 12 15

   * - 
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 1
     - Core Y holds victim V modified, core Z's miss evicts V, and core X's
       ``RdShared`` V then allocates V without snooping Y, so X reads stale
       data.
     - serious
     - Cores acknowledge each ``BackInvalidate`` on the hint link. A
       back-invalidation table holds a request to the line until every
       snooped core has acknowledged.
     - fixed in the design
     - ``+test=directed``, ``make model``
   * - 2
     - The age of a ``CleanEvict`` and a re-read from the same core that
       arrive in the same cycle is undefined.
     - serious
     - The hint counts as older, for the hold and for the ``fill_pending``
       mark.
     - fixed in the design
     - ``+test=directed``, ``make model``
   * - 3
     - Revision B can park a ``CleanEvict`` whose fill has finished and apply
       it to a later fill.
     - serious
     - The bank holds a request behind any queued ``fill_pending`` hint from
       the same core for the same line, including one that arrives in the
       same cycle.
     - not built yet (revision B), rule in the specification, case in the
       test plan
     - ``+test=directed`` (revision B), ``make model``
   * - 4
     - A register write can take the old address or data, because the
       request can cross before them.
     - serious
     - Register each ``csr_*`` input on ``clk_csr`` before the crossing, and
       constrain the address and data paths below the request synchronizer's
       least latency.
     - fixed in the design
     - ``+test=csr``, placed timing runs
   * - 5
     - The outcome of a tag parity error is undefined.
     - minor
     - A bad-parity way does not match and is not a victim, and a request
       that misses in its set changes nothing and gets a counted ``Error``.
     - specified
     - ``+test=directed``
