Protocol models
===============

The slice keeps the directory of the cores' private lines, and its ordering
rules decide whether that directory stays exact while requests, hints and
snoops cross. Two Murphi models check those rules before the RTL is final.
The message model (``model/sf_messages.m``) follows every message between the
cores and the slice, with the slice at transaction level. The pipeline model
(``model/sf_pipeline.m``) steps one bank cycle by cycle, with its queues,
stages, macro row and tables. Both are checked exhaustively by rumur.

The design now includes the rules that the models led to: the front end's
hold of a request behind a hint that it marked ``fill_pending``, and the
output order, in which each bank's snoops and responses leave in the order
the bank produced them and the mesh keeps each core's order. The full
configuration of the pipeline model (run ``pipeline``) matches revision A
with the revision B parking added, and run ``pipeline_rev_a`` matches
revision A alone.

Running the models
------------------

You run both with ``make model``. It needs the Debian package ``rumur``
(``apt-get install rumur``) and fails at once if the tool is missing. Each run
turns the model into C with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16`` and runs it under a time-out of 300 s. Its files (the
model with its switches set, the C source, the verifier and its log) are
placed in ``build/model/``. Progress is printed as the runs go.

Each model has constants that switch off one rule of the design, and the
pipeline model has one that selects revision A. Most runs with a rule
switched off are expected to fail with a named message, and ``make model``
fails when a run that must pass finds an error, when a run that must
fail passes or fails with another message, and when any run times out or
crashes. The runs and their results are as follows (4 threads, one ``make
model`` on the development machine, about 10 minutes in all).

.. list-table::
   :header-rows: 1

   * - Run
     - Switched off
     - Expected outcome
     - States
     - Time (s)
   * - ``messages``
     -
     - pass
     - 3,149,815
     - 123
   * - ``messages_core_order``
     - ``CORE_ORDER``
     - ``CleanEvict cleared the bit of a core that holds the line``
     - 7,827
     - 1
   * - ``messages_backinv_hold``
     - ``BACKINV_HOLD``
     - ``a core holding a line exclusive is its only holder``
     - 45,022
     - 1
   * - ``messages_output_order``
     - ``OUTPUT_ORDER``
     - ``every core holding a line has its presence bit``
     - 1,922
     - 1
   * - ``pipeline``
     -
     - pass
     - 2,856,490
     - 185
   * - ``pipeline_rev_a``
     - ``REVISION_B``
     - pass
     - 1,168,765
     - 83
   * - ``pipeline_bypass``
     - ``S1_BYPASS``
     - ``S1 used a stale row``
     - 890
     - 1
   * - ``pipeline_hold_stall``
     - ``HOLD_STALL``
     - ``held slot overwritten``
     - 87,619
     - 1
   * - ``pipeline_front_end_hold``
     - ``FRONT_END_FILL_HOLD``
     - ``CleanEvict cleared the bit of a core that holds the line``
     - 145,665
     - 2
   * - ``pipeline_bank_fill_hold``
     - ``FILL_PENDING_HOLD``
     - pass
     - 2,856,490
     - 185
   * - ``pipeline_fill_pending_holds``
     - ``FRONT_END_FILL_HOLD``, ``FILL_PENDING_HOLD``
     - ``CleanEvict cleared the bit of a core that holds the line``
     - 182,982
     - 1

Most of the time of a passing run goes to the liveness proof, which rumur
makes on one thread after the search. A failing run stops at the first error
that one of the threads meets, so its state count changes from run to run, and
it prints the trace that reaches the error in its log.

Message model
-------------

The message model holds two cores, two lines and one set of one way, so that
each line can evict the other. Each core has a private copy of each line
(invalid, shared, exclusive or modified), one request outstanding at a time,
and a queue of messages toward the slice. The mesh delivers each core's
requests and hints in the order sent, and takes any core's head next, so the
request and hint links are otherwise unordered. The slice's front end keeps
its request and hint buffers in arrival order, holds a request behind an
older ``CleanEvict`` from the same core for the same line, and marks a
``CleanEvict`` ``fill_pending`` when an older fill from the same core for the
same line is still in its request buffer. The bank keeps its queues in
arrival order and issues a request only when no older hint to the same line
is queued. Each operation is done whole, as S2 would do it, including victim
choice, the ``BackInvalidate`` snoops and the back-invalidation table with its
held request. A hint that misses is dropped, as in revision A, and parking is
left to the pipeline model. The snoops and responses for each core reach it
in the order the slice sent them.

The buffers are as small as they can be while requests still collide: two
messages per core on the mesh, one request and one hint in the front end and
in the bank, two back-invalidation table entries and three messages per core
from the slice. A core's answer to a snoop goes straight to the requester, which
completes its fill when it has the grant and the number of answers that the
grant's snoop count gives.

The model checks the following after every step:

* Every core that holds a line has its presence bit set, unless a
  ``SnpInvalidate`` or ``BackInvalidate`` for that line is already queued to
  it.
