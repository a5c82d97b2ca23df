Reset and scan simulations
==========================

Two simulations of the project's own stand beside the sign-off command. The
four-state reset simulation runs the whole slice from RTL in Icarus and shows
that no control output is unknown once each reset has been held for its
minimum length. The scan shift simulation traces every scan chain of a
gate-level netlist and shifts a random pattern through it. Each prints its
progress and ends with a ``PASS`` or ``FAIL`` line. The exit code is 0 for a
pass, 1 when a check fails, and 2 when the run cannot reach its checks (a
missing tool or file, a compile error or a time-out), which also counts as a
failure.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make fourstate``
     - the four-state reset simulation of ``sf_slice``
   * - ``make scan-shift-sf_bank``, ``scan-shift-sf_frontend``,
       ``scan-shift-sf_slice``
     - the scan shift simulation of one level
   * - ``make gated-resets``
     - the list of reset flops behind clock gates in each synthesized netlist
   * - ``make fourstate-bad``, ``make fourstate-gates``,
       ``make gated-resets-bad``, ``make scan-shift-bad``
     - the same checks on planted faults, which must end with exit 1

Four-state reset simulation
---------------------------

The testbench drives the RTL of the slice, both partitions and the macro
wrappers. The SRAM macros use the project's simulation models and the clock
gate cell uses a model of its latch. Every register and every macro row
starts unknown.

Icarus can read the RTL as written, but it takes the ``else`` branch of an
``if`` whose condition is unknown, which hides unknowns. The RTL is therefore
converted with Yosys first (``read_slang``, ``proc``, memories mapped to flops
and multiplexers, case multiplexers split into two-input ones), and Icarus
simulates the converted netlist. Its multiplexers are ternary, so an unknown
select gives an unknown result wherever the inputs differ. The flops go to a
model of their own. In plain Verilog a gated clock that rises from 0 to an
unknown level still clocks the flop, which would hide a clock gate whose
enable is not forced open during reset. The model then keeps only the bits on
which the data and the old value agree. The conversion sets no initial
values and replaces no unknown by a constant, and the RTL contains no unknown
constants that the optimisation inside ``read_slang`` could fold.

The stimulus follows the specification (section Minimum reset lengths).

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``clk``, ``clk_csr``
     - 0.909 ns and 5 ns, running from time zero, starting low
   * - ``rst_n``
     - unknown, low from 1 ps for 8 rising edges of ``clk``, then high
   * - ``rst_csr_n``
     - unknown, low from 1 ps for 4 rising edges of ``clk_csr``, then high
   * - valids, credits, flits, ``pt_in``, ``scan_en``, ``test_mode``,
       ``scan_in``
     - 0
   * - register port
     - idle until the slice is ready, then reads of ``STATUS``, ``ID``,
       ``MASK_REFUSED`` and bank 0's ``hint_dropped`` counter

