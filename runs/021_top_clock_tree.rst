Clock tree and routing of the top
=================================

The top's tree was built with ``make cts-sf_slice`` from the placed top of run 017, with the
partitions' views written from their routed databases (bank after its first ECO, front end
from its tree database while it was still being routed). Each try was judged by a global-route
probe on the tree database (``make grt-probe-sf_slice SF_GRT_SOURCE=4_cts``).

Partition pins on the tree
--------------------------

With the partitions' clock pins left on the net, the tree builder balanced the registers
against the models' insertion delays itself. It put 13 delay buffers (350 ps) at the root of
the registers' branch, so the top's registers came out at 654 ps at SS, and
``top_partition_clocks.tcl`` then only had to add two or three cells in front of each pin::

   Partition u_bank2: 3 cells, clock pin at 366.9 ps for a target of 355.8 ps, registers at 665.6 ps
   Partition u_frontend: 1 cells, clock pin at 476.5 ps for a target of 468.5 ps, registers at 662.5 ps
   [INFO RSZ-0032] Inserted 1493 hold buffers.

Global routing did not clear its overflow in 30 extra iterations, nor in 30 more after it
dropped the tree's double-spacing rule. With ``-no_insertion_delay`` the builder mixed the
partition pins into the registers' branches, so no branch of registers alone was left to delay.

Partition feeds of their own
----------------------------

The partitions' clock pins are now taken off before the builder runs, as the bank does with its
macros. Each pin gets a chain of ``BUFx12f`` buffers every 50 um from the clock port, along the
band under the front end and up the channel beside it (four or five for a bank, one for the
front end). The registers' branch got two delay cells, and each pin its own::

   Top registers at 499.9 ps; the latest partition's registers at 548.9 ps
   Added 2 cells at the registers' root: top registers at 543.7 ps
   Partition u_bank0: 2 cells, clock pin at 262.5 ps for a target of 245.0 ps, registers at 561.2 ps
   Partition u_frontend: 10 cells, clock pin at 360.2 ps for a target of 357.7 ps, registers at 546.2 ps

Hold repair still added 1,593 buffers, and the probe found an overflow of 4,607, 3,226 of it
on M2. The congestion map put it in the north strip beside the east pass-through fence and in
gcells over bank 2, where nets from the register port to bank 3 were pushed. Of the hold
buffers, 1,187 sat in the north strip and 762 drove scan inputs.

Scan chains stitched again by clock arrival (``top_scan_restitch.tcl``) took the hold endpoints
from 717 to 560 and the buffers to 1,322. The remaining endpoints are mostly not scan::

   254 D from u_pt_west     146 SI from u_pt_west     90 SI from u_pt_east
    46 SI from u_csr         38 D from u_csr          12 SI from u_retime_bank3

Their cause is the registers' own tree, whose arrivals spread by up to 180 ps within one group
at SS:

.. list-table:: Register clock arrivals at SS after the tree (ps)
   :header-rows: 1

   * - Group
     - Registers
     - Least
     - Mean
     - Largest
   * - ``u_pt_west``
     - 576
     - 556.5
     - 598.8
     - 619.8
   * - ``u_pt_east``
     - 576
     - 543.2
     - 638.4
     - 723.7
   * - ``u_csr``
     - 589
     - 522.7
     - 573.6
     - 675.7
   * - ``u_retime_bank0``
     - 245
     - 588.7
     - 612.6
     - 768.1

Hold repair is therefore deferred to the routed database (``SF_DEFER_HOLD``), and so is the
global-route repair (``SKIP_INCREMENTAL_REPAIR``). Without the hold buffers the probe routed
with no overflow, at a functional setup WNS of -54.6 ps and hold of -15.2 ps on global-route
parasitics with scan held. The top was then routed with ``make route-sf_slice``.

Open
----

- The top's register tree spreads by 180 ps within the east pass-through group. Balancing it,
  rather than repairing hold behind it, is the next step for the top.
- The partition pins land within 17 ps of their targets, late, because each delay cell adds
  about 25 ps.
