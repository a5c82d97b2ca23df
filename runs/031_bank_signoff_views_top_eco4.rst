The bank signed off again, truer partition views, and a fourth ECO round at the top and in revision B's bank
============================================================================================================

Run 031 continues on the databases of run 030 (same machine, same flow). Each section gives the
tool's lines that showed the cause, the fix, and the figures before and after.

Bank: a delay cell taken as a slew buffer
-----------------------------------------

Sign-off of the bank's ``eco3`` missed setup by 7.1 ps at ``s1_bypass_q`` to ``s2_match_q[4]``.
The path (signoff's SS parasitics) read::

    s1_bypass_q$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)   66.6   396.0
    load_slew6049/Y (HB1xp67_ASAP7_75t_SL)           148.8   549.0   slew 329.6, 20.2 fF
    place2792/A (BUFx5_ASAP7_75t_SL)                  19.2   568.2   slew 332.7

``load_slew6049`` is a buffer that the second round's ``repair_design`` inserted for slew, as the
delay cell HB1xp67, with its net (18 fF of wire to three loads 40 to 80 um away) unrouted. The
same net carried the four slew pins (335.6 ps). The cause is that the ECO scripts read the
database on their own and never set the flow's dont-use list, which the flow's stages set one by
one; 15 more HB1xp67 cells sit on two-load nets of that bank. ``flow/scripts/eco.tcl`` now applies
``DONT_USE_CELLS`` before its repairs where a round sets ``SF_ECO_DONT_USE``. The rounds of run 030
keep running without it, so that ``make`` repeats them; every later round sets it.

A fourth, rerouted bank round (``ECO_ROUNDS_sf_bank ... eco3:eco4``, margins 0 for slew and
capacitance, 5 ps for setup and hold) repaired one slew violation (one resize, one buffer) and one
setup endpoint (one resize); 3 cells changed and 102 nets were routed again, with 0 violations.

.. list-table::
   :header-rows: 1

   * - Bank
     - Setup (SS)
     - Hold (FF)
     - Slew pins
     - Sign-off
   * - ``eco3`` (run 030)
     - -7.1 ps, 2 endpoints
     - +17.0 ps
     - 4 (335.6 ps)
     - FAIL (slack, electrical, record)
   * - ``eco4`` (run 031)
     - +12.5 ps
     - +17.0 ps
     - 0
     - **SIGNOFF PASS**, 29 checks

The first sign-off run of ``eco4`` was made with ``--record`` and passed every check but
``record``, whose pending row had to go once the figures were written; the second run, without
``--record``, gave SIGNOFF PASS.

Partition views: derates and the early arrival
----------------------------------------------

Flat timing of run 030 missed hold by 17.4 ps at FF on 501 endpoints at the partitions' pins, where
the top's own sign-off met hold by 9.1 ps. For ``u_bank1/snp_data[82]`` to
``u_retime_bank1.snp_data_out[82]``:

* flat timing: 209 ps from the bank's clock pin to ``snp_data[82]`` (early analysis, derated);
* the fast view: 245.7 ps; the top's early derate made it 233.2 ps.

Three causes, each measured in a session of the view writer:

1. The view carried the bank's derates. ``write_timing_model`` took the late derate from a graph
   already timed with it (the register arrivals were measured first): 243.0 ps written after a
   derated update, 230.2 ps written first. Setting or unsetting derates afterwards did not change
   what it wrote. The top derates the model's delay arcs once more.
2. A Liberty arc has one table, and the model takes the late analysis. Without derates the bank's
   early arrival at ``snp_data[82]`` is 229.5 ps and the late 241.2 ps, since the library's pin
   capacitances differ between the two analyses.
3. The fast view was written with the slow corner's clock edge (34 ps); the top delivers 18 ps at FF
   and 23 ps at TT.

