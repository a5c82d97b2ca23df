Routing and first sign-off run of the top
=========================================

The top was routed from the tree database of run 021 (partition feeds, chains restitched,
hold deferred) with ``make route-sf_slice`` on six threads, and finished with the flow's
final report. Global routing ended with no overflow, M4 and M2 being the busiest layers (27% and
25% of their derated tracks), and M7 over the banks nearly unused::

   M2   868768   216135   24.88%   0 / 0 / 0
   M4   841373   229831   27.32%   0 / 0 / 0
   M7   509067      257    0.05%   0 / 0 / 0

Detailed routing took 19 minutes and ended clean::

   iteration 0: 4,703, 1: 628, 2: 314, then 25, 18, 18, 0

The first routed top failed sign-off's equivalence check on ``u_csr.access_word_q[0]``, and its
crossing and gate-level checks too. The chain restitch of run 021 had moved the long-wire buffer
``wire4151`` from the old end of chain 11 (``u_csr.word_q[0]``) to the new one (``csr_ack``), and
that buffer also drove ``word_q[0]``'s own loads. Its worst hold path (-361.4 ps from
``csr_ack`` to ``access_word_q[0]``) was that fault. The restitch now moves only buffers that serve
``scan_out`` alone, and the top was built again from the tree. On that database the scan shift
check found ``scan_out[11]`` driven from the old chain end in the written netlist: the net that
the port had left still bore the port's name, and ``write_verilog`` joined them. The restitch
now renames such a net, and the routed fill database was brought in line with the same
procedure (``top_port_nets.tcl``), extracted and streamed again.

Own checks on the routed slice
------------------------------

The scan shift passes on all 12 chains of the routed top with the partitions' final
netlists (``make scan-shift-sf_slice``, 155 s). Flat timing (``make flat-timing``) reads all
three netlists and their parasitics in one session per corner::

   FAIL setup func SS: WNS -194.64 ps, TNS -761.90 ps, 11 endpoints
   FAIL hold func SS: WNS -191.29 ps, TNS -144425.71 ps, 1499 endpoints
   FAIL hold func FF: WNS -220.17 ps, TNS -183406.56 ps, 2006 endpoints

The clock report places the partitions' registers 77 to 137 ps before the top's mean at SS.
Their pins were aligned at the tree to placement estimates, and the routed top's tree came
out slower. Hold at the top stays open: the top's register tree must be balanced, the
partition pins aligned on routed parasitics, and hold repaired after that.

The ECO of the partitions, run on the first routed top with a hold margin of 5 ps, inserted
3,684 hold buffers and stopped at the resizer's limit::

   [INFO RSZ-0046] Found 2208 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3684 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

So the top's GDS and sign-off run are of the routed database without an ECO.

Sign-off run
------------

``signoff run signoff/sf_slice.toml`` on the routed top, both modes, in short. The structure miss
(the register port's unused bits) passes with the two ``[[allow]]`` entries added after this run
(``--only structure``, 7 of 7)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 23 s
   FAIL  structure    4 of 6 items passed, 26 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 33 s
   PASS  parasitics   3 of 3 items passed, 34 s
   FAIL  electrical   0 of 13 items passed, 35 s
   FAIL  slack        25 of 39 items passed, 36 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  crossings    8 of 8 items passed, 46 s
   PASS  corners      11 of 11 items passed, 48 s
   PASS  grid         7 of 7 items passed, 55 s
   FAIL  clocks       13 of 16 items passed, 195 s
   PASS  constrained  19 of 19 items passed, 195 s
   PASS  exceptions   3 of 3 items passed, 203 s
   PASS  sdc          21 of 21 items passed, 209 s
   PASS  power        4 of 4 items passed, 233 s
   FAIL  macros       10 of 11 items passed, 267 s
   PASS  bench        13 of 13 items passed, 272 s
   PASS  gatesim      18 of 18 items passed, 322 s
   PASS  coverage     7 of 7 items passed, 323 s
   PASS  rtl          6 of 6 items passed, 345 s
   PASS  routing      6 of 6 items passed, 350 s
   FAIL  ir           0 of 2 items passed, 432 s
   FAIL  lvs          6 of 7 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 811 s
   PASS  drc          3 of 3 items passed, 1500 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run

   SIGNOFF FAIL sf_slice (not signed off): 21 passed; failed: structure, macros, ir, lvs, slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna
