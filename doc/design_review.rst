Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. Each finding below comes with
the case that fails, and the plan was changed as the fix says. The design as
changed was then reviewed again in the same way, and those cases follow in
`Second review`_. The protocol models then found three more cases, listed in
`Protocol model findings`_. The runs named are the testbench runs
(``+test=...``), the runs of ``make model`` (named as in the protocol model
description), placed timing and the four-state reset simulation.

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
     - ``+test=parking`` and ``+test=parking_traffic`` (revision B),
       ``make model`` (``pipeline``, ``pipeline_park_older_fill``)
   * - R2
     - Hint credits return to the mesh stop, so a core cannot keep its
       ``CleanEvict`` ahead of its re-read, and the late hint clears the bit
       of a core that holds the line.
     - serious
     - The mesh keeps each core's order, the front end holds the request
       behind the hint, both lanes have equal latency, and the bank keeps a
       request behind an older hint to its line.
     - ``+test=random``, ``make model`` (``messages``,
       ``messages_core_order``)
   * - R3
     - An operation reads its set before the operation ahead writes it and
       acts on a stale tag, sharer count or victim.
     - serious
     - S1 replaces the whole row with the row held in the S2 register when
       the sets match.
     - ``+test=directed``, ``make model`` (``pipeline_bypass``)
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
       credit right after S2.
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
     - ``+test=resets`` and ``make fourstate-gates``, which both fail with
       the forced enables removed (``tests/cases/no_forced_gate_enables.patch``).
       Without them the sweep writes the bank's last S3 row into every set,
       and the event counters keep their counts. ``make gated-resets`` lists the
       flops with a reset value behind a clock gate in the synthesized
       netlists, 686 in the bank (S3 row and output registers), none in the
       front end and 480 in the top (event counters), each behind a gate
       that its reset forces open.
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
     - placed timing of ``sf_bank_b``
   * - R15
     - The register-to-register budget left out part of the derate.
     - minor
     - Budget about 720 ps.
     - placed timing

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
     - Cores acknowledge each ``BackInvalidate`` with a ``BackInvAck`` on
       the hint link. A back-invalidation table holds a request to the line
       until every snooped core has acknowledged.
     - fixed
     - ``+test=directed``, ``+test=stress``, ``make model``
       (``messages_backinv_hold``)
   * - 2
     - The age of a ``CleanEvict`` and a re-read from the same core that
       arrive in the same cycle is undefined.
     - serious
     - The hint counts as older, for the hold and for the ``fill_pending``
       mark.
     - fixed
     - ``+test=directed``, ``make model`` (``messages``, ``pipeline``)
   * - 3
     - Revision B can park a ``CleanEvict`` whose fill has finished and apply
       it to a later fill.
     - serious
     - The front end holds a request while a hint that it marked
       ``fill_pending`` waits, so the hint reaches the bank no later than its
       fill (row M3). Revision B parks a missing ``fill_pending`` hint and
       applies it with that fill, with the bank's hold behind a queued
       ``fill_pending`` hint kept as a second guard.
     - fixed at the cause in the front end, parking rule specified for the
       revision B patch
     - ``+test=parking`` (revision B), ``make model``
       (``pipeline_front_end_hold``, ``pipeline_fill_pending_holds``)
   * - 4
     - A register write can take the old address or data, because the
       request can cross before them.
     - serious
     - Register each ``csr_*`` input on ``clk_csr``, load the address and
       data one ``clk_csr`` edge after the registered request, and constrain
       their paths into ``clk`` by a maximum delay below the request
       synchronizer's least latency.
     - fixed
     - ``+test=csr``, placed timing
   * - 5
     - The outcome of a tag parity error is undefined.
     - minor
     - A bad-parity way does not match and is not a victim, and any request
       that misses in its set changes nothing and gets a counted ``Error``.
     - fixed
     - ``make unit`` (bank-level test that corrupts a stored tag, since the
       pins cannot reach a parity error)

Protocol model findings
-----------------------

Each case below is the counterexample of a ``make model`` run with one rule
switched off. M1 and M3 led to new rules of the design, and M2 was already
met by the bank's timing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 12 15

   * -
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - M1
     - Core A's ``RdShared`` L is granted and B's miss then evicts L. The
       ``BackInvalidate`` L reaches A ahead of its grant, A answers holding
       nothing, and then installs L with no presence bit.
     - serious
     - Each bank's snoops and responses leave in the order the bank
       produced them, and the mesh delivers each core's snoops and
       responses in the order the slice sent them (an obligation in the
       integration notes).
     - fixed in the front end, the mesh obligation needs the agreement of
       the core and mesh teams
     - ``+test=random``, ``+test=stress``, ``make model``
       (``messages_output_order``)
   * - M2
     - A request is held at S1 in the cycle in which another request to the
       same line issues. The second is held as well and overwrites the held
       slot, so the first is never answered.
     - serious
     - No request issues in the slot in which a request is held.
     - met, because the hold is decided in S1 and that issue slot issues no
       request
     - ``+test=stress``, ``make model`` (``pipeline_hold_stall``)
   * - M3
     - The front end marks A's ``CleanEvict`` L ``fill_pending``, but A's
       fill leaves first and finishes. L is evicted, the hint misses and is
       parked on its mark, and A's next fill of L applies it and clears A's
       bit while A holds L. The bank's hold behind a queued
       ``fill_pending`` hint cannot act, because the hint is still in the
       front end.
     - serious
     - The front end holds a request while a hint that it marked
       ``fill_pending`` waits in the hint buffer. This closes case 3 without
       a change to the front end in revision B.
     - fixed
     - ``+test=parking`` (revision B), ``make model``
       (``pipeline_front_end_hold``, ``pipeline_fill_pending_holds``)

