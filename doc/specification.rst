Snoop filter slice specification
================================

The slice is the home-node snoop filter of one of the 32 address slices on a
32-core server die. It records which cores hold each line in their private L2,
so that a request is snooped only to the cores that may hold the line. It
tracks 8 ways by 1,024 sets, spread over four banks of 256 sets. Cores also
send hints, either the estimated LRU position of a line in their L2 or notice
that they dropped a clean line. The recency estimate steers victim choice, and
the clean-eviction notice keeps presence vectors tight.

A front end receives requests and hints from the mesh, hashes each line to a
bank, and merges the banks' snoops and responses back onto the mesh. Each bank
runs one read-modify-write of one set every two cycles. The slice sustains one
request per cycle and one hint every two cycles when addresses are spread over
the banks. What you see at the ports and registers is given in the interface
description, and what the surrounding chip must do is given in the integration
notes.

Two revisions come from one floorplan. Revision A drops a hint that overtook
the fill of its line and finds no entry. Revision B can park such a hint and
apply it with the fill (see `Revision B`_). Revision B is built as a late
change on the frozen revision A. Its RTL and testbench changes are a patch that
the Makefile applies to a copy, and its bank is implemented again inside A's
outline, pins, macro placement and power grid. Revision B belongs to the B0
stepping.

The design is in ASAP7 and is implemented with OpenROAD-flow-scripts.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and instances
     - Planned cells
     - ``cells`` limit
     - Synthesized cells
     - Routing layers
   * - ``sf_bank``
     - ``sf_bank``, placed as ``u_bank0`` to ``u_bank3``
     - 20,000
     - 40,000
     - 19,948 at ``BANK_QUEUE_DEPTH`` 8 (run 019)
     - M1 to M6
   * - ``sf_frontend``
     - ``sf_frontend``, placed as ``u_frontend``
     - 18,000
     - 36,000
     - 19,523 (run 001)
     - M1 to M6
   * - ``sf_slice``
     - ``sf_slice`` (top)
     - 10,000 of its own
     - 20,000
     - 7,988 of its own (run 008)
     - M1 to M7
   * - ``sf_bank_b``
     - ``sf_bank`` of revision B, four instances
     - 21,600
     - 43,200
     - not built
     - M1 to M6
   * - ``sf_slice_b``
     - ``sf_slice`` of revision B
     - 10,000 of its own
     - 20,000
     - not built
     - M1 to M7

The planned counts are estimates, and synthesis settings alone move a count by
about half. The ``cells`` limit of each level in ``signoff/`` is therefore the
specification's ceiling at twice the planned count, and sign-off accepts a
synthesized count of up to 1.5 times that limit. The synthesized counts are
standard cells only, without the SRAM macros and, at the top, without the
partitions. You can recount them from the synthesized netlists
(``1_2_yosys.v``) or from the flow's synthesis report ``synth_stat.txt``,
which lists the 5 macros of the bank and the 5 partition instances of the top
as cells as well (19,953 and 7,993).

Revision B reuses the ``sf_frontend`` views unchanged. Its top keeps revision
A's floorplan, placement and wiring, but not every cell: the ID register's
code (``BLOCK_ID`` in ``sf_pkg``) changes from ``0x5F51_000A`` to
``0x5F51_000B``, so the input of ``u_csr.read_data_q[0]`` takes a functional
ECO in revision B's top: six cells that OR the ID word's decode, while a read
is pending, into that register's input (``flow/scripts/top_b_block_id.tcl``,
and ``scripts/patch_block_id.py`` for the synthesized netlist that sign-off
compares with the RTL). The top contains the
register-port logic ``sf_csr`` (``u_csr``), the four lane retiming stages
``sf_lane_retime`` (``u_retime_bank0`` to ``u_retime_bank3``), the reset
synchronizers and the two pass-through stages ``sf_pipe_stage`` (``u_pt_west``
and ``u_pt_east``). With 20 SRAM macros, the slice has about 108,000 placed
cells in revision A and 114,000 in revision B.

Parameters
----------

The sizes are local parameters of the package ``sf_pkg``. Modules are
instantiated without parameter overrides.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_CORES``
     - 32
     - cores, width of a presence vector and a core mask
   * - ``NUM_BANKS``
     - 4
     -
   * - ``NUM_WAYS``
     - 8
     -
   * - ``SET_BITS``
     - 8
     - 256 sets per bank
   * - ``LA_BITS``
     - 39
     - line address ``la[38:0]``
   * - ``LTAG_BITS``
     - 29
     - line tag ``la[38:10]``
   * - ``TXN_BITS``
     - 18
     - transaction tag
   * - ``BANK_QUEUE_DEPTH``
     - 8
     - request queue entries per bank (see `Open values`_)
   * - ``HINT_QUEUE_DEPTH``
     - 4
     - hint queue entries per bank
   * - ``BACKINV_DEPTH``
     - 12
     - back-invalidation table entries per bank
   * - ``REQ_INGRESS_DEPTH``
     - 12
     - front-end request buffer, and the initial request credits
   * - ``HINT_INGRESS_DEPTH``
     - 6
     - front-end hint buffer, and the initial hint credits
   * - ``RESULT_FIFO_DEPTH``
     - 6
     - front-end result FIFO per lane and bank

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period in constraints
     - Reaches
   * - core
     - ``clk``
     - 1,100 MHz
     - 909 ps
     - every level
   * - register port
     - ``clk_csr``
     - up to 200 MHz, asynchronous to ``clk``
     - 5,000 ps
     - top only
   * - scan shift
     - ``clk`` and ``clk_csr``
     - 100 MHz
     - 10,000 ps
     - every level, mode ``shift``

The modes are ``func`` and ``shift``. Clock uncertainty is 27 ps for setup and
8 ps for hold in both. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% on-chip variation. In ``shift`` the tester drives both clock
ports, each scan chain stays inside one clock domain, and the two clocks are
not timed against each other.

The configuration and status registers are on ``clk``. The only crossing
between the clocks is the register port, described in `Register-port
crossing`_.

Resets
------

