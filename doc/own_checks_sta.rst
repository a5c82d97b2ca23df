Flat timing and clock arrival
=============================

The slice is signed off one level at a time. The top is timed against the
partitions' timing models, so its slack leaves out the paths inside a
partition, and its clock figures count the top's own registers only. Two
scripts of the project cover the rest. They read the final netlist and
parasitics of every level into one OpenSTA session for each mode and corner,
time the slice flat, and measure the clock arrival at every register and
macro of every level.

The session
-----------

``scripts/flat_timing.tcl`` builds one session from these inputs, in this
order:

#. The corner's cell Liberty, as the ASAP7 platform configuration lists it
   for the flow's threshold voltages (LVT, RVT and SLVT), and the typical
   Liberty of ``fakeram_256x128`` and ``fakeram7_256x32``.
#. The final netlist of the top and of each partition, linked as
   ``sf_slice``. The partitions are real logic here, not models.
#. The top's SPEF, then the SPEF of each partition instance
   (``read_spef -path u_bank0`` and so on).
#. The mode's SDC (``constraints/sf_slice_func.sdc`` or
   ``sf_slice_shift.sdc``) with ``::clock_tree_built`` set, and then
   ``set_propagated_clock`` on every clock.

The top's SPEF must be read first. Read after a partition's, it replaces the
networks of the nets that cross the partition's edge, and those nets are left
partly annotated. On the bank this left 270 nets partly annotated and read
hold 2.4 ps better than the bank alone.

The ASAP7 clock gates carry a ``when`` condition on their falling CLK to GCLK
arc. With ``scan_en`` held high, OpenSTA then stops the clock at every gate,
and in the shift mode 2,965 of the bank's 3,096 registers had no clock. The
driver therefore reads a run-time copy of each sequential Liberty without
that condition, written under ``build/own_sta/liberty``. The kit's files are
not changed.

Note that the SDCs count their port delays from the mean clock arrival
(``at_mean_arrival``). In a flat session that mean takes in the registers of
every level, while sign-off at the top counts the top's registers only. The
clock report gives each partition's offset from the top, which is the size
of that difference.

Checks
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Corners
     - The check fails when
   * - setup WNS and TNS
     - SS
     - WNS is below zero
   * - hold WNS and TNS
     - SS and FF
     - WNS is below zero
   * - worst slack across each partition's edge
     - SS and FF
     - reported only, since it is part of the WNS
   * - loaded nets without parasitics
     - every session
     - any is found
   * - nets whose parasitics miss some loads
     - every session
     - any is found
   * - unconstrained endpoints
     - every session
     - any is found
   * - register clock pins without a clock arrival
     - SS, TT and FF
     - any is found
   * - largest distance of a register from its clock's mean arrival
     - SS, TT and FF
     - it exceeds 5% of the clock's period

