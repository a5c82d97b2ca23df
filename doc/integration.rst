Integration notes
=================

The slice is a hardened block, one of 32 on the die, with its mesh links on
the south edge next to its mesh stop, the register port on the north edge,
and the L3 data bus passing through from west to east. The Makefile builds
its hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC). This note says
what the chip around it must provide. The ports, formats and protocols
themselves are given in the interface description.

Pins and port timing
--------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Delay outside the block
   * - mesh links (``mesh_*``)
     - south
     - ``clk``
     - 364 ps at the inputs, 410 ps at the outputs
   * - ``pt_in``
     - west
     - ``clk``
     - 320 ps
   * - ``pt_out``
     - east
     - ``clk``
     - 320 ps
   * - register port (``csr_*``)
     - north
     - ``clk_csr``
     - 2.5 ns at the inputs and at the outputs
   * - ``clk``, ``rst_n``
     - south
     -
     - asynchronous reset
   * - ``clk_csr``, ``rst_csr_n``
     - north
     -
     - asynchronous reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     -
     -

Each delay is the part of the cycle that your side takes, measured from the
launching clock edge at the block's pin. Your flits must be valid at the
slice's pins within 364 ps of the ``clk`` edge, and you have 410 ps after the
slice's outputs reach its pins. The clock frequencies are in the
specification (section Clocks and modes).

Clocks and resets
-----------------

Bring ``clk`` to the south edge and ``clk_csr`` to the north edge. The two are
asynchronous, and the slice's crossing handles the register port. Keep
both clocks running through either reset, and hold each reset low for at
least its minimum length (specification, section Minimum reset lengths). You
may assert either reset alone at any time. Scan shift runs at the frequency
given in the specification, with the tester driving both clocks.

Mesh links
----------

``rst_n`` is also the reset of the four mesh links. Reset the link partners in
the mesh stop with it, so that on each reset they discard the credits they
hold for the slice's input links and forget the credits they returned for its
output links.

After ``rst_n`` rises, send nothing on the request or hint links until the
slice has returned credits. It returns them only after its banks have cleared
their sets (interface, section Reset behaviour). Return your initial snoop and
response credits no earlier than the cycle of the slice's first request
credit. Return at
most 31 credits on each of the snoop and response links, because the slice's
counters hold no more. Send a flit only with a credit in hand.

Per-core ordering
~~~~~~~~~~~~~~~~~

The mesh must keep each core's order in both directions.

* On the input side, it delivers each core's request and hint flits to the
  slice's pins in the order that core sent them. A hint and a request of one
  core that reach the pins in the same cycle are taken as the hint first. The
  mesh may therefore deliver a request in the same cycle as a hint that the
  core sent earlier, but not in the same cycle as one that it sent later.
  Hint credits return to the mesh stop, not to the core, so the core cannot
  keep this order itself and the mesh must. Without it, a late
  ``CleanEvict`` can clear the presence bit of a core that has read the line
  again, and a later ``RdUnique`` then misses a snoop to that core.
  ``BackInvAck`` is the exception. It answers a snoop, not the core's own
  request stream, so the mesh must let it pass the core's earlier requests.
  Kept behind them, it deadlocks: the held requests of its bank fill the
  request buffer, the partner runs out of request credits, and the
  acknowledgement that would release them waits behind a request. Send a
  ``BackInvAck`` only after any write-back of the line has reached the home.
* On the output side, it delivers each core's snoops and responses to the
  core in the order the slice sent them, across the snoop and response
  links. The slice sends each bank's snoops and responses in the order the
  bank produced them. Without this, a ``BackInvalidate`` can overtake the
  grant of the same line. The core answers it holding nothing, then
  installs the line, which the slice no longer tracks.

Both rules need the agreement of the core and mesh teams, the input-side
rule together with the revision B rule that a parked hint is applied with
the same core's next request for its line. Revision B belongs to the B0
stepping.

Core behaviour
--------------

The slice's ordering rules, and the protocol models that check them, rest on
the following behaviour of every core, which needs the agreement of the core
team.

* A core holds a line once it has the grant and every snoop answer that the
  grant's snoop count promises. A snoop that arrives after the grant but
  before those answers waits until the fill completes. A snoop that arrives
  before the grant is answered from the core's current state.
* A core may drop a fill that the slice has not answered yet, because its
  data came first. It then sends a ``CleanEvict`` after the request and
  ignores the grant. This is the only case in which a core sends a
  ``CleanEvict`` for a line while its request for that line is outstanding,
  and so the only source of a ``CleanEvict`` marked ``fill_pending``.