``rst_n`` resets the core domain and the four mesh links, whose partners are
reset with it. ``rst_csr_n`` resets the register-port domain. Both are active
low. Each is asserted asynchronously and released through a two-stage
synchronizer on its clock (``sf_reset_sync``). All other flops take the
synchronized reset synchronously, because the kit's scan flops have no
asynchronous reset. While a domain's synchronized reset is asserted, the
clock gates of that domain are forced open, so that gated flops see the reset at
a clock edge. The 1,152 pass-through flops have no reset and no clock gate and
keep passing data during any reset. With ``test_mode`` high the synchronizers
are bypassed and each reset pin acts directly.

After ``rst_n`` releases, each bank clears its 256 sets with one write per
cycle. Its ``init_done`` rises 257 cycles after the bank's own reset ends, and
the bank then returns its initial lane credits (``BANK_QUEUE_DEPTH`` request
and ``HINT_QUEUE_DEPTH`` hint credits) as one pulse per cycle. The front end
returns its first mesh credits, and the register port acknowledges, only when
all four banks have finished. No port therefore accepts a transfer while the
logic behind it is in reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must clear
   * - ``rst_n``
     - 8 cycles of ``clk``
     - the partition and top reset registers, the clock-gate latches and the
       gated flops behind them, the lane retiming flops, and the core side of
       the register-port handshake
   * - ``rst_csr_n``
     - 4 cycles of ``clk_csr``
     - the register-port input and output registers, and the core side of
       the handshake through the falling request

The reset reaches the deepest core-domain flop in four ``clk`` edges. The
synchronizer output asserts at once, the reset register at the partition edge
takes it at the first edge, the forced clock-gate enable passes the gate latch
for the second, the gated flop resets at the third, and a lane retiming stage
on the way adds at most one more. The minimum is twice that count.

In the register-port domain the input and output flops reset at the first
``clk_csr`` edge. The registered request then falls, and the core side drops
its acknowledge within about three ``clk`` cycles. The acknowledge
synchronizer has no reset, so that the port waits until the core side has
closed a cut access, and it samples the dropped acknowledge within two more
``clk_csr`` edges. The two-stage release of the reset keeps a new access from
starting before then. Two edges suffice and the minimum is twice that.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Either reset can be asserted alone at any time, including in mid-traffic and
in any cycle of a register access.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Core domain
     - Register-port domain
   * - ``rst_n``
     - Everything is cleared: the filter contents (by the sweep after
       release), queues, buffers, the back-invalidation tables, the parking
       buffers, the configuration registers and the counters. The mesh links
       restart their credits. The pass-through keeps running.
     - Keeps its state, and ``csr_ack`` falls only when ``csr_req`` falls.
       An access whose acknowledge is already crossing when ``rst_n`` falls
       is acknowledged during the reset. Any other access in progress is
       acknowledged after the banks have finished their sweep and is
       performed then, a second time if it had been performed before the
       reset, so a write may take effect twice and a read returns either the
       value from before the reset or the reset value.
   * - ``rst_csr_n``
     - Keeps running with its registers and filter contents unchanged. The
       access that was under way is abandoned, and a write lands either
       completely or not at all.
     - Cleared. ``csr_ack`` falls. The next access waits until the core side
       has closed the abandoned one. If ``csr_req`` is still high when the
       reset ends, the access is then performed, perhaps again, and
       acknowledged.

The port sequences that follow each reset are given in the interface
description (section Reset behaviour).

Front end
---------

The front end (``sf_frontend``) owns the mesh links. It buffers request and
hint flits in ingress buffers of ``REQ_INGRESS_DEPTH`` and
``HINT_INGRESS_DEPTH`` entries and returns a credit for each entry it
dispatches. An arriving flit skips its buffer, and can be dispatched in the
cycle it arrives, only when that whole buffer is empty.

Each line maps to a bank by an XOR fold of the address bits above the set
index:

* bank = ``la[1:0] ^ la[11:10] ^ la[21:20] ^ la[31:30]``
* set = ``la[9:2]``
* line tag = ``la[38:10]``

Because the bank number and the line tag determine ``la[1:0]``, the banks
store only the tag and the set. The front end rebuilds ``la[1:0]`` of
each snoop from the number of the lane it came from, since the bank is one
netlist placed four times.

Each bank has a request lane and a hint lane, and the front end holds credits
for each bank's request and hint queues. In each cycle it dispatches up to two
requests, the oldest ones whose banks differ and have credit, and the oldest
hint whose bank has credit. Dispatch is out of order across banks and in order
within a bank. Three rules tie a core's requests to its hints:

* A request is held while an older ``CleanEvict`` from the same core for the
  same line waits in the hint buffer. The hold clears one cycle after the
  ``CleanEvict`` leaves, so the request always reaches the bank after the
  hint. A ``CleanEvict`` that arrived in the same cycle counts as older and
  holds the request even when the hint goes straight through.
* An ``LruHint`` or ``CleanEvict`` is marked ``fill_pending`` when an older
  request from the same core for the same line still waits in the request
  buffer. A request that arrived in the same cycle counts as younger.
* A request is also held while a hint that was marked ``fill_pending``
  because of it waits in the hint buffer. The bank therefore receives a
  ``fill_pending`` hint no later than its fill. Revision A drops such a hint
  if it misses (an extra snoop later, never a missed one), and revision B
  parks it and applies it with the fill.

``BackInvAck`` hints are never held or marked. The request and hint lanes
have the same latency from dispatch to the bank's queues.

Results return from each bank on a response lane and a snoop lane into result
FIFOs of ``RESULT_FIFO_DEPTH`` entries, which are bypassed when empty. Two
round-robin arbiters merge the FIFOs onto the response and snoop links, and a
flit is sent only with a mesh credit in hand.

Each bank's snoops and responses leave the slice in the order the bank
produced them. The head of one of a bank's FIFOs waits while an older result
of the same bank waits in the other. A sharing snoop (``SnpShared`` or
``SnpInvalidate``) and the response of the same request are produced together
and leave in either order. Without this rule a ``BackInvalidate`` could
overtake the grant of the same line, and the core would answer it holding
nothing and then install the line untracked. The mesh must keep the order as
well, as the integration notes require.

