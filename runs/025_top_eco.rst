Top rebuilt on the final partitions, and its ECO stage
======================================================

The top was built again from synthesis on the partitions of this session: the bank of its two
ECO rounds and the front end of run 023. Its views were written one corner a session, the front
end's from its final database and the bank's from its routed database before the ECO (its LEF
compares identical with the final one), and the bank's were written again from the final
database before the top's ECO. The stages ran with ``make tree-sf_slice`` on four threads, then
``make route-sf_slice finish-sf_slice`` and ``make eco-sf_slice`` on eight, on commits
``6cd6074`` to ``1a47bb6``.

Tree and routing
----------------

The trunk of run 024 came out as before::

   Before repair: setup WNS -201.7 ps, hold WNS -30.3 ps, 2 setup and 578 hold endpoints
   After repair: setup WNS 17.2 ps, hold WNS -30.3 ps, 0 setup and 578 hold endpoints

Global routing needed extra iterations and ended without overflow, and detailed routing ended
with no marker in 7 minutes. ``make timing-route-sf_slice`` on the extracted parasitics: setup
+72.5 ps, hold -44.6 ps at SS and -49.0 ps at FF on 903 endpoints (run 024: +37.4 ps and -57.7 ps
on 1,184).

Clock trim and repair
---------------------

The ECO (``flow/scripts/eco.tcl`` with ``top_clock_trim.tcl``) measured the arrivals on the routed
parasitics, delayed two early leaves and four early taps, and put one delay cell at each
partition's clock pin::

   Clock taps, round 0: target 613.7 ps, 4 taps delayed
   Top registers at 618.5 ps; the latest partition's registers at 599.6 ps
   Partition u_bank0: 1 cells, clock pin at 321.8 ps for a target of 318.2 ps, registers at 622.1 ps
   Partition u_frontend: 1 cells, clock pin at 375.3 ps for a target of 384.6 ps, registers at 609.2 ps

The seven tap groups then end between 607.3 and 628.5 ps and the partitions' registers between
609.2 and 624.1 ps, so the hold repair that follows starts from -35.9 ps and not -49.0 ps::

   clock trimmed: setup WNS 69.0 ps TNS 0.0 ps (0 endpoints), hold WNS -35.9 ps (769 endpoints)
   after repair: setup WNS 69.0 ps TNS 0.0 ps (0 endpoints), hold WNS 10.0 ps (0 endpoints)
   changed cells: 1785, nets to reroute: 5112

ECO routing
-----------

Routing the 5,112 nets between the wires that were kept did not converge. Four attempts were run
on the same placed ECO database (``6_eco_placed.odb``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - detailed route of the changed nets, routed wires kept
     - 192 markers from iteration 13 to 64: 82 recheck, 32 cut spacing, 32 end-of-line keep-out,
       24 shorts, 15 spacing (9 of them to VDD and VSS), 7 end-of-line spacing
   * - wires taken off every net at a marker and every net of a cell within 2 um, three passes
     - 192 markers after each pass (3,658 nets each time)
   * - cells within 1 um of a marker shifted four sites and legalized with the rest locked
     - 192 markers (763 of 835 cells moved, 1,769 nets)
   * - every signal wire taken off, the whole top routed again on its guides
     - 0 markers after 7 iterations (4,557, 564, 255, 25, 19, 19, 0); six nets unrouted

The markers sat on the scan-enable trees of the retiming groups (``net4068``, ``net4066``,
``net4118``, each driving a group's SE pins), on pass-through output wires and on the ECO's hold
cells, spread over the strips rather than at one place. The full route on the guides cleared
them, in about the time of the base route, so the top's ECO stage now routes that way
(``SF_ECO_FULL_ROUTE``).

The six nets left unrouted are those of the clock trim (``clock_delay_u_retime_bank0_net4275``,
``partition_clock_net4276`` and four more). The trim ran before the ECO opened its incremental
global route, so these nets had no guides, and the detailed router leaves a net without a guide
alone. Reconnecting a pin of each inside a second incremental global route in
``eco_route.tcl`` did not give them guides either. ``eco.tcl`` now opens the incremental global
route before the trim (commit ``733ad2d``), so that the trim's nets get their guides with the
repair's. The round was run again from the routed top with ``make eco-sf_slice``: the trim and
the repair came out as above, and the full route ended with no marker and every net routed::

   violations by iteration: 4,662, 511, 258, 25, 19, 0
   Detailed route markers after the ECO: 0

The detailed route took 10 minutes on eight threads (run under the load of a CI run beside it).
The ECO's database (``eco/6_final.odb``) and its GDS, merged with the partitions' final layouts,
are the top's final database.