* Every core answers each ``BackInvalidate`` whose mask includes it with
  exactly one ``BackInvAck`` hint for that line, whether or not it still
  holds the line.

The acknowledgement must not wait for any response or snoop from the slice,
because the slice holds requests for the line, and the later requests in its
bank, until the last acknowledgement arrives. The mesh must not let requests
block the hint link for the same reason.

Keep the round trip from a ``BackInvalidate`` leaving the slice to its last
acknowledgement arriving within the bound in the specification (section Rate
and buffer sizes). A longer round trip lowers the rate of a miss-heavy
workload but causes no error.

Register port
-------------

Drive ``csr_req``, ``csr_write``, ``csr_addr`` and ``csr_wdata`` from flops on
``clk_csr`` so that they are valid at the pins within 2.5 ns of the
``clk_csr`` edge, and sample ``csr_ack`` and ``csr_rdata`` on ``clk_csr``.
Keep the address, write flag and data stable while ``csr_req`` is high.

Reset the requester with ``rst_csr_n``, or let it keep an interrupted access
requested until it is acknowledged. An access cut by either reset may be
performed twice, which all registers in the map tolerate. The slice does
not acknowledge until its banks have finished clearing after ``rst_n``.

Pass-through
------------

``pt_out`` follows ``pt_in`` with the delay given in the interface
description (section Top-level ports). The bus passes through plain flop
stages in the north strip, without reset or clock gate, so the bus keeps running through ``rst_n`` and ``rst_csr_n``. The data
is not looked at or changed.

Scan
----

Scan shift uses ``scan_en`` high with ``test_mode`` high, which bypasses the
reset synchronizers so that the reset pins act directly. The macros stay
disabled while ``scan_en`` is high. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and each chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition
     - Clock
   * - 2b and 2b+1
     - bank b (``u_bank0`` to ``u_bank3``)
     - ``clk``
   * - 8 and 9
     - front end
     - ``clk``
   * - 10
     - top
     - ``clk``
   * - 11
     - top
     - ``clk_csr``

The chain lengths are listed in the specification (section Open values).

Power
-----

The block's M7 straps are fed where they cross the die's M8 straps, and
sign-off takes those crossings as the power sources. Place the die's M8
straps at the pitch given in the specification (section Open values), and keep
the die's drop to the feed points within its share of the rail budget,
since the slice uses its share inside the block (specification, section
Power).

Hand-off views
--------------

``make handoff`` writes the views of every level from its final database
into ``build/handoff/LEVEL/`` and lists them in ``build/handoff/manifest.csv``.
The levels are ``sf_bank``, ``sf_frontend`` and ``sf_slice`` of revision A and
``sf_bank_b`` and ``sf_slice_b`` of revision B. Each level's database is named
by ``HANDOFF_DB_LEVEL`` in ``flow/handoff.mk``, and the top's variant by
``FINAL_VARIANT_sf_slice``. The target stops with an error when a database is
missing, or when a view is missing, empty or does not name the level's module.
``make handoff HANDOFF_LEVELS="sf_bank sf_frontend sf_slice"`` hands off
revision A alone. ``make handoff-bad`` takes one model out of a copy of the
bank's views and passes only when that check fails.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corners and modes
   * - ``LEVEL.gds``
     - the layout as the flow streamed it
     -
   * - ``LEVEL.lef``
     - abstract with the pins and an obstruction over every layer used
     -
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - ``LEVEL.v``
     - netlist without the physical-only cells, for simulation and timing
     -
   * - ``LEVEL_power.v``
     - netlist with supply pins and every cell, for LVS
     -
   * - ``LEVEL.spef``
     - parasitics extracted from the level's own wiring
     - one file for every corner: the kit's extraction rules hold one process
       model (corner ``all`` in the manifest)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
     - functional, scan shift

The modules keep their names in revision B, so the files of ``sf_bank_b``
describe a module ``sf_bank``, and those of ``sf_slice_b`` a module
``sf_slice``.

Reading the views
~~~~~~~~~~~~~~~~~

You place the slice as a hard macro from ``sf_slice.lef``, time it with
``sf_slice_slow.lib`` for setup and ``sf_slice_fast.lib`` for hold, and
stream ``sf_slice.gds``, which contains the banks' and the front end's
layouts. The top's models were written with the partitions' own models of
the same corner, so they cover the paths through the partitions. For flat
timing, read the netlists of all three levels, link ``sf_slice``, read
``sf_slice.spef``, and read each partition's SPEF with ``-path`` set to its
instance (``u_bank0`` to ``u_bank3``, ``u_frontend``).