Bank
----

Each bank (``sf_bank``) holds a request queue of ``BANK_QUEUE_DEPTH``
entries, a hint queue of ``HINT_QUEUE_DEPTH`` entries, the back-invalidation
table and five single-port macros that share one set address. A request that
reaches an idle bank is written into the queue and issued in the same cycle.
The pipeline starts one read-modify-write every two cycles. The macros
capture reads on odd edges and writes on even edges, so a read and a write
of the single port do not collide.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - Q
     -
     - The arbiter picks the next operation every other cycle, taking hints
       and requests in turn when both are ready. A request issues only with
       a response credit, a snoop credit and a free back-invalidation table
       entry in hand, and not ahead of an older queued hint to the same
       line. Hints issue without credits.
   * - S0 issue
     - t
     - Set address and read enable to the five macros. Same-set compare
       against the operation ahead, registered.
   * - S1 read
     - t+1
     - Macro data arrives. Row bypass, then per-way tag match, parity check,
       the sharer count of each byte of each presence vector, and the
       back-invalidation table match, registered.
   * - S2 update
     - t+2
     - Byte counts added, hit, victim choice (registered as one-hot), the
       new tag, presence and recency of the changed way, the sharing snoop
       and the response, registered as the bank's output messages.
   * - S3 write
     - t+3
     - The victim's line, presence vector and acknowledgement count are
       selected, its back-invalidation table entry is filled and its
       ``BackInvalidate`` is registered. The changed way is merged into the
       row, and all five macros are written. Unused snoop credits and table
       reservations are returned.

Operation n+1 reads its set one edge before operation n writes it. Operation
n loads the S2 register on the edge that starts operation n+1's S1, so when
the sets match, S1 replaces the whole row read from the macros with the row
that operation n is about to write (the S2 register with the changed way
merged in) before tag match, parity check and sharer counts. The per-way
results of operation n+1 are then current, and S2 has no path from its
register back to itself. The loop from read data to write data is split over
registered stages: the bypass, tag match and byte counts in S1, the hit,
victim choice and one-way update in S2, and the victim's selection and the
merge in S3. The ``BackInvalidate`` of a request therefore leaves the bank
one cycle after its response.

A hint that arrives in the same cycle as a request counts as older. A hint
right behind the fill of its line sees the fill's new entry through the
bypass and applies to it. The outcome of each request and hint is given in
the interface description (section Operations).

Some hints are dropped at the bank's lane input register, before the hint
queue, and their credit is returned at once:

* an ``LruHint`` or ``CleanEvict`` whose enable bit is clear, by the policy
  as the hint arrives (not counted),
* a hint of the reserved kind (counted as ``hint_dropped``),
* a ``BackInvAck`` that matches no back-invalidation table entry (counted as
  ``hint_dropped``).

Victim choice
~~~~~~~~~~~~~

A fill may take only a way that is enabled in the bank's way mask and has good
parity. Among those it takes a free way first, which is a way in the
invalid state or in state 3, the lowest-numbered free way winning. Without a
free way it takes the way with the oldest recency (the largest LRU position)
when ``recency_victim_enable`` is set, then the way with the fewest sharers,
then the lowest way number. A way cleared in the way mask still hits on
lookups. Because the mask cannot be all zeros, a legal victim exists in any
set without a bad-parity way. A valid victim gets a ``BackInvalidate`` snoop to the cores in its presence
vector and an entry in the back-invalidation table.

An entry whose presence vector becomes empty is made invalid in the same
update, so no valid entry has an empty presence vector and no snoop is sent
with an empty core mask.

Back-invalidation table
~~~~~~~~~~~~~~~~~~~~~~~

A core may still hold a victim's line, possibly modified, until it has
answered the ``BackInvalidate``. A read of that line answered before then
could be served stale data. Each bank therefore keeps a table of
``BACKINV_DEPTH`` entries, each holding a valid bit, the line (tag and set)
and the number of acknowledgements outstanding.

* Each ``RdShared`` and ``RdUnique`` reserves an entry at issue, as it
  reserves its credits. At S3 the entry is filled with the victim's line and
  the number of cores in its presence vector when the victim is valid, and
  released otherwise.
* A ``BackInvAck`` hint decrements the count of the entry for its line in the
  cycle it reaches the bank. It takes no hint-queue entry, no pipeline slot
  and no macro access. The entry is freed when its count reaches zero.
* A request of any opcode, the reserved one included, whose line matches a
  valid entry is held. The S1 lookup also compares with the victim that the
  operation ahead is about to enter in S3, so a request for that line is held
  too. A held request changes nothing and is not answered. It returns its
  response credit, snoop credit and table reservation, waits in a one-entry
  held slot, and issues again, ahead of the other requests and with new
  credits, once the entry is freed. While a request is held, no other request
  issues in that bank, and hints go on issuing.
* The hold is decided in S1, and the issue slot of that cycle issues no
  request, so a second request cannot be issued over a held one.

A line has at most one entry, because the requests to it are held while the
entry is valid. The table cannot deadlock, because a ``BackInvAck`` travels on
the hint lane, which does not wait for requests. Each core must answer each
``BackInvalidate`` that names it, as the integration notes require.

Parity
~~~~~~

Each way's tag word carries even parity over its state and tag, so the XOR of
all 32 bits of a good word is zero. S1 checks the parity of all eight ways. A
way with bad parity does not match and is not chosen as a victim. Because
each write rewrites the whole row from the read data, a bad word is written
back unchanged and stays bad until the next clearing sweep. Any request, an
``Evict`` included, that misses in a set with a bad-parity way changes
nothing and is answered with ``Error``. Each pass of an operation through
the pipeline that reads such a set is counted (``parity_error``), so a
request that is held and issued again counts twice.

Register-port crossing
----------------------