Each control signal is checked at the end of its reset's minimum length,
while the reset is still asserted, and then at every falling edge of
``clk`` until the end of the run. The run also checks that the first mesh
credit leaves 256 to 300 cycles after ``rst_n`` rises, that 12 request and 6
hint credits follow, that ``STATUS`` reads 0x0000_00F1 and ``ID`` reads the
code of the RTL under test (``scripts/fourstate.py`` reads ``BLOCK_ID`` from
that RTL's ``sf_pkg.sv`` and gives it to the bench: 0x5F51_000A in revision
A, 0x5F51_000B with revision B's patch, ``make fourstate-b``), that both
counters read 0, and that ``csr_rdata`` is known while ``csr_ack`` is high.

.. list-table::
   :header-rows: 1

   * - Signals
     - Checked
   * - ``mesh_req_credit``, ``mesh_hint_credit``, ``mesh_snp_valid``,
       ``mesh_rsp_valid``
     - from the end of the ``rst_n`` minimum length
   * - ``csr_ack``
     - from the end of the ``rst_csr_n`` minimum length
   * - partition ports: lane valids and credits in both directions,
       ``init_done``, the event pulses, ``banks_ready``, the way masks and
       the policy, and the synchronized core reset
     - from the end of the ``rst_n`` minimum length
   * - ``mesh_snp_flit``, ``mesh_rsp_flit``
     - not checked, because the valids qualify them
   * - ``csr_rdata``
     - only while ``csr_ack`` is high, which qualifies it
   * - ``pt_out``
     - not checked, because the pass-through has no reset by design
   * - ``scan_out``
     - not checked, because it carries data only in scan shift

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make fourstate``
     - PASS, no control signal unknown, first credit 262 cycles after
       ``rst_n`` rose, ``STATUS`` acknowledged after 6 ``clk_csr`` cycles
     - 10 s
   * - ``make fourstate-bad`` (the reset of ``mesh_req_credit`` removed)
     - FAIL as expected, ``mesh_req_credit`` unknown at the end of the
       ``rst_n`` minimum length
     - 10 s
   * - ``make fourstate-gates`` (every clock gate's forced enable during
       reset removed)
     - FAIL as expected, both counters read 0x0000_xxxx
     - 11 s

The event counters sit behind clock gates of their own, so their reset acts
only through the gate's forced enable. Before the two counter reads were
added, the run passed with every forced enable removed, because it sends no
mesh traffic and the bank's gated S3 registers, which do need their reset,
are read only by an operation.

Reset flops behind clock gates
------------------------------

``scripts/gated_resets.py`` reads a synthesized netlist and the kit's
Liberty. It takes as reset registers the flops that a reset port clears
through an asynchronous pin or feeds alone, evaluates every other flop's data
input with the reset asserted, and lists each flop that then takes a known
value and whose clock comes from a clock gate. It fails when the reset does
not reach such a gate's enable. Flops whose data depends on the reset but
which hold their value while it is asserted are listed apart.

.. list-table:: Results on the synthesized netlists
   :header-rows: 1

   * - Netlist
     - Reset flops behind clock gates
     - Result
   * - ``sf_bank``
     - 686: ``write_row_tag_q``, ``write_row_presence_q``,
       ``write_row_recency_q``, ``write_set_q`` and ``write_way_q`` behind
       ``u_write_gate``, ``rsp_data`` behind ``u_write_gate``, ``snp_data``
       behind ``u_snoop_gate``
     - PASS, every gate forced open by ``reset_q``
   * - ``sf_frontend`` (run 020)
     - none
     - PASS
   * - ``sf_slice``
     - 480: the 16 bits of each of the 30 event counters in ``u_csr``
     - PASS, every gate forced open by the synchronized reset
   * - ``make gated-resets-bad`` (``tests/cases/gated_resets_bad.v``)
     - 1, behind a gate opened by its data enable alone
     - FAIL as expected

The bank's S3 row registers must be zero when the clearing sweep starts,
because the sweep writes that row into every set. The testbench's
``+test=resets`` therefore also fails with the forced enables removed.

Scan shift simulation
---------------------

Give each level's netlist in the make variables ``SCAN_NETLIST_sf_bank``,
``SCAN_NETLIST_sf_frontend`` and ``SCAN_NETLIST_sf_slice``. They default to
each level's final netlist, except that the front end takes its clock tree
database until its final netlist exists. A database is written out as a
netlist with OpenROAD first, leaving out cells without signal pins (taps and
fillers). The top level reads its own netlist together with the partitions'
netlists.

The chains are first traced in the netlist, flattened by Yosys over the
cells as black boxes. The script reads the cells' functions from the kit's
Liberty files: a one-input cell whose function is its input or its inverse
is a buffer or an inverter, a flop with ``SE`` and ``SI`` pins is a scan flop
whose polarity from ``SI`` to its output follows from its next-state
function with ``SE`` high, and a clock gate is marked as such in the
Liberty. Each ``SI`` pin is followed back through buffers and inverters to a
scan flop or to a ``scan_in`` port, and each chain is walked from
``scan_in[i]`` to ``scan_out[i]``. The trace fails on a fork, a loop, a chain
that ends anywhere but its ``scan_out``, a scan flop on no chain, a flop's
``SE`` or a clock gate's test enable that does not come from ``scan_en``, and
a chain with flops on a clock other than its own (``clk_csr`` for chain 11 of
the top, ``clk`` for every other chain).

The simulation then uses cell models that Yosys writes from the same Liberty
files at the slow corner, the clock gate's latch model, and the project's
macro models. The testbench holds ``scan_en`` and ``test_mode`` high and the
resets inactive, and drives every clock in phase at 10 ns. It shifts random
bits into every chain for three times the longest chain plus 8 cycles, so
that each chain passes at least twice its length, and each ``scan_out`` must
show its ``scan_in`` delayed by the traced length, inverted where the traced
polarity is odd. Verilator runs the top level in about 2.5 minutes including
its build, where Icarus took 104 s for one bank alone. Two-state simulation is
enough here because every compared bit must equal a known pattern bit.

.. list-table:: Chains at the top level
   :header-rows: 1

   * - Chains
     - Scan flops each
     - Polarity
     - Clock
   * - 0 to 7 (banks, two each)
     - 1,548
     - true
     - ``clk``
   * - 8, 9 (front end)
     - 3,020 and 3,019
     - true, inverted
     - ``clk``
   * - 10 (top)
     - 2,722
     - true
     - ``clk``
   * - 11 (top)
     - 42
     - true
     - ``clk_csr``

.. list-table:: Results
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - ``sf_bank``, routed
     - PASS, 3,096 scan flops on 2 chains, 3,105 bits compared on each
     - 50 s
   * - ``sf_frontend``, after clock tree synthesis
     - PASS, 6,039 scan flops on 2 chains, 6,049 and 6,050 bits compared
     - 57 s
   * - ``sf_slice``, placed, with the routed bank and the front end after
       clock tree synthesis
     - PASS, 21,187 scan flops on 12 chains, at least 6,049 bits compared on
       each
     - 2.5 min
   * - ``make scan-shift-bad``, one bank flop's ``SI`` moved to its ``D``
       net
     - FAIL as expected, chain 0 ends after 82 flops and 1,466 flops are on
       no chain
     - 20 s
   * - ``make scan-shift-bad``, one bank clock gate's test enable tied low
     - FAIL as expected, the test enable is reported, and about half of the
       bits of both chains differ
     - 50 s

The four reset synchronizer flops of the top (both stages of each
synchronizer) are flops without scan and stay off the chains. The top's
final netlist does not exist yet, so the top was run on its placed database.