* A core that holds a line exclusive or modified is its only holder.
* Every valid copy holds the line's latest data. A write by a core makes
  every other copy and memory stale, a snoop or an ``Evict`` of a modified
  line writes it back, and a completing read takes forwarded data or memory.
  A read that completes while another core holds the line modified is an
  error of its own.
* A ``CleanEvict`` never clears the bit of a core that holds the line or has
  been granted it (the ordering check).
* A valid entry has a holder and no other entry has its line.
* A message that the receiving state does not expect (a grant with no fill
  outstanding, a second grant, ``SnpShared`` to a core holding the line
  shared, a snoop answer for a requester with no fill) is an error.

For deadlock, rumur reports a state from which no step leads on, and the
liveness property requires that from every reachable state a state with no
request outstanding can still be reached. Every request can therefore be
answered.

The model leaves out ``LruHint`` and recency, because they only steer victim
choice, which one way does not exercise. It leaves out parity errors, the
``Error`` response, the way mask, link credits, the L3 data path, more than
one bank, and a third core. It also leaves out the front end's hold behind a
``fill_pending`` hint. Without parking that hold only removes orders that the
model already allows, and it cannot deadlock, because hints never wait for
requests. The pipeline model checks it.

Pipeline model
--------------

The pipeline model holds one bank with one set of one way, two cores and two
lines. The cores and the front end feed it with the same rules as in the
message model, and the front end may delay either lane for any number of
cycles, as credits and older traffic to other banks can. The model has a
request queue of one entry, a hint queue of one entry (both bypassed when
empty, so an operation can issue in the cycle it arrives), the held slot, two
back-invalidation table entries and a parking buffer of one entry.

Every step is one clock cycle. The issue cycles and the other cycles
alternate, as in the bank.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work modelled
   * - issue
     - Arrivals (a hint ahead of a request in the same cycle). The arbiter
       picks the oldest hint, the oldest request, the held request or
       nothing. S2 updates the row, answers, fills the back-invalidation
       entry, parks or applies hints, or moves a held request to the held
       slot, and loads the S2 register. S0 reads the row on the edge.
   * - other
     - Arrivals. S1 takes the whole row from the S2 register when an
       operation is ahead, else the macro data, and decides the hold against
       the back-invalidation table. S3 writes the whole row from the S2
       register.

The arbiter may leave an issue slot empty even when an operation is ready.
This stands for a request that waits for its response and snoop credits and
covers every arbitration order. A request issues only with a free
back-invalidation entry, with no older hint to its line queued, with no held
request, not in the cycle in which S2 moves a request to the held slot, and
(revision B) with no queued ``fill_pending`` hint from its core for its line.
The front end holds a request while a hint that it marked ``fill_pending``,
from the same core for the same line, waits in its hint buffer. A
``BackInvAck`` acts on the table in the cycle it arrives. The policy bit
``park_enable`` can be cleared, which empties the buffer, and set again at
any cycle. The cores see grants and snoops in the cycle S2 sends them.

The bank sends a ``BackInvalidate`` and fills its table entry at S3, one
cycle later than the model. Its S1 lookup also compares with that pending
victim, so the operation behind sees the same table as in the model, and the
output order keeps the ``BackInvalidate`` behind the response of its
request.

The model checks the ownership properties of the message model against the
row that the next operation will see (the S2 register while it waits for its
write, else the macro). At S1 it checks that the row used is that current
row, so no S1 result is stale. It checks that the held slot is never
overwritten, and the same liveness property as the message model.

The constant ``REVISION_B`` selects revision B. A missing ``CleanEvict`` is
then parked when it carries the ``fill_pending`` mark or when an older fill
from its core for its line is in the request queue or the held slot, and only
while ``park_enable`` is set. A request applies the parked hints of its core
for its line after its own update at S2 and frees them. A full buffer
replaces its oldest entry.

The model leaves out the tag, state and parity bits as stored (an entry is
its line, state and presence), recency and ``LruHint``, the way mask,
``Error`` answers, the sets other than one (so the same-set compare is always
true), output credits as such, the clearing sweep and the register port.

Decisions taken in the models
-----------------------------

The specification was silent on these points when the models were written,
and the models take the following choices. Those about the slice are now
rules of the specification, and those about the cores and the mesh are
stated in the integration notes. The write-back of modified data and its
version bit belong to the model's data check alone.

* A core holds a line from the moment it has the grant and every snoop
  answer counted in it. A snoop for a line whose grant has arrived but whose
  answers have not waits until the fill completes. A snoop for a line whose
  fill has not been granted is answered from the state the core has.
* A core may drop a line whose fill the slice has not answered yet (its data
  came first). It sends a ``CleanEvict`` after the request and ignores the
  grant. This is the only case in which a ``CleanEvict`` follows a request
  for the same line while that request is outstanding.
* The mesh delivers each core's snoops and responses in the order the slice
  sent them (run ``messages_output_order``).