The register-port logic (``sf_csr``) keeps the configuration and status
registers on ``clk``. Each ``csr_*`` input is first registered on ``clk_csr``.
One ``clk_csr`` edge after the registered request rises, a transfer starts
and the address, write flag and write data are loaded, so an address or data
that settles late within its input delay is still taken correctly. The
transfer flag is synchronized into ``clk`` with ``sf_sync``, and the
acknowledge returns to ``clk_csr`` the same way, in a four-phase handshake.
The loaded address, write flag and write data cross as qualified data, which
the handshake holds stable. The paths from those registers into the core
domain, and the read-data paths back, are constrained by a maximum delay of
one ``clk`` period, which is shorter than the least time from the start of a
transfer to the first ``clk`` edge that can act on it. Read data is captured
in ``clk_csr`` flops one ``clk_csr`` edge before ``csr_ack`` rises.

A write therefore takes effect with the address and data of its
access, and the banks see a new configuration value as a whole, in one cycle.

Revision B
----------

Revision B adds a parking buffer of ``PARK_DEPTH`` (8) entries to each bank.
It is enabled by the existing policy bit ``park_enable``, which has no effect
in revision A and is clear after reset. The pins, the lanes and the register
map are those of revision A. The ``ID`` register reads 0x5F51_000B, and the
counters ``hint_parked``, ``park_replaced`` and ``park_applied`` count.

Parking a hint
~~~~~~~~~~~~~~

With ``park_enable`` set, a ``LruHint`` or ``CleanEvict`` that misses at S2 is
parked only if its own fill is still pending. The fill is pending when the
hint is marked ``fill_pending``, or when, in the cycle the hint issues, the
bank's request queue or held slot holds an older ``RdShared`` or ``RdUnique``
from the same core for the same line, or S1 is holding such a request in
that cycle. Any other missing hint is dropped and counted as in revision A.
A hint that missed because its entry was evicted while the hint was in
flight is therefore not parked.

A queued request is older than the hint when it does not wait on the hint's
queue slot, since ordering rule 4 marks every younger request to the same
line. A request that S1 holds in the hint's issue cycle issued past every
queued hint to its line and is older than all of them. The bank decides at
issue and carries the result in the operation's ``fill_pending`` bit, so S2
parks on that bit alone. A fill that is pending at issue has not reached S2
when the hint does, because it issues after the hint or leaves the held slot
no earlier than the next issue slot.

A ``fill_pending`` hint must not be parked after its fill has finished,
because it would then be applied to a later fill. The front end's
``fill_pending`` hold (see `Front end`_) already delivers the hint to the
bank no later than its fill, and ordering rule 4 then keeps the fill behind
the hint, so the front end of revision B is that of revision A and the bank
adds no hold of its own. A rule in the bank alone would not be enough,
because it would also need the ``BackInvAck`` hints to act on the table in
hint-queue order, whereas they act as they arrive.

Each entry holds the following fields, and one bit for each pair of entries
records which of the two was parked first.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - valid
     - 1
     -
   * - core
     - 5
     - the hint's core
   * - line
     - 37
     - line tag and set
   * - kind
     - 1
     - ``CleanEvict``, else ``LruHint``
   * - position
     - 4
     - LRU position of an ``LruHint``

A parked hint takes the lowest free entry. A full buffer replaces its oldest
entry, which is counted as ``park_replaced``, and the new hint is counted as
``hint_parked`` as well. Clearing ``park_enable`` empties the buffer at the
next edge without counting, and no hint is parked while it is clear.

Applying parked hints
~~~~~~~~~~~~~~~~~~~~~

A ``RdShared`` or ``RdUnique`` takes the hints parked for its core and line
along with its own update.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - The fill's core and line are compared with every entry, and the match
       vector is registered. The vector leaves out the entries that S2 frees
       or overwrites in the same cycle and adds the entry that S2 parks in
       that cycle when the hint's core and line are the fill's.
   * - S1
     - S1 finds whether any matched entry is a ``CleanEvict``, selects the
       position of the youngest matched ``LruHint``, and registers both.
   * - S2
     - After the fill's own update, a matched ``CleanEvict`` removes the core
       from the changed way, which becomes invalid if no holder remains, and
       a matched ``LruHint`` sets the way's recency. The matched entries are
       freed. The response and the snoops are those of the fill alone.

Between a fill's S0 and its S2, only the operation in S2 in the fill's S0
cycle can change the buffer, apart from clearing ``park_enable``, because S0
and S2 fall in the same cycle of the two-cycle issue pattern. One compare of
the S0 and S2 cores and lines is therefore enough to correct the match. A
``CleanEvict`` leaves recency alone, so taking the youngest ``LruHint`` gives
the result of applying the matched hints one by one in parking order. A
request that is held at S1 neither applies nor frees the hints it matched,
and it matches again when it issues from the held slot. An ``Evict`` and a
request of opcode 3 match nothing. A fill answered with ``Error`` frees its
matched hints without changing the row.

``park_applied`` counts each freed entry. A fill can free several at once,
and the bank sends the pulses one a cycle. At most eight are ever waiting,
because each one was parked first.

Timing
~~~~~~

The parking compare runs in S0 from the S0 register and the entries into the
S1 register, beside the macro read, and the selection in S1 uses only
registers. In S2 the parked hints add one gate to the changed way's presence
and a select to its state and recency, which end at the S3 registers. The
loop from read data to write data (the S1 bypass, tag match and byte counts
fed by the S3 merge) is that of revision A.

