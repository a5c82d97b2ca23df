Partition views with setup tables, a clock trim over the corners, and two more top rounds
=====================================================================================

Run 032 continues on the databases of run 031 (same machine, same flow). Flat timing of the top's
sixth round missed setup by 8.2 ps at SS and hold by 0.48 ps at FF, and the flat clock arrival
report missed by 0.78 ps at FF. Each section gives the cause, the fix and the figures.

Setup arcs over the input edge
------------------------------

The flat miss ran from ``u_csr.cfg_policy[0]`` into bank 0. The top's sign-off met the same path by
46.8 ps::

    eco_load_split_156018/Y (BUFx4f_ASAP7_75t_L)  16.28 fF   slew  32.5
    u_bank0/cfg_policy[0] (sf_bank)                          slew 145.0   wire 46.9 ps
    library setup time                                               -16.3 ps (scalar)

Two things were wrong. The sixth round's load split placed its buffers at the loads' centre taken
from each instance's origin, and a partition's origin is its lower left corner, so the buffer for
bank 0's pin stood far from the pin and left 16 fF of wire and 145 ps of slew on it. And the
bank's view gave each input one setup figure taken with an ideal edge at the pin, while the bank's
first cell on ``cfg_policy[0]`` is a hold delay cell (HB4xp67) whose delay grows with its input
edge. Taken again with an 80 ps edge at every data input, the bank's setup arcs rose by 23.6 ps on
average (27 ps at most), too much to apply to every pin as one figure.

``flow/scripts/timing_model.tcl`` now writes each data input's setup constraint as a table over the
transition at the pin (``constrained_pin_transition`` at 0, 50, 100 and 200 ps), each entry raised
by the slack that the partition's derated paths lose with that edge (``VIEW_INPUT_SLEWS`` in
``flow/top.mk``; the hand-off views take the same). Hold keeps the ideal edge, its pessimistic
side. Bank 0's ``cfg_policy[0]`` now reads -16.3, -1.2, 17.4 and 53.4 ps (fall). On these views the
sixth round's top read -6.6 ps on 2 endpoints at the start of the next round, where flat timing
read -8.2 ps on 2.

