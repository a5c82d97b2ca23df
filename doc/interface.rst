Snoop filter slice interface
============================

The slice talks to its mesh stop over four credit links on the core clock: a
request link and a hint link in, and a snoop link and a response link out.
Each request gets one response, and a request that needs a snoop
sends one snoop flit with a mask of the cores to snoop. Configuration and
error counts are reached through a register port on a separate clock. A bus
from the neighbouring L3 data slice passes through the block. Lines map
to banks and sets as the specification gives (section Front end), and the
sizes named in capitals are in its Parameters table.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous assertion
     - core-domain and mesh-link reset, active low
   * - ``clk_csr``
     - in
     - 1
     -
     - register-port clock, asynchronous to ``clk``
   * - ``rst_csr_n``
     - in
     - 1
     - asynchronous assertion
     - register-port reset, active low
   * - ``mesh_req_valid``, ``mesh_req_flit``
     - in
     - 1, 72
     - ``clk``
     - request link
   * - ``mesh_req_credit``
     - out
     - 1
     - ``clk``
     - request credit return
   * - ``mesh_hint_valid``, ``mesh_hint_flit``
     - in
     - 1, 56
     - ``clk``
     - hint link
   * - ``mesh_hint_credit``
     - out
     - 1
     - ``clk``
     - hint credit return
   * - ``mesh_snp_valid``, ``mesh_snp_flit``
     - out
     - 1, 96
     - ``clk``
     - snoop link
   * - ``mesh_snp_credit``
     - in
     - 1
     - ``clk``
     - snoop credit return from the partner
   * - ``mesh_rsp_valid``, ``mesh_rsp_flit``
     - out
     - 1, 32
     - ``clk``
     - response link
   * - ``mesh_rsp_credit``
     - in
     - 1
     - ``clk``
     - response credit return from the partner
   * - ``pt_in``
     - in
     - 576
     - ``clk``
     - pass-through input
   * - ``pt_out``
     - out
     - 576
     - ``clk``
     - ``pt_in`` delayed by two cycles, with no reset
   * - ``csr_req``, ``csr_write``
     - in
     - 1, 1
     - ``clk_csr``
     - access request, 1 for a write
   * - ``csr_addr``
     - in
     - 12
     - ``clk_csr``
     - byte address, bits [1:0] ignored
   * - ``csr_wdata``
     - in
     - 32
     - ``clk_csr``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``clk_csr``
     - access acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``clk_csr``
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - ``clk`` or ``clk_csr``
     - scan chains, tied low in the RTL and stitched after synthesis

Mesh links
----------

A flit moves in a cycle in which its link's valid is high. Each link carries
its flits in order. A credit is a one-cycle pulse that returns one buffer
entry, and pulses in consecutive cycles each count. Outside the minimum
length of ``rst_n``, while the slice's valid on an output link is low, it
drives the flit as zeros.

The slice returns one request credit for each entry of its request ingress
buffer (``REQ_INGRESS_DEPTH``) and one hint credit for each entry of its hint
buffer (``HINT_INGRESS_DEPTH``), as one pulse per cycle after reset (see
`Reset behaviour`_). It then returns one pulse for each flit, one cycle after
the flit is dispatched to its bank. You send a flit only with a credit in
hand. The slice counts the credits that you hold on each input link. A flit
that arrives while you hold none is dropped, returns no credit and is counted
in ``FE_OVERFLOW``, even when a buffer entry is free because its credit is
still on the way back to you. Two such flits in one cycle, one on each input
link, are counted once.

On the snoop and response links the slice starts from zero credits after
``rst_n`` and counts your pulses. It sends a flit only with a credit in hand.

Request flit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [71:70]
     - opcode: 0 ``RdShared``, 1 ``RdUnique``, 2 ``Evict``, 3 reserved
   * - [69:65]
     - source core
   * - [64:47]
     - transaction tag
   * - [46:8]
     - line address ``la[38:0]``
   * - [7:0]
     - reserved, sent as zero and ignored

Hint flit
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [55:54]
     - kind: 0 ``LruHint``, 1 ``CleanEvict``, 2 ``BackInvAck``, 3 reserved
   * - [53:49]
     - source core
   * - [48:10]
     - line address ``la[38:0]``
   * - [9:6]
     - LRU position, 0 most recently used to 15 least (``LruHint`` only)
   * - [5:0]
     - reserved, sent as zero and ignored

