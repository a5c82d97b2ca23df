Target checks outside sign-off
==============================

The sign-off command measures timing, layout, power and the IR drop of each
level, but four of the specification's targets are left to the project:
the utilization of the partitions, the width of the plain channels at the
top, the share of SLVT cells, and the split of the IR-drop budget between
the levels. ``scripts/check_targets.py`` measures them from the flow's
databases and the levels' sign-off reports. Each check prints its figure,
its bound and PASS or FAIL, and a last line gives the overall verdict. The
script exits non-zero on any FAIL. A database or report that is missing or
cannot be read fails the checks that need it, and so does a database in
which no cells are found.

Running the checks
------------------

Run ``make targets``. The databases are read in OpenROAD's Python
(``openroad -python``), three at a time, and the report is written to
``build/own_targets/targets.txt``. Every input is a make variable, so you can
point a check at a later database, for example the bank's ECO variant::

    make targets TARGETS_BANK_FINAL_ODB=build/flow/sf_bank/results/asap7/sf_bank/eco/6_final.odb

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TARGETS_BANK_PLACE_ODB``, ``_CTS_ODB``, ``_FINAL_ODB``
     - ``3_place.odb``, ``4_cts.odb`` and ``6_final.odb`` of the bank's ``base`` variant
   * - ``TARGETS_FRONTEND_PLACE_ODB``, ``_CTS_ODB``, ``_FINAL_ODB``
     - the same stages of the front end
   * - ``TARGETS_TOP_ODB``
     - ``build/flow_top/sf_slice/results/asap7/sf_slice/base/3_place.odb``
   * - ``TARGETS_BANK_REPORT``, ``TARGETS_FRONTEND_REPORT``, ``TARGETS_TOP_REPORT``
     - ``build/signoff/route_<level>/report.json``
   * - ``TARGETS_BANK_LIMITS``, ``TARGETS_FRONTEND_LIMITS``, ``TARGETS_TOP_LIMITS``
     - ``signoff/<level>.limits.toml``

The placement databases of both partitions and the top's database must
exist. A clock-tree or final database that has not been built yet is noted
and skipped, because its figures are information only. ``--only`` runs some
of the checks (``utilization``, ``channels``, ``slvt``, ``ir``).

Utilization
-----------

Utilization is the area of the logic cells over the core area less the
macro footprints, as the specification defines it (section Floorplan). Logic
cells are all standard cells except those of LEF class CORE SPACER (fill and
decap) and CORE WELLTAP (taps). Tie cells count. This is also the flow's own
figure, and it reproduces the placed 49.1% of the bank and 57.0% of the
front end. The macro halos are not subtracted. Measured over the area of the
bank's rows, which leaves out the macros and their halos, the placed bank
would read 63.3%, which is a density and not the target.

The figure is judged on the placed database. The clock-tree and final
databases are reported as information, since hold repair and the bank's
routing repair add cells after placement.

The bank of revision B must reach 54% in the outline of revision A with
21,600 cells where revision A has 20,000 (specification, section Levels).
Cell area is taken to scale with the cell count, so revision A is aimed at
54% x 20,000 / 21,600 = 50.0%, which is the specification's "about 50%".
The bound is that figure plus or minus two points, 48% to 52%. At 52%,
revision B would scale to about 56%. The front end's target is 56%, and it
gets the same band of 54% to 58%. Given revision B's databases
(``--revision b``, ``make targets-b-run`` in ``tests/own/own_b.mk``), the
bank is held to its own 54% with the same two points, 52% to 56%.

Plain channels
--------------

The partitions are the block instances of the top's database. Every gap
between two partitions that face each other, with no other partition
between them, is a channel and is judged whatever it holds. This includes
the 8.1 um band between the front end and banks 1 and 2, which holds their
lane retiming stages.

A partition side that faces a die edge along its whole length forms a gap
to that edge. Gaps of neighbouring partitions at the same depth are merged
into one strip when nothing stands between them, so the four banks' gaps to
the north edge form one north strip. A gap to the die edge that holds
registers of the top (flops, latches or clock gates) is one of the top's own
areas and is not a channel. The north strip with the pass-through stages and
``sf_csr``, and the south row beside the front end with the retiming stages
of banks 0 and 3, are such areas. Any other gap to the die edge is a plain
channel. Repeaters and taps do not make a gap a logic area. The bound is
12 um (specification, section Floorplan).

SLVT share
----------

A cell is SLVT when its master name ends in ``_SL``. The share is counted
over the logic cells of each level, because the target is a share of
cells and fill, decap and taps are not logic. The share over all standard
cells is printed beside it. The bound is the specification's 35%, and it is
judged on every database that is read: placement, clock tree and final for
the partitions, and the top's own cells. A line for the whole slice adds the
latest database of each level, with the bank counted once per instance.

IR drop between the levels
--------------------------

A cell in a partition sees the partition's own drop plus the top's drop at
the partition's pins, so the specification's 3% per rail is shared out
(section Power): 1.5% to each partition and 1.5% to the top. The check reads
``checks.ir.items`` (``drop/VDD`` and ``drop/VSS``, in percent) from each
level's sign-off report and judges, rail by rail, that the drop of each
partition plus the top's worst drop is at most 3%. Taking the top's worst
drop rather than its drop at the partition's pins errs on the safe side.