The table gives the paths of the synthesized bank (the flow's synthesis
settings, SS corner, ideal clock, no wires and the macros' typical view),
against a required time of 866 ps (909 ps less 27 ps of uncertainty and 16 ps
of setup). These are estimates, and no placed check of the loop has been run
yet.

.. list-table::
   :header-rows: 1

   * - Path
     - Cells in series
     - Arrival, revision B
     - Arrival, revision A
   * - S0 parking match, S0 register to S1 match register
     - 9
     - 420 ps
     -
   * - pending-fill check, hint queue head to S0 register
     - 13
     - 507 ps
     -
   * - S1 selection to the S2 registers
     - 9
     - 384 ps
     -
   * - S2 update to the changed way's registers
     - 12
     - 426 ps
     -
   * - loop, S3 registers through the S1 bypass to the S2 registers
     - 16
     - 496 ps
     - 516 ps
   * - worst path, macro read to the S2 registers
     - 11 after the macro
     - 551 ps
     - 566 ps

Size
~~~~

The revision B bank of release 1.0 synthesized to 22,732 cells and placed at
22,359 cells and 3,230.7 um2, which is 56.7% of the 5,694 um2 left beside the
macros, above the 54% target. Its parking buffer's entry registers, like
those of the request queue, the hint queue and the held slot, sat behind a
clock gate and also kept their write enable. The gate opens in reset as well,
so synthesis kept a multiplexer on each of those bits (about 0.21 um2 a bit).
After release 1.0 revision B's patch loads these registers on every edge of
their gated clock instead (the only difference is that they also load in
reset, while no slot is valid). Placed, the bank then takes 19,968 cells and
2,990.3 um2 (52.5%), with setup met by 17.2 ps at placement (run 037). The
buffer's 412 flops and its 19 comparators of 42 bits (eight for the parking
match, ten for the pending-fill check and one against S2) make most of the
remaining difference from revision A. The revision B bank is implemented
again inside revision A's bank outline (see `Floorplan`_).

The back-invalidation table of 12 entries (run 039) had the same cause in both
revisions: each entry's 37 line bits sat behind the entry's gate, which also
opens on every ``BackInvAck`` to the entry, and kept the fill as an enable.
Each entry's line now has a gate of its own, which opens on a fill and in
reset, and loads on every edge of it. In the front end the four hint lanes,
which load only on dispatch so that synthesis does not merge them, likewise
each have a gate of their own instead of an enable on their 196 bits. Placed,
revision A's bank takes 2,895 um2 (50.9%), revision B's 3,104 um2 (54.5%) and
the front end 3,751 of its 6,501 um2 (57.7%) (run 042). Revision A's request
queue, hint queue and held slot keep their enables, as in release 1.0.

Ordering rules
--------------

Rules 1 to 4 keep a stale clean eviction from clearing the presence bit of a
newer fill. Rule 5 keeps a core from answering a ``BackInvalidate`` before it
has the grant of the same line.

1. Each link delivers its flits in order.
2. The mesh delivers each core's request and hint flits to the slice's pins in
   the order that core sent them. The hint credit returns to the adjacent mesh
   stop, not to the core, so only the mesh can keep this order. It is an
   obligation on the link partner, stated in the integration notes.
3. The front end holds a request behind an older ``CleanEvict`` from the same
   core for the same line and behind a hint that it marked ``fill_pending``
   because of that request, and the two lanes to a bank have equal latency.
4. Inside a bank, a request does not issue ahead of an older hint to the same
   line.
5. Each bank's snoops and responses leave the slice in the order the bank
   produced them, and the mesh delivers each core's snoops and responses in
   the order the slice sent them. The second half is an obligation on the
   link partner, stated in the integration notes.

A ``LruHint`` applied late only misjudges recency. A hint that reaches its
bank before its fill and is dropped leaves a presence bit set for a core that
no longer holds the line, which costs an extra snoop but not a missed one.
The ordering that you see at the ports is listed case by case in the interface
description (section Ordering).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Content per set
     - Macro
     - Per bank
   * - 8 ways of tag (29 bits), state (2 bits) and parity
     - ``fakeram_256x128``, 16.72 by 84 um
     - 2 (ways 0 to 3, ways 4 to 7)
   * - 8 presence vectors of 32 bits
     - ``fakeram_256x128``
     - 2 (ways 0 to 3, ways 4 to 7)
   * - 8 recency estimates of 4 bits
     - ``fakeram7_256x32``, 8.36 by 42 um
     - 1

Way w sits in macro w/4 of its pair, at bits ``[32*(w%4) +: 32]``. A tag word
is ``{parity, state[1:0], tag[28:0]}``, with state 0 invalid, 1 shared and 2
exclusive (3 is never written). The recency of way w is at bits
``[4*w +: 4]`` of the recency macro. The macros have no bit mask, so each
write rewrites the whole row. They sit behind the wrappers
``sf_sram_256x128`` and ``sf_sram_256x32``, which hold the macro enable off
while ``scan_en`` is high. The kit's Verilog model of ``fakeram_256x128`` ORs
writes into the array, so simulation uses the project's own models, which
write plainly and return the old row when a written address is read on the
same edge. The macros' Liberty is typical only, so any figure that depends
on the macros is an estimate, and the macros carry a 10% derate.

Floorplan
---------

The outline is a rectangle with its long axis east-west. Its size was fixed at
RTL freeze from the measured cell area (`Outline at RTL freeze`_). The sizes
below are the plan's first estimates.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Size
   * - north strip (top)
     - full width along the north edge
     - 400 by 36 um
   * - banks 0 to 3
     - one row under the north strip, west to east, with plain channels of
       8 um between them
     - 92 by 126 um each
   * - front end
     - south edge, centred under banks 1 and 2
     - 175 by 30 um
   * - south row (top)
     - beside the front end, and the 8 um band above it
     -

Four banks and three channels take 392 um of the width, and the strip, the
banks, the band and the front end take 200 um of the height. Plain channels
between partitions are at most 12 um wide.

The placed partitions came out larger than these first estimates, and the
top's floorplan takes their measured sizes (runs 002 and 008).

.. list-table::
   :header-rows: 1

   * - Level
     - Placed size
     - Reason
   * - bank
     - 92.0 by 129.3 um
     - four macros and two 10 um pin channels set the width, and the macro
       column (84 um, a 1.08 um gap and 42 um) sets the height
   * - front end
     - 186.3 by 36.2 um
     - 3,640 um2 of placed cells at 56%
   * - top
     - 400.5 by 214.1 um, channels 8.2 um, north strip 36.2 um
     - the partitions above, the strips and the channels