Snoop flit
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:94]
     - kind: 0 ``SnpShared`` (the owner downgrades to shared), 1
       ``SnpInvalidate``, 2 ``BackInvalidate`` (a victim), 3 never sent
   * - [93:55]
     - line address ``la[38:0]``
   * - [54:23]
     - core mask, bit c for core c, never zero
   * - [22:18]
     - requester core (for ``BackInvalidate``, the core whose fill evicted the
       line)
   * - [17:0]
     - requester's transaction tag

Response flit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - kind: 0 ``GrantShared``, 1 ``GrantExclusive``, 2 ``EvictAck``, 3
       ``Error``
   * - [29:25]
     - requester core
   * - [24:7]
     - transaction tag
   * - [6:1]
     - snoop count, the number of cores in the mask of the ``SnpShared`` or
       ``SnpInvalidate`` sent for this request (a ``BackInvalidate`` is not
       counted)
   * - [0]
     - victim, 1 when this request's fill evicted a valid entry and sent a
       ``BackInvalidate``

Operations
----------

A request or hint hits when a way of its set has good parity, a valid state
(shared or exclusive) and the line's tag. A request sends at most one snoop.
Its snoop carries the request's line address, core and tag, except a
``BackInvalidate``, which carries the victim's line address with the
requester's core and tag. An ``Error`` response has a snoop count and victim
bit of zero.

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Case
     - Snoop and mask
     - Response
     - Count
     - Victim
     - Entry afterwards
   * - ``RdShared``
     - hit, exclusive, held by another core
     - ``SnpShared`` to that core
     - ``GrantShared``
     - 1
     - 0
     - shared, requester added
   * - ``RdShared``
     - hit, exclusive, held by the requester
     - none
     - ``GrantExclusive``
     - 0
     - 0
     - unchanged
   * - ``RdShared``
     - hit, shared
     - none
     - ``GrantShared``
     - 0
     - 0
     - requester added
   * - ``RdUnique``
     - hit
     - ``SnpInvalidate`` to the holders other than the requester, none if
       there are none
     - ``GrantExclusive``
     - cores in the mask
     - 0
     - exclusive, held by the requester alone
   * - ``RdShared`` or ``RdUnique``
     - miss, victim invalid
     - none
     - ``GrantExclusive``
     - 0
     - 0
     - new entry, exclusive, held by the requester, recency 0
   * - ``RdShared`` or ``RdUnique``
     - miss, victim valid
     - ``BackInvalidate`` to the victim's holders
     - ``GrantExclusive``
     - 0
     - 1
     - as above, in the victim's way
   * - ``Evict``
     - hit
     - none
     - ``EvictAck``
     - 0
     - 0
     - requester removed, invalid if no holder remains
   * - ``Evict``
     - miss
     - none
     - ``EvictAck``
     - 0
     - 0
     - unchanged
   * - any, ``Evict`` included
     - miss in a set with a bad-parity way
     - none
     - ``Error``
     - 0
     - 0
     - unchanged
   * - opcode 3
     -
     - none
     - ``Error``
     - 0
     - 0
     - unchanged
   * - any, opcode 3 included
     - line awaiting back-invalidation acknowledgements, or the victim line of
       the operation just ahead in the bank
     - held, then as above once every snooped core has acknowledged
     -
     -
     -
     -

A hit of a ``RdShared``, ``RdUnique`` or ``Evict`` sets that way's recency to 0. Victim choice is given in
the specification (section Victim choice). A held request is described in the
specification (section Back-invalidation table).

Hints
~~~~~

Hints are not answered and cause no snoop.