Revision B testbench cases
--------------------------

Revision B's testbench is a patch on revision A's (``eco/rev_b_tb.patch``),
which ``make rev-b`` applies to the copy in ``build/rev_b``. Its reference
model parks, applies and empties hints as the specification's Revision B
section states. Two runs of its own, ``+test=parking`` and
``+test=parking_traffic``, hold the cases below, and the workload runs with
``park_enable`` set. The same bench compiled with ``SF_REVISION_A`` holds the
cases to revision A's rules and passes on revision A's RTL, which shows that
each case reaches the bank in the order it intends. Run with revision B's
rules on revision A's RTL, the cases marked as failing there do fail, because
revision A drops the hints.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Case
     - Run
     - On revision A's RTL
   * - A missing ``CleanEvict`` or ``LruHint`` is parked on its own fill,
       which waits in the front end (the hint is marked ``fill_pending``) or
       in the bank's request queue, and applies with that fill, in every
       bank. The next fill's victim and a ``RdUnique`` show the result.
     - ``parking``
     - fails, with a different victim and snoop, and ``hint_dropped`` in
       place of ``hint_parked`` and ``park_applied``
   * - A hint is parked on a fill in the held slot, or on a fill queued
       ahead of its hold, whose held pass neither applies nor frees it.
     - ``parking``
     - fails
   * - Two ``LruHint`` entries on one fill apply in the order parked.
     - ``parking``
     - fails
   * - In every bank, sixteen fills each take eight or more ``LruHint``
       entries of their core, so that replacement puts the youngest in each
       entry in turn. Two later victims show that the fill takes exactly the
       youngest position.
     - ``parking``
     - fails, with other victims
   * - Ten hints are parked in one bank. The two oldest are replaced and
       counted, and the other eight apply.
     - ``parking``
     - fails
   * - ``park_enable`` is cleared with three hints parked. None of them
       applies, two later hints are dropped and counted, and parking works
       again once the bit is set.
     - ``parking``
     - fails
   * - ``park_enable`` is cleared and set again in mid-traffic. No hint is
       parked or applied while it is clear, and hints are dropped.
     - ``parking_traffic``
     - fails, since no hint is parked
   * - R1. A ``CleanEvict`` of a line that was evicted before the hint
       arrived is dropped, whether the core reads the line again later or
       right behind the hint, and with the ``BackInvAck`` early or late
       (``pipeline_park_older_fill``).
     - ``parking``, ``parking_traffic``
     - passes, as it must
   * - R1 with the re-read queued in the bank behind its ``CleanEvict``
       while requests are held, in every pair of request-queue and
       hint-queue slots and in every bank. Every ``CleanEvict`` is dropped.
     - ``parking``
     - passes, as it must
   * - A ``CleanEvict`` of a line that is gone from the filter arrives
       while an older ``Evict`` of its core for the line waits in the front
       end. An ``Evict`` is not the hint's own fill, so the hint is dropped,
       and the core's later fill of the line keeps its bit.
     - ``parking``
     - passes, as it must
   * - A ``CleanEvict`` arrives while another core's fills of its line wait
       in all eight slots of the bank's request queue. It is dropped, and its
       core keeps its bit when it reads the line.
     - ``parking``
     - passes, as it must
   * - Second review case 3. A ``fill_pending`` ``CleanEvict`` waits in the
       front end's hint buffer behind 0 to 12 hints while its fill and a
       second fill wait. It applies with its own fill, and the core's later
       fill of the line keeps its presence bit.
     - ``parking``
     - fails, with a victim for the second fill
   * - A hint right behind its fill, in 16 phases of the bank's arbiter, is
       either applied after the fill or parked and applied with it. The
       core's next read of the line keeps its bit
       (``pipeline_park_correction``).
     - ``parking``
     - fails where the hint goes first, in 7 of the 16 phases
   * - ``rst_n`` alone, at six points while parked hints drain, then a
       register write and a request in the first cycle that each can take.
       No hint from before the reset applies.
     - ``parking``
     - passes, as it must
   * - ``rst_n`` alone in mid-traffic with parking enabled clears the
       counters and the buffers.
     - ``parking_traffic``
     - passes, as it must
   * - The ``ID`` register reads 0x5F51_000B.
     - ``csr``
     - fails
   * - Sustained rate with ``park_enable`` set, under revision A's figure
       names.
     - ``workload``
     - passes
   * - Random ``park_enable`` writes under stress. No bank counts more
       hints replaced and applied than parked.
     - ``stress``
     - passes