In this kit M7 runs north-south, so the top crosses a partition only
north-south. East-west top-level nets run on M4 and M6 in a region that
the top owns. The pass-through bus enters at the west end of the north
strip, runs east on M4 and M6 and leaves at its east end. Its first flop stage
sits about 120 um from the west edge and its second about 120 um from the east
edge. If the pins do not fit the strip's edge at every other track, they
spread down the west and east edges and climb over banks 0 and 3 on M7.
That fallback overflowed at global route in the 3.9 um margins beside banks 0
and 3, where M6 and below are blocked and no horizontal layer runs above the
banks (run 007). The pins therefore take every M4 track of the strip's west
and east edges, and each stage's fence holds its flops together with their
output inverters, since the scan flops have only an inverted output (run
017, no overflow at global route).
``sf_csr`` sits in the middle of the north strip under the register pins,
next to the north edges of the banks, which take their configuration there.

Each bank places its four tall macros in one row against its north edge as two
facing pairs. The tag macros of ways 0 to 3 (MY) and ways 4 to 7 (R0) face
each other across a 10 um pin channel, and the presence pair is placed alike.
The recency macro sits against the bank's west edge below the tag pair, pins
facing east. The pipeline logic fills the 40 um band below the macros,
closest to the bank's south-edge ports. The S1 and S2 data registers and the
macros' hold buffers go in the two pin channels, so that the band stays below
about 70%. Macro clock pins take their clock from an earlier tap of the tree,
which saves about 50 ps of hold buffering on each macro input at each
corner.

The front end has its link ports on its south edge and its bank lanes on its
north, west and east edges. Each front-end-to-bank lane has one top-level
retiming stage, placed in the south row for banks 0 and 3 and in the band
above the front end for banks 1 and 2. Configuration and status run between
``sf_csr`` and the partitions as single-cycle paths, registered at both ends.
Each partition port is registered inside the partition next to its edge,
except the clock and the scan chain ends.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline below is fixed at RTL freeze and joins the limits as
``die_area_um2`` with each partition's size. It comes from the placed cell
areas of runs 002 and 004 at the specification's utilizations, with every edge
on the 0.054 um grid and every height a whole number of 0.27 um rows plus the
0.54 um core margins.

.. list-table::
   :header-rows: 1

   * - Level
     - Width by height
     - Derivation
   * - bank
     - 92.016 by 129.330 um
     - The macros set both sides. The width holds the two facing macro pairs
       and their two 10 um pin channels, and the height the macro column
       (84 um, 1.08 um and 42 um) and the pipeline band under it. The core
       less the macros is 5,694 um2. The placed cells of revision A take
       2,793 um2 (49.1%). Revision B adds about 8% (21,600 against 20,000
       cells), about 3,016 um2, which is 53.0% of the same area and within
       the 54% target.
   * - front end
     - 186.300 by 36.180 um
     - The width is that of banks 1 and 2 and their channel, under which the
       front end sits. At 56%, 3,707 um2 of placed cells need 6,620 um2 of
       core. The core of 185.22 by 35.10 um gives 6,501 um2 (57.0%); the next
       height of two more rows would give 6,601 um2 (56.2%). The smaller one
       is kept, which is within one point of the target and is the routed
       outline.
   * - top
     - 400.464 by 214.110 um
     - Width: 3.888 + 4 x 92.016 + 3 x 8.208 + 3.888 um, that is four banks,
       three plain channels of 8.208 um and a margin of 3.888 um at each end.
       Height: 4.320 um under the front end, the front end's 36.180 um, the
       8.100 um band, the bank's 129.330 um and the north strip's 36.180 um.

The die area is 400.464 x 214.110 = 85,743 um2, with a ratio of 1.87 to 1.
The plain channels are 8.208 um between banks and 8.100 um between the
front end and banks 1 and 2, under the 12 um limit.

Utilization is standard-cell area (no fill, decap or taps) over the core area
less the macro footprints. The targets are 54% for the bank in revision B
(about 50% in revision A, in the same outline) and 56% for the front end. A
bank of the first-estimate size has about 5,620 um2 for cells after its
macros, so 54% allows about 3,040 um2 of cells, and the front end's 5,250 um2
at 56% allows about 2,940 um2.

Clock tree
----------

The top builds one tree from ``clk`` at the south edge to the partitions'
clock pins and its flops. Each partition builds its tree to a stated
insertion delay, and the top delivers ``clk`` to each partition pin earlier by
that delay, so that all registers see the same mean arrival within the skew
budget. Macro clock pins hang on the register tree, not on a separate tree.
Clock gates (``sf_clock_gate``, an ICG cell) gate queue entries, pipeline
registers and idle banks, with their test enable on ``scan_en``. Each lane
retiming stage gates its data flops with the lane's valid bit, and each event
counter has a gate of its own. The clearing sweep and the idle control run on
the ungated clock.

Each macro's clock pin is driven by a buffer of its own next to the pin, fed
from the tap of the register tree that reaches it about 50 ps before the mean
register arrival, so that the macro's read data leaves early and its inputs
need fewer hold buffers. The partition's constraints are read again once its
tree is built, so that its port budgets count from the mean register arrival.
Clock wires are estimated on M5 and routed on M4 to M6.

In the bank, the S2 gate and the write gate each clock registers over the
whole bank (792 and 720 registers from a gate at the south edge), and the
routed nets of their trees that cross the macro column came out far longer
than the builder's estimate, so that the bank's registers spread over 69 to
79 ps (run 042). Before the tree, each gate whose registers span more than
60 um is cloned, one copy for about 130 registers at their centre
(``flow/sf_bank/clock_gate_clones.tcl``); the builder places a buffer at
least every 25 um of the tree's wires; and after the global route each clock
gate's group of registers, and each leaf of registers outside the gates, is
delayed onto the latest group on global-route parasitics
(``flow/sf_bank/clock_balance_grt.tcl``), before setup and hold are repaired
again. Both revisions' banks are built so.

.. list-table:: Partition clock trees at SS
   :header-rows: 1

   * - Level
     - Insertion delay, flow's estimate
     - Skew, flow's estimate
     - Insertion delay, routed
   * - ``sf_bank``
     - 324 ps (run 015)
     - 51 ps
     - 300.3 ps (run 019)
   * - ``sf_frontend``
     - 262 ps (run 014)
     - 34 ps
     - 233.9 ps (run 023)