.. list-table::
   :header-rows: 1

   * - Hint
     - Case
     - Effect
     - Counted as
   * - ``LruHint``
     - hit, ``lru_hint_enable`` set
     - the way's recency becomes the hint's position
     -
   * - ``CleanEvict``
     - hit, ``clean_evict_enable`` set
     - the core is removed, and the entry is made invalid if no holder
       remains
     -
   * - ``LruHint`` or ``CleanEvict``
     - its enable bit clear when the hint reaches the bank
     - dropped
     -
   * - ``LruHint`` or ``CleanEvict``
     - miss
     - dropped
     - ``hint_dropped``
   * - ``LruHint`` or ``CleanEvict``
     - miss, revision B with ``park_enable`` set and the fill still pending
     - parked, and applied after that core's next request for the line
     - ``hint_parked``, then ``park_applied`` or ``park_replaced``
   * - ``BackInvAck``
     - a back-invalidation of the line awaits acknowledgements
     - one acknowledgement counted in the cycle the hint reaches the bank
     -
   * - ``BackInvAck``
     - no back-invalidation of the line awaits acknowledgements
     - dropped
     - ``hint_dropped``
   * - kind 3
     -
     - dropped
     - ``hint_dropped``

The parking rules are in the specification (section Revision B). Each
operation that reads a set with a bad-parity way is also counted as
``parity_error``, as the specification's Parity section gives.

Ordering
--------

Each link delivers its flits in order, and nothing is ordered between links
except as listed here. A hint and a request that reach the pins in the same
cycle count as the hint first. Your obligations to keep each core's request
and hint flits in order, and to deliver each core's snoops and responses in
the order the slice sent them, are in the integration notes.

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - Two requests to one line, from any cores
     - They take effect in the order they reached the request pins.
   * - Two requests to different lines of one bank
     - They take effect in arrival order, and the second sees each change
       that the first made to a shared set.
   * - Snoops and responses of one bank, on both output links
     - They leave in the order the bank produced them, each in a later cycle
       than the one before it. That is the order in which their requests took
       effect. A ``SnpShared`` or ``SnpInvalidate`` and the response of the
       same request are produced together and leave in either order, in the
       same cycle or not. A ``BackInvalidate`` is produced
       one cycle after the response of the request whose fill evicted its
       line, and leaves after that response.
   * - Requests to different banks
     - Order free. Their snoops and their responses can leave in any order.
   * - ``CleanEvict`` then a request, same core and line
     - The request takes effect after the hint. It reaches the bank after the
       hint, even when both reach the pins in the same cycle.
   * - A request then ``LruHint`` or ``CleanEvict``, same core and line
     - If the request still waits in the front end when the hint arrives,
       the hint is marked ``fill_pending``, the request waits for it, and
       the hint takes effect first. Otherwise the order is free. A
       ``CleanEvict`` that takes effect first removes a holder that the
       request then adds back, or misses and is dropped, so the presence bit
       stays set (an extra snoop later, not a missed one). In revision B with
       ``park_enable`` set, a missing hint whose fill is pending is parked
       and applied after the request. An ``LruHint`` leaves the way's recency
       at 0 if it takes effect first, and at the hint's position otherwise.
   * - ``LruHint`` then a request, same core and line
     - Order free. The way's recency ends either at 0 or at the hint's
       position.
   * - A hint and a request from different cores, same line
     - Order free. The result is that of the order in which they issue in the
       bank.
   * - Two hints to one bank
     - They take effect in the order they reached the hint pins, except that
       a ``BackInvAck`` acts as it reaches the bank, ahead of older hints
       still queued there.
   * - A request to a line whose back-invalidation awaits acknowledgements
     - The request is held until the last ``BackInvAck`` for the line, and
       the later requests to that bank wait behind it. Hints go on.
   * - ``BackInvAck`` then a request for the line from the same core
     - The acknowledgement is counted before the request can take effect.
   * - A hint right behind the fill of its line
     - The hint applies to the new entry.
   * - Requests and hints competing for a bank's pipeline
     - Order free, except that a request does not take effect ahead of an
       older hint to the same line.
   * - A register write and mesh traffic
     - Order free. Each operation uses either the whole old value or the
       whole new value of a register.
   * - Clearing ``park_enable`` and a missing hint
     - Order free. The hint is either dropped and counted, or parked and then
       emptied with the buffer.
   * - A counter's clearing write and an event in the same cycle
     - The event is counted after the clear, so the counter reads 1.

Register port
-------------

An access is a four-phase handshake on ``clk_csr``:

1. You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``,
   and hold them stable while ``csr_req`` is high.
2. The slice performs the access and raises ``csr_ack``. After a read,
   ``csr_rdata`` is valid and held while ``csr_ack`` is high. After a write it
   is zero.
3. You drop ``csr_req``.
4. The slice drops ``csr_ack``, and you may then start the next access.