* A modified line is written back when the core answers a snoop or sends
  ``Evict``. The data version is kept as one bit per copy that says whether
  the copy is the latest, since a copy is only ever compared with the
  latest version.
* No request issues in the issue cycle in which the operation in S2 moves to
  the held slot (run ``pipeline_hold_stall``). The bank meets this without a
  further stall, because it decides the hold in S1 and that issue slot issues
  no request.
* The front end holds a request while a hint that it marked ``fill_pending``,
  from the same core for the same line, waits in its hint buffer (run
  ``pipeline_front_end_hold``). The model checks this for ``CleanEvict``.
  Applying it to every marked hint keeps one rule, and for an ``LruHint`` it
  changes only when recency is written.
* A fill in the held slot counts as pending for the parking decision, and a
  request that is held at S2 neither applies nor frees the hints it matched.
* A ``BackInvAck`` decrements its table entry in the cycle it reaches the
  bank and takes no entry of the hint queue.
* A hint and a request that reach the bank in the same cycle are queued hint
  first, and an operation can issue in the cycle it arrives, because the
  queues are bypassed when empty.

Counterexamples
---------------

Each counterexample is given below as the message sequence of the trace that
rumur printed, with cores A and B and lines L and M that share one way. Each
is a directed testbench case, and the rule that it led to is stated in the
specification.

.. list-table::
   :header-rows: 1

   * - Run
     - Sequence
     - Rule
   * - ``messages_core_order``
     - A reads L and drops the line before its grant, sending ``CleanEvict``
       L. A then sends ``RdShared`` L, and the mesh delivers it ahead of the
       ``CleanEvict``. The front end sees no older ``CleanEvict``, so the
       request reaches the bank first and A is granted L. The ``CleanEvict``
       then clears A's bit while A holds L, and a later ``RdUnique`` L from B
       would not snoop A.
     - Each core's requests and hints reach the slice in the order sent
       (ordering rule 2).
   * - ``messages_backinv_hold``
     - B is granted M exclusive. B's ``RdShared`` L evicts M and sends
       ``BackInvalidate`` M to B. A's ``RdShared`` M arrives before B has
       answered, misses, evicts L and is granted M exclusive with a snoop
       count of 0. A and B both hold M exclusive, and a write by B before it
       answers would leave A with stale data.
     - A request for a line in the back-invalidation table waits in the held
       slot until every ``BackInvAck`` for it has arrived.
   * - ``messages_output_order``
     - A's ``RdShared`` L is granted. B's ``RdShared`` M then evicts L and
       sends ``BackInvalidate`` L to A. A receives the ``BackInvalidate``
       ahead of its grant, holds nothing and answers. The grant arrives and A
       holds L with no presence bit and no snoop on the way.
     - The mesh delivers each core's snoops and responses in the order the
       slice sent them.
   * - ``pipeline_bypass``
     - A's ``RdShared`` L fills the empty way. The next operation (any
       operation, here a ``CleanEvict`` from B) issues in the following
       issue slot, and its S1 sees the row without L, because A's write
       comes one edge after that read.
     - S1 takes the whole row from the S2 register when the operation ahead
       is in the same set (review finding R3).
   * - ``pipeline_hold_stall``
     - L is evicted while A and B both have fills for L on the way. A's
       request issues, is held at S1 and moves to the held slot at S2 in the
       cycle in which B's request issues. B's request is held as well and
       overwrites the slot, so A's request is never answered. Without the
       assertion, the liveness property reports the same case.
     - No request issues in the cycle in which S2 moves a request to the
       held slot.
   * - ``pipeline_front_end_hold``
     - A sends ``RdShared`` L and drops the line, sending ``CleanEvict`` L,
       which the front end marks ``fill_pending``. The request is
       dispatched, and issues in the cycle it arrives, while the hint still
       waits in the front end. B's ``RdShared`` M evicts L. A reads L again,
       and the front end holds that request behind the older
       ``CleanEvict``. The ``CleanEvict`` misses and is parked on its mark,
       although its fill has finished. A answers the ``BackInvalidate``, its
       new request fills L and takes the parked hint with it, which clears
       A's bit while A holds L.
     - The front end holds a request while a hint that it marked
       ``fill_pending``, from the same core for the same line, waits in the
       hint buffer.
   * - ``pipeline_fill_pending_holds``
     - The same sequence as ``pipeline_front_end_hold``. The bank's hold
       behind a queued ``fill_pending`` hint cannot act, because the hint is
       still in the front end when the request issues.
     - As above. The bank's hold alone does not close the case.

The run ``pipeline_bank_fill_hold`` passes with exactly the states of
``pipeline``. With the front end's hold in place, a request always reaches
the bank after, or in the same cycle as, its own ``fill_pending`` hint, and
the bank's ordering rule 4 then keeps it behind the hint. The bank's hold
behind a queued ``fill_pending`` hint never acts, and it is kept only as a
second guard.