The top delivers ``clk`` to each partition pin earlier by the routed delays,
which the partitions' views record as the mean register arrival from the clock
pin, one file for each corner.

Top clock tree
~~~~~~~~~~~~~~

The top's registers sit in seven groups: the two pass-through stages and
``sf_csr`` in the north strip, and the four lane retiming stages in the south
row and the band above the front end. The stock tree builder clustered sinks
of the north strip and the south band into shared branches, and spread the
registers of one pass-through fence by up to 180 ps (run 021). The top
therefore builds its trunk itself and leaves only the local trees to the
builder.

.. list-table:: Top clock structure
   :header-rows: 1

   * - Part
     - Place
     - Cells
   * - root
     - beside the ``clk`` pin on the south edge
     - one ``BUFx16f`` for the partition feeds, one for the registers' branch
   * - trunk
     - west from the root under the front end, round its west end to a hub in
       the band above it, then north through the channel between banks 1 and
       2 to a hub at the foot of the north strip
     - ``BUFx16f`` at most 80 um apart, never inside a partition
   * - spines
     - from each hub along the band or the strip to the group's column
     - ``BUFx16f`` at most 80 um apart
   * - taps
     - at the centre of each register group
     - one ``BUFx12f``, with the builder's local tree below it and below each
       clock gate
   * - partition feeds
     - from the root along the band under the partitions and up the channels
       to each partition's clock pin
     - ``BUFx12f`` every 50 um, then ``BUFx4`` delay cells beside the pin

After the builder, the scripts delay each early leaf onto its group's mean
arrival, then each early tap onto the latest group, and each partition pin
onto the registers' mean arrival less the partition's insertion delay. A
group or pin takes a delay cell only while it is early by more than half a
cell's delay, so that the groups end within one cell of each other. The
chains are then stitched again by clock leaf. The routed top's ECO repeats the
leaf, tap and partition balance on its extracted parasitics before it repairs hold.

The top's feeds carry more wire than the partitions' trees and scale less
between the corners: on the sixth ECO round the front end's registers sat
12.6 ps after the top's at SS and 19.9 ps before them at FF. A trim at one
corner therefore cannot hold every register within 45.45 ps of the slice's
mean at all three. The seventh round starts from the previous round's flat
clock report and swaps the flavours of the feed buffers while the largest
distance from the mean, at SS, TT and FF together, falls
(``flow/scripts/top_clock_corner_trim.tcl``). On the routed ninth round every
register lies within 40.48 ps (SS), 38.78 ps (TT) and 45.04 ps (FF) of the
mean (run 032).

The trunk goes round the front end because the router, given a straight line
over it, took the net round the front end anyway, unbuffered on M2 and M3
(220 um and 128 ps at FF in the first route of run 024). Buffered along that
path, the placed estimate and the routed tree agree.

Power
-----

Partitions have M1 and M2 rails, M5 and M6 straps and supply pins on M6. The
macros' M4 supply pins are joined by M5 straps over them. The top has M7
straps over the whole block, joining the partitions' M6 pins and its M5
and M6 grid in the strips. The top is fed where its M7 straps cross the die's
M8 straps, and sign-off takes those points as the power sources.

Static IR drop is held to 1.5% in each partition and 1.5% in the top, because
the drops of the levels add and the sum must stay within 3% per rail. The
analysis draws 2.5 mW for each ``fakeram_256x128`` and 1.0 mW for each
``fakeram7_256x32``, which is 11 mW per bank and 44 mW for the slice.

Test
----

The design has full scan with SDFH flops, which the project's scripts swap
in and stitch after synthesis. Each bank and the front end carry two chains,
and the top two more, one per clock domain. No chain ends on a synchronizer's first stage. Both stages of
each reset synchronizer and the macros stay off the chains, and macro
enables are held off while ``scan_en`` is high. The chain numbering at the
pins is given in the integration notes.

Budgets
-------

Latency
~~~~~~~

On an idle slice, a request reaches its first snoop or response at the output
pins within 14 core cycles.

.. list-table::
   :header-rows: 1

   * - Stage (registers in series)
     - Level
     - Cycles
   * - link input register, dispatch
     - front end
     - 2
   * - retiming
     - top
     - 1
   * - bank input register, issue (plus up to one cycle waiting for the read
       slot)
     - bank
     - 2 to 3
   * - macro read, S1, S2 (the output register)
     - bank
     - 3
   * - retiming
     - top
     - 1
   * - result FIFO, link output register
     - front end
     - 2
   * - total
     -
     - 11 to 12

Inside the bank, a request takes 5 or 6 edges from its input register to
its output register, depending on the phase of the read slot. The table
holds only because the ingress buffer, the bank's request queue and
the result FIFO are each written and read in the same cycle when empty.
Without those bypasses the path is 15 cycles. The pass-through is two flop
stages with no logic between them.

Rate and buffer sizes
~~~~~~~~~~~~~~~~~~~~~

One request per cycle and one hint every two cycles need 1.5 operations per
cycle, and four banks take 2.0. The sustained rate is measured with addresses
spread evenly over the banks (each group of four requests covers all four)
and with uniformly random addresses, at queue depths 4, 8 and 12.

* The request ingress buffer needs 8 entries to keep one flit per cycle over a
  credit loop of up to 8 cycles, and 4 more hold a backlog while one bank
  stalls. The hint buffer needs 4 at one hint every two cycles and holds 2
  more.
* A bank's request credits are away for about 7 cycles, so at a depth of 4 one
  bank alone can stall in-order dispatch. Dispatch out of order across banks,
  with the deeper ingress buffer, keeps the other banks fed.
* A result lane's credit loop is about 10 cycles at one operation every two
  cycles, which needs 5 entries, and the sixth absorbs the merge.
* Each bank operation holds a credit for each message it may send, so that a
  full link cannot stop a pipeline half way.
