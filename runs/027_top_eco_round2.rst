Top: a second ECO round on run 025's routed top
===============================================

Run 025's sign-off missed setup by 259.7 ps at SS on 95 endpoints, all at the west pass-through
inputs (``pt_in[453]`` to ``u_pt_west.data_out[453]``), while the flow's repair had read +69.0 ps.
This run found the cause and tried a second ECO round on run 025's database, on commits
``f3d68b1`` to the one that adds this record. The round did not route, and the top's flow went
back to one round with the cause fixed (run 028).

Cause
-----

The path in sign-off's ``setup.rpt``::

   pt_in[453] (in)                       0.0086  0.9488
   hold4362/Y (HB4xp67_ASAP7_75t_R)      0.1118  1.0606   load  2.96 fF
   wire4350/Y (HB1xp67_ASAP7_75t_R)      0.1797  1.2403   load 14.69 fF, slew 348 ps
   hold4363/Y (HB4xp67_ASAP7_75t_R)      0.3458  1.5860   load 13.09 fF
   input560/Y (BUFx2_ASAP7_75t_L)        0.0629  1.6489
   slack (VIOLATED)                                -0.2597

The pin is at the west edge and its register 132 um in, at the pass-through fence. Run 025's hold
repair strung three hold cells along that wire (at x = 16.9, 33.6 and 82.9 um). The repair read the
routed SPEF, and the nets that it added had no parasitics at all, so it saw the hold cells driving
no wire. With the three cells taken off and the merged net estimated from placement, the same path
reads +329.3 ps of setup and -3.4 ps of hold on the same database (a probe, not a flow step).

Fixes in ``flow/scripts/eco.tcl`` and ``top_eco_prepare.tcl``
-------------------------------------------------------------

* ``SF_ECO_ESTIMATE_NEW``: after the SPEF, ``est::set_parasitics_src placement``, so that every net
  the ECO adds or changes is estimated from placement and the others keep their extraction
  (on the probe the worst slack and the count of failing endpoints did not move when it was set).
* Hold cells on paths that miss setup become ``BUFx2_ASAP7_75t_L`` repeaters (113 cells). Taking
  them off with ``remove_buffers`` stopped the open incremental global route (GRT-0703).
* Ports that meet logic without a buffer get one (sign-off's ``port_buffers`` item named
  ``scan_out[10]``). A hold cell counts as a buffer, unread inputs and tied outputs are left alone.
  The first version counted only ``BUF*`` cells and put 552 buffers in the west pins' 29 um of
  edge. Three ports get one: ``scan_out[10]``, ``scan_out[11]``, ``test_mode``.
* An ``HB4xp67`` ahead of the register-port reset synchronizer's two reset pins. Sign-off's shift
  mode missed removal there by 30.0 ps at SS (the functional mode leaves it to the synchronizer).
  On the probe the shift mode's removal then reads +14.7 ps at FF.
* ``-skip_buffer_removal`` in the top's setup repair, which had taken ``scan_out[10]``'s buffer.

The round's own report::

   routed: setup WNS -258.2 ps TNS -3784.1 ps (89 endpoints), hold WNS -25.4 ps (21 endpoints)
   clock trimmed: setup WNS -235.3 ps TNS -2072.9 ps (54 endpoints), hold WNS -43.2 ps (26 endpoints)
   hold cells on paths that miss setup: 113
   prepared: setup WNS -72.6 ps TNS -72.6 ps (1 endpoints), hold WNS -43.2 ps (48 endpoints)
   after repair: setup WNS 24.2 ps TNS 0.0 ps (0 endpoints), hold WNS 15.0 ps (0 endpoints)
   changed cells: 913, nets to reroute: 4328

Routing the round
-----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - incremental global route, as in run 025 (27 s there)
     - still in maze routing after 72 minutes, stopped
   * - fresh global route of every net (``SF_ECO_FULL_GLOBAL``)
     - 3,130 overflows after 30 iterations, in the channels beside banks 2 and 3 (x 240 to 280 um)
   * - incremental route bounded to ten overflow iterations with congestion allowed
     - ended in minutes; the full detailed route then reached 0 markers in 15 iterations

The third database was finished and signed off. Sign-off failed: 1,078 slew pins (up to 10.99 ns
at ``u_pt_east.data_out[323]`` SI), 331 capacitance pins (207.6 fF at ``hold6471/Y``), setup
-8.02 ns, and IR 2.74% on VDD at a cluster of 66 hold cells at (267.2, 206.0). The hold cell
``hold6471`` sits 9 um from its register, but its net got 388 guide boxes that wander 40 um west
along M2 and M3: the global router left the overflowed nets on detours when it stopped. A no-change
incremental route of run 025's database ends at once, so the time goes to the round's dirty nets
in the channels that run 025's 1,785 cells had already filled.

The top's flow therefore keeps one ECO round, with the fixes above (``ECO_ROUNDS_sf_slice =
base:eco``), and the second round's databases are kept only as ``eco2_run027`` in the build
folder. The options ``SF_ECO_FULL_GLOBAL`` and ``SF_ECO_GRT_ITERATIONS`` stay in the scripts,
unused, with their results written beside them.

Clock arrival found on the way
------------------------------

The round's trim put one delay cell on each partition's clock pin, since each came out 8 to 25 ps
early of its target. The flat clock report of run 025 had shown the opposite: the banks' registers
4.7 to 14.1 ps late of the top's mean at SS, and the front end's 2.3 ps late, while the trim had
put their pins 8 to 18 ps early. The partitions' insertion figures, which the trim subtracts, are
measured with an ideal edge at the clock pin, and the top delivers 33.4 to 34.0 ps there. With
``SF_VIEW_CLOCK_SLEW=34`` (new in ``flow/scripts/write_views.tcl``, not yet used by the flow) the
bank's insertion at SS reads 310.7 ps for 300.3, and the front end's 244.3 ps for 233.9. That
accounts for about 10 ps of the 20 ps between the two; the rest is not explained. The timing models
written so also change (the clock pin's transition enters their scalar values), so switching the
flow to them needs the top rebuilt on them.
