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