While the core domain is out of reset and the banks have finished their
sweep, ``csr_ack`` rises within 8 ``clk_csr`` cycles of ``csr_req`` rising and
falls within 8 cycles of ``csr_req`` falling. An access requested while
``rst_n`` is low or the banks sweep is acknowledged within 8 ``clk_csr``
cycles of the slice's first request credit. The pin timing is given in the
integration notes.

Register map
~~~~~~~~~~~~

Addresses are byte addresses of 32-bit registers. An unmapped address,
including the counter slot k = 7 of each bank, reads as zero, ignores a
write, and acknowledges. Bits not listed read as zero and ignore writes, and
only the listed bits of a write are stored. A write to a read-only register
is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - read
     - 0x5F51_000A
     - block identity, revision in [3:0] (0x5F51_000B in revision B)
   * - 0x004
     - ``POLICY``
     - read, write
     - 0x0000_000B
     - [0] ``lru_hint_enable``, [1] ``clean_evict_enable``, [2]
       ``park_enable`` (stored but without effect in revision A), [3]
       ``recency_victim_enable``
   * - 0x008
     - ``STATUS``
     - read
     -
     - [0] all banks have finished their sweep, [4+b] bank b has finished
   * - 0x00C
     - ``MASK_REFUSED``
     - read, write clears
     - 0
     - [15:0] refused way-mask writes, any bank
   * - 0x010 + 4b
     - ``WAY_MASK`` of bank b (0 to 3)
     - read, write
     - 0xFF
     - [7:0], 1 where the way may be chosen as a victim
   * - 0x100 + 0x20b + 4k
     - ``COUNTER`` of bank b, event k (0 to 6)
     - read, write clears
     - 0
     - [15:0] count of the event below
   * - 0x180
     - ``FE_OVERFLOW``
     - read, write clears
     - 0
     - [15:0] flits dropped because they arrived without a credit

A write to ``WAY_MASK`` whose bits [7:0] are all zero is refused. The
register keeps its value and ``MASK_REFUSED`` counts the write. Each count is
16 bits wide and stops at 0xFFFF, and any write to it clears it.

.. list-table::
   :header-rows: 1

   * - k
     - Event
     - Counts
   * - 0
     - ``hint_dropped``
     - a missing hint dropped, a hint of kind 3, or a ``BackInvAck`` that
       matches nothing
   * - 1
     - ``parity_error``
     - an operation that read a set with at least one bad-parity way
   * - 2
     - ``error_response``
     - an ``Error`` response
   * - 3
     - ``hint_parked``
     - a hint parked (revision B)
   * - 4
     - ``park_replaced``
     - a parked hint replaced because the buffer was full (revision B)
   * - 5
     - ``park_applied``
     - a parked hint applied (revision B)
   * - 6
     - ``request_held``
     - a request held behind a back-invalidation, once for each hold

Counters 3 to 5 stay at zero in revision A.

Reset behaviour
---------------

The minimum length of each reset, and what a reset of one domain alone does
to the other, are given in the specification (section Resets). At the ports
you see the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports while in reset
     - Ports after release
   * - ``rst_n``
     - ``mesh_req_credit``, ``mesh_hint_credit``, ``mesh_snp_valid`` and
       ``mesh_rsp_valid`` are low by the end of the minimum length. Flits and
       credit pulses on the mesh inputs are ignored. The register port
       keeps its state, and ``csr_ack`` falls only when ``csr_req`` falls.
     - The first request and hint credits leave between 256 and 300 ``clk``
       cycles after ``rst_n`` rises, one pulse a cycle until all are
       returned. Return no snoop or response credit before the slice's
       first request credit. An access whose acknowledge is already
       crossing when ``rst_n`` falls is acknowledged during the reset, and
       any other pending register access after the banks finish their
       sweep.
   * - ``rst_csr_n``
     - ``csr_ack`` is low by the end of the minimum length. ``csr_req`` is
       ignored.
     - An access that you request, or keep requesting, after ``rst_csr_n``
       rises is performed and acknowledged once the core side has closed the
       access that the reset cut.

No reset affects ``pt_out``. The mesh ports do not react to ``rst_csr_n``,
and ``rst_n`` reaches the register port only through the core side of its
handshake. No valid,
credit or acknowledge output is unknown after the minimum reset length, from
any start state.