``flow/scripts/eco.tcl`` now places a partition's load at its pin's shapes where a round sets
``SF_ECO_PIN_PLACES``, and buffers any partition input slower than ``SF_ECO_PIN_SLEW`` (180 ps,
past the table's last entry) just outside the partition beside the pin. Earlier rounds keep their
old placing so that ``make`` repeats them.

Clock trim over the corners
---------------------------

The earlier trims put each partition's clock pin on a target at the slow corner alone. The
sixth round's report (``make clock-report``) at FF::

    func FF clk sf_slice     registers  2724  358.00  379.54  408.80
    func FF clk u_bank0      registers  3096  345.05  364.37  409.02
    func FF clk u_frontend   registers  6186  345.37  359.61  387.51
    func FF clk all          registers 21294  338.56  362.79  409.02
    largest distance from the mean 46.23 ps

The front end sits 12.6 ps after the top's registers at SS and 19.9 ps before them at FF, since the
top's feeds carry more wire and scale less between the corners than the partitions' trees. No single
offset serves both corners. ``flow/scripts/top_clock_corner_trim.tcl`` starts from the previous
round's flat report, which ``make`` writes before the round (``TOP_ECO_BEFORE_eco7``), and swaps the
flavours of the partitions' feed buffers while the largest distance of any register from the slice's
mean, at SS and FF as measured in the session and at TT taken halfway, falls. It made four swaps in
about six minutes::

    Corner trim: start, every register within 46.23 ps of the slice's mean (SS 39.66 FF 46.23 TT 40.04)
    Corner trim: 4 swaps, every register within 43.79 ps of the slice's mean (SS 41.12 FF 43.79 TT 38.92)

The routed seventh round's report reads 40.53 ps at SS, 38.68 ps at TT and 45.10 ps at FF, so the
clock report passes at every corner, by 0.35 ps at FF. The top's own registers at FF ended 1 ps
later than the trim predicted (409.85 against 408.80 ps).

Seventh to ninth rounds
-----------------------

The seventh round (``eco6:eco7``) ran the corner trim, buffered 36 partition inputs over 180 ps, and
repaired to +10.6 ps of setup and +8.0 ps of hold on its estimates (48 changed cells, 267 nets
routed again, 0 violations). Flat timing of it met hold at FF (+1.32 ps) but missed setup at SS by
14.1 ps on one endpoint, from ``scan_in[3]`` to bank 1's scan input, and the routed top read the same
path at -10.4 ps::

    scan_in[3] (in)                                   slew  43.1
    input750/Y (BUFx2_ASAP7_75t_L)        23.04 fF    slew 117.3    55.4 ps
    eco_pin_buffer_106206/Y (BUFx4f_ASAP7_75t_L)      slew  17.4   107.3 ps

The eighth round (``eco7:eco8``, ``flow/scripts/top_port_drivers.tcl``) resizes each small buffer
that an input port drives, whose output edge is over 80 ps and whose paths keep less than 30 ps of
setup, to a BUFx6f: three scan input buffers. A first try without the slack bound resized 123
buffers, most of them the hold repair's buffers on the pass-through inputs; its reroute of 318 nets
kept 35 cut-spacing markers beside the north strip's supply vias through all three marker passes,
and it was stopped. The bounded round routed 34 nets with 0 violations. The top's own sign-off then
met every slack item, but flat timing still missed::

    scan_in[3] to u_bank1 ... data_q[31]/SI      setup  -5.70 ps at SS (top's sign-off: +0.4 ps)
    pt_in[278] to u_pt_west.data_out[278]        hold   -0.73 ps at FF

The top times its ports from the register nearest its own registers' mean
(``u_pt_west.data_out[83]``, 636.1 ps late at SS); flat timing from the register nearest the mean
of all the slice's registers (``u_bank3/write_sharers_q[1]``, 640.5 ps). At FF every port path held
at least 10.9 ps in the top's timing, so flat timing's reference there is earlier by about 12 ps.
The ninth round (``eco8:eco9``) repairs against port budgets tightened by 10 ps for setup and 13 ps
for hold (``SF_ECO_PORT_MARGINS``, a copy of the constraints for the round's session only). With a
hold margin of 3 ps it changed nothing at the ports. With 13 ps it changed 32 cells and routed 81
nets again, with 0 violations.

Results
-------

.. list-table:: Top, revision A
   :header-rows: 1

   * - Round
     - Sign-off
     - Flat setup (SS)
     - Flat hold (FF)
     - Clock arrival (SS, TT, FF)
   * - ``eco6`` (run 031)
     - PASS, +46.8 / +9.2 ps
     - -8.16 ps, 2 endpoints
     - -0.48 ps, 1 endpoint
     - 39.66, 40.04, **46.23** ps
   * - ``eco7``
     - not run in full (the routed top read -10.4 ps)
     - -14.12 ps, 1 endpoint
     - +1.32 ps
     - 40.53, 38.68, 45.10 ps
   * - ``eco8``
     - 29 checks pass, ``record`` fails (run without ``--record``); +0.4 / +8.1 ps
     - -5.70 ps, 1 endpoint
     - -0.73 ps, 1 endpoint
     - 40.47, 38.78, 45.04 ps
   * - ``eco9``
     - **SIGNOFF PASS**, 29 checks, +17.2 / +8.1 ps, recorded
     - +6.81 ps
     - +4.89 ps
     - 40.48, 38.78, 45.04 ps

On ``eco9`` the shift mode gives the same flat figures, ``make scan-shift`` passes every chain of
every level, and ``make targets`` passes its 24 checks (bank plus top at most 2.111% on VSS).
The clock report's margin at FF is 0.41 ps, so a later round that moves the top's registers or the
feeds can lose it.

Revision B's bank: fifth and sixth rounds
-----------------------------------------

The fourth round of run 031 had moved five clock leaves up the tree. That put far pins on two trunk
nets (the register tree's trunk went from 70 to 101 um of wire, the write gate's from 127 to 183
um), and every other leaf on them came 6 to 34 ps later at SS. ``head_q[1]`` launched 27 ps later
(363 to 390 ps), which gave the -39.0 ps of setup and the 54.0 ps of port skew. The round's session
saw none of it, since the moved pins had no extracted wire (it read +10.2 ps).

The fifth round (``flow/scripts/bank_b_clock_restore.tcl``) puts the five leaves back under their
old parents and swaps ten clock buffers on the late port registers' branches to SLVT; its setup
repair only resizes and swaps flavours. Its hold repair put an 87 ps delay cell on ``rst_n`` while
it saw ``reset_q``'s clock 30 ps late, and left ``hint_in_valid_q`` at -1.5 ps with 119 ps of setup
to spare. The sixth round (``flow/scripts/bank_b_hold_cells.tcl``) steps hold cells on short setup
paths down a size and puts a delay cell ahead of each hold miss with setup to spare.

.. list-table:: Revision B's bank
   :header-rows: 1

   * - Round
     - Setup (SS)
     - Hold (FF)
     - Port registers from their mean (SS, TT, FF)
   * - ``eco4`` (run 031)
     - -39.0 ps, 30 endpoints
     - -12.4 ps, 3 endpoints
     - 54.0, 51.6, 50.1 ps
   * - ``eco5`` (timing session, no sign-off run)
     - -5.8 ps at ``reset_q``
     - -2.0 ps at ``hint_in_valid_q``
     - 41.5, 42.3, 44.8 ps
   * - ``eco6`` (sign-off)
     - +12.7 ps
     - +5.1 ps
     - 42.4, 43.4, **45.96** ps (4 of 268)

Every other check of ``eco6`` passes, electrical, DRC, LVS and ``[frozen]`` among them, and ``make
frozen-sf_bank_b frozen-bad`` passes on it. The port registers miss at FF by 0.5 ps. A swap of two
more delay buffers of the clock root (``delaybuf_13_clk``, ``delaybuf_14_clk``) to SLVT gives 35.6,
39.7 and 44.4 ps in a timing session, but was not run as a round: the ECO routes again every net of
a cell whose flavour changes, and a new bank would have needed revision B's top built again.

Revision B's top
----------------

Revision B's top is revision A's ninth round finished again on B's bank views (``eco6``). Those
views left setup -19.7 ps at SS on 3 endpoints (``cfg_policy[1]`` into bank 1), since B's bank has
its own cells on those inputs. One ECO round with revision A's ninth-round settings
(``eco-sf_slice_b``) changed 7 cells and routed 49 nets again, with 0 violations.

Sign-off of the B top gives SIGNOFF FAIL: 27 checks pass (setup +10.5 ps, hold +8.2 ps, electrical,
clocks, ``[frozen]``, DRC and LVS among them), and three fail::

    FAIL  gatesim   fail final/test=csr: register 000 reads 5f51000a, expected 5f51000b
    FAIL  rtl       fail registers: 1 of 2798 registers' next states differ from the RTL: u_csr.read_data_q[0]
    FAIL  levels    fail sf_bank: ... says FAIL

Revision B's patch changes ``BLOCK_ID`` in ``sf_pkg`` from ``0x5F51_000A`` to ``0x5F51_000B``, and
B's top reuses revision A's top netlist, so it still reads revision A's code. The earlier runs of
the B top checked slack and electrical only and did not see it. The fix is a functional ECO on the
input of ``u_csr.read_data_q[0]`` (an OR with the ID word's decode while a read is pending, with
the same change in the synthesized netlist), which was not made in this run. A sign-off run made
with ``--record`` wrote B's top figures to ``runs/signoff.csv``; they were taken out again, since the
level is not signed off.

Not run in this run
-------------------

``make signoff`` from a clean checkout (the release run) was not made. ``make handoff`` wrote
revision A's three levels again from run 032's databases (bank ``eco4``, front end ``eco``, top
``eco9``); revision B's views were not written again and the manifest was not joined.