Nets that drive nothing (the clock tree's dummy loads) and inputs that are
never read carry no parasitics and are not counted. A missing input file, a
session that stops or runs past its one-hour time-out, and a figure that
can't be read from a session's summary also fail the check.

The worst paths across a partition's edge are found from the slack at the
first or last cell inside each partition port, which is the slack of the
worst path through that port. Each timing report lists the ten worst ports
and the worst crossing path in full.

Clock arrival
-------------

``scripts/clock_report.tcl`` runs at the end of each session. A register's
arrival is taken midway between its early and late arrival at its active
edge, less the time of that clock edge. Registers are grouped by level: the
top's own, each bank instance and the front end. Macros are listed apart,
because their clock is meant to lead the registers' (about 50 ps at SS, as
the specification's clock tree section states). For every group the report
gives the count, the least, mean and largest arrival, and the spread (the
largest less the least). The offset is a partition's register mean less
the top's register mean, and for macros their mean less the registers' mean
of the same level.

The partition port budgets give no bound for the flat skew. The check
therefore uses the bound that the sign-off rules set on ASAP7 for registers on
port paths, which is 5% of the period from the mean arrival. That is 45.45 ps
for ``clk`` in the functional mode, 250 ps for ``clk_csr`` and 500 ps in the
shift mode. It applies to every register of the clock at each corner. The
spread is reported beside it and is not judged.

Running the checks
------------------

.. code-block:: sh

   make flat-timing          # setup, hold, parasitics and constraints, func and shift
   make clock-report         # clock arrival at SS, TT and FF
   make flat-timing-bad      # must fail: the core clock cut to 609 ps
   make clock-report-bad     # must fail: one clock tree buffer disabled
   make flat-timing-wrapped  # the bank in a one-instance top

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FLAT_TOP``
     - ``sf_slice``
     - top module; ``sf_bank`` times the bank alone
   * - ``FINAL_NETLIST_<level>``, ``FINAL_SPEF_<level>``
     - the flow's ``base/6_final.v`` and ``6_final.spef``
     - point a level at a variant, such as ``.../sf_bank/eco/6_final.v``
   * - ``FLAT_MODES``
     - ``func shift``
     - modes to time
   * - ``FLAT_JOBS``, ``FLAT_THREADS``
     - 2 and 2
     - sessions run at a time, and threads in each

Each session writes ``timing.rpt``, ``clocks.rpt``, ``summary.txt`` and
``session.log`` under ``build/own_sta/<top>/<mode>_<corner>/``, and the
driver writes its table to ``build/own_sta/<top>/timing.txt`` or
``clock.txt``. A session whose inputs and scripts are unchanged is read
again rather than run, so ``make clock-report`` after ``make flat-timing``
adds only the typical corner.

Results on the bank
-------------------

The top and the front end were not yet routed, so the checks ran on the
routed bank (``base/6_final``) alone, with ``FLAT_TOP=sf_bank``. The four timing
sessions took 34 s with two at a time, and the two typical sessions that the
clock report added took 18 s.

.. list-table:: Flat timing of the bank (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Unannotated, partial, unconstrained
   * - func
     - SS
     - -28.69
     - -58.92
     - 20.63
     - 0, 0, 0
   * - func
     - FF
     - 162.85
     - 0
     - 7.76
     - 0, 0, 0
   * - shift
     - SS
     - 3,633.99
     - 0
     - 20.63
     - 0, 0, 0
   * - shift
     - FF
     - 3,798.85
     - 0
     - 7.76
     - 0, 0, 0

The check fails on the eight functional endpoints at SS
(``s2_match_q[2]`` is worst, at -28.69 ps), which is the bank's own setup
miss. The functional figures and the mean arrivals equal those of the
sign-off run on the same database. Setup in the shift mode and at FF differs
from sign-off's by under 0.3 ps, because sign-off extracts its own
parasitics.

.. list-table:: Clock arrival of the bank's registers (ps, functional mode)
   :header-rows: 1

   * - Corner
     - Least
     - Mean
     - Largest
     - Spread
     - Distance from the mean
     - Macro offset
   * - SS
     - 276.29
     - 300.27
     - 338.27
     - 61.98
     - 38.01
     - -37.21
   * - TT
     - 207.50
     - 227.40
     - 268.82
     - 61.32
     - 41.42
     - -27.42
   * - FF
     - 168.40
     - 187.40
     - 231.64
     - 63.24
     - 44.25
     - -22.65

The clock check passes, though at FF the latest register sits only 1.2 ps
inside the 45.45 ps bound. The macros lead the registers by 37 ps at SS,
short of the 50 ps that the specification asks for.

In the one-instance top (``make flat-timing-wrapped``), each port of the bank
is joined to a top port by 1 milliohm, and the bank's SPEF is read with
``-path u_bank0``. Every figure above came out the same, which shows that
parasitics read by instance path join up with the top's. The worst path
across the bank's edge had -2.01 ps of setup at SS (``hint_data[16]`` into
``hint_in_data_q[16]``) and 30.10 ps of hold at FF (``hint_data[6]``).

.. list-table:: Runs on bad inputs
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``flat-timing-bad``
     - ``tests/cases/flat_timing_bad.sdc``, clock period 609 ps
     - FAIL: setup WNS -328.69 ps in func and -5,757.01 ps in shift at SS
   * - ``clock-report-bad``
     - ``tests/cases/clock_report_bad.sdc``, one tree buffer disabled
     - FAIL: 8 register clock pins without a clock arrival
   * - ``flat-timing`` with ``FLAT_TOP=sf_slice``
     - the top's final files, not yet written
     - FAIL: missing file, in every session

Not yet run
-----------

The flat run of the whole slice waits for the routed top and front end. A
trial on the top's and front end's global-route netlists, without their
parasitics, linked 135,284 instances and ran every step. Its figures mean
nothing, but a session at SS took under three minutes: about 50 s to read the
SDC (the mean arrival over 21,147 registers), 60 s to time and 25 s for the
partition edges.