Partition ports
---------------

Each partition port is registered inside the partition next to its edge,
except ``clk`` and the scan chain ends. Each front-end-to-bank lane signal,
in both directions, passes one top-level retiming stage, whose valid and
credit bits take the synchronous reset. The top's ``sf_csr`` drives each
bank's way mask and the common policy, and collects the event pulses and
``init_done``.

Bank
~~~~

``sf_bank`` is placed four times with the same netlist and has no
bank-number input.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``scan_en``
     - in
     - 1
     - clock-gate test enable, and macro enables off while high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains
   * - ``req_valid``, ``req_data``
     - in
     - 1, 62
     - request lane
   * - ``req_credit``
     - out
     - 1
     - one pulse for each freed request-queue entry, and
       ``BANK_QUEUE_DEPTH`` pulses after the sweep
   * - ``hint_valid``, ``hint_data``
     - in
     - 1, 49
     - hint lane
   * - ``hint_credit``
     - out
     - 1
     - one pulse for each freed hint-queue entry and for each hint dropped at
       the lane input, and ``HINT_QUEUE_DEPTH`` pulses after the sweep
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 32
     - response lane, a complete response flit
   * - ``rsp_credit``
     - in
     - 1
     - response-lane credit, counted from zero after reset
   * - ``snp_valid``, ``snp_data``
     - out
     - 1, 94
     - snoop lane
   * - ``snp_credit``
     - in
     - 1
     - snoop-lane credit, counted from zero after reset
   * - ``cfg_way_mask``
     - in
     - 8
     - way mask, 1 where the way may be chosen as a victim
   * - ``cfg_policy``
     - in
     - 4
     - the bits of ``POLICY``
   * - ``init_done``
     - out
     - 1
     - high from the end of the sweep until reset
   * - ``event_pulse``
     - out
     - 7
     - bit k pulses for one cycle on event k of the counter table (bits 3 to
       5 low in revision A)

.. list-table:: Request lane (``req_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [61:60]
     - opcode
   * - [59:55]
     - core
   * - [54:37]
     - transaction tag
   * - [36:8]
     - line tag ``la[38:10]``
   * - [7:0]
     - set ``la[9:2]``

.. list-table:: Hint lane (``hint_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [48:47]
     - kind
   * - [46:42]
     - core
   * - [41:13]
     - line tag
   * - [12:5]
     - set
   * - [4:1]
     - LRU position
   * - [0]
     - ``fill_pending``

.. list-table:: Snoop lane (``snp_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - [93:92]
     - kind
   * - [91:63]
     - line tag
   * - [62:55]
     - set
   * - [54:23]
     - core mask
   * - [22:18]
     - requester core
   * - [17:0]
     - transaction tag

The response lane carries the response flit unchanged.

Front end
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - as the bank
     -
     -
   * - ``mesh_*`` ports
     - as the top
     -
     - the four mesh links
   * - ``banks_ready``
     - in
     - 1
     - AND of the four banks' ``init_done``, registered in the top
   * - ``bank_req_valid``, ``bank_req_data``
     - out
     - 4, 4 x 62
     - request lanes, bank b at ``[b*62 +: 62]``
   * - ``bank_req_credit``
     - in
     - 4
     -
   * - ``bank_hint_valid``, ``bank_hint_data``
     - out
     - 4, 4 x 49
     - hint lanes, bank b at ``[b*49 +: 49]``
   * - ``bank_hint_credit``
     - in
     - 4
     -
   * - ``bank_rsp_valid``, ``bank_rsp_data``
     - in
     - 4, 4 x 32
     - response lanes
   * - ``bank_rsp_credit``
     - out
     - 4
     - ``RESULT_FIFO_DEPTH`` pulses right after reset, without waiting for
       ``banks_ready``, then one for each freed entry
   * - ``bank_snp_valid``, ``bank_snp_data``
     - in
     - 4, 4 x 94
     - snoop lanes
   * - ``bank_snp_credit``
     - out
     - 4
     - as ``bank_rsp_credit``
   * - ``event_pulse``
     - out
     - 1
     - a flit arrived without a credit and was dropped

The front end returns mesh credits only once ``banks_ready`` is high. It
fills in ``la[1:0]`` of each snoop from the lane's bank number.
