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

The LVS short of ``test_mode``
------------------------------

The one short that sign-off's LVS reports lies on M3. The top routed ``test_mode`` up the east
side of ``u_bank1`` on one straight M3 wire at x = 195.633 um, from y = 43.965 to 178.812 um.
The routed bank has its net ``_17081_`` on the same M3 track (bank x = 91.521 um, from
y = 44.455 to 96.089 um), so the two wires share 51.6 um of metal, from (195.624, 93.055) to
(195.642, 144.689) in the top.

The top was floorplanned with the bank's abstract from its placed database, and its routing
database keeps that abstract. ``write_abstract_lef -bloat_occupied_layers`` obstructs only the
extent of the shapes, which at placement is the core, x = 0.540 to 91.476 um on M1 to M6. The
bank's router later used the margin beyond the core, and the top's router used it too, one M3
pitch past the old obstruction. The pins are the same in both abstracts. Sign-off's macros check
finds the same, twelve changed obstructions and no changed pin.

=====================================  ===============================  ============================  =============
Bank abstract                          Obstruction on M1 to M6, x (um)  Routed bank metal outside it  Short's track
=====================================  ===============================  ============================  =============
placed database, as the top was built  0.540 to 91.476                  114 pieces on M2 to M6        open
routed database, before this change    0.229 to 92.003                  0                             covered
placed or routed database, after it    0 to 92.016                      0                             covered
=====================================  ===============================  ============================  =============

``write_views.tcl`` now obstructs the partition's whole outline on every routing layer up to
``MAX_ROUTING_LAYER``, or up to its highest supply layer if that is higher, before it writes the
abstract. An abstract from any stage then covers the margin that the partition's router may
fill. The table's last row comes from that script, run on copies of the bank's placed and
routed databases. Both abstracts obstruct 0 0 92.016 129.33 on M1 to M6, with unchanged pins.
The top must be floorplanned and routed again with the new views to clear the short.

A trace of the merged top GDS against each partition instance, on M1 to M7 and their vias, with
the nets taken from the routed DEF, finds no other short.

===================================================  =====
Top shapes against partition metal                   Count
===================================================  =====
contacts with a partition pin, on the pin's net      4211
overlaps with partition wiring or another net's pin  1
gaps to partition metal under the layer's spacing    0
===================================================  =====

Sixteen more pieces of the top's signal wiring, of 11 nets, run in the banks' margins on tracks
that the banks left empty, and the top's M6 VSS straps enter ``u_bank3``'s west margin by
0.396 um in 24 rows. The new abstracts block all of them, so the next routing of the top must
place them outside the banks.
