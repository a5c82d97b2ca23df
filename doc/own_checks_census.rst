Register census of the synthesized levels
=========================================

Yosys merges registers that load the same value every cycle and removes
registers whose value is constant or never read. A merge of lane registers
is a fault that no function test sees, because the merged register still
holds the right value. It shows only as one flop driving the pins of several
lanes, which stretches the paths to the far lanes. ``scripts/register_census.py``
counts the flops of every RTL register in a level's synthesized netlist and
names each register that comes out short, so that such a merge is found
straight after synthesis.

What the census checks
----------------------

The script runs Yosys once per level. It reads the RTL with ``read_slang``
and the same options as the flow, and it lists every register bit after
``proc`` and ``flatten``, before any optimization. Unpacked arrays that
Yosys keeps as memories are counted as width times depth. In the same run
it replays the flow's synthesis up to the flop mapping, which keeps the
public names of merged and removed bits as aliases of what now drives
them. The script then reads the flow's ``1_2_yosys.v``. Each flop keeps the
name of the register bit it holds, through any alias of that bit.

A bit that has no flop of its own falls in one of four classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
   * - merged
     - The bit is driven by another register's flop in the replay, or its output port is driven by
       one in the netlist. The bits that share one flop make a merged set.
   * - constant
     - The bit is a constant in the replay, or its ports are tied in the netlist. Reserved and tied
       fields are expected here.
   * - unused
     - Nothing drives the bit's name in the replay, because no logic reads it.
   * - other
     - The replay keeps the flop but the netlist has none. This points to a netlist from other RTL.

For every merged bit that drives an output port, the script follows the
port in the netlist through buffers and inverters back to a flop and checks
that it is the set's surviving flop.

The census fails when a merged set joins lanes. That is a set whose
registers differ only by an index, such as ``g_bank[0].u_result.snp_in`` and
``g_bank[1].u_result.snp_in``, or a set that spans two lanes of a register
listed with ``--lane NAME:COUNT``. The front end lists the packed lane
outputs of the ingress this way. A listed register also fails when its lanes
keep different numbers of flops, which does not depend on the replay. Merged
sets of other kinds are reported and do not fail. A netlist flop that matches
no register of the RTL read fails too: the census then read other RTL than
the netlist's (revision B's bank against revision A's RTL left 438 such flops
and passed before this rule, run 037; revision B's census reads the RTLIL of
B's own synthesis, ``CENSUS_SOURCE_sf_bank`` in ``tests/own/own_b.mk``). A missing netlist, a
netlist without the level's module or without flops, a Yosys error or an
unknown lane register is a failure too.

Running the census
------------------

Run ``make census`` for all three levels, or ``make census-<level>`` for one.
The netlists are the flow's ``base`` results, and each is a make variable.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CENSUS_NETLIST_sf_bank``
     - ``build/flow/sf_bank/results/asap7/sf_bank/base/1_2_yosys.v``
   * - ``CENSUS_NETLIST_sf_frontend``
     - ``build/flow/sf_frontend/results/asap7/sf_frontend/base/1_2_yosys.v``
   * - ``CENSUS_NETLIST_sf_slice``
     - ``build/flow_top/sf_slice/results/asap7/sf_slice/base/1_2_yosys.v``
   * - ``CENSUS_SOURCE_<level>``
     - empty, which reads ``rtl/``. Give ``--rtlil`` and a run's ``1_1_yosys_canonicalize.rtlil``
       to check a kept netlist against the RTL it was made from.
   * - ``CENSUS_OUT``
     - ``build/census``

The top reads the partitions as black boxes. Each level writes
``census.txt`` with the short registers, the merged sets and the removed
bits, ``registers.tsv`` with every register, and ``merged_sets.txt`` with
every set in full.

To check a kept run of the front end, give its netlist and its RTLIL::

    make census-sf_frontend CENSUS_OUT=build/census/run020 \
      CENSUS_NETLIST_sf_frontend=build/keep/sf_frontend_run020/results/asap7/sf_frontend/base/1_2_yosys.v \
      CENSUS_SOURCE_sf_frontend="--rtlil build/keep/sf_frontend_run020/results/asap7/sf_frontend/base/1_1_yosys_canonicalize.rtlil"

``make census-bad`` synthesizes ``tests/cases/census_bad_lanes.sv``, whose four
lanes load the same byte every cycle, and passes only when the census fails
on the merged lanes and finds the tied status bit as a constant. It also
runs the census on a missing netlist, which must fail.

Results
-------

These are the figures of the current netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Bits expected
     - Flops found
     - Merged sets
     - Constant bits
     - Unused bits
     - Verdict
   * - ``sf_bank``
     - 99
     - 3,115
     - 3,093
     - 1
     - 4
     - 17
     - PASS
   * - ``sf_frontend``
     - 173
     - 6,188
     - 6,186
     - 0
     - 2
     - 0
     - PASS
   * - ``sf_slice``
     - 111
     - 2,798
     - 2,768
     - 2
     - 14
     - 0
     - PASS

The front end of run 020, synthesized before each hint lane loaded only
when dispatched, fails. Its ``u_ingress.bank_hint_data`` keeps 49 of 196
flops, in 49 merged sets of four bits, one from each lane, and the netlist
drives all 147 merged lane ports from the surviving flops. The present
front end keeps all 196.

The merges that remain are not lane merges. In the bank, ``event_q[6]``
shares the flop of ``s2_hold_q``, since both load ``s1_hold``. At the top,
nine bits of ``u_csr.read_data_q`` share one flop, and so do the same nine
bits of ``u_csr.rdata_q``, which copies it. The bank's netlist also has
three flops without a register name, which are not in the RTL's count. The
replay names them as a read register of the request queue's
``entry_wait_q`` memory, which Yosys adds when it makes that memory's read
port synchronous.