Each timing model is written in a session that loads one corner only,
because with several corners loaded the fast model gets the slow
clock-to-output and hides hold misses at your level. The model is timed on
the level's own extraction with its clock tree as routed, so the arcs from
``clk`` include the insertion delay, which the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pin also give. The constraints used
for the model have no port drivers, because ``write_timing_model`` would add
the clock port's driver to every arc. They leave ``scan_en`` free, so the
model covers both modes.

The delay arcs carry no derate: apply your own on-chip variation to them, as
the slice's top does to its partitions' models. Each input's setup and hold
arcs are raised by the slack that its paths lose inside the level when the
level's derates (5% on cells and nets, 10% on the macros) are applied, since
timers derate no timing check. Each input's setup constraint is a table
over the transition at the pin (0, 50, 100 and 200 ps), raised at each entry
by what that edge costs the level's own first cells, so your timer reads the
setup that the edge you deliver gives. Keep every input's transition within
200 ps, the table's last entry. Hold constraints keep the ideal edge, their
pessimistic side. A Liberty arc has one table for both
analyses; the fast model's arcs from ``clk`` to the outputs are scaled to each
output's early arrival, so that hold is judged on it, and the slow and
typical models keep the late arrival, for setup (``flow/scripts/timing_model.tcl``,
runs 031 and 032).

The SRAM macros have a typical view only, so every corner's model uses it.
Arcs through the macros are therefore estimates.

Parasitics
~~~~~~~~~~

The ASAP7 extraction rules of the flow hold a single process model, so there
is no RC corner. The one SPEF of each level is a real extraction with those
rules, and you read it at all three corners. It is the same extraction that
the flow's final report and sign-off make.

Constraints
~~~~~~~~~~~

The SDC files are written by OpenSTA after the level's own constraints are
read on its layout at the slow corner. Times are in ps and loads in fF. The
port budgets count from the clock pin of a register near the mean clock
arrival (``-reference_pin``), so they follow the clock tree as built. The
functional mode holds ``scan_en`` at 0, and at the top ``test_mode`` at 0.
The shift mode holds both at 1. The top's scan ports are part of its RTL and
are constrained in both modes, so there is no separate scan SDC.

Note that OpenSTA, with the kit's clock-gate Liberty, passes no clock
through a gate whose ``SE`` is held at 1. In the shift mode, 2,965 of the
bank's 3,101 registers then have no clock arrival, and their shift paths are
untimed. The sign-off command times them. The registers chosen as references
in the shift mode can therefore differ from those that sign-off chooses, by
a few ps of arrival.

Manifest
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``level``, ``file``
     - the level and the file under ``build/handoff/``
   * - ``kind``
     - ``gds``, ``lef``, ``liberty``, ``netlist``, ``netlist_power``, ``spef``
       or ``sdc``
   * - ``corner``, ``mode``
     - ``slow``, ``typ`` or ``fast`` for a model, ``all`` for the SPEF, and
       ``func`` or ``shift`` for constraints
   * - ``bytes``, ``sha256``
     - size and checksum
   * - ``source``, ``source_modified``
     - the final database (the GDS for the layout) and its modification time
       in UTC
   * - ``commit``, ``tree``
     - the repository's commit, and ``modified`` when tracked files differ
       from it
   * - ``run``
     - the record in ``runs/`` that built the database

The top's GDS holds the partitions' layouts as they were when the top was
finished. After a partition is rebuilt, finish the top again before you
hand it off.

Revision B
----------

Revision B changes nothing at the slice's pins. Its outline, pin locations,
macro placement and power grid are those of revision A, so the LEF and the
port constraints stay the same, and only the timing models, netlists,
parasitics and layouts are new. The front end's views are reused unchanged.
Revision B's top is revision A's routed top with one ECO round: its repair on
B's bank views, and six cells ahead of the ID register's bit 0 that make
revision B's ID code (``flow/scripts/top_b_block_id.tcl``; the same six cells
are in the synthesized netlist that its sign-off compares with the RTL).

Software sees the following differences, all in the register map of the
interface description.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision A
     - Revision B
   * - ``ID`` (0x000)
     - 0x5F51_000A
     - 0x5F51_000B
   * - ``POLICY`` bit 2, ``park_enable`` (reset 0)
     - stored, without effect
     - enables the parking buffer of each bank
   * - ``COUNTER`` of each bank, events 3 ``hint_parked``, 4
       ``park_replaced`` and 5 ``park_applied``
     - stay at zero
     - count parked, replaced and applied hints

Parking stays off after reset, since ``park_enable`` resets to 0. Set it to
enable revision B's parking, and clear it to empty the buffers.