``flow/scripts/timing_model.tcl`` (shared by the views for the top and the hand-off views) now
writes the model before any derate is applied, scales the fast model's clock-to-output tables to
each output's early arrival, and raises each input's setup and hold arcs by the slack that its
paths lose inside the partition once the derates are applied (the top derates no timing check, so
without this the inputs' arcs left out the partition's own variation: flat timing then missed setup
by 10.3 ps at a bank scan input that the top met). ``flow/top.mk`` gives each corner's view the
clock edge that the routed top delivers (34, 23 and 18 ps). The register arrivals that the top's
trim uses keep the derates. In the new fast view ``snp_data[82]`` reads 219.0 ps (208.0 ps after the
top's early derate, against 209 ps flat), and the slow view's inputs' arcs rose by about 21 to 23 ps.

The writer's search of each output's early and late arrival must read each path at once: a second
``find_timing_paths`` frees the paths of the first, and reading them afterwards crashed the timer.

Top: centring, the reset synchronizer, and the trim's removals
--------------------------------------------------------------

* The views' register ranges now leave the macros out (bank -25.9/+45.3 ps about its mean at SS), and
  the first round's centring put the banks 20 ps before the top's registers (run 030: +12 ps, from a
  range with the macros).
* The first attempt stopped in the first round's clock trim::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  The trim took delay cells off the banks' feeds, which were now to come earlier, and the removal
  merged nets that the incremental global route had no segment for. A late partition pin now delays
  the registers' root instead (``balance_partitions``), so that every pin is reached by adding
  delay; one root cell was added.
* Reset removal in the shift mode (-18.5 ps at SS in run 030): the trim had delayed the core reset
  synchronizer's leaf by 60 ps. ``flow/scripts/top_eco_prepare.tcl`` now puts a delay cell ahead of
  each synchronizer's reset pins, the core's as well as the register port's; the reset's recovery had
  777 ps to spare.
* The second round trims the partitions' feeds by flavour alone (``top_clock_feed_trim.tcl``): the
  first round's whole delay cells left the front end's pin 12 ps late; after the trim every pin lay
  within 1.5 ps of its target.
* Port buffers are a script of their own (``eco_port_buffers.tcl``), which revision B's bank uses too.

.. list-table:: Top rounds of run 031 (flow, SS; hold at the worst corner loaded)
   :header-rows: 1

   * - Round
     - Routed source
     - Before repair
     - After repair (estimate)
     - Changed cells, nets rerouted
   * - ``eco`` (from ``base``)
     - setup +82.4 ps, hold -49.0 ps (1,314)
     - setup -33.1 ps, hold -50.7 ps (1,246)
     - setup +62.6 ps, hold +10.0 ps
     - 1,768 cells, full reroute
   * - ``eco2``
     - setup +55.6 ps, hold -14.7 ps (3)
     - setup -21.9 ps, hold -14.7 ps
     - setup +69.4 ps, hold +5.3 ps
     - 20,222 cells listed as changed, 14,305 nets
   * - ``eco3``
     - setup +24.7 ps, hold +3.7 ps
     - setup +31.4 ps, hold +3.7 ps
     - setup +31.4 ps, hold +5.0 ps
     - 33 cells, 236 nets

The second round listed 20,222 cells as changed (moved or resized); its cause was not looked into,
and its incremental route finished with 0 violations.

Sign-off of the third round (``--only`` was not used; the run was stopped after 12 checks to free
the cores): slack passed every item at every corner and mode, including reset removal in shift;
electrical failed on 2 slew pins (``eco_load_split_26123/A`` 406.8 ps,
``eco_load_split_36124/A`` 336.4 ps). Both are load-split buffers that the earlier rounds put at
their single far load, which left the long wire on their own inputs; a later round splits such
loads halfway from the driver (``SF_ECO_LOAD_AT_CENTRE`` keeps the old placing for the rounds of run
030 and the second and third rounds here).

Flat timing and clock arrival on the third round (``make flat-timing clock-report``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 030 (``eco3``, old views)
     - Run 031 (``eco3``, new views)
   * - Flat setup, SS
     - -3.9 ps (inside the bank)
     - -10.3 ps, 3 endpoints (``scan_in[3]`` into ``u_bank1``'s chain)
   * - Flat hold, FF
     - -17.4 ps, 501 endpoints at the partitions' pins
     - -0.48 ps, 1 endpoint (``pt_in[12]``); the partitions' pins +2.8 ps at worst
   * - Clock arrival, SS / TT / FF
     - 52.75 / 50.56 / 54.13 ps
     - 42.75 / 47.17 / 50.65 ps

The -10.3 ps went through two of the bank's own hold cells on its scan input; the top had met the
view's setup arc there, which carried no derate. The views' inputs' arcs now carry the partition's
own variation (see above).

The centring sees the slow corner alone. At FF the banks sat 23 ps and the front end 24 ps before
the top's registers, against 21 and 0 ps at SS. The fourth round trims the feeds by flavour to
offsets given for the slow corner (banks -13 ps, front end +9 ps, ``SF_CLOCK_OFFSETS``), which by the
same report's ranges keep every corner within about 43 ps.

Top: rounds four to six
-----------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Routed source (flow)
     - Before / after repair (estimate)
     - Changed cells, nets rerouted
     - Sign-off on its database
   * - ``eco4`` (new views, feeds to the given offsets, hold 8 ps)
     - setup +24.7 ps
     - +12.7 / +12.7 ps
     - 20,276, 14,359
     - slack: setup -162.1 ps in the next round's flow (cfg_policy); electrical: 3 slew pins
       (399.7 ps at ``eco_load_split_16122/A``)
   * - ``eco5`` (buffer chains every 40 um on long slow nets)
     - setup -162.1 ps (4 endpoints)
     - -32.3 / +12.8 ps
     - 9, 41
     - electrical met; setup -66.4 ps (``cfg_policy[1]`` to ``u_bank0``)
   * - ``eco6`` (spread loads split into groups)
     - setup -66.4 ps (4 endpoints)
     - +38.9 / +38.9 ps
     - 14, 53
     - slack and electrical met

In ``eco4``, ``cfg_policy[1]`` reached the four banks from one BUFx4f at the centre of their pins,
which the second round's load split had put there: 72 fF over the die's width, 1,057 ps of slew
and 352 ps of wire at bank 0. The fifth round's chain fixed the slew of the net from the register
port south, and the sixth splits any group of slow loads that spreads over more than 40 um in two
along its longer side, a buffer at each group's centre, down to single loads.

Flat timing and clock arrival on ``eco6``: setup -8.2 ps at SS on 2 endpoints
(``u_csr.cfg_policy[0]`` into ``u_bank0/policy_q[0]``, through the bank's own 198 ps hold cell on that
input), hold -0.48 ps at FF at ``pt_in[12]`` (a path of the top alone, which the top's sign-off
meets; flat timing takes the port budgets from the register nearest the mean of every register of
the slice); the partitions' pins +0.6 ps of hold at FF. Clock arrival 39.66 ps at SS, 40.04 ps at TT
and 46.23 ps at FF against 45.45 ps. Scan shift passed through every chain on run 031's netlists.

Revision B's bank
-----------------

* ``eco2`` (flavour swaps, 60 cells): setup -87.5 ps on 68 endpoints to -87.5 ps on 14.
* ``eco3`` (incremental route, new nets estimated, buffers kept, port buffers, dont-use): the repair
  read +8.2 ps, and sign-off -88.4 ps on the same, unchanged cells of the held-request gate's enable
  (``write_way_q[7]`` to ``u_held_gate.u_icg/ENA``). Electrical now passes (slew, and
  ``scan_out[1]``'s buffer), and port skew still fails (56.3 ps at SS, 26 of 268).
* ``eco4``: the late port registers' leaves skip a level of the tree (``bank_port_clocks.tcl``: five
  leaves, among them the three of the response data behind the write gate, 50 to 55 ps late), and
  the held-request gate's enable is taken from ahead of the buffers of its 90 register enables
  (``eco_gate_enables.tcl``). It repairs on the extracted parasitics alone.
* Sign-off of ``eco4``: setup -39.0 ps at SS on 30 endpoints (``u_hint_queue.head_q[1]`` to
  ``s0_op_q[8]``; the held-request gate now meets), hold -12.4 ps at FF on 3 (``rst_n`` to
  ``reset_q``), port registers 54.0 ps from their mean at SS (14 of 268). Electrical, frozen, DRC
  and LVS pass. The round read +10.2 ps with its new nets unrouted.
* B's top (revision A's ``eco6`` on B's ``eco4`` views, no ECO of its own), ``--only
  slack,electrical``: electrical met, hold -1.5 ps at FF at ``u_bank2/rsp_data[28]``, whose leaf the
  bank's round moved up the tree.

Sign-off of the top's sixth round
---------------------------------

``signoff run signoff/sf_slice.toml --record`` on ``eco6``: **SIGNOFF PASS**, 29 checks (DRC took
1,844 s), setup +46.8 ps, hold +9.2 ps, port registers 29.3 ps from their mean. ``make targets``
passed its 24 checks on it (bank plus top IR 2.11% on VSS). The bank's second sign-off run on
``eco4`` gave SIGNOFF PASS, and the front end's of run 030 stands, so the top's levels check passed.