Sign-off already holds each level to its own ``ir_drop_pct``, so the check
does not judge a level's drop against its share again. It prints each drop
with sign-off's verdict, and judges instead that each level's limits file
sets ``ir_drop_pct`` to at most that level's share. A missing report, a
report of another level, or a report without both rails fails.

Macro power for the IR analysis
-------------------------------

The specification has the analysis draw 2.5 mW for each
``fakeram_256x128`` and 1.0 mW for each ``fakeram7_256x32`` (section
Power). Sign-off draws what the macro's Liberty gives and adds
``power.macro_mw`` to each instance. Both Liberty files give the same power
figures, which are dominated by the clock pin. The settings below are the
difference between the specification's figure and what sign-off measured
for each macro on the bank's workload.

.. list-table::
   :header-rows: 1

   * - Item
     - ``fakeram_256x128``
     - ``fakeram7_256x32``
   * - Clock pin energy, rise plus fall (Liberty)
     - 2 x 1.345 pJ
     - 2 x 1.345 pJ
   * - Clock pin power at 1.1 GHz
     - 2.959 mW
     - 2.959 mW
   * - Leakage (Liberty)
     - 0.129 mW
     - 0.129 mW
   * - Sign-off's figure on the workload (internal plus leakage)
     - 3.106 mW
     - 3.106 mW
   * - Specification
     - 2.5 mW
     - 1.0 mW
   * - ``power.macro_mw``
     - -0.61 mW
     - -2.11 mW

The remaining 0.02 mW of internal power comes from the input pins at
0.013 pJ per transition. Without these settings the bank draws 15.5 mW in
its macros instead of 11.0 mW, so the IR drop of the bank is overstated
rather than understated.

Results
-------

The run below read these databases and reports:

* bank ``build/flow/sf_bank/results/asap7/sf_bank/base/{3_place,4_cts,6_final}.odb`` (routed, run 018)
* front end ``build/flow/sf_frontend/results/asap7/sf_frontend/base/{3_place,4_cts}.odb``
  (``6_final.odb`` not built yet)
* top ``build/flow_top/sf_slice/results/asap7/sf_slice/base/3_place.odb`` (run 017)
* bank sign-off ``build/signoff/route_sf_bank/report.json`` (run 018). The
  front end and the top have no routed sign-off report yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Bound
     - Verdict
   * - utilization
     - bank, placed
     - 49.1% (2,793 of 5,694 um2)
     - 48% to 52%
     - PASS
   * - utilization
     - bank, clock tree and final
     - 55.7% and 56.1%
     - information
     -
   * - utilization
     - front end, placed
     - 57.0% (3,707 of 6,501 um2)
     - 54% to 58%
     - PASS
   * - utilization
     - front end, clock tree
     - 69.9%
     - information
     -
   * - channels
     - between the banks (three)
     - 8.208 um
     - at most 12 um
     - PASS
   * - channels
     - front end to banks 1 and 2
     - 8.100 um
     - at most 12 um
     - PASS
   * - channels
     - banks 0 and 3 to the west and east edges
     - 3.888 um
     - at most 12 um
     - PASS
   * - channels
     - front end to the south edge
     - 4.320 um
     - at most 12 um
     - PASS
   * - channels
     - north strip (1,816 registers)
     - 36.180 um
     - top area
     -
   * - channels
     - south row beside and below the front end
     - 107.1 and 48.6 um
     - top area
     -
   * - slvt
     - bank, placed, clock tree, final
     - 15.0%, 13.7%, 13.8%
     - at most 35%
     - PASS
   * - slvt
     - front end, placed and clock tree
     - 9.8%, 7.9%
     - at most 35%
     - PASS
   * - slvt
     - top's own cells, placed
     - 9.4% of 10,152
     - at most 35%
     - PASS
   * - slvt
     - whole slice
     - 12.2% of 126,723
     - information
     -
   * - ir
     - limits files of the three levels
     - 1.5% each
     - at most the share
     - PASS
   * - ir
     - bank drop, VDD and VSS
     - 0.768% and 0.893%
     - information (sign-off: pass)
     -
   * - ir
     - bank plus top, front end plus top
     - no top or front-end report
     - at most 3%
     - FAIL

The IR split cannot be judged until the front end and the top are routed
and signed off, so the run fails on it. Every other target is met.

Planted faults
--------------

``make targets-bad`` runs each check on a faulty input and expects it to
fail with the line given below. The Tcl edits are applied to the database
in memory, so the databases on disk are not changed.

.. list-table::
   :header-rows: 1

   * - Input
     - Applied to
     - Fault
     - Failing line
   * - ``tests/cases/check_targets_bad_utilization.tcl``
     - bank, placed
     - 2,000 extra scan flops
     - bank utilization 61.9%
   * - ``tests/cases/check_targets_bad_channel.tcl``
     - top
     - front end moved 8 um north
     - channel under the front end 12.320 um
   * - ``tests/cases/check_targets_bad_slvt.tcl``
     - front end, placed
     - every RVT cell swapped for its SLVT twin
     - front-end SLVT 56.8%
   * - ``tests/cases/check_targets_bad_ir_top.json``
     - top report
     - 2.31% on VDD and 2.24% on VSS
     - bank plus top 3.078% on VDD and 3.133% on VSS
   * - ``tests/cases/check_targets_bad_ir_frontend.json``
     - front-end report
     - no ``drop/VSS`` item
     - front-end drop missing
   * - ``tests/cases/check_targets_bad_ir_limits.toml``
     - top limits
     - ``ir_drop_pct = 2.0``
     - top share 2% against 1.5%