* A bank receives on average one request in four cycles. If each request
  evicts a valid victim, each table entry is busy for 14 cycles plus the
  round trip of the ``BackInvalidate`` and its acknowledgements at the pins.
  The 14 cycles run from issue to S3, and through the bank's output
  register, the retiming stage, the result FIFO and the link register on the
  way out, and the link register, dispatch, the retiming stage and the
  bank's input register on the way in. So 12 entries keep the rate while
  that round trip stays within 34 cycles.

Timing
~~~~~~

At SS, a register-to-register path in one period of 909 ps loses 27 ps of
uncertainty and about 90 ps of clock-to-output and setup, leaving 792 ps. The
5% derate on the data path and on the launch and capture clocks takes about
70 ps more, which leaves about 720 ps. A macro read arrives about 240 ps after
the edge, about 265 ps with its 10% derate, which leaves about 450 ps for the
S1 bypass, tag match, parity check and byte counts. A full count of 32 bits
after the bypass does not fit in that time, so S2 adds the byte counts. The
macro figures are estimates. The timing budgets at the top-level pins are given in the
integration notes.

Protocol models
---------------

Two Murphi models check the protocol ahead of the RTL, and ``make model``
runs them. The message model holds the links, the front end's holds and
marks, the bank operations, the back-invalidation table and the cores, and
treats a message that a state does not expect as an error. The pipeline model
steps one bank cycle by cycle with its queues, the row bypass, the
back-invalidation table and the parking buffer, and only the stalls and
bypasses stated here. Both check that each core holding a line has its
presence bit set, that no read is answered while a core may still hold the
line from a back-invalidation, that the ordering rules hold, and that no
state deadlocks. A run of the message model that breaks ordering rule 2 shows
the missed snoop that the rule prevents. Each counterexample that the models
give is a directed testbench case. The models rest on the core behaviour
stated in the integration notes.

Three rules of this specification come from the models: the front end's
``fill_pending`` hold (rule 3), the per-bank order of snoops and responses
(rule 5), and the issue slot left without a request when a request is held.

For revision B the pipeline model matches each fill against the parking
buffer at S0 and corrects the match in its S0 cycle for what S2 frees, parks
or replaces, as the bank does. It holds one parking entry, the smallest
buffer in which a parked hint, its fill, an eviction of that fill and a
re-read of the line collide, and in which a second parked hint replaces the
first. The full pipeline run passes with 2,763,138 states in 229 s on two
threads, against the 300 s limit of each run. Two runs each turn off one
revision B rule and must fail, and each failure is a directed testbench case
for revision B.

.. list-table::
   :header-rows: 1

   * - Run and rule turned off
     - Sequence found
     - Directed testbench case
   * - ``pipeline_park_correction``, the S0 match's entry for the hint that
       S2 parks in the same cycle
     - A sends ``RdShared`` L and drops the line, sending ``CleanEvict`` L,
       which the front end marks ``fill_pending``. The hint misses and is
       parked in the cycle in which its fill, issued right behind it, is in
       S0. The fill does not match it and is answered, and the hint stays
       parked. A reads L again and is granted L, and the stale hint clears
       A's bit while A holds L.
     - With ``park_enable`` set, the fill issues in the slot right after its
       parked hint. ``hint_parked`` and ``park_applied`` each count one with
       the fill, and after A reads L again, a ``RdUnique`` L from B sends
       ``SnpInvalidate`` to A.
   * - ``pipeline_park_older_fill``, parking only on an older fill
     - A's ``RdShared`` L issues at once, and A then drops the line,
       sending ``CleanEvict`` L without the mark. The fill is answered and
       B's ``RdShared`` M evicts L. A reads L again, and the front end holds
       the read behind the hint. The read waits in the bank's request queue
       when the hint issues and misses. Counted as pending, the younger read
       parks the hint, fills L once A has acknowledged the
       ``BackInvalidate``, and takes the hint, which clears A's bit while A
       holds L.
     - With ``park_enable`` set, the ``CleanEvict`` is dropped
       (``hint_dropped`` counts one and ``hint_parked`` none), and a later
       ``RdUnique`` L from B sends ``SnpInvalidate`` to A.

The model leaves out ``LruHint``, so the parking order among ``LruHint``
entries and the recency they write are left to the testbench, as are the
event counters. With one entry it does not show an old entry replaced while
a younger one stays.

RTL freeze
----------

The RTL of revision A is frozen at commit ``f6ac516``, the last change to ``rtl/``. The
gate-level simulations, the four-state reset simulation, the scan shift through every chain
and the first routed sign-off runs of every level found no fault in it: the gate-level misses
of run 018 were the testbench's own (run 019). From now on a change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, and the run or test is named in its commit.
Revision B is a patch in ``eco/`` on this frozen RTL.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``759dadd``
     - Each of the front end's hint lanes (``bank_hint_data``) loads only when
       its lane is dispatched.
     - Run 020: output setup -183.2 ps at ``bank_hint_data[145]``, launched by
       a register of another lane. The four lanes loaded the same value every
       cycle, so synthesis merged them into one register per bit (run 023).

Open values
-----------

.. list-table::
   :header-rows: 1

   * - Value
     - Plan
     - Fixed
     - Value
   * - ``BANK_QUEUE_DEPTH``
     - 8, allowed from 4 to 12
     - after the first synthesis, to bring the bank nearest its planned cell
       count
     - 8: the bank synthesized to 18,441, 19,953 and 21,212 cells at depths
       4, 8 and 12 (run 001)
   * - Outline
     - about 400 by 200 um
     - at RTL freeze, from the measured cell area
     - 400.464 by 214.110 um, 85,743 um2 (`Outline at RTL freeze`_)
   * - Pitch of the die's M8 straps, which sets the power feed points
     -
     - with the die's power grid
     - 43.2 um for each rail (four M7 pitches), VDD and VSS alternating
       21.6 um apart, the first VDD strap 10.8 um above the south edge
   * - Scan chain lengths
     -
     - after scan stitching
     - placed partitions: bank 1,548 and 1,548 flops, front end 3,020 and
       3,019; placed top: 2,722 (chain 10, ``clk``) and 42 (chain 11,
       ``clk_csr``). Chain 9 arrives at ``scan_out[9]`` inverted.
