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

On its extracted parasitics, with the partitions' views, the routed top reads -69.0 ps of setup
on 8 endpoints and -361.4 ps of hold on 2,039 endpoints. The worst hold path runs from the
register port's ``csr_ack`` register on ``clk_csr`` to ``u_csr.access_word_q`` on ``clk``, a
crossing that the constraints time for hold. Most of the rest are the pass-through's second
stage (229 endpoints from ``u_pt_west``) and scan inputs in the pass-through fences, behind
the 120 to 180 ps spread of the top's register tree (run 021).

The ECO of the partitions, run on the routed top with a hold margin of 5 ps, inserted 3,684
hold buffers and stopped at the resizer's limit::

   [INFO RSZ-0046] Found 2208 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3684 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

So the top's GDS and sign-off run are of the routed database without an ECO. Hold at the top
is open: the register tree must be balanced first, and the register-port crossing needs a
hold exception with its reason.
